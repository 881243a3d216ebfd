R18: release 1.1
================

``make signoff`` ran once whole in a fresh clone at commit 714c69a, with an empty
``build/`` and the thread counts pinned as in R15 (layout 8 threads for the partition
and 4 for the top, sign-off ``-j 4`` for the partition and ``-j 11`` for the top, scan
flush 8 and 3 jobs). It started at 08:28 UTC on 2026-12-21 and ended at 10:07 UTC.
Both levels gave ``SIGNOFF PASS`` in this one run, and every step of the script passed.
The summary (``build/signoff_all/summary.txt``), less the flat timing lines, reads:

.. code-block:: text

   make signoff at 714c69a, started 2026-12-21 08:28 UTC
   PASS   station-layout  (165 s)
   PASS   core-layout  (279 s)
   PASS   budget-table  (54 s)
   PASS   signoff-xf_station  (2407 s)
   PASS   scan-shift-station  (242 s)
   PASS   scan-shift-core  (1287 s)
   PASS   bench-starts  (176 s)
   PASS   reset-xcheck  (27 s)
   PASS   signoff-xf_core  (3126 s)
   PASS   targets  (25 s)
   xf_station: SIGNOFF PASS xf_station: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   xf_core: SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff finished 2026-12-21 10:07 UTC: 10 steps passed, 0 open, 0 failed

Both sign-off runs passed the record check against ``runs/signoff.csv`` (renewed in
R17), which this run did not write. The sign-off excerpts are
``signoff_xf_station.txt`` and ``signoff_xf_core.txt``; ``flat/`` holds this run's flat
timing reports and port budget table, copied by ``make record-flat``.

The clone had no copy of the locked limits and bench beside it when the partition's
sign-off ran, so that run took ``lock`` as not applicable (28 checks). The copy was
put in place before the top's sign-off began, which ran the check and passed it
(30 checks), as did both release runs.

Figures
-------

============ ========== =========== ========== ========== ========= ===========
Level        Setup, SS  Hold, FF    Power, TT  IR drop    Cells     Wire
============ ========== =========== ========== ========== ========= ===========
xf_station   +28.2 ps   +3.2 ps     13.61 mW   0.18%      24,542    128,523 um
xf_core      +62.7 ps   +5.8 ps     112.24 mW  1.06%      11,745    177,128 um
============ ========== =========== ========== ========== ========= ===========

Flat timing of both levels (in the core layout step): clean in func and shift at SS
and FF, setup +22.7 ps at SS, hold +5.2 ps at FF, boundary skew 22.0 ps at SS and
17.5 ps at FF against 30. Port budget table: every share within budget in every copy.
Scan flush: every one of 54,112 scan flops on one of the 36 chains, flushed through
both levels' final netlists. Reset runs: no control unknown after reset on the RTL and
on both synthesized netlists. Targets: all pass (IR drop 1.25% worst rail with both levels added; longest pin wire
307 of 320 um, a scan port's).

Repeatability
-------------

The run repeats the working build of R17 exactly at the pinned thread counts: both
levels' final netlists and DEF and the top's SPEF have the same checksums, and the flat
timing summary and every sign-off figure above equal R17's.

Release runs
------------

After ``make signoff``, ``signoff run --release`` ran whole at both levels on this
build in the same clone at 714c69a, side by side, each with its own ``--out``
(partition ``-j 4``, top ``-j 11``; 10:11 to 11:10 UTC). Both passed, with the same
figures as above, and the partition's ran the lock check too:

.. code-block:: text

   SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The check lists are in ``signoff_release_xf_station.txt`` and
``signoff_release_xf_core.txt``; they replace those of R15.

Hand-off
--------

``make handoff`` then ran on the same build (from 10:11 UTC, beside the release
runs). It packed 32 files with their manifest, and every read-back session passed:

.. code-block:: text

   pins xf_station: netlist 169, LEF 169, slow 169, typical 169, fast 169, reachable 169: PASS
   pins xf_core: netlist 226, LEF 226, slow 226, typical 226, fast 226, reachable 226: PASS
   timing xf_core func SS setup: read back 62.7 ps, sign-off 62.7 ps, difference -0.0 ps: PASS
   timing xf_core shift SS setup: read back 5580.5 ps, sign-off 5580.5 ps, difference +0.0 ps: PASS
   timing xf_core func FF hold: read back 5.9 ps, sign-off 5.8 ps, difference +0.0 ps: PASS
   timing xf_core shift FF hold: read back 5.9 ps, sign-off 5.8 ps, difference +0.0 ps: PASS
   timing xf_station func SS setup: read back 28.2 ps, sign-off 28.2 ps, difference -0.0 ps: PASS
   timing xf_station func FF hold: read back 3.2 ps, sign-off 3.2 ps, difference +0.0 ps: PASS
   timing xf_station shift FF hold: read back 3.2 ps, sign-off 3.2 ps, difference +0.0 ps: PASS

Its first step writes the partition's timing views again while the release runs were
reading them. They came out byte for byte the same as R17's views of the same layout,
so the content that the release runs read did not change. The partition's shift-mode setup at SS
is left out of the read-back, as in R16.

Mutants
-------

The bars pass as in R15: 30 of 30 (control 18 of 20) in the partition and 26 of 30
(18 of 20) at the top. The RTL changes of this release moved one mutant of the top's
draw. The clock gate's scan enable stuck at 1 (power only, R09) is no longer drawn,
and in its place this one survives:

.. code-block:: text

   survivor 16 (all): rtl/phase_nco.sv:32: bit 3 of 'phase + rate' inverted in
   'phase <= phase_shadow;', in the logic of u_station6.u_phase_nco.phase

With bit 3 of the sum inverted, the phase moves by 8 units of 2^-32 turn in a cycle,
so in a 4,096-cycle frame it strays by at most 2^15 units before the next frame loads
it again, while the phase index is bits 31 to 26. The index can change only in the
cycles where the true phase lies within 2^15 units of a 2^26 step, and the rotated
sample then differs for a cycle or two of a frame. The workload's and the phase runs'
checks do not see that. A test aimed at it would put a phase near a step with a slow
rate and compare the stream; the testbench and its cases are locked for this release,
so no test was added, and the survivor stands as a weak point.

The other survivors at both levels are those of R15, explained in R09.

What was not run
----------------

- The top of release 1.0 was not built again; its partition was (R17), with the same
  final DEF and netlist as R15.
- The front-end unit bench (``tests/unit/front``), which no sign-off step runs, did not
  build at 714c69a, since it connected neither the new ``scan_en`` ports nor the clock
  gate's model; it was mended and passes from the commit after the release.
