R13: make signoff from a clean checkout
=======================================

``make signoff`` ran once whole in a fresh clone at commit 0ef6ffc, with an empty
``build/`` and the thread counts pinned (layout 8 threads for the partition and 4 for
the top, sign-off ``-j 4`` for the partition and ``-j 11`` for the top, scan flush 8 and
3 jobs). It started at 22:32 UTC and ended at 00:00 UTC. The script is
``scripts/signoff_all.sh``; its summary, less the long lines, reads:

.. code-block:: text

   make signoff at 0ef6ffc, started 2026-12-20 22:32 UTC
   PASS   station-layout  (146 s)
   PASS   core-layout  (240 s)
   OPEN   budget-table  (exit 2, 59 s)
            over budget: broadcast outputs u_station3 hold partition: 47 ps at bc_out[1] against 48
            (and 12 more lines of the same group, 47 or 48 ps against 48)
            (open: every group over budget is listed in signoff/pending)
   PASS   signoff-xf_station  (1852 s)
   PASS   scan-shift-station  (238 s)
   PASS   scan-shift-core  (1719 s)
   PASS   bench-starts  (177 s)
   PASS   reset-xcheck  (23 s)
   FAIL   signoff-xf_core  (exit 1, 3011 s)
   FAIL   targets  (exit 2, 17 s)
   xf_station: SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   xf_core: SIGNOFF FAIL xf_core (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   make signoff finished 2026-12-21 00:00 UTC: 7 steps passed, 1 open, 3 failed

The core layout step includes the flat timing of both levels with the boundary check
(``make flat-core``): clean in func and shift at SS and FF, setup +13.0 ps at SS, hold
+6.9 ps at FF, boundary skew 22.1 ps at SS and 18.7 ps at FF against 30. The sign-off
excerpts are ``signoff_xf_station.txt`` and ``signoff_xf_core.txt``, the flat reports
and the port budget table are in ``flat/``.

What failed, and the burn-down
------------------------------

- The top's record check failed on one figure: 175,454 um of wire against a recorded
  168,750. The record had been renewed from a build in the working folder, whose top came
  out with 4% less wire than the clean build's. We renewed the top's figures from R13's
  own build (``--only size,routing`` and ``slack,placement,power,exceptions``, with
  ``--record``, in the same clone), at commit 71508fc.
- The target check of the pin plan could not run: its table of the wire length behind
  each budget had no entry for the new 680 ps scan budget. The entry was added at
  71508fc and ``make targets`` was run again on the same build: every target passes
  (longest wire 308 of 320 um, IR drop 1.755% worst rail with both levels added).
- The top's sign-off was then repeated whole, with the release bars, at 71508fc on
  the same build (run R14). Between 0ef6ffc and 71508fc only documents, records,
  ``runs/signoff.csv`` and the pin plan target's table changed; nothing that the layouts
  read.
- The port budget table's one open group, the broadcast outputs' hold share, stands in
  ``signoff/pending`` with its figure and cause. The script counts a group as open only
  when every line over budget maps to a pending row; with one added line of the readout
  group (a bad input) it reported the line as uncovered and the step failed.

Runs before R13
---------------

The first whole ``make signoff``, at 6e98437, failed the partition's and the top's
electrical check (12 and 41 scan-enable pins over the 320 ps slew limit), the top's
levels check (which follows the partition's verdict) and the pin plan target (one
broadcast wire 236 um against 225); the simulations, scan flushes and flat timing
passed. The scan-enable fix is DR-28; the layouts of R12 changed the rest. Three later
starts were stopped before their end: at 4b708d4 for the budget view's insertion fix, at
78f2d57 because CI showed that the bench had 13 runs where the design check allows 12,
and the first start at 0ef6ffc because a process of the stopped run wrote into the
reused folder. R13 ran in a fresh folder.
