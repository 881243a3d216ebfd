# Wodonga-XF

Wodonga-XF is the eight-station XF (lag) correlator core of an array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). Each station's 2-bit samples
are delayed in an SRAM delay line, interpolated, fringe-rotated and
broadcast to eight hardened station partitions (`xf_station`), whose 40 lag
chains integrate 640 complex lag products per cycle into double-buffered
accumulator SRAMs. The top (`xf_core`) holds the delay and phase model engine,
the command parser and the result packetizer on a spine between two rows of
partitions.

<img src="doc/images/xf_core_placed.png" width="360" alt="xf_core placed: eight partitions on the spine">

*The placed top, run R03: stations 0 to 3 above the spine (R0), 4 to 7 below
(MX). Drawn by `make picture-core`.*

The design is **not signed off**. Both levels are synthesized at full size and
placed at 941 ps with positive slack; clock trees, routing, GDS and the whole
sign-off are under way (see What is open).

## Targets and measured results

Figures are from commit 0696d96 and the runs named (records in `runs/`).

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Clock 941 ps, setup at SS with 30 ps uncertainty and 5% OCV | partition WNS +49.4 ps, top +55.7 ps, placed, ideal clocks | R03 |
| Hold at SS and FF, 8 ps uncertainty | not measured yet | - |
| Scan shift at 100 MHz | not measured yet | - |
| Partition about 26,000 cells, top about 13,000 | 24,937 and 11,768 cells at 16 lags | R02 |
| Lags per chain 12 to 18 | 16 (640 lag products per cycle) | R02 |
| Throughput, at least 480 lag products per cycle | 640 measured from received packets in the workload run | bench `test=workload` |
| Partition 56% starting utilization, about 1:2.5 | 56.0%, 66.096 x 155.52 um (1:2.35, grid-limited) | R03 |
| Channels at most 10 um | 6.048 um channels, 3.888 um end strips | R03 |
| SLVT at most 25% of cells | 0% (synthesis reads no SLVT) | R03 |
| Broadcast and frame strobe equal latency, at most 5 cycles | 3 cycles by design (bc_out, hub, bc_in, chain); netlist trace not run | - |
| Static IR drop at most 3% per rail | not measured yet | - |
| Flat timing clean in func and shift | not run yet | - |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the
review table (`doc/design_review.rst`); the reference model and its twelve
generated bench cases; the full RTL at 16 lags; the self-checking testbench,
whose twelve runs pass on the RTL under the sign-off command's bench check;
synthesis and placement of both levels at 941 ps.

Open: clock trees, routing, GDS and partition views; the whole sign-off run
of each level; mutants and coverage bars; gate simulation; flat timing; the
scan shift simulation, four-state reset run and target scripts; RTL freeze.
Open sign-off items are listed in `signoff/pending`.

## Using the repository

The sign-off command `signoff` is a required tool: only its `SIGNOFF PASS` is
a sign-off. The synthesis, layout, simulation and equivalence tools and their
versions are described in `tools/README.rst`; everything that names them
lives in `tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, bench and mutants at both levels, partition flow with its checks, equivalence, early sign-off |
| `make bench` | all twelve testbench runs on the RTL |
| `make cases` | write `tests/cases/` again from the reference model |
| `make place-station`, `make place-core` | each level through placement |
| `make picture-station`, `make picture-core` | layout pictures |

`build/` holds every generated file; make it a link to a roomy disk before the
first run. Nothing in `build/` is committed.

| Folder | Contents |
| --- | --- |
| `doc/` | plan (specification, floorplan, clocking, budgets), interface, review table |
| `rtl/` | SystemVerilog, one module per file; `xf_pkg.sv` sets `LAGS` |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, model tests |
| `constraints/` | SDC for each level and mode |
| `flow/`, `scripts/` | floorplan, layout scripts and the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration and locked limits |
| `runs/` | run table and records |
| `tools/` | tool-specific scripts, versions and log excerpts |
