R15: make signoff at the release commit
=======================================

``make signoff`` ran once whole in a fresh clone at commit 78d08e6,
with an empty ``build/`` and the thread counts pinned as in R13 (layout 8 threads for
the partition and 4 for the top, sign-off ``-j 4`` for the partition and ``-j 11`` for
the top, scan flush 8 and 3 jobs). It started at 01:22 UTC on 2026-12-21 and ended
at 02:52 UTC. Both levels gave ``SIGNOFF PASS`` in this one run, and every step of the
script passed except the port budget table, whose one group over budget stands in
``signoff/pending`` (open). The summary (``build/signoff_all/summary.txt``), less the
repeated lines of the budget table and the flat timing lines, reads:

.. code-block:: text

   make signoff at 78d08e6, started 2026-12-21 01:22 UTC
   PASS   station-layout  (159 s)
   PASS   core-layout  (251 s)
   OPEN   budget-table  (exit 2, 48 s)
            over budget: broadcast outputs u_station3 hold partition: 47 ps at bc_out[1] against 48
            (14 lines in all, bc_out[1] of copies 0 to 5 and 7 in func and shift, 47 or 48 ps against 48)
            (open: every group over budget is listed in signoff/pending)
   PASS   signoff-xf_station  (2192 s)
   PASS   scan-shift-station  (244 s)
   PASS   scan-shift-core  (1483 s)
   PASS   bench-starts  (163 s)
   PASS   reset-xcheck  (26 s)
   PASS   signoff-xf_core  (2823 s)
   PASS   targets  (17 s)
   xf_station: SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   xf_core: SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff finished 2026-12-21 02:52 UTC: 9 steps passed, 1 open, 0 failed

Both sign-off runs passed the record check against ``runs/signoff.csv``, which this run
did not write. The sign-off excerpts are ``signoff_xf_station.txt`` and
``signoff_xf_core.txt``; ``flat/budgets.rst`` is this run's table.

Figures
-------

============ ========== =========== ========== ========== ========= ===========
Level        Setup, SS  Hold, FF    Power, TT  IR drop    Cells     Wire
============ ========== =========== ========== ========== ========= ===========
xf_station   +21.1 ps   +4.3 ps     19.28 mW   0.26%      24,935    124,130 um
xf_core      +76.3 ps   +6.0 ps     157.6 mW   1.50%      11,754    175,450 um
============ ========== =========== ========== ========== ========= ===========

Flat timing of both levels (in the core layout step): clean in func and shift at SS
and FF, setup +13.0 ps at SS, hold +6.9 ps at FF, boundary skew 22.1 ps at SS and
18.7 ps at FF against 30. Scan flush: every one of 54,112 scan flops on one of the
36 chains, flushed through both levels' final netlists. Reset runs: no control unknown
after reset on the RTL and on both synthesized netlists. Targets: all pass (IR drop
1.755% worst rail with both levels added; longest pin wire 308 of 320 um).

Repeatability
-------------

The run repeats R13 (commit 0ef6ffc, the same inputs to every layout step) exactly at
the pinned thread counts: both levels' final netlists, DEF and the top's SPEF have the
same checksums in both clones, the four flat timing sessions wrote byte-identical
reports (``flat/``), and every sign-off figure above equals R13's. The GDS files differ
only in the date that the writer puts in their headers; the budget table differs only
in the dates and commit of its layout list.

Release runs
------------

After ``make signoff``, ``signoff run --release`` ran whole at both levels on this
build in the same clone at 78d08e6, side by side, each with its own ``--out``
(partition ``-j 4``, top ``-j 11``; 03:05 to 03:49 UTC). Both passed, with the same
figures as above:

.. code-block:: text

   SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The check lists are in ``signoff_release_xf_station.txt`` and
``signoff_release_xf_core.txt`` (they replace those of R14, which ran on R13's build).

What stays open
---------------

- The budget table's open group is unchanged from R13: the late-derated mean clock
  that the table counts from puts the earliest ``bc_out[1]`` of six copies 47 to 48 ps
  after it, against 48; the partition's own constraints give those pins +15 ps and
  flat hold is clean (+6.9 ps).
