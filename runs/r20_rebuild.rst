R20 and R21: release 1.1 rebuilt on a new machine
==================================================

The machine that built releases 1.0 and 1.1 was replaced, and every build folder went
with it. We ran ``make signoff`` once whole in a fresh clone at 714c69a, the commit of
release 1.1, with an empty ``build/``, the thread counts pinned as in R18 and a copy of
the locked limits and bench beside the clone. It started at 13:54 UTC on 2026-12-21 and
ended at 15:12 UTC, 78 minutes against R18's 99 on the old machine. Both levels gave
``SIGNOFF PASS``, and every step passed:

.. code-block:: text

   make signoff at 714c69a, started 2026-12-21 13:54 UTC
   PASS   station-layout  (116 s)
   PASS   core-layout  (199 s)
   PASS   budget-table  (45 s)
   PASS   signoff-xf_station  (1771 s)
   PASS   scan-shift-station  (162 s)
   PASS   scan-shift-core  (1096 s)
   PASS   bench-starts  (177 s)
   PASS   reset-xcheck  (39 s)
   PASS   signoff-xf_core  (2621 s)
   PASS   targets  (15 s)
   xf_station: SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   xf_core: SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff finished 2026-12-21 15:12 UTC: 10 steps passed, 0 open, 0 failed

The partition's sign-off ran the lock check this time (29 checks), since the copy of
the locked files was in place from the start. The clone was unchanged after the run:
the port budget table is written into ``build/`` and copied to ``runs/`` only by
``make record-flat``.

Repeatability
-------------

Every check and figure line of both sign-off logs equals R18's excerpts
(``signoff_xf_station.txt``, ``signoff_xf_core.txt``), but for the partition's lock
line and its count of checks. The flat timing reports and the port budget table that
``make record-flat`` copies equal those in ``flat/`` but for the build dates in the
table's header.

A second build at d7708b5, whose design, constraint and layout files are those of
714c69a, made both levels again in this session's working folder (partition 164 s,
top 211 s). Its 16 files that the sign-off reads are byte for byte those of the clean
build. ``scripts/checksums.py`` compares each level's synthesized and final netlists,
DEF, SPEF and GDS (with the stream's dates set to zero) and the partition's views
(netlist, SPEF, LEF and Liberty at SS, TT and FF). Its record of this run is
``checksums.txt`` (``make record-checksums RUN=R20``), and ``make check-checksums``
compares a later build with it. The check failed as it must on a copy of the record with
one digest changed (``DIFFERENT``), one line damaged (``line does not parse`` and
``is not in the record``), and on the working build before the top was made
(``MISSING``).

Figures
-------

``signoff_figures.txt`` (``make record-figures RUN=R20``) holds the figures of both
reports that the documents quote and the sign-off logs do not show:

=================================== =========== ===========
Figure                              Partition   Top
=================================== =========== ===========
cells of the final netlist          26,085      14,970
clock arrival at the registers, SS  207.9 ps    352.9 ps
clock arrival at the registers, FF  118.9 ps    215.3 ps
clock skew                          25.7 ps     18.0 ps
port registers about their mean     13.2 ps     5.4 ps
line coverage                       401 of 401  880 of 880
branch coverage                     155 of 155  320 of 320
points left out of coverage         6 of 227    6 of 458
mutants caught                      30 of 30    26 of 30
=================================== =========== ===========

The six points left out at each level are the two gated load conditions that the
sign-off configuration lists with their reasons (the rotator's rate loads only with
the strobe, the active register group only in reset or on a commit). The whole core
has 26,085 x 8 + 14,970 = 223,650 cells in its final netlists.

The target checks (``targets.txt``, replacing R13's copy) give a starting utilization of
55.75%, IR drop of 1.246% with each level's worst rail added (0.181% + 1.064%; rail by
rail VDD 1.177% and VSS 1.243%), and the longest pin wire against its budget's length,
307 of 320 um on a scan output.

Hold buffers, counted by ``scripts/hold_buffers.py`` on the final netlists, equal R17's:

============ ========= ========= =========== ====== =====
Level        scan link scan port functional  port   all
============ ========= ========= =========== ====== =====
xf_station   2         13        454         6      475
xf_core      21        17        150         2      190
============ ========= ========= =========== ====== =====

The longest wire from a partition pin to its spine register, over the eight copies,
traced in the top's DEF with the spine tracer of the pin plan target, against the length
that each group's budget was derived for:

=================================== ============ ========== ===========================
Group                               Longest      Budget's   Pin and copy
=================================== ============ ========== ===========================
central inputs                      191.9 um     225 um     ``reg_addr[4]``, ``u_station4``
west inputs                         207.5 um     255 um     ``rd_addr[5]``, ``u_station0``
outputs                             134.8 um     150 um     ``bc_out[3]``, ``u_station0``
scan                                306.8 um     320 um     ``scan_out[3]``, ``u_station7``
=================================== ============ ========== ===========================

The top balances each partition clock pin twice. The route log's lines give the gap
between a copy's port registers and their target at SS and FF, negative when late:

.. code-block:: text

   [INFO FLW-0951] u_station4/clk: 16.5 and 6.6 ps early (SS, FF) against 152 top flops, 1 passes, then -4.4 and -3.3 ps
   [INFO FLW-0952] u_station4/clk: -14.7 and -9.3 ps early (SS, FF) against 152 top flops, BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L, then -7.8 and -7.0 ps

Over the eight copies the gap after the tree was +1.1 to -13.3 ps at SS on estimated
wires, -6.7 to -14.7 ps on extracted wires after routing, and +0.2 to -7.8 ps at SS
(-3.7 to -9.4 ps at FF) after the second sizing. The partition's clock insertion at its
port registers, which the top's drivers aim for, is 199.7 ps at a 10 ps edge and
209.9 ps at 80 ps at SS.

Simulator builds
----------------

After this run the benches and both scan flushes were moved to the simulator's own
Verilator-style build command (``SIM_COMPILE``, see ``tools/README.rst``). On the
working build at 007230d: the unit benches passed in 32 s, with the phase accumulator's
faulty copy failing as it must; the twelve bench runs passed in 59 s; the bench from four
starts passed its 48 runs in 184 s; the partition's scan flush passed in 33 s and the
top's, with all 54,112 scan flops on the 36 chains and 55,688 bits checked, in 19 s
(R20's Verilator builds: 162 s and 1,096 s). A chain cut in the partition's netlist
still gives ``SCAN FAIL``, and so does one cut inside a partition copy in the top's
(chain 5 at ``u_station1``, 766 of 55,688 bits wrong).

R21: the whole script with the simulator's builds
--------------------------------------------------

``make signoff`` then ran once more in a fresh clone at 695f382, which carries the
simulator's builds, the checksum and figure records and this record, with an empty
``build/`` and the same pinned thread counts (15:34 to 16:48 UTC). Both levels gave
``SIGNOFF PASS`` and every step passed:

.. code-block:: text

   make signoff at 695f382, started 2026-12-21 15:34 UTC
   PASS   station-layout  (161 s)
   PASS   core-layout  (256 s)
   PASS   budget-table  (54 s)
   PASS   signoff-xf_station  (1989 s)
   PASS   scan-shift-station  (25 s)
   PASS   scan-shift-core  (17 s)
   PASS   bench-starts  (255 s)
   PASS   reset-xcheck  (18 s)
   PASS   signoff-xf_core  (2300 s)
   PASS   targets  (13 s)
   xf_station: SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   xf_core: SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff finished 2026-12-21 16:48 UTC: 10 steps passed, 0 open, 0 failed

Every check and figure line of both sign-off logs equals R20's, and ``make
check-checksums`` in that clone passed against R20's record (16 files compared, 0
failures). The clone was unchanged after the run. CI (``.ci/run`` in a fresh clone
with an empty HOME) passed its 9 steps at db3e0b5 and again at 36bd1d3, in 16 minutes
each.

``make handoff`` on R21's build wrote the 32 files of the manifest in 67 s, and the
read-back matched every pin and timed every session within 0.1 ps of sign-off, as in
R18 (the partition's shift setup at SS is left out, as R16 gives). The build's
checksums still matched R20's record afterwards.

.. code-block:: text

   pins xf_station: netlist 169, LEF 169, slow 169, typical 169, fast 169, reachable 169: PASS
   pins xf_core: netlist 226, LEF 226, slow 226, typical 226, fast 226, reachable 226: PASS
   timing xf_core func SS setup: read back 62.7 ps, sign-off 62.7 ps, difference -0.0 ps: PASS
   timing xf_core func FF hold: read back 5.9 ps, sign-off 5.8 ps, difference +0.0 ps: PASS
   timing xf_station func SS setup: read back 28.2 ps, sign-off 28.2 ps, difference -0.0 ps: PASS
   timing xf_station func FF hold: read back 3.2 ps, sign-off 3.2 ps, difference +0.0 ps: PASS

``signoff run --release`` then ran whole at both levels on R21's build, side by side,
each with its own ``--out`` (partition ``-j 4``, top ``-j 11``; 17:05 to 17:46 UTC).
Both passed, and every check and figure line equals R18's release runs
(``signoff_release_xf_station.txt``, ``signoff_release_xf_core.txt``):

.. code-block:: text

   SIGNOFF PASS xf_station: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xf_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing that R18 ran for release 1.1 was left out on the new machine.
