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

*The routed top of run R18, `make signoff` at the commit of release 1.1:
stations 0 to 3 above the spine (R0), 4 to 7 below (MX), M8 and M9 power
straps over all. Drawn from the final DEF by `make picture-final-core`.*

Release 1.1 is signed off in one run. One `make signoff` from a clean
checkout at the release commit 714c69a (run R18) built both levels to GDS and
gave `SIGNOFF PASS` on the partition (28 checks, with the lock check not
applicable in that clone) and on the top with its eight partitions (30
checks), and every project script passed: flat timing with
boundary skew, the port budget table, both scan flushes, random starts, the
reset runs and the targets. `signoff run --release` then passed at both
levels on the same build (29 and 30 checks), and `make handoff` read its
views back within 0.1 ps of sign-off. The power goals of the specification
are met: 13.61 mW a partition against 15.0, and 112.2 mW for the core
against 125.0. `signoff/pending` holds no row.

## Targets and measured results

Figures are from run R18, `make signoff` at commit 714c69a, unless a row names
another run (records in `runs/`, sign-off excerpts in `runs/signoff_*.txt`, flat
timing reports and the budget table in `runs/flat/`). The same layouts were built
again from clean checkouts in runs R20 (714c69a, on a new machine), R21 (695f382)
and R22 (c86da84). Each passed both levels and every step with R18's figures and
with the same checksums of every file that the sign-off reads
(`runs/checksums.txt`). The figures that the sign-off logs do not show are in
`runs/signoff_figures.txt`, from R20.

Commits after 714c69a change no RTL, constraint or sign-off file. In the layout
scripts they change only a comment (c86da84, built in R22). They mend and extend
the unit benches (a8bbc91, bb7f7ac, 525f6c1, 16d42c6) and add them to CI, add
property runs for two mutants (029ea5b, a0d3896, in CI from 0105c18) and a fan-out
check beside them (91d5c0f), add unit-bench tests at the interface's edges, each
shown failing on a faulty copy that passed the locked testbench (b269bc6, 9df9967,
cd91850, 6493cbc, 292fe22) and directed cases on the locked testbench (5fa2b3f), correct the interface specification where it gave commit points wrongly
or left out what a testbench needs (0182bbf to ae06b45, R23), build the benches and scan
flushes with the simulator's own command (635d46c, 007230d), and add checksum and
figure records, run records and notes.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| 941 ps, setup at SS, 30 ps uncertainty, 5% OCV | partition +28.2 ps, top +62.7 ps (partition views), flat +22.7 ps | sign-off, flat timing |
| Hold at SS and FF, 8 ps uncertainty | partition +3.2 ps, top +5.8 ps, flat +5.2 ps | sign-off, flat timing |
| Scan shift at 100 MHz | met at both levels and flat (+5.6 ns flat setup at SS) | sign-off, flat timing |
| Flat timing clean in func and shift, SS and FF | clean in all four sessions | `make flat-core` |
| Registers across a partition boundary within 30 ps | 22.0 ps at SS, 17.5 ps at FF | `make flat-core` |
| Partition port budgets in all eight placements | every share within budget, in every group | `make budget-table` |
| Workload power at TT: partition at most 15 mW, core at most 125 mW | 13.61 mW a partition, 112.2 mW the core (SRAM power an estimate) | sign-off |
| Partition about 26,000 cells, top about 13,000 | 24,542 and 11,745 synthesized; 26,085 and 14,970 in the final netlists, 223,650 in all | sign-off, figures of R20 |
| Lags per chain 12 to 18 | 16 | plan |
| Throughput 640 lag products per cycle | 640, from the packets of the workload run | sign-off goals |
| Outline frozen: partition at most 10,280 um2, top at most 99,000 um2 | 10,279 um2 (66.096 x 155.52 um), 98,997 um2 (290.304 x 341.01 um) | sign-off goals |
| Partition 56% starting utilization, about 1:2.5 | 55.75%, 1:2.35 (grid-limited) | `make targets` (R20) |
| Channels at most 10 um | 6.048 um channels, 3.888 um end strips | `make targets` (R20) |
| SLVT at most 25% of cells | 0% at both levels | `make targets` (R20) |
| Broadcast and frame strobe equal, at most 5 cycles | broadcast 3 stages and strobe 2 to every partition, traced in the netlists | `make targets` (R20) |
| Static IR drop at most 3% per rail (0.75% + 2.25%) | partition 0.18%, top 1.06%; 1.25% with each level's worst rail added, 1.24% on VSS rail by rail | sign-off, `make targets` (R20) |
| Clock gating throughout | both SRAM clocks and 16 register groups of the partition, 26 at the top | R17 |
| Scan chains | 4 per partition, 36 at the top, every flop flushed in simulation through both levels' final netlists | `make scan-shift-station`, `make scan-shift-core` |
| Hold buffers (closure) | 475 in the partition, 190 in the top | R17, counted again on R20 |

## Releases

| Release | Commit | Run | Partition power | Core power | Setup, partition / top / flat | Hold, partition / top / flat |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 78d08e6 | R15 | 19.28 mW | 157.6 mW | +21.1 / +76.3 / +13.0 ps | +4.3 / +6.0 / +6.9 ps |
| 1.1 | 714c69a | R18 | 13.61 mW | 112.2 mW | +28.2 / +62.7 / +22.7 ps | +3.2 / +5.8 / +5.2 ps |

Release 1.0 was signed off by one `make signoff` from a clean checkout at
78d08e6 and `signoff run --release` at both levels on that build (R15); its
port budget table had one group open. Built again whole from that commit in
a fresh clone (R19), it gave `SIGNOFF PASS` at both levels with the same final
netlists, DEF, SPEF and figures.
Release 1.1 gates both SRAM clocks and five register groups of the partition
for power, puts the top's hub registers at the spine's centre, and changes
nothing at the ports: one `make signoff` from a clean checkout at 714c69a,
then `signoff run --release` at both levels and `make handoff` with its
read-back on the same build (R18). Built again whole from its commit in a fresh
clone on a new machine (R20), it gave `SIGNOFF PASS` at both levels with every
figure of R18. Each release is named by its commit; the repository
carries no tags. The interface specification at 714c69a gives some register
commit points and edge cases wrongly or leaves them out. The RTL of release 1.1
has not changed since, and the corrected specification of the current commit
describes it (R23, DR-37 to DR-41).

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`, DR-1 to DR-42) and the integration notes
(`doc/integration.rst`, `doc/pin_plan.rst`); the reference model and its twelve
generated bench cases, which are locked together with the testbench; the RTL
at 16 lags, with the clock-gating changes of release 1.1 listed in the plan's
RTL freeze section; the testbench's twelve runs, which pass on the RTL, from
random and all-ones starts and on both levels' netlists; mutant bars and 100%
line and branch coverage at both levels (six points of two gated load
conditions left out, with reasons; R20); both levels routed to GDS and signed off
at one commit, with the power goals met; flat timing; the port budget table;
the scan shift simulation of both levels; the four-state reset run on the RTL
and both synthesized netlists; the target checks; the hand-off views and their
read-back.

Open: nothing in `signoff/pending`.

Weak points, each with its record in `runs/`:

- The workload integrates in only 59% of its cycles. Over its integrations
  alone the partition draws 17.95 mW, above the plan's 15 mW, and gating
  cannot reach the lag chains, which work in every cycle (R17, DR-32). The
  specification's goal is judged on the whole workload.
- The saving at the SRAMs (5.0 mW a partition) comes from a model that
  charges every clock edge; a compiled SRAM draws most of its power on
  accesses, so the saving is an estimate and likely smaller in silicon (R17).
- Hold margins are thin: +3.2 ps in the partition and +5.8 ps at the top
  at sign-off, +5.2 ps flat (R17, R18).
- The top's closest setup path is in `model_engine`: `sum_high_q` at +62.7 ps
  at SS, with the `g_pending` clock-gate enables next at +79.8 ps (R18). Over the
  layouts of the closure series before release 1.0 it moved between +6 and
  +20 ps from one layout to the next (R12).
- The partitions' clock pins are balanced against the top again on extracted
  wires after routing, because they came out 7 to 15 ps late there after being
  balanced on the tree's estimated wires, by a different amount in each copy
  (R20).
- The project's SDCs source a Tcl file of the sign-off tool. The hand-off adds a
  copy for each level, mode and corner with sign-off's reference pin written out,
  which loads without it; the router's timer still reads output paths that count
  from that pin up to 25 ps more pessimistic than sign-off, so the partition's
  shift-mode setup at SS is left out of the read-back (R16).
- SRAM timing and power come from a typical-only model and are estimates.
- Two edges are caught only by the locked testbench: the NCO taking its phase
  and rate in phase 4, and the count of a realigning mark. A mark in phase
  3,968 meeting a start decision was run once outside the benches (R23).
- Mutants pass at 26 of 30 at the top (control 18 of 20) and 30 of 30 in the
  partition (18 of 20), from the locked testbench, which cannot change. Of the
  eight survivors over both levels, six are caught by unit benches in `make unit`
  (in CI), each shown failing on a copy of the RTL with that fault: the phase
  accumulator's (R19), and five in the lag chain and the accumulator bank (R22),
  three of which cost only power. The other two drop the reset of the swap
  pipeline in the delay line or of the swap flag in the interpolator, and are
  equivalent at the ports for every reset that the interface allows: bounded
  property runs (`make lost-resets`) show the register flushed from any state by
  the interface's 8-cycle reset, and down to 6 and 2 cycles, but not by 5 and 1,
  and a fan-out check on each mutant's flattened core shows that during the reset
  the register reaches only a register that the same reset holds (R22 record).

## Using the repository

The sign-off command `signoff` is a required tool: only its `SIGNOFF PASS` is
a sign-off. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are described in `tools/README.rst`;
everything that names them lives in `tools/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, case check, unit benches, directed cases, property runs, bench, coverage and mutants at both levels, partition flow with its checks, equivalence, early sign-off |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-offs, flat timing with boundary skew, the port budget table, both scan flushes, random starts, reset runs and targets; summary in `build/signoff_all/summary.txt` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, and SDC for each mode and corner that loads without the sign-off tool), a manifest, and their read-back against sign-off |
| `make bench`, `make bench-starts` | the twelve testbench runs on the RTL, from reset and from random and all-ones states |
| `make reset-xcheck` | four-state runs on the RTL and both synthesized netlists: no control unknown after reset |
| `make cases` | write `tests/cases/` again from the reference model |
| `make unit` | the unit benches of the front end, the partition, its lag chains and the top's units, and each of them on faulty copies of the RTL, which must fail |
| `make directed` | directed cases written with the reference model, on the locked testbench unchanged, then on faulty copies of the RTL, which must fail |
| `make lost-resets` | bounded property runs (SymbiYosys with Yices) on the two mutants that drop a reset of the swap path: they hold with the interface's 8-cycle reset and down to the shortest reset that flushes them, and fail below it; a fan-out check shows that during the reset each register reaches only a register that the same reset holds |
| `make final-station`, `make views-station` | the partition to GDS and its views |
| `make core`, `make flat-core` | the top to GDS, and flat timing of both levels |
| `make budget-table`, `make record-flat` | the port budget table in `build/flat/`, and the copy of it and of the flat timing reports into `runs/flat/` for a run record |
| `make pin-plan` | `doc/pin_plan.rst` from the routed layouts |
| `make power-split`, `make power-sustained` | both levels' power by class from their sign-off, and the partition's power over the workload's integrations alone (an estimate) |
| `make targets` | the targets that the sign-off command does not measure |
| `make record-checksums RUN=Rnn`, `make check-checksums` | the checksums of every file that both sign-offs read into `runs/checksums.txt`, and a rebuild compared with them |
| `make record-figures RUN=Rnn` | the figures of both sign-off reports that the documents quote into `runs/signoff_figures.txt` |

`build/` holds every generated file; make it a link to a roomy disk before the
first run. Nothing in `build/` is committed.

| Folder | Contents |
| --- | --- |
| `doc/` | plan (specification, floorplan, clocking, budgets), interface, review table, integration notes, pin plan |
| `rtl/` | SystemVerilog, one module per file; `xf_pkg.sv` sets `LAGS` |
| `model/` | reference model and case generator |
| `tb/`, `tests/` | top-level testbench, generated cases, unit benches, property runs, model tests |
| `constraints/` | SDC for each level and mode |
| `flow/`, `scripts/` | floorplan, layout scripts and the project's own checks |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, records, sign-off excerpts and flat timing reports |
| `tools/` | tool-specific scripts, versions and log excerpts |
