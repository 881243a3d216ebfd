R07: the project's own checks, and the bad inputs that made each fail
=====================================================================

Every check that the project writes was run on the design and once on an
input made wrong on purpose (in ``build/``, not committed). This record gives
the command, the result on the design and the failing case.

CI checks of the placed partition (``make ci-checks-station``)
  Pass on the placed partition. With ``rd_en`` misspelled ``rd_enable`` in a
  copy of the SDC::

      CI check failed: constraint matches nothing: get_ports rd_enable
      CI check failed: check_setup: Warning: There is 1 unconstrained endpoint.
      CI check failed: check_setup: rd_en_q$_DFF_P_/D

  A macro outside the core or overlapping another, and an open supply pin,
  fail the same check.

Floorplan check (``scripts/check_floorplan.py``)
  Passes on both placed levels. With the delay-line SRAM turned back to R0,
  ``clk`` moved to the north edge and signals allowed up to M7::

      FAIL  u_delay_line.u_sram.u_macro placed R0, planned MY
      FAIL  all 169 signal pins on the south edge (not: clk)
      FAIL  signals route up to M7, the limit is M6

Target checks (``make targets``)
  Results on the design are in ``runs/targets.txt``. Each failed once::

      FAIL  76.4% SLVT (19044 of 24935 logic cells, limit 25%)                      RVT cells renamed to SLVT
      FAIL  starting utilization 60.38% (56 +- 0.5)                                  the 18-lag netlist on today's outline
      FAIL  widest channel 11.048 um (u_station0 to u_station1, limit 10)             u_station1 moved 5 um east
      FAIL  broadcast 3/4 stages ... frm_strobe 2/3 stages                            an extra flop on two partition inputs
      FAIL  3.300% worst rail, both levels added                                      reports of 0.9% and 2.4%
      FAIL  x order differs in u_station4 to u_station7                               lower row turned R180

Scan shift simulation (``make scan-shift-station``)
  On the routed partition: chains of 1,524, 1,525, 1,524 and 1,524 flops,
  6,103 bits checked, 0 wrong, ``SCAN PASS``. With chain 2 cut at its middle
  flop: 729 wrong, ``SCAN FAIL``. With the wrong polarity expected: 6,103
  wrong, ``SCAN FAIL``.

Scan shift simulation of the top (``make scan-shift-core``)
  On the routed core with the routed partition netlist in all eight
  instances: all 54,112 scan flops on a chain (5,336 in the top, 48,776 in the
  partitions), 55,688 bits checked at ``scan_out``, 0 wrong, ``SCAN PASS``.
  Chains 0 to 31 hold 1,524 or 1,525 partition flops, chains 32 to 35 1,334
  top flops. With chain 13 cut inside ``u_station3``: 779 wrong, ``SCAN
  FAIL``. With the wrong polarity expected: 55,688 wrong, ``SCAN FAIL``.

Four-state reset run (``make reset-xcheck``)
  From unknown state, no control output unknown after reset in ``earliest``
  (19,587 cycles) and ``reset`` (36,778 cycles). On a copy of the RTL without
  the reset of the packetizer's ``valid_q``::

      cycle 19 (4 cycles of rst_n high): res_tvalid is unknown

  A second trial, with the frame strobe's reset removed in ``lane_ingress``,
  still passed, because an ``if`` on an unknown takes its else arm in RTL
  simulation. The sign-off gate simulation from random and all-ones states
  covers such resets.

Testbench checks
  Each failed on a deliberately broken case or a faulty stand-in core: a
  wrong expected word, an extra and a missing packet, a wrong throughput
  figure, a command beat never accepted, oversized and truncated case files,
  ``cmd_tready`` high in reset, a gap inside a packet, ``res_tvalid``
  withdrawn, a beat changed while stalled, ``res_tvalid`` high in reset.

Boundary skew check (``make flat-core``)
  Failed on the real layout of run R05.3 (34.3 ps across station 5's readout
  ports against 30 ps), which led to the per-copy clock drivers; passes on
  R05.5.

Flat timing (``scripts/flat_timing.tcl``)
  Clean in all four sessions on R05.5. With the clock tightened to 700 ps in
  a copy of the top's SDC::

      flat timing func slow: setup -218.8 hold 24.6 electrical 0: FAIL

Case check (``make check-cases``)
  Clean on the committed cases. With one word of ``workload/info.hex`` changed
  in a scratch clone, the diff shows it and make stops with exit 2.

Pin plan generator (``make pin-plan``)
  Writes ``doc/pin_plan.rst`` from the layouts of ``make signoff`` at 6e98437.
  With the lower row turned R180 in a copy of the top's DEF it writes
  nothing and stops with exit 1::

      pin plan not written: u_station4 (S) does not keep its pins on one edge at the master's offsets

Port budget table (``make budget-table``)
  Fails on the layouts of ``make signoff`` at 6e98437, with 25 shares over
  their limits (``runs/flat/budgets.rst``), although flat timing itself is
  clean. The top's share of the central inputs is 421 to 504 ps against 330
  in every copy (``reg_wdata[22]`` of station 7 is the worst), of the readout
  requests 500 ps against 450 at stations 0 and 4, and of the readout data
  310 to 360 ps against 300 at stations 1, 2, 5 and 6. The partition's share
  of the functional scan ports is 214 to 229 ps against 211, because the top
  delivers a slower edge and a heavier load at those pins than the BUFx4
  driver and 4 fF that the partition is signed off with.
  With the samples and readout request budget tightened from 450 to 150 ps in
  a copy of the partition's sign-off configuration, the samples rows and the
  other readout request rows fail too (39 shares)::

      over budget: samples u_station1 setup top: 266 ps at smp_data[0] against 150

  With a folder that holds no sessions it cannot run and fails::

      budget table FAIL: no flat timing session at .../func_slow/shares.tsv

  With the functional budgets moved in a copy (330 to 600, 450 to 550, 300 to
  400, and the scan ports' 700 to 680 ps, which gives the partition 20 ps
  more) it passes with exit 0.
