R24: the band number as an ECO on the routed top of release 1.1
================================================================

Release 1.2 puts a 4-bit band number into every result packet (interface,
section Band number). The RTL and constraints of release 1.1 stay frozen, so
we made the change as a functional ECO on the top's routed database. The base
in the working build repeated the checksums of R18 for all 16 files that both
sign-offs read (``make check-checksums``), and R25 built it again from a clean
checkout with the same checksums. The partition and its views are the base's.

The patch
---------

``eco/rtl.patch`` adds the band beside the length in ``run_control``'s pending,
next, current and readout slots, puts the readout slot's band into the chain
header's bits 19:16, and takes it with the integration number into the
packetizer's snapshot and status registers (status bits 59:56). The parser's
header register already held bits 19:16 for the model packets' frame number.
Synthesized as the base was (``make eco-synth``), the patched top has 5,360
registers against 5,336: 24 new band registers. The four header register bits
19:16 existed in the base with tie cells on their inputs, because synthesis
keeps every register.

The ECO stage
-------------

``eco/core_eco.tcl`` runs on the base's ``6_final.odb`` through the flow's
``run`` target (``make eco-layout``, 4 threads, 28 s with its final report and
GDS). For each new or changed register it takes a register of the base with the
same function bit for bit, the band's neighbour in the same slot or packet word
(``pend_number``, ``next_length``, ``cur_length``, ``readout_length``,
``header_q[3:0]``, ``snap_number_q``, ``stat_number_q``, and ``buffer[0][3:0]``
and ``buffer[16][51:48]`` for the two packet words). It copies only those gates
of the neighbour's input logic that depend on the neighbour's own registers,
with those registers replaced by the band's, and shares the rest, such as the
select of the next slot and the packet buffer's ``issue`` and ``build_status``
terms. Each new flop is the neighbour's cell type on the neighbour's clock net,
so it sits under the same clock gate and leaf buffer. Cells are found by
register name and by tracing nets, never by an instance name of the base.

.. code-block:: text

   input u_control.next_band[1]: 3 cells copied from u_control.next_length[1]
   input u_packetizer.buffer[0][16]: 1 cells copied from u_packetizer.buffer[0][0]
   removed _15026_ (OAI22xp33_ASAP7_75t_R)
   chain 33: 4 flops of u_control.next_band after u_control.next_length\[7\]$_DFF_P_
   base cells moved 0, new cells at most 1.944 um from where they were put
   hold buffers on the new paths: 0
   cells added 84, removed 153, nets routed again 143

The base has no spare cells, so the change cannot be made in metal alone. Every
base cell stays locked while the legaliser places the 84 new cells in free
sites next to their neighbours, at most 1.9 um from where they were put. The
fill of the base goes back where no new cell stands, and new fill closes the
gaps. The 24 new flops join chains 33 and 34 at the link nearest to each group
of four and take that link's scan enable. The stage then routes the changed
nets, measures hold of the new paths on extracted wires, repairs any miss with
no margin (none was found), and writes the database, DEF, netlist, SPEF and
GDS through the flow's final report and GDS steps.

What the sign-off's ``frozen`` check measured against the base's routed top,
with ports, pins, pin order, outline and placement kept:

================= ====== =====================================================
Figure            Value  Note
================= ====== =====================================================
cells added       84     24 flops, 60 gates (fill is not counted)
cells removed     12     four tie cells of header bits 19:16, four OAI22 and
                         four NOR2 that fed the constant header and status
                         bits, named in ``[frozen] except``
cells resized     0
cells moved       0
nets rerouted     201    84 new, 59 with changed pins, 12 removed, and 46 that
                         the router moved to make way (goal 155, open)
================= ====== =====================================================

The 46 nets that the ECO did not touch were moved by the router's passes that
cleared the 103 spacing and short markers its first pass left in metal 2 next to
the new cells' pins. The changed segments lie mostly in metal 2 and 3 (263 and
205 changed wire records, 65 in metal 4, 16 in metal 1, 13 in metal 5). Making
every other net give way last (``set_net_routing -max_length``) changed nothing.
The goal of 155 nets stays, and the miss is listed in ``signoff/pending``.

Before and after
----------------

Base figures are R18's, repeated by the rebuild of this run. ECO figures are
from this run: the sign-off of the ECO top (``signoff/xf_core_eco.toml``), its
flat timing and budget table, and for power and IR drop the stand-in run on the
regenerated cases (see below).

=========================================== ===================== =====================
Figure                                      Base, R18             ECO, R24
=========================================== ===================== =====================
Setup at SS, top on partition views         +62.7 ps              +62.7 ps
Hold at FF, top on partition views          +5.8 ps (5.848)       +5.7 ps (5.669)
Setup at SS in shift mode, top              +5,580.5 ps           +5,579.5 ps
Flat setup at SS, func                      +22.7 ps              +22.7 ps
Flat hold at FF, func and shift             +5.2 ps               +5.2 ps
Flat setup at FF, func                      +246.5 ps             +246.4 ps
Boundary skew across partitions, SS / FF    22.0 / 17.5 ps        22.0 / 17.4 ps
Clock skew at the top's registers           18.0 ps               17.7 ps
Port registers about their mean arrival     5.4 ps                5.4 ps
Port budget table                           every share in budget every share in budget
Hold buffers in the top                     190                   190 (none added)
Workload power at TT, core                  112.24 mW             112.26 mW (stand-in)
Static IR drop, worst rail, top             1.064%                1.065% (stand-in)
Cell area, top                              2,771.6 um2           2,783.6 um2
Cells of the top's final netlist            14,970                15,042
Registers of the top                        5,336                 5,360
Wire, top                                   177,128 um            178,354 um
New paths: setup at SS / hold at FF         none                  +173.9 / +12.4 ps
=========================================== ===================== =====================

The hold slack of the top's sign-off fell by 0.18 ps, to +5.7 ps. The new flops
add loads to nine clock leaves, so their siblings' clock arrives a little
later. The worst hold path of the top is not an ECO path. Of the extra 1,226 um
of wire, 947 um are the 84 new nets, 284 um come from the 59 nets that gained or
lost pins (the packet buffer's ``issue`` select alone grew by 64 um to reach
the four new header multiplexers), and 4 um from the 46 moved nets.

Checks of the ECO
-----------------

============================================== ===============================================
Check                                          Result
============================================== ===============================================
Sign-off of the ECO top, whole                 23 checks pass, among them frozen, equiv, rtl,
(``signoff/xf_core_eco.toml``)                 slack, clocks, electrical, sdc, routing, drc,
                                               lvs and levels; FAIL overall, see below
Equivalence with the patched RTL, in the       equivalent (exit 0), partition a black box
router's flow (``make eco-equiv``)
Flat timing, func and shift at SS and FF       clean in all four sessions, boundaries within
(``make eco-flat``)                            30 ps
Port budget table (``make eco-budget-table``)  PASS
New paths (``make eco-paths``)                 setup +173.9 ps at SS, hold +12.4 ps at FF (a
                                               scan link), D paths +14.0 ps or better
Scan flush of the ECO netlist through the      SCAN PASS: 55,664 bits, none wrong; chains 33
partitions' chains (``make eco-scan-shift``)   and 34 hold 1,346 flops, 32 and 35 hold 1,334
Four-state reset runs, patched RTL and the     pass, no control output unknown after reset
ECO netlist (``make eco-reset-xcheck``)
Function checks on the regenerated cases       design, bench, coverage, mutants, gatesim
(``make eco-standin``)                         (24 of 24), power and ir pass
Regenerated cases (``make eco-cases``)         12 of 12 pass; only the band fields differ
                                               from the locked cases
Band cases and faults (``make eco-directed``)  8 band cases pass, 14 of 14 faults caught
Checksums of both bases                        16 of 16 equal to R18's
============================================== ===============================================

The ECO top's sign-off fails only where it runs the locked cases. They fill the
reserved bits 19:16 of every configuration header at random, so the patched RTL
reports a band where the locked expectation holds 0, and every run that uses
them fails at its first chain header (DR-47):

.. code-block:: text

   OPEN  bench        0 of 12 items passed, 150 s
   ERROR coverage     1 of 2 items passed, 149 s
   ERROR power        0 of 1 items passed, 209 s
   ERROR ir           0 of 1 items passed, 209 s
   FAIL  gatesim      0 of 24 items passed, 225 s
   ERROR mutants      0 of 1 items passed, 510 s
   ERROR goals        5 of 8 items passed, 0 s

Each of those checks, and the goals that they would measure, is a row of
``signoff/pending`` with its stand-in, and so is ``nets_rerouted``. The
twelve runs written again by the patched model pass all of those checks at the
same bars. Of the stand-in's mutants, the survivors are those of release 1.1
that the unit benches and property runs cover (R22), and none lies in the
band's logic.

What was not checked
--------------------

- The locked testbench cannot pass on release 1.2 with its locked cases.
  Its checks are judged on the regenerated cases instead, which keep the
  locked commands and stimulus byte for byte.
- The router moved 46 nets that the ECO did not change. They are routed
  clean and timed, but they are not the base's wires.
- A scan unload of the band registers before the first configuration after a
  reset shows their old values. No test looks at it.
- The band cases were written knowing the faults that they had to catch. Two
  faults, the folded status packet taking the earlier band and the status band
  read live, are caught only by ``bandfold``.
- The ECO's power and IR drop come from the stand-in's workload, which is the
  locked workload with the band bits that its configurations drew.
