R03: both levels placed at 941 ps
=================================

The partition was placed on its generated outline (66.096 x 155.52 um, 56.0%
starting utilization, 1:2.35 since the grid of 0.432 by 8.64 um steps allows
only 155.52 or 164.16 um of height) with the SRAMs in the north corners (MY
and R0), every port on the south edge, scan flops swapped and four chains of
1,524 or 1,525 flops stitched by location. The top was placed on a 290.304 x
341.01 um outline with the partitions as macros (R0 above, MX below), a
29.97 um spine and hard blockages over 6.048 um channels and 3.888 um end
strips.

Both met setup at SS in ``func`` mode with ideal clocks, placement
parasitics, 5% derates and 30 ps uncertainty:

========== ========= ======== ========================================================
Level      WNS (ps)  TNS      Worst path
========== ========= ======== ========================================================
xf_station +49.4     0        chain ``own`` or ``taps`` to ``accum_re[*][13]``: the
                              multiply and 14-bit accumulate in one cycle
xf_core    +55.7     0        ``u_hub.frm_strobe`` to ``u_station0`` and ``u_station4``
========== ========= ======== ========================================================

The top was first placed against the partition's own timing view. Its repair
then stopped once it met the partition's real setup of about 80 ps and left
631 ps of arrival at ``u_station7/bc_in``, against the 330 ps that the
partition's budget allows. The top is now placed against a budget view of the
partition, whose input setup and output delays are raised to what the budgets
leave the partition, so the top's share of every hop keeps to the budget in all
eight placements. The worst share was 274 ps of 330 at ``frm_strobe``.

No clock tree, hold repair, routing or ``shift`` timing had run at this point.
Log excerpts of both runs are in ``tools/logs``.
