R12: hold buffers at their cause
================================

The clean build of both levels at 6e98437 (the first run of ``make signoff``, R13)
carried 2,489 hold buffers in the partition and 5,439 in the top, 14% of the top's cell
area. We counted them by class on the final netlists with ``scripts/hold_buffers.py``,
which follows each tree of ``hold*`` buffers from its driver to its loads:

- scan link: every load is the SI pin of a flop of the same level;
- scan port: the tree starts at a scan port or ends at a partition's scan pin;
- port: any other path to or from a port or a partition pin;
- functional: the rest.

Then we read 131 of the buffered paths at FF in flat timing (``scripts/hold_paths.tcl``,
both levels' netlists with every copy's parasitics, ``shift`` constraints), with the
clock paths expanded. The figures below are means over each sample.

==================== ======= ======= ====== ========== ========== ====================
Endpoints            Paths   Skew    CRPR   SI hold    Buffers    Slack without them
==================== ======= ======= ====== ========== ========== ====================
top, SI pins         41      31.0    -13.1  8.6        28.3       -1.2 (worst -39.6)
top, other pins      22      31.7    -11.9  6.3        18.9       +13.3
partition, SI pins   37      36.2    -17.9  9.2        21.7       +2.9 (worst -31.1)
partition, other     19      41.2    -17.8  6.6        21.0       +19.2
==================== ======= ======= ====== ========== ========== ====================

Skew is the capture clock's arrival less the launch clock's, both with the 5% derate, and
CRPR the pessimism removal credit, all in ps. In no sampled path did launch and capture
share a clock leaf, and in every buffered scan link the two flops hung under different
clock gates. A typical case in the top (``u_control.readout_chains[94]`` to
``u_control.cur_chains[114]``): the launch clock reaches its flop at 189.5 ps through
``u_readout_gate``, the capture clock at 220.3 ps through ``u_cur_gate``, the paths part
after the second level of the tree, the credit is 12.7 ps, and SI needs 8.8 ps of hold
plus 8 ps of uncertainty. The flop's clock to QN is 39.6 ps, so the link meets hold by
4.7 ps without a buffer, less than the 12 ps margin that the top's repair keeps, and one
BUFx2 went in. The chains had been stitched by location, and location says nothing about
the clock tree, least of all about which gate a flop hangs under.

The other cause was in the repair itself. The router's hold repair also pads ends that
already meet the margin, against crosstalk that no limit of ours asks for. In the
partition at 6e98437 the global-route step found 102 failing ends and inserted 578
buffers, and the step before detailed routing found none and still inserted 608, for
894 ends that met hold narrowly (log lines in ``tools/logs/hold_padding.txt``). Those
pads are what the sample shows as buffered paths with positive slack without them.

Attempts
--------

Each attempt was judged on a full layout of the level, to GDS, with flat timing.

1. Chains in the order of the clock leaves (``scan_reorder`` in ``flow/common/scan.tcl``,
   run after the tree and before hold repair at both levels). Each chain keeps its flops,
   its ends and its length, and its flops follow each other leaf by leaf, leaves grouped
   under their parent net, in the order that the placement's chain gave them. In the
   partition 5,839 of 6,093 links now lie within one leaf. Scan-link buffers fell from
   1,559 to 4 in the partition and from 3,688 to 50 in the top.
2. Repair without padding (``tools/hold_repair.tcl``): every hold repair keeps to the ends
   that miss the margin. The partition went from 1,708 to 641 buffers. Flat hold at FF
   stayed positive, and the partition's sign-off hold came out at +4.7 ps.
3. The top's own tree in LVT, with each partition clock pin balanced again on extracted
   wires after routing, and the last hold misses repaired there with a 4 ps margin
   (``flow/xf_core/post_route.tcl``). This was done for the boundary skew (RVT at the
   top gave 38.5 ps at FF once the chains moved) and took the top from 412 to 200.

What is left in the partition is mostly the SRAMs' inputs: the macro needs about 50 ps of
hold at every corner, so each data, address and enable pin of both SRAMs takes three or
four buffers (615 of the 632). We left those as they are.

Before and after
----------------

Before is the build at 6e98437, after the clean build of run R13 at 0ef6ffc, which also
carries the later changes of the top's budget view and the scan budget; both were built
whole from their commits. Flat timing is over both modes.

=================================== =========== =========== =========== ===========
Figure                              Partition   Partition   Top         Top
                                    before      after       before      after
=================================== =========== =========== =========== ===========
hold buffers, scan link             1,559       0           3,688       27
hold buffers, scan port             16          13          16          17
hold buffers, functional            912         632         1,730       291
hold buffers, port                  2           2           5           2
hold buffers, all                   2,489       647         5,439       337
area of the hold buffers (um2)      179.8       53.9        452.3       26.2
cells of the final netlist          28,494      26,434      20,116      15,114
flat setup WNS at SS (ps)           +18.5                   +13.0
flat hold WNS at FF (ps)            +6.8                    +6.9
boundary skew SS / FF (ps)          26.6 / 28.2             22.1 / 18.7
=================================== =========== =========== =========== ===========

Flat timing covers both levels at once, so its figures stand in the middle of the table.
The level sign-offs of the new layouts are in R13.

The top's worst setup path is now in ``model_engine`` (``sum_high_q`` and the enables of
the ``g_pending`` clock gates), inside the spine; over the layouts of this series it
moved between +6 and +20 ps, so it is the top's closest path.
