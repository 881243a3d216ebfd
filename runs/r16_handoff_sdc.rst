R16: hand-off constraints that load without the sign-off tool
=============================================================

The project's SDC files take every port budget from the register clock pin nearest
the mean clock arrival, which a procedure in a Tcl file of the sign-off tool finds in
the loaded layout. The hand-off of R11 packed those files as they are, so they loaded
only where the sign-off tool is installed (a weak point since R11).

What changed
------------

``make handoff`` now writes, beside the project's SDC files, one copy for each level,
mode and corner (``build/handoff/LEVEL/LEVEL.MODE.CORNER.sdc``, twelve files) with the
reference written out. ``scripts/resolve_sdc.py`` takes the pin from the constraints
that the level's sign-off wrote for that mode and corner
(``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc``), replaces the ``source``
line and the ``at_mean_arrival`` call of the project's SDC with that pin, and fails on
anything else than one source line, one call and one pin. Each copy stops with an
error if the pin is missing from the netlist it is read with. The top's Liberty
models are now written with the SS, TT and FF copies, and the read-back reads the
copies too. The read-back (``scripts/handoff_check.tcl``) also times the partition
now, against the partition's own sign-off, and fails a copy that still sources a file
or calls the tool's procedures.

The pin differs between corners and is the same in ``func`` and ``shift``:

======== ======= ============================================================
Level    Corner  Reference pin that sign-off used
======== ======= ============================================================
station  SS      ``g_chain[3].u_lag_chain.dump_im_n[11][2]$_DFF_P_/CLK``
station  TT      ``g_chain[4].u_lag_chain.accum_re[2][6]$_DFF_P_/CLK``
station  FF      ``g_chain[0].u_lag_chain.accum_im[9][7]$_DFF_P_/CLK``
core     SS      ``u_engine.g_pending[0].delay[1]$_DFF_P_/CLK``
core     TT      ``u_engine.g_ring[0].phase_rate[16]$_DFF_P_/CLK``
core     FF      ``u_readout.column_data[2][60]$_DFF_P_/CLK``
======== ======= ============================================================

The first attempt found the pin again in a session of the router's timer with the
hand-off's netlist and parasitics. It picked other pins than sign-off in every case,
since many registers lie within a picosecond of the mean, and in ``shift`` it picked
differently from ``func``. The top's read-back then differed from sign-off by 0.6 ps;
with sign-off's own pins it differs by less than 0.05 ps.

Run
---

``make handoff HANDOFF_FROM=<build of R15>`` at the commit that adds this, on the
build of run R15 (commit 78d08e6), in 26 s. Read-back:

.. code-block:: text

   pins xf_station: netlist 169, LEF 169, slow 169, typical 169, fast 169, reachable 169: PASS
   pins xf_core: netlist 226, LEF 226, slow 226, typical 226, fast 226, reachable 226: PASS
   timing xf_core func SS setup: read back 76.3 ps, sign-off 76.3 ps, difference +0.0 ps: PASS
   timing xf_core shift SS setup: read back 5605.5 ps, sign-off 5605.5 ps, difference +0.0 ps: PASS
   timing xf_core func FF hold: read back 5.9 ps, sign-off 6.0 ps, difference -0.0 ps: PASS
   timing xf_core shift FF hold: read back 5.9 ps, sign-off 6.0 ps, difference -0.0 ps: PASS
   timing xf_station func SS setup: read back 21.1 ps, sign-off 21.1 ps, difference -0.0 ps: PASS
   timing xf_station func FF hold: read back 4.3 ps, sign-off 4.3 ps, difference +0.0 ps: PASS
   timing xf_station shift FF hold: read back 4.3 ps, sign-off 4.3 ps, difference +0.0 ps: PASS

The manifest lists 32 files (the twelve copies among them).

What is left out, and why
-------------------------

The partition's ``shift`` setup at SS is not read back. Its worst path ends at an
output port (``rd_data[5]``, 4.4 ns budget), and the two timers treat the reference
pin differently there: the router's timer takes its early arrival, 176.8 ps, and adds
13.2 ps of pessimism credit (190.0 ps), where sign-off took 215.1 ps with no credit.
The read-back gave 5239.3 ps against sign-off's 5264.5 ps, 25.2 ps apart on the same
netlist, parasitics and pin. The same holds for any port path whose budget counts
from a reference pin; in ``func`` the worst paths of both levels end at registers,
so the other sessions are not touched by it. The integration notes list it.

Bad inputs
----------

Each of these failed:

- ``resolve_sdc.py`` with sign-off's constraints edited to hold a second reference
  pin: "holds 2 clock and reference pin pairs, where one is expected".
- ``resolve_sdc.py`` on an SDC without the ``at_mean_arrival`` call: "1 source lines
  and 0 calls, where one of each is expected".
- ``make handoff-check`` on a copy of the hand-off whose ``xf_core.func.SS.sdc`` is the
  project's SDC: "xf_core.func.SS.sdc needs the sign-off tool's Tcl file", FAIL (its
  timing matched, so only this check caught it).
- ``make handoff-check`` on a copy whose ``xf_core.func.FF.sdc`` names a pin that the
  netlist lacks: "no pin ... in this netlist", session FAIL.
