R10: the four-state reset run on both levels' synthesized netlists
==================================================================

The reset check starts the whole core from unknown state and requires every
control output and every partition control to be known once reset has acted.
On the RTL an ``if`` on an unknown takes its else arm, so a lost reset can
hide there (R07 lost the frame strobe's reset that way). The same testbench
now also runs on the synthesized netlists, where an unknown passes through the
gates: the top's netlist, with ``xf_station`` as a black box, and the
partition's netlist in all eight copies. The cells are the kit's Verilog
models, read in place as libraries. The kit has models of its RVT cells only,
so the script makes LVT copies under new names in ``build/xcheck_netlist``.
The project's own clock gate and SRAM models in ``tb/cells`` take the place
of the kit's. Timing checks are off. The partition controls are read at the
ports of each of the eight copies, which keep their names in both the RTL and
the netlists.

``make reset-xcheck`` runs the RTL (``build/xcheck``) and then the netlists
(``build/xcheck_netlist``), and fails when either fails or a netlist is
missing. ``make reset-xcheck-rtl`` and ``make reset-xcheck-netlist`` run one
of them. The netlists default to this checkout's ``build/flow/*/synth`` and
are set with ``XCHECK_CORE_NETLIST`` and ``XCHECK_STATION_NETLIST``.

Results on a clean build
------------------------

The netlists came from a clean checkout at 6e98437 (``$CLEAN`` below): the
top's with 11,778 cells, synthesized against the partition's budget view, and
the partition's with 24,937 cells::

    make reset-xcheck XCHECK_CORE_NETLIST=$CLEAN/build/flow/xf_core/synth/xf_core.v \
                      XCHECK_STATION_NETLIST=$CLEAN/build/flow/xf_station/synth/xf_station.v

    rtl earliest: pass in 2 s, 19592 cycles, 19587 checked after reset acted, 1362 result beats, 0 unknown controls
    rtl reset: pass in 1 s, 36788 cycles, 36778 checked after reset acted, 2048 result beats, 0 unknown controls
    netlist earliest: pass in 6 s, 19592 cycles, 19587 checked after reset acted, 1362 result beats, 0 unknown controls
    netlist reset: pass in 9 s, 36788 cycles, 36778 checked after reset acted, 2048 result beats, 0 unknown controls

The whole target took 18 s with the simulator on 4 threads. The netlists give
the same number of result beats as the RTL in both cases.

Bad input: the frame strobe without its reset
---------------------------------------------

``scripts/drop_reset.py`` writes a copy of a netlist in which one register's
reset is gone. It copies the gates between the reset tree and the register's
D input, ties the reset pins of the copies to their released values and
connects the register to them. The other readers of those gates keep their
reset::

    python3 scripts/drop_reset.py $CLEAN/build/flow/xf_core/synth/xf_core.v build/xcheck_netlist/bad/xf_core.v \
        --register u_ingress.strobe --reset u_hub.rst_core_n
    XCHECK_OUT=build/xcheck_netlist/bad make reset-xcheck-netlist \
        XCHECK_CORE_NETLIST=build/xcheck_netlist/bad/xf_core.v \
        XCHECK_STATION_NETLIST=$CLEAN/build/flow/xf_station/synth/xf_station.v

    netlist earliest: FAIL (exit 1, 5 s), see build/xcheck_netlist/bad/earliest.log
      cycle 5 (6 cycles of rst_n low): frm_strobe of u_station0 is unknown
      earliest: 19592 cycles, 19587 checked after reset acted, 1362 result beats, 1 unknown controls
      XCHECK FAIL
    netlist reset: FAIL (exit 1, 8 s), see build/xcheck_netlist/bad/reset.log
      cycle 5 (6 cycles of rst_n low): frm_strobe of u_station0 is unknown
      reset: 36788 cycles, 36778 checked after reset acted, 2048 result beats, 1 unknown controls
      XCHECK FAIL

The same reset taken out of the RTL passes, as it did in R07::

    cp -r rtl build/xcheck_netlist/bad_rtl
    sed -i "/^      strobe <= 1'b0;$/d" build/xcheck_netlist/bad_rtl/lane_ingress.sv
    RTL_DIR=build/xcheck_netlist/bad_rtl XCHECK_OUT=build/xcheck_netlist/bad_rtl/run make reset-xcheck-rtl

    rtl earliest: pass in 0 s, 19592 cycles, 19587 checked after reset acted, 1362 result beats, 0 unknown controls
    rtl reset: pass in 2 s, 36788 cycles, 36778 checked after reset acted, 2048 result beats, 0 unknown controls

An RTL copy that loads ``strobe`` from ``frame_start_next`` in every cycle,
which is exactly the netlist's change, passed too. In the RTL the frame
counter's ``if (aligned)`` takes its else arm while ``aligned`` is unknown, so
``frame_start_next`` follows ``mark_q`` and is 0 from the first cycle of
reset. In the netlist ``frame_start_next`` stays unknown until ``aligned``
and ``last_phase_q`` are reset, one cycle after ``rst_core_n`` falls, so
``frm_strobe`` becomes known one cycle later than the six cycles that the
check allows. The failure is a single cycle of the power-up reset in each
case.

The partition's netlist was made to fail the same way. With the reset of
``u_acc_bank.fetch_pending`` removed (``--register u_acc_bank.fetch_pending
--reset rst_q`` on the partition's netlist), every copy reads out unknown
words::

    netlist earliest: FAIL (exit 1, 50 s), see build/xcheck_netlist/bad_station/earliest.log
      cycle 23 (8 cycles of rst_n high): rd_valid of u_station0 is unknown
      earliest: 19592 cycles, 19587 checked after reset acted, 0 result beats, 32208 unknown controls
    netlist reset: FAIL (exit 1, 149 s), see build/xcheck_netlist/bad_station/reset.log

With a netlist missing, the target stops with
``netlist: FAIL, build/xcheck_netlist/none/xf_core.v is missing (synthesize
both levels first)`` and make exits 2, also after a passing RTL run.

How far the netlist run reaches
-------------------------------

To see which lost resets the netlist run finds, we removed the reset of each
single-bit register in the units of both levels in turn with the same script
and ran the ``earliest`` case. Where the netlist run failed, the RTL run was repeated with
the same reset line deleted. This used a top netlist synthesized in this
checkout without the budget view (11,763 cells) and the clean partition
netlist.

=========== ========= =============== ================= =================
Level       Registers Reset removable Netlist run fails RTL run also fails
=========== ========= =============== ================= =================
xf_core     49        38              14                12
xf_station  29        26              3                 3
=========== ========= =============== ================= =================

The two that only the netlist run finds are ``u_ingress.strobe`` and
``u_control.swap``, both one cycle late at the partition ports as above.
The other 47 registers pass without their reset, because their unknown value
never reaches a checked control in these two cases or is cleared within the
settle window. The remaining 14 registers have no reset in the RTL, or take
the reset itself as D (``open_q``), so there was nothing to remove.

What was not run
----------------

The routed netlists, with scan flops and the tree's buffers, were not run.
The LVT models are the kit's RVT models renamed, which holds because the two
libraries have the same functions; no model was compared with its Liberty.
Runs with many unknowns are slower (up to 150 s a case), still far from the
20 minutes at which a case would count as too slow.
