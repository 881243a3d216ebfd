R02: lags per chain
===================

The partition was synthesized at three even values of ``LAGS`` from the same
RTL (commit 926ef01), each from a copy of the sources with only the package
changed, at SS with LVT and RVT cells. ``LAGS`` must be even, because a group
of n chains takes the own stream at depth n·LAGS/2.

====== ======== ========== ========== ========================
LAGS   Cells    Registers  Area (um2) Slack estimate (ps)
====== ======== ========== ========== ========================
14     22,033   5,467      4,832      -64
16     24,937   6,097      5,281      +12
18     27,651   6,728      5,688      -64
====== ======== ========== ========== ========================

16 comes nearest the planned 26,000 (1,063 under, against 1,651 over at 18),
so ``LAGS`` stays 16, and the core gives 640 lag products per cycle. The
synthesis slack estimate moves by up to 70 ps between runs on the adders that
it builds, so the placed figures (R03) decide timing.

The top's own logic came to 11,768 cells (5,336 registers, 2,133 um2), under
the planned 13,000. The packet buffer, one chain packet of 17 words, is its
largest item.

Not run: synthesis at 12 lags, which can only be further from 26,000.
