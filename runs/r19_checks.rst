R19: release 1.0 built whole again, the phase accumulator's bench, the views' corners
=====================================================================================

Release 1.0 built again from its commit
---------------------------------------

``make signoff`` ran once whole in a fresh clone at commit 78d08e6, the commit of
release 1.0, with an empty ``build/``, ``HOME`` set to a folder that did not exist, and the thread counts pinned as
in R15. No copy of the locked limits and bench lay beside the clone, so the
``lock`` check was not applicable at either level. It started at 11:45 UTC on 2026-12-21. The summary,
less the repeated lines of the budget table, reads:

.. code-block:: text

   make signoff at 78d08e6, started 2026-12-21 11:45 UTC
   PASS   station-layout  (188 s)
   PASS   core-layout  (326 s)
   OPEN   budget-table  (exit 2, 67 s)
            (14 lines, bc_out[1] of copies 0 to 5 and 7 in func and shift, 47 or 48 ps
            against 48, as in R15)
            (open: every group over budget is listed in signoff/pending)
   PASS   signoff-xf_station  (2360 s)
   PASS   scan-shift-station  (264 s)
   PASS   scan-shift-core  (1401 s)
   PASS   bench-starts  (154 s)
   PASS   reset-xcheck  (15 s)
   PASS   signoff-xf_core  (2714 s)
   PASS   targets  (16 s)
   xf_station: SIGNOFF PASS xf_station: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   xf_core: SIGNOFF PASS xf_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff finished 2026-12-21 13:18 UTC: 9 steps passed, 1 open, 0 failed

Every sign-off figure equals R15's: the partition at +21.1 ps setup (SS), +4.3 ps hold
(FF) and 19.28 mW, the top at +76.3 ps, +6.0 ps and 157.6 mW, with mutants at 100% and
86.7% (sign-off command 1.6d, as in R15). The flat timing lines of the summary are the
same as R15's, line for line (setup +13.0 ps at SS, boundary skew 22.1 ps).
Both levels' final netlists and DEF and the top's SPEF have the same checksums as R15's
build of the same commit (partition ``6_final.v`` 19f1f88c69d8, ``6_final.def``
1f486030f5a3; top ``6_final.v`` 51b06eddb1c2, ``6_final.def`` 46a41d8c950f,
``6_final.spef`` e4ebad8d3e2a; first 12 digits of MD5), and the budget table's figures
equal those committed with R15. As at that commit, the run rewrote the committed
``runs/flat/budgets.rst``, whose lines naming the run's time and commit changed and no
figure did; release 1.1 writes that table into ``build/`` instead. Release 1.0 therefore
still builds from its commit to the same layouts and the same verdicts.

The phase accumulator's unit bench
----------------------------------

The top's mutant run of release 1.1 (R18) left one new survivor: bit 3 of the sum
``phase + rate`` in ``phase_nco`` inverted. The locked testbench cannot change, so the
sign-off's mutant figure still counts it. The unit bench ``tests/unit/front/nco_tb.sv``
now covers it. It loads a phase near each of the 64 steps of the index with slow rates
of both signs (1 to 15 units a cycle), faster rates (16 to 4,016), a zero rate one unit
either side of a step and random values, in 768 frames of 4,096 cycles with one short
frame in eight, writes the next frame's shadow values early in each frame, and holds
``scan_en`` high for three cycles mid-frame in one frame in sixteen. It compares
``phase_index`` in every cycle with the plan's phase equation (2,752,153 checks a seed).

``tests/unit/front/run.sh`` builds the bench twice: on ``rtl/phase_nco.sv`` and on a
copy with bit 3 of the sum inverted, and requires the first to pass and the second to
fail. At commit bb7f7ac both seeds passed on the RTL, and on the faulty copy seed 1
reported 45,165 mismatches, the first in frame 0 at cycle 539 of the frame (index 0
where 3f was due, at a slow rising crossing of the step at 0). ``make unit`` runs every unit bench and is now a
step of ``make ci``; CI passed at bb7f7ac in a fresh clone with an empty ``HOME``,
9 steps in 18 minutes (the unit step 113 s), and again at 5600048, the last
commit of this record's work, in 16 minutes.

The partition's timing views, one corner a session
--------------------------------------------------

A view written with several corners loaded takes the slow corner's clock-to-output for
the fast view, which hides hold misses at the top. The flow writes each of the
partition's views in a session of its own (``flow/common/views.tcl``, run once for each
corner) and the top's likewise (``flow/xf_core/views.tcl``), both from the SDC without
its driving cell. Checked on release 1.1's views (R17's build, byte for byte R18's):
the clock-to-output of ``rd_valid`` at the smallest load and input slew is 350.8 ps in
the slow view, 248.2 ps in the typical view and 189.6 ps in the fast view, and the
hand-off read-back of R18 timed the top's hold at FF from the fast views at 5.9 ps,
against 5.8 ps from the sign-off command, which reads the same fast view. No change
was needed.

What was not run
----------------

- ``signoff run --release`` was not run again on release 1.0's rebuilt build; R15 ran it
  on a build with the same checksums.
- The top's mutant run was not repeated; its bench is locked and unchanged.
