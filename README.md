# Wodonga-XF

Wodonga-XF is the eight-station XF (lag) correlator core of an array
correlator ASIC, in ASAP7 at 1.0625 GHz (941 ps). Each station's 2-bit samples
are delayed in an SRAM delay line, interpolated, fringe-rotated and
broadcast to eight hardened station partitions (`xf_station`), whose 40 lag
chains integrate 640 complex lag products per cycle into double-buffered
accumulator SRAMs. The top (`xf_core`) holds the delay and phase model engine,
the command parser and the result packetizer on a spine between two rows of
partitions.

<img src="doc/images/xf_core_routed.png" width="360" alt="xf_core routed: eight partitions on the spine">

*The routed top, run R05.5: stations 0 to 3 above the spine (R0), 4 to 7
below (MX), M8 and M9 power straps over all. Drawn from the final DEF.*

Both levels are signed off: the sign-off command gave `SIGNOFF PASS` on the
partition (27 checks, run R06) and on the top with its eight partitions (29
checks, run R08), flat timing across both levels is clean in `func` and
`shift` at SS and FF, and the project's own checks pass.

## Targets and measured results

Figures are from commit f30a639, on the layouts of runs S6 (partition, R04)
and R05.5 (top), and the runs named (records in `runs/`,
sign-off excerpts in `runs/signoff_*.txt`).

| Target (specification) | Measured | Run |
| --- | --- | --- |
| 941 ps, setup at SS, 30 ps uncertainty, 5% OCV | partition +29.5 ps, top +49.4 ps (partition views), flat +22.2 ps | R06, R08, R05.5 |
| Hold at SS and FF, 8 ps uncertainty | partition +8.0 ps, top +9.9 ps, flat +8.0 ps | R06, R08, R05.5 |
| Scan shift at 100 MHz | shift mode met at both levels and flat (+5.3 ns partition, +5.6 ns flat) | R06, R05.5 |
| Flat timing clean in func and shift, SS and FF | clean in all four sessions | R05.5 |
| Registers across a partition boundary within 30 ps | 23.2 ps at SS, 26.6 ps at FF | R05.5 |
| Partition about 26,000 cells, top about 13,000 | 24,935 and 11,754 cells at 16 lags, 211,180 in all | R02, R08 |
| Lags per chain 12 to 18 | 16 (640 lag products per cycle) | R02 |
| Throughput, at least 480 lag products per cycle | 640, from the packets of the workload run | bench `test=workload` |
| Partition 56% starting utilization, about 1:2.5 | 56.0%, 66.096 x 155.52 um (1:2.35, grid-limited) | R03 |
| Channels at most 10 um | 6.048 um channels, 3.888 um end strips | `make targets` |
| SLVT at most 25% of cells | 0% at both levels | `make targets` |
| Broadcast and frame strobe equal, at most 5 cycles | broadcast 3 stages and strobe 2 to every partition, traced in the netlists | `make targets` |
| Static IR drop at most 3% per rail (0.75% + 2.25%) | partition 0.31%, top 1.52%, sum 1.82% | R06, R08, `make targets` |
| Power (workload) | 19.5 mW a partition, 159 mW the core (SRAM power an estimate) | R06, R08 |
| Scan chains | 4 per partition, 36 at the top, every flop flushed in simulation | R07 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) and the
review table (`doc/design_review.rst`); the reference model and its twelve
generated bench cases; the full RTL at 16 lags, frozen at commit 2bf3426
(see the plan's RTL freeze section); the testbench, whose twelve runs pass on
the RTL, from random and all-ones starts and on both levels' netlists; mutant
bars and 100% line and branch coverage at both levels; both levels routed to
GDS; flat timing; the scan shift simulation of the partition; the four-state
reset run; the project's target checks.

Open: nothing stands in `signoff/pending`. Weak points, each in `runs/`:

- The partition's functional scan budget (700 ps) rests on the routed top's
  measured scan nets, about 0.5 ps per um; a top rebuilt with slower scan
  nets needs it checked again (R06).
- Skew across the partition ports is 26.6 ps at FF against 30 ps (R05.5).
- The top carries about 5,700 hold buffers, mostly on scan paths (R05).
- Mutants at the top pass at exactly 26 of 30; the survivors are judged
  unobservable at the ports, one of them by reading rather than proof.
- SRAM timing and power come from a typical-only model and are estimates.
- The partition outline is still derived from each synthesis rather than
  frozen in the flow.

## Using the repository

The sign-off command `signoff` is a required tool: only its `SIGNOFF PASS` is
a sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are described in `tools/README.rst`;
everything that names them lives in `tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, bench, coverage and mutants at both levels, partition flow with its checks, equivalence, early sign-off |
| `make bench`, `make bench-starts` | the twelve testbench runs on the RTL, from reset and from random and all-ones states |
| `make reset-xcheck` | four-state run: no control output unknown after reset |
| `make cases` | write `tests/cases/` again from the reference model |
| `make final-station`, `make views-station` | the partition to GDS and its views |
| `make core`, `make flat-core` | the top to GDS, and flat timing of both levels |
| `make scan-shift-station` | scan shift simulation through every chain of the routed partition |
| `make targets` | the targets that the sign-off command does not measure |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, and the project's checks |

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
| `runs/` | run table, records and sign-off excerpts |
| `tools/` | tool-specific scripts, versions and log excerpts |
