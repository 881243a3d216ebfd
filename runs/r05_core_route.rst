R05: top from placement to GDS, flat timing and sign-off
========================================================

Runs
----

===========  ============  ===========  =====  ==========  ========  ==============  =============
Run          Stage         Setup (ps)   TNS    Hold (ps)   Overflow  Router markers  Cell area
===========  ============  ===========  =====  ==========  ========  ==============  =============
R05.1        global route  n/a          n/a    n/a         n/a       n/a             n/a
R05.2        detail route  n/a          n/a    n/a         1 track   29              n/a
R05.3        GDS           +24.6        0      +6.1        1 track   0               n/a
R05.4        GDS           +24.6        0      +6.7        1 track   0               n/a
R05.5        GDS           +22.2        0      +8.0        1 track   0               3,238 um2
===========  ============  ===========  =====  ==========  ========  ==============  =============

Setup is the worst flat slack at SS and hold the worst flat slack at FF, over the func and
shift modes, with both levels' final netlists and every partition copy's SPEF. Cell area is
the top's own standard cells, without fill, taps and the partitions. R05.1 to R05.4 ran
on the partition views of 15:13, R05.5 on those of 16:11.

R05.1: no access to the partition pins
----------------------------------------

Global routing stopped in pin access::

  [ERROR DRT-0073] No access point for u_station7/bc_out[0] (xf_station). 1352 pins have none

All 169 signal pins of all eight copies had no access point. The partition abstract closes
every occupied layer over the whole partition, 23 nm past its edge, so the M5 pins on the
edge are covered. We now route the top on a copy of the abstract in which each signal pin
has a window in the obstruction (``flow/xf_core/open_pins.py``). Windows of 24, 56 and 64 nm
either side left all 1,352 pins without access, and 72 nm gave every pin one. Sign-off's
macro check takes that copy as the abstract the layout was made with.

R05.2: power straps too close
-------------------------------

The router left 29 markers, all ``Metal Spacing`` between the VDD and VSS straps on M8 and
M9. The straps are 1.6 um wide and were 0.4 um apart, and the technology's spacing table
asks 1.0 um between wires over 1.0 um wide. They are now 1.2 um apart, and R05.3 routed
with no marker.

R05.3: boundary skew over 30 ps
---------------------------------

Flat timing passed, but the project's boundary check failed at SS: the partitions' port
registers saw the clock up to 34.3 ps before the spine registers that talk to them::

  station5    readout      65   440.8-452.1     416.2-423.6       181.5       238.5    34.3

The tree balances each partition clock pin with the view's insertion delay, which is that
of the partition's latest register, while the port registers sit nearer the pin. It also
gave the four inner copies 20 ps less pin latency than the outer ones. Each copy's clk pin
now gets a driver of its own, sized so that its port registers meet the mean of their spine
registers at both corners (``flow/xf_core/station_clocks.tcl``). In R05.4 the port
registers' insertion was a constant read off R05.3; from R05.5 on it is measured on the
partition's netlist and SPEF at SS and FF (``make station-insertion``), because the
partition's new tree moved it from 232 to 175 ps at SS.

R05.4: first sign-off
-----------------------

The whole sign-off run on R05.4 was stopped in drc, after 110 of its 210 windows, once its
other checks had reported. Its misses:

- ``electrical``: 40 ``SE`` pins of the packetizer at 332 ps against their 320 ps slew limit
  at SS. scan_en is constant in both modes, so the repairs after placement pass its buffer
  tree by. The tree is now repaired after the clock tree with the case analysis lifted and a
  30% slew margin.
- ``lvs``: the partition's GDS had been rebuilt after our merge (``xf_station is not drawn
  as in its library``). R05.5 merges the current one.
- ``power`` and ``ir``: no report of the partition's own sign-off run. Each copy is now taken
  at 19.6 mW, the figure of the partition's own run.
- ``drc``, read from the finished windows: ``V6.S.1-2-3`` and ``M7.W.2`` in the via stacks
  from the M6 straps to M9. The wide-strap V6 bars stood 34 nm apart (45 nm needed), and
  the M7 pads were 1.6 um wide (640 nm at most). The stacks now take one column of cuts at
  a 340 nm pitch.
- ``gatesim``: ``test=earliest`` failed from the all-ones start on both netlists (0 of 82
  packets). The bench offered the first command beat in the first cycle of reset, where the
  core's ``cmd_tready`` is not yet defined; the bench now waits one cycle (commit 3f4ddf2),
  and R05.5 passed.

=====================================  =========  =========  =========
Figure                                 R05.3      R05.4      R05.5
=====================================  =========  =========  =========
boundary skew, SS (ps)                 34.3       25.8       23.2
boundary skew, FF (ps)                 13.2       21.8       26.6
flat setup WNS, SS (ps)                +24.6      +24.6      +22.2
flat hold WNS, FF (ps)                 +6.1       +6.7       +8.0
sign-off electrical                    n/a        40 over    pass
sign-off lvs, power, ir                n/a        fail       pass
V6.S and M7.W.2 markers (windows run)  n/a        2892, 279  none
=====================================  =========  =========  =========

R05.5: whole sign-off
-----------------------

``signoff run signoff/xf_core.toml --out build/so/xf_core -j 4`` took 99 minutes, most of
it in drc (210 of 1,050 windows) and mutants. It ended ``SIGNOFF FAIL`` with 28 checks
passed, and fails only in ``levels`` (the partition's own run has not judged its current
GDS) and ``record`` (no row in runs/signoff.csv). drc passed with no marker beyond the stock
rules, lvs, routing, electrical, slack, clocks, power and ir passed.

=======================  ===========
Figure                   R05.5
=======================  ===========
setup slack, SS          +49.4 ps
hold slack, FF           +9.9 ps
clock latency            391 ps
clock skew               15.6 ps
port skew                8.0 ps
clock slew               24.9 ps
IR drop                  1.52% (limit 2.25%)
power                    160.1 mW (156.8 in the partitions, at 19.6 mW a copy)
cell area                3,237.6 um2
wire length              153.6 mm, 163,086 vias
router and drc markers   0
=======================  ===========

Sign-off times the top with the partition's Liberty views. Flat timing of the same layout
(build/flat/summary.txt) gives +22.2 ps setup at SS and +8.0 ps hold at FF, both inside
the partitions, and 23.2 ps (SS) and 26.6 ps (FF) of skew across the partition ports.
