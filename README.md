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

*The routed top of run R13 (commit 0ef6ffc), whose final DEF run R15 at the
release commit repeated exactly: stations 0 to 3 above the spine (R0), 4 to 7
below (MX), M8 and M9 power straps over all. Drawn from the final DEF by
`make picture-final-core`.*

Release 1.0 is signed off in one run. One `make signoff` from a clean
checkout at the release commit 78d08e6 (tag `v1.0`, run R15) built both levels
to GDS and gave `SIGNOFF PASS` on the partition (29 checks) and on the top with
its eight partitions (30 checks), and every project script passed: flat timing
with boundary skew, both scan flushes, random starts, the reset runs and the
targets. The port budget table's one open group stands in `signoff/pending`.
R15 repeated the layouts of the earlier clean run R13 (commit 0ef6ffc) exactly,
which had failed only the top's record check and a target table, both fixed
without touching anything that the layouts read.

## Targets and measured results

All figures are from run R15, `make signoff` at commit 78d08e6 (tag `v1.0`;
records in `runs/`, sign-off excerpts in `runs/signoff_*.txt`, flat timing
reports in `runs/flat/`). They equal those of run R13 at 0ef6ffc, whose
layouts R15 repeated exactly. Commits after 78d08e6 change documents, records
and the hand-off scripts (R16); nothing that the layouts or the sign-off read.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| 941 ps, setup at SS, 30 ps uncertainty, 5% OCV | partition +21.1 ps, top +76.3 ps (partition views), flat +13.0 ps | sign-off, flat timing |
| Hold at SS and FF, 8 ps uncertainty | partition +4.3 ps, top +6.0 ps, flat +6.9 ps | sign-off, flat timing |
| Scan shift at 100 MHz | met at both levels and flat (+5.6 ns flat setup at SS) | sign-off, flat timing |
| Flat timing clean in func and shift, SS and FF | clean in all four sessions | `make flat-core` |
| Registers across a partition boundary within 30 ps | 22.1 ps at SS, 18.7 ps at FF | `make flat-core` |
| Partition port budgets in all eight placements | every setup share within budget; broadcast outputs' hold share 47 to 48 ps against 48 (open) | `make budget-table` |
| Partition about 26,000 cells, top about 13,000 | 24,935 and 11,754 synthesized; 26,434 and 15,114 in the final netlists, 226,586 in all | sign-off, R12 |
| Lags per chain 12 to 18 | 16 | plan |
| Throughput 640 lag products per cycle | 640, from the packets of the workload run | sign-off goals |
| Outline frozen: partition at most 10,280 um2, top at most 99,000 um2 | 10,279 um2 (66.096 x 155.52 um), 98,997 um2 (290.304 x 341.01 um) | sign-off goals |
| Partition 56% starting utilization, about 1:2.5 | 55.98%, 1:2.35 (grid-limited) | `make targets` |
| Channels at most 10 um | 6.048 um channels, 3.888 um end strips | `make targets` |
| SLVT at most 25% of cells | 0% at both levels | `make targets` |
| Broadcast and frame strobe equal, at most 5 cycles | broadcast 3 stages and strobe 2 to every partition, traced in the netlists | `make targets` |
| Static IR drop at most 3% per rail (0.75% + 2.25%) | partition 0.26%, top 1.50%, sum 1.76% (worst rail) | sign-off, `make targets` |
| Power (workload, TT) | 19.3 mW a partition, 157.6 mW the core (SRAM power an estimate) | sign-off |
| Scan chains | 4 per partition, 36 at the top, every flop flushed in simulation through both levels' final netlists | `make scan-shift-station`, `make scan-shift-core` |
| Hold buffers (closure) | 647 in the partition, 337 in the top, from 2,489 and 5,439 | R12 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, DR-1 to DR-31) and the integration notes
(`doc/integration.rst`, `doc/pin_plan.rst`); the reference model and its twelve
generated bench cases; the RTL at 16 lags, frozen at commit 2bf3426; the
testbench, whose twelve runs pass on the RTL, from random and all-ones starts
and on both levels' netlists; mutant bars and 100% line and branch coverage at
both levels; both levels routed to GDS and signed off at one commit; flat
timing; the scan shift simulation of both levels; the four-state reset run on
the RTL and both synthesized netlists; the target checks; the hand-off views
and their read-back.

Open, in `signoff/pending`: the port budget table counts a partition output's
hold from the copy's late-derated mean clock, and by that count the earliest
broadcast outputs of six copies come 47 to 48 ps after it, against a 48 ps
floor. The partition's own constraints give the same pins +15 ps, and flat hold
is clean.

Weak points, each with its record in `runs/`:

- Hold margins are thin: +4.3 ps in the partition and +6.0 ps at the top
  at sign-off, +6.9 ps flat (R15). The hold repair no longer pads ends that
  meet the margin (R12).
- The top's closest setup path is in `model_engine` (`sum_high_q` and the
  `g_pending` clock-gate enables); it moved between +6 and +20 ps over the
  layouts of the closure series (R12).
- The partition's clock slew at a register is 59.9 ps against the 60 ps limit
  at TT (`u_delay_line.pack[57]`, R15).
- The partition's clock pins are balanced against the top on extracted wires
  after routing, because the tree's estimates ran about 7% slow (R12).
- The project's SDCs source a Tcl file of the sign-off tool. The hand-off adds a
  copy for each level, mode and corner with sign-off's reference pin written out,
  which loads without it; the router's timer still reads output paths that count
  from that pin up to 25 ps more pessimistic than sign-off, so the partition's
  shift-mode setup at SS is left out of the read-back (R16).
- SRAM timing and power come from a typical-only model and are estimates.
- Mutants at the top pass at 26 of 30 (control 18 of 20); the remaining
  survivors are explained in R09.

## Release 1.0

Release 1.0 is tagged `v1.0` (commit 78d08e6). One `make signoff` from a
clean checkout at that commit gave `SIGNOFF PASS` at both levels, and
`signoff run --release` then passed at both levels on the same build (R15).
The layouts equal those of R13 at 0ef6ffc. `make handoff` builds the hand-off
views from a build of that commit; since commit c12d949 it also writes SDC
copies that load without the sign-off tool (R16), with the same layouts and
sign-off figures.

## Using the repository

The sign-off command `signoff` is a required tool: only its `SIGNOFF PASS` is
a sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are described in `tools/README.rst`;
everything that names them lives in `tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, bench, coverage and mutants at both levels, partition flow with its checks, equivalence, early sign-off |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-offs, flat timing with boundary skew, the port budget table, both scan flushes, random starts, reset runs and targets; summary in `build/signoff_all/summary.txt` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, and SDC for each mode and corner that loads without the sign-off tool), a manifest, and their read-back against sign-off |
| `make bench`, `make bench-starts` | the twelve testbench runs on the RTL, from reset and from random and all-ones states |
| `make reset-xcheck` | four-state runs on the RTL and both synthesized netlists: no control unknown after reset |
| `make cases` | write `tests/cases/` again from the reference model |
| `make final-station`, `make views-station` | the partition to GDS and its views |
| `make core`, `make flat-core` | the top to GDS, and flat timing of both levels |
| `make budget-table`, `make pin-plan` | the port budget table in `runs/flat/` and `doc/pin_plan.rst` from the routed layouts |
| `make targets` | the targets that the sign-off command does not measure |

`build/` holds every generated file; make it a link to a roomy disk before the
first run. Nothing in `build/` is committed.

| Folder | Contents |
| --- | --- |
| `doc/` | plan (specification, floorplan, clocking, budgets), interface, review table, integration notes, pin plan |
| `rtl/` | SystemVerilog, one module per file; `xf_pkg.sv` sets `LAGS` |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, model tests |
| `constraints/` | SDC for each level and mode |
| `flow/`, `scripts/` | floorplan, layout scripts and the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, records, sign-off excerpts and flat timing reports |
| `tools/` | tool-specific scripts, versions and log excerpts |
