R04: partition from placement to GDS and sign-off (S1 to S6)
=============================================================

The partition was taken through the clock tree, routing on M2 to M6, fill
and GDS six times, and the sign-off command ran whole on S1, S4 and S6.

======= =============================== ============= =============== ========= ===== ============
Run     Stage                           Setup worst   Hold worst      Overflow  DRC   Cell area
======= =============================== ============= =============== ========= ===== ============
placed  placement at two corners        +40.9 ps      -               -         -     5,732 um2
S1      GDS, sign-off stopped at power  +4.6 ps       -15.1 ps FF     21 tracks 0     6,052 um2
S2      GDS, flow timing only           +7.9 ps       -21.1 ps FF     -         0     -
S3      GDS, flow timing only           -70.3 ps      +7.5 ps         -         0     -
S4      GDS, sign-off                   -45.4 ps      +10.6 ps        2 tracks  0     4,656 um2
S6      GDS, sign-off                   -46.6 ps      +8.0 ps         1 track   0     4,529 um2
======= =============================== ============= =============== ========= ===== ============

Setup and hold are the sign-off command's where it ran, else the flow's own
report. Overflow is global routing's after its last iteration. DRC is the
router's marker count; the sign-off DRC deck found nothing beyond the classes
that stock blocks break too.

S1. The sign-off equivalence check failed with ``1 of 150 macro inputs differ
from the synthesised netlist: u_acc_bank.u_sram.u_macro/clk``, and the
workload failed on the final netlist (``cycle 12720: packet 0 beat 1``). The
script that takes the SRAM clock pins off the tree and joins them to a leaf
afterwards had picked a leaf behind a clock gate. It now walks each leaf up
to the ``clk`` port and takes only ungated leaves; equivalence and the
netlist workload pass from S4 on.

S2. With RVT clock buffers the tree's latency was 263 to 274 ps, and the 5%
derates on it ate the scan ports' window. LVT clock buffers brought it to
214 to 223 ps. Hold at FF still missed on ``scan_out`` by 21 ps.

S3 and S4. Hold is now repaired first, before detailed routing, while setup
may miss. At a hold margin of 10 ps the scan-port setup fell to -70 ps; at
3 ps it was -45.4 ps at sign-off. Every other path met.

S6. A hold margin of 8 ps in place of 15 took the hold buffers from 4,326 to
2,712 and the cell area down 2.7%, with hold +8.0 ps at FF and the core's
own paths at +22.2 ps of setup.

S6 passes every sign-off check but two items, both scan ports in functional
mode at SS:

::

    fail setup/func/SS: -0.046558 ns (at least 0), scan_in[2] to g_chain[2].u_lag_chain.dump_re_n[13][7]$_DFF_P_/SI; 4 of 12351 endpoints miss
    fail output_setup/func/SS: -0.023641 ns (at least 0), g_chain[2].u_lag_chain.dump_re_n[13][9]$_DFF_P_/QN to scan_out[1]; 4 of 73 endpoints miss

The 780 ps functional budget of the scan ports leaves the first and last flop
of each chain 131 ps. The input delay counts from the mean clock arrival
(209 ps), while the first flop of chain 2 sits on a gated branch that arrives
at 174 ps, and the three hold buffers that FF needs cost 127 ps at SS. The
sum of the two levels' shares is fixed by the locked 470 ps outside the top
and about 300 um of top wire to stations 3 and 7, so moving budget from one
level to the other only moves the miss. The remedy is shorter top wires:
scan pins at the west end of the partition's edge (they sit at the east end
now) and the budget derived again. Both items stand in ``signoff/pending``.

Other S6 figures: IR drop 0.31% (limit 0.75%), power 19.48 mW with the
SRAMs' 11 mW, clock latency 191.7 ps, skew 20.7 ps, wire 118,659 um. The scan
shift simulation of the routed netlist flushed all four chains (1,524,
1,525, 1,524 and 1,524 flops; 6,103 bits checked, 0 wrong), and failed as it
should with one chain broken (729 wrong) and with the wrong polarity
expected (6,103 wrong).
