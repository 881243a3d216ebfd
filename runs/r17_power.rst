R17: clock gating for power
===========================

Release 1.0 drew 19.28 mW a partition and 157.6 mW for the core on the workload at TT
(run R15), against the plan's 15 mW a partition. The specification's limits now carry
goals of 15.0 mW for the partition and 125.0 mW for the core. This run gated both SRAM
clocks and five register groups of the partition, rebuilt both levels to GDS in a
working build, and ran both whole sign-offs with ``--record``. The partition's layout
inputs are those of commit 2769246 and the top's final ones those of 450cd63; neither
changed up to the release commit.

Breakdown
---------

We split each level's power by class from the sign-off's instance report
(``make power-split``, ``scripts/power_split.py``). The partition's SRAM estimate that
the limits add (2.5 mW a macro) is counted in both columns.

=============================== ========== ========== ========== ==========
Partition class                 R15 cells  R15 mW     R17 cells  R17 mW
=============================== ========== ========== ========== ==========
SRAM model, delay line          1          2.995      1          0.314
SRAM model, accumulator bank    1          2.992      1          0.659
SRAM, added by the limits       2          5.000      2          5.000
Flops, lag chains               4,905      2.584      4,905      2.583
Flops, delay line               424        0.581      424        0.278
Flops, other units              768        1.034      768        0.830
Clock buffers                   156        1.479      254        1.376
Clock gates                     11         0.011      18         0.014
Other cells, fillers and taps   93,513     2.603      100,613    2.554
Partition                                  19.277                13.609
=============================== ========== ========== ========== ==========

=============================== ========== ========== ========== ==========
Core class                      R15 cells  R15 mW     R17 cells  R17 mW
=============================== ========== ========== ========== ==========
Partitions                      8          154.217    8          108.876
Flops                           5,336      1.747      5,336      1.724
Clock buffers                   337        1.195      308        1.094
Clock gates                     26         0.010      26         0.010
Hold buffers                    337        0.012      190        0.012
Other cells, fillers and taps   41,791     0.460      41,487     0.529
Core                                       157.642               112.244
=============================== ========== ========== ========== ==========

The SRAM model charges 1.345 pJ on every clock transition whatever ``ce_in`` does,
2.86 mW a macro at 1.0625 GHz. With each macro's clock passed only in the cycles of an
access, the delay line's macro fell to 0.31 mW (busy in 6.3% of the cycles) and the
accumulator bank's to 0.66 mW (18.4%). A compiled SRAM draws most of its power on
accesses, unlike this model, so this saving of 5.0 mW a partition is an estimate and
likely smaller in silicon. The window, shadow and rate registers saved 0.51 mW, and
their leaf buffers a further 0.1 mW; the tree has 98 more buffers than before, since
every gated group gets a branch of its own, and they cost less than they save.

The top's RTL is unchanged. Its own logic moved from 3.42 to 3.37 mW with the new
layout, and the core's figure follows the eight partitions.

The workload integrates in 16,384 of its 27,856 cycles. Over its integrations alone
(``make power-sustained``: sign-off's power check with the window from 7,950 to
23,300 ns) the partition draws 17.95 mW, with the chains' flops at 4.32 mW, clock
buffers at 1.98 mW and other logic at 4.16 mW. That is not a sign-off figure, and it is
above the plan's 15 mW: the chains work in every cycle of an integration, and gating
cannot reach them (review row DR-32).

The gate of each SRAM
---------------------

The first layout put each SRAM's ICGx1 on the leaf of the nearest ungated register.
The macro's clock pin is 25 fF, and the gate took 189.5 ps at SS to drive it, so the
macro was clocked about 160 ps after its neighbours and the tree step inserted 1,306
hold buffers against the SRAM inputs' 50 ps hold:

.. code-block:: text

   22.3  189.7 ^ clkbuf_4_4__f_clk/Y (BUFx12f_ASAP7_75t_L)
  189.5  379.2 ^ u_acc_bank.u_sram.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    6.7  385.9 ^ u_acc_bank.u_sram.u_macro/clk (fakeram_256x64)

Each gate now drives a BUFx8 at the macro's pin, and the gate's clock pin is tried on
the leaf and on each of the three levels above it, keeping the one that brings the
macro's clock nearest to the register's at SS (``flow/xf_station/post_cts.tcl``):

.. code-block:: text

   u_acc_bank.u_sram.u_macro/clk with its gate on clknet_leaf_25_clk: +87.3 ps
   u_acc_bank.u_sram.u_macro/clk with its gate on clknet_4_4__f_clk: +42.8 ps
   u_acc_bank.u_sram.u_macro/clk with its gate on clknet_3_2_0_clk: +23.3 ps
   u_acc_bank.u_sram.u_macro/clk with its gate on clknet_2_2_0_clk: -7.8 ps
   u_delay_line.u_sram.u_macro/clk with its gate on clknet_3_3_0_clk: +9.3 ps

The tree step then inserted 459 hold buffers. The partition's clock slew at a register,
59.9 ps at TT in R15 (``u_delay_line.pack[57]``) against a 60 ps limit, is 31.9 ps in
this build. The tree builder's own estimate of the worst slew at SS was 45 ps in both
builds, so the 59.9 ps came after the tree step, and we have not traced which step
gave it in R15.

Before and after
----------------

Before is run R15 (make signoff at 78d08e6), after this run. Hold buffers are counted
by ``scripts/hold_buffers.py`` on the final netlists, by the classes of run R12.

=================================== =========== =========== =========== ===========
Figure                              Partition   Partition   Top         Top
                                    R15         R17         R15         R17
=================================== =========== =========== =========== ===========
power at TT, workload (mW)          19.28       13.61       157.6       112.2
setup WNS at SS (ps)                +21.1       +28.2       +76.3       +62.7
hold WNS at FF (ps)                 +4.3        +3.2        +6.0        +5.8
clock slew at a register, TT (ps)   59.9        31.9        31.0        32.3
IR drop, worst rail                 0.26%       0.18%       1.50%       1.06%
cell area (um2)                     4,374       4,345       2,790       2,772
synthesized cells                   24,935      24,542      11,754      11,745
hold buffers, scan link             0           2           27          21
hold buffers, scan port             13          13          17          17
hold buffers, functional            632         454         291         150
hold buffers, port                  2           6           2           2
hold buffers, all                   647         475         337         190
=================================== =========== =========== =========== ===========

Flat timing of both levels (``make flat-core``): setup +22.7 ps at SS (R15 +13.0), hold
+5.2 ps at FF (R15 +6.9), boundary skew 22.0 ps at SS and 17.5 ps at FF against 30
(R15 22.1 and 18.7). The port budget table passes in every group: the broadcast
outputs' hold share, open since R13 at 47 to 48 ps against 48, is now within it in
every copy, so its row left the pending list.

Two classes rose in the partition. The two scan-link buffers sit on links from a lag
chain's dump register (behind its dump gate) to flops of the accumulator bank
(``pair[4]`` behind the bank's data gate, ``first_dump`` on the free tree), which the
leaf order could not keep under one gate. The four more port buffers are on
register-bus inputs (``reg_wdata[26]``, ``reg_wdata[28]``, ``reg_addr[7]``), whose
hold is counted from the budgets' reference register and moved with the new tree (the
partition's latency at SS rose from 196 to 208 ps with the new branches); we did not
read those paths one by one.

The partition's functional hold buffers fell by 178, mostly at the SRAM inputs, whose
clock now comes within 10 ps of the neighbouring registers'. Its hold slack at FF fell
by 1.1 ps, to +3.2 ps, on the sample input (``smp_data[0]`` to ``smp_q[0]``), whose
input delay counts from the budgets' reference register and which no new gate touches. The top's RTL is
unchanged, and its count moved with the layout, which the new partition views and the
hub registers' place (below) changed.

The top's first layout of this run failed the pin plan target: timing-driven placement
had drawn the hub's reset register from x = 182 um to 230 um, towards the packetizer
that it also releases, and two broadcast registers towards their source station, so
the wires to the farthest copy came to 247 um (``rst_n`` of ``u_station0``), 232 and
228 um (``bc_in[15]`` and ``bc_in[10]`` of ``u_station4``) against the 225 um that the
central inputs' budget was derived for (review row DR-36). The 35 hub registers that
drive all eight partitions are now put at the spine's centre after global placement
(``flow/xf_core/post_global_place.tcl``), and the longest pin wire against its budget
is again a scan port's, 307 of 320 um. That layout also took the top's setup from
+53.3 to +62.7 ps, its hold from +4.2 to +5.8 ps and its hold buffers from 336 to 190;
the figures above are its. Its record figures were renewed by
``signoff run --record --only`` with the checks that give them (placement, routing,
slack, power, IR drop and the timing checks), all of which passed.

What was checked and what was not
---------------------------------

Both whole sign-offs ran on this build, with ``--record``, which renewed
``runs/signoff.csv``. The partition's passed every check but ``goals``, which failed
only on the pending row of its power goal: the row was read at the start of the run,
and the goal was met (13.61 mW against 15.0). The top's passed every check but
``levels``, which failed because the partition's report said FAIL; its power goal was
met at 112.28 mW against 125.0. That run was on the top's first layout. The locked testbench passed its twelve runs on the RTL
and from random and all-ones starts, and both levels' gate simulations at sign-off.
Mutants pass at 30 of 30 (control 18 of 20) in the partition and 26 of 30 (18 of 20)
at the top, as in R15. Both scan flushes (54,112 flops on 36 chains), the four-state
reset runs on the RTL and both synthesized netlists, flat timing, the port budget
table and CI (``.ci/run`` in a fresh clone with an empty HOME, 8 steps passed in 21
minutes beside these runs) passed. The release itself is run R18.

Release 1.0 still builds from its commit: the partition's layout of 78d08e6, built
again in a fresh clone this session, has the same final DEF and netlist checksums as
R15's.
