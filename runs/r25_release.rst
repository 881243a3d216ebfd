R25: release 1.2
================

``make signoff`` ran once whole in a fresh clone at commit 8f60b00, with an empty
``build/`` and the thread counts pinned as in R18 (layout 8 threads for the partition
and 4 for the top and the ECO, sign-off ``-j 4`` for the partition and ``-j 11`` for
the ECO top, ``-j 4`` for the stand-in). It started at 03:59 UTC on 2026-12-22 and
ended at 05:19 UTC (80 minutes). The summary, less the flat timing lines, reads:

.. code-block:: text

   make signoff at 8f60b00, started 2026-12-22 03:59 UTC
   PASS   station-layout  (155 s)
   PASS   core-layout  (179 s)
   PASS   base-checksums  (12 s)
   PASS   eco-layout  (134 s)
   PASS   eco-checksums  (13 s)
   PASS   eco-equiv  (17 s)
   PASS   budget-table  (54 s)
   PASS   signoff-xf_station  (2022 s)
   PASS   scan-shift-station  (24 s)
   PASS   scan-shift-core  (20 s)
   PASS   reset-xcheck  (37 s)
   PASS   eco-cases  (35 s)
   PASS   eco-directed  (78 s)
   FAIL   eco-standin  (exit 2, 1231 s)
   OPEN   signoff-xf_core_eco  (2568 s)
   PASS   targets  (20 s)
   xf_station: SIGNOFF PASS xf_station: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   xf_core_eco: SIGNOFF OPEN xf_core_eco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, faults
   make signoff finished 2026-12-22 05:19 UTC: 14 steps passed, 1 open, 1 failed

The base of both levels repeated the checksums of R18 for all 16 files, and the ECO
repeated those of R24 for its five (``checksums.txt``, ``checksums_eco.txt``). The
partition gave ``SIGNOFF PASS`` with R18's figures (setup +28.2 ps at SS, hold +3.2 ps
at FF, 13.61 mW). The clone had no copy of the locked files beside it when the
partition's sign-off began, so its lock check was not applicable; the copy was in
place before the ECO top's sign-off, whose lock check passed.

The ECO top's sign-off is ``SIGNOFF OPEN``: 24 checks passed, among them lock, frozen,
equiv and rtl against the patched RTL, slack (+62.7 ps setup at SS, +5.7 ps hold at
FF), clocks, drc, lvs, levels and record (13 figures within 2% of R24's), and
everything that failed is a row of ``signoff/pending``. Seven checks are open for one
cause: the locked cases fill the band bits at random (DR-47), so the bench and every
check that runs those cases fail, and so do the goals that they measure. The eighth
open item is the goal of 155 rerouted nets against 201 (DR-48). The excerpts are
``signoff_xf_station.txt`` and ``signoff_xf_core_eco.txt``.

The stand-in step failed for a fault of its own recipe, not of the design. Every
item of its seven checks passed (bench 15 of 15, gatesim 24 of 24, coverage, mutants,
power at 112.26 mW, IR drop at 1.065%), but its copy of the pending list kept the
rows of coverage, mutants, gatesim, power and ir, and the sign-off command fails a
row under which nothing fails:

.. code-block:: text

   FAIL  coverage     5 of 6 items passed, 316 s
           fail pending/*: nothing fails under the pending row xf_core_eco:coverage: remove the row

Commit 02bf9aa leaves those rows out of the stand-in's list and changes nothing else
that a build or a check reads. Run again on the same build at 02bf9aa, the stand-in
passed all seven checks (bench 15 of 15, line and branch coverage
100%, mutants 26 of 30 and control 18 of 20 as in release 1.1, gatesim 24 of 24,
power 112.26 mW, IR drop 1.065%; ``signoff_xf_core_eco_standin.txt``). Release 1.2 is therefore named by 02bf9aa,
whose ``make signoff`` is this run with the stand-in's recipe mended.

Flat timing of the ECO's layout: clean in func and shift at SS and FF, setup +22.7 ps
at SS, hold +5.2 ps at FF, boundary skew 22.0 ps at SS and 17.4 ps at FF against 30
(``flat_eco/``). Port budget table: every share within budget in every copy. Scan
flush: 54,136 flops on 36 chains, 55,664 bits checked, none wrong. Four-state reset
runs: no control unknown after reset on the patched RTL and on the ECO's netlist.
Targets: all pass (``targets.txt``), the IR drop 1.246% on the worst rail with both
levels added.

Release runs and hand-off
-------------------------

``signoff run --release`` ran on the same build, one level after the other, with the
locked files in place. The partition gave ``SIGNOFF PASS`` (29 checks, lock included;
``signoff_release_xf_station.txt``). The ECO top gave ``SIGNOFF FAIL``: the release
bars allow nothing open, and its 24 passing checks and seven failing ones are those
of the whole run, the failures being exactly the rows of ``signoff/pending``
(bench, coverage, mutants, gatesim, power, ir and goals;
``signoff_release_xf_core_eco.txt``).

``make handoff`` on the same build took the top's views from the ECO's layout, with
its netlist equal to R24's by checksum. The read-back of every session passed:

.. code-block:: text

   pins xf_station: netlist 169, LEF 169, slow 169, typical 169, fast 169, reachable 169: PASS
   pins xf_core: netlist 226, LEF 226, slow 226, typical 226, fast 226, reachable 226: PASS
   timing xf_core func SS setup: read back 62.7 ps, sign-off 62.7 ps, difference -0.0 ps: PASS
   timing xf_core shift SS setup: read back 5579.4 ps, sign-off 5579.5 ps, difference -0.1 ps: PASS
   timing xf_core func FF hold: read back 5.7 ps, sign-off 5.7 ps, difference -0.0 ps: PASS
   timing xf_core shift FF hold: read back 5.7 ps, sign-off 5.7 ps, difference -0.0 ps: PASS
   timing xf_station func SS setup: read back 28.2 ps, sign-off 28.2 ps, difference -0.0 ps: PASS
   timing xf_station func FF hold: read back 3.2 ps, sign-off 3.2 ps, difference +0.0 ps: PASS
   timing xf_station shift FF hold: read back 3.2 ps, sign-off 3.2 ps, difference +0.0 ps: PASS

Earlier releases
----------------

Both earlier releases were laid out again from their commits in fresh clones with
empty build folders, through both levels' GDS and the partition's views, without
their sign-offs. Release 1.1 at 714c69a (R26) gave the checksums of R18 for all 16
files of ``checksums.txt``. Release 1.0 at 78d08e6 (R27) gave the checksums that R19
recorded for R15's build (partition ``6_final.v`` 19f1f88c69d8 and ``6_final.def``
1f486030f5a3; top ``6_final.v`` 51b06eddb1c2, ``6_final.def`` 46a41d8c950f and
``6_final.spef`` e4ebad8d3e2a, first 12 digits of MD5).

CI
--

CI passed at 5e515f1 in a fresh clone with an empty ``HOME``: 16 steps, 0 failed,
18 minutes. The band steps took about 2 minutes of it (``eco-copy``, ``eco-model-test``,
``eco-unit``, ``eco-cases`` and ``eco-directed``).
