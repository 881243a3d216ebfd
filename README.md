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

Release 1.2 adds a 4-bit band number to every result packet, set by the
configuration packet, so that a receiver of the sixteen cores' merged result
streams can tell which sub-band a packet came from (interface, section Band
number). The RTL and constraints of release 1.1 stay frozen. The change is
`eco/rtl.patch`, applied by make to a copy of the project, and a functional
ECO on the routed top of release 1.1 (`eco/core_eco.tcl`): 84 new cells in free
sites next to the logic they join, 24 new scan flops on chains 33 and 34, 12
base cells removed, none moved, and the partition unchanged. The base has no
spare cells, so the change could not be made in metal alone. Release 1.2.1 has
the same netlist and function; its ECO places the new cells clear of the base's
wiring and routes the changed nets with every other net's wiring held, so it
reroutes exactly the 155 nets that it changes (DR-48 fixed).

Releases 1.2 and 1.2.1 are not signed off clean. One `make signoff` from a
clean checkout at the commit of release 1.2.1 (run R31) rebuilt both levels of
the base with release 1.1's checksums, applied the ECO with the checksums of
R29, and gave `SIGNOFF PASS` on the partition and `SIGNOFF OPEN` on the ECO top,
with every project step passing. The top passes 24 checks, among them frozen,
equivalence with the patched RTL, timing, DRC, LVS, the levels check and the
goal of 155 rerouted nets. Its open items are listed in `signoff/pending` and
have one cause: the locked testbench cases fill the new band bits at random, so
every check that runs them fails. The same twelve runs written again by the
patched model pass every function, power and IR check at the same bars.
`signoff run --release` passes on the partition and fails on the ECO top
exactly on those open items. `make handoff` takes the top's views from the
ECO's layout and reads them back within 0.1 ps of sign-off.
The part of the spine that the ECO changed is drawn in
`doc/images/xf_core_eco.png` (113 x 28 um, new cells in red; run R29, from the
ECO's final DEF by `make eco-picture`).

## Targets and measured results

Figures are from run R31, `make signoff` from a clean checkout for release
1.2.1 at b9efb07, unless a row names another run (records in `runs/`, sign-off
excerpts in `runs/signoff_*.txt`, flat timing reports and the budget table of
the ECO's layout in `runs/flat_eco/`, release 1.1's in `runs/flat/`). The
partition's figures are release 1.1's: R31 built both levels of the base again
with the checksums of R18 (`runs/checksums.txt`), applied the ECO with the
checksums of R29 (`runs/checksums_eco.txt`), and signed off the partition and
the ECO top. Where the ECO top's sign-off cannot measure a figure because the
locked cases fail (power, IR drop, throughput), the row gives the stand-in's
figure, measured on the same twelve runs written again by the patched model
(`make eco-standin`). Release 1.1's figures are those of R18 and its rebuilds
R20 to R22, whose record is `runs/signoff_figures.txt`.

| Target (specification) | Measured | Source |
| --- | --- | --- |
| 941 ps, setup at SS, 30 ps uncertainty, 5% OCV | partition +28.2 ps, top +62.7 ps (partition views), flat +22.7 ps | sign-off, flat timing |
| Hold at SS and FF, 8 ps uncertainty | partition +3.2 ps, top +5.9 ps (+5.8 in 1.1, +5.7 in 1.2), flat +5.2 ps | sign-off, flat timing |
| Scan shift at 100 MHz | met at both levels and flat (+5.6 ns flat setup at SS) | sign-off, flat timing |
| Flat timing clean in func and shift, SS and FF | clean in all four sessions | `make eco-flat` |
| Registers across a partition boundary within 30 ps | 21.7 ps at SS, 17.4 ps at FF | `make eco-flat` |
| Partition port budgets in all eight placements | every share within budget, in every group | `make eco-budget-table` |
| Workload power at TT: partition at most 15 mW, core at most 125 mW | 13.61 mW a partition, 112.3 mW the core (SRAM power an estimate) | sign-off, the core from the stand-in |
| Partition about 26,000 cells, top about 13,000 | 24,542 and 11,830 synthesized; 26,085 and 15,042 in the final netlists, 223,722 in all | sign-off |
| Lags per chain 12 to 18 | 16 | plan |
| Throughput 640 lag products per cycle | 640, from the packets of the workload run | sign-off goals, the core from the stand-in |
| Outline frozen: partition at most 10,280 um2, top at most 99,000 um2 | 10,279 um2 (66.096 x 155.52 um), 98,997 um2 (290.304 x 341.01 um) | sign-off goals |
| Partition 56% starting utilization, about 1:2.5 | 55.75%, 1:2.35 (grid-limited) | `make targets` (R20) |
| Channels at most 10 um | 6.048 um channels, 3.888 um end strips | `make targets` (R20) |
| SLVT at most 25% of cells | 0% at both levels | `make targets` (R20) |
| Broadcast and frame strobe equal, at most 5 cycles | broadcast 3 stages and strobe 2 to every partition, traced in the netlists | `make targets` (R20) |
| Static IR drop at most 3% per rail (0.75% + 2.25%) | partition 0.18%, top 1.07%; 1.25% with each level's worst rail added | sign-off, the top from the stand-in |
| Clock gating throughout | both SRAM clocks and 16 register groups of the partition, 26 at the top | R17 |
| Scan chains | 4 per partition, 36 at the top, every flop flushed in simulation through both levels' final netlists | `make scan-shift-station`, `make eco-scan-shift` |
| Hold buffers (closure) | 475 in the partition, 190 in the top, none added by the ECO | R17, R20, R24, R29 |

## Releases

| Release | Commit | Run | Partition power | Core power | Setup, partition / top / flat | Hold, partition / top / flat |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 78d08e6 | R15 | 19.28 mW | 157.6 mW | +21.1 / +76.3 / +13.0 ps | +4.3 / +6.0 / +6.9 ps |
| 1.1 | 714c69a | R18 | 13.61 mW | 112.2 mW | +28.2 / +62.7 / +22.7 ps | +3.2 / +5.8 / +5.2 ps |
| 1.2 | 02bf9aa (base 714c69a plus the band number ECO) | R25 | 13.61 mW | 112.3 mW (stand-in) | +28.2 / +62.7 / +22.7 ps | +3.2 / +5.7 / +5.2 ps |
| 1.2.1 | b9efb07 (base 714c69a plus the band number ECO, routed with the base's wiring held) | R31 | 13.61 mW | 112.3 mW (stand-in) | +28.2 / +62.7 / +22.7 ps | +3.2 / +5.9 / +5.2 ps |

Release 1.2 is release 1.1's base with the band number ECO. The RTL patch and
the test patch (the reference model with the band, its tests, and the unit
benches' new ports) live in `eco/` and are applied to a copy under `build/`,
since the RTL, constraints, testbench and cases of release 1.1 are locked. One
`make signoff` from a clean checkout (run R25, at 8f60b00) gave `SIGNOFF PASS`
on the partition and `SIGNOFF OPEN` on the ECO top, and every project step
passed but the stand-in's. That step failed on its own recipe, which kept
pending rows under which nothing failed, while all of its checks passed.
Commit 02bf9aa mends only that recipe, and the stand-in then passed on the same
build. Release 1.2 is named by 02bf9aa; one whole `make signoff` from a clean
checkout at 02bf9aa (R32) gave the same verdicts and figures, with every
project step passing. The layouts of releases 1.1 and 1.0 were
built again from their commits in fresh clones with their recorded checksums
(R26, R27, layout only).
Release 1.2.1 changes only how the ECO places its new cells and routes: the
netlist, the function and the patches are release 1.2's, and the ECO's DEF,
SPEF and GDS change. One `make signoff` from a clean checkout at b9efb07 (run
R31) gave `SIGNOFF PASS` on the partition and `SIGNOFF OPEN` on the ECO top
with every project step passing, then `signoff run --release` at both levels
and `make handoff` with its read-back on the same build. Release 1.2.1 is named
by b9efb07.
Since b9efb07 only documents and run records have changed. The interface
specification and the plan at b9efb07 leave open, or state twice, seven cases:
a model packet meeting the engine's read, a frame mark longer than one cycle,
the engine's read and the register values after a realignment, pending packets
across a reset, the condition on the 400-cycle bound and the exact readout
cut-off. The current commit states what the unchanged RTL does in each.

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

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, with the band
number of release 1.2), the review table (`doc/design_review.rst`, DR-1 to
DR-48) and the integration notes (`doc/integration.rst`, `doc/pin_plan.rst`);
the reference model and its twelve generated bench cases, which are locked
together with the testbench; the RTL of release 1.1 at 16 lags, with the
clock-gating changes listed in the plan's RTL freeze section, and the band
number patch of release 1.2; the testbench's twelve runs, which pass on the
RTL of release 1.1, from random and all-ones starts and on both levels'
netlists; mutant bars and 100% line and branch coverage at both levels (six
points of two gated load conditions left out, with reasons; R20); both levels
of the base routed to GDS and signed off at one commit, with the power goals
met; the ECO of release 1.2 on the base's routed top, proved equal to the
patched RTL, with flat timing, the port budget table, the scan flush, the
four-state reset runs, the band tests and the target checks; the hand-off
views and their read-back.

Open, each a row of `signoff/pending` with its figure and cause:

- The ECO top's sign-off cannot pass its bench. The locked cases fill the
  reserved bits 19:16 of every configuration header at random, and release 1.2
  reports those bits as the band where the locked expectation holds 0 (DR-47).
  All twelve cases fail at their first chain header, and so do the checks that
  run them: coverage, mutants, gate-level simulation, power, IR drop, and the
  throughput and power goals. The same twelve runs written again by the
  patched model keep the locked commands and stimulus byte for byte, differ
  only in the band fields, and pass every one of those checks at the same bars
  (`make eco-cases`, `make eco-standin`).

Weak points, each with its record in `runs/`:

- Release 1.2's locked testbench runs only on cases that the patched model
  wrote again, so its function is judged on the locked commands and stimulus
  with the band fields that the patched model expects, not on the locked
  expectations (R24, DR-47).
- The band registers have no reset. No port shows a band before the first
  configuration after a reset, but a scan unload does, and no test looks at it
  (DR-46).
- The ECO's flops load nine clock leaves of the base's tree. The top's hold at
  sign-off was +5.7 ps in release 1.2, 0.18 ps below release 1.1, and is
  +5.9 ps in release 1.2.1 (R24, R29, R31).

- The workload integrates in only 59% of its cycles. Over its integrations
  alone the partition draws 17.95 mW, above the plan's 15 mW, and gating
  cannot reach the lag chains, which work in every cycle (R17, DR-32). The
  specification's goal is judged on the whole workload.
- The saving at the SRAMs (5.0 mW a partition) comes from a model that
  charges every clock edge; a compiled SRAM draws most of its power on
  accesses, so the saving is an estimate and likely smaller in silicon (R17).
- Hold margins are thin: +3.2 ps in the partition and +5.9 ps at the top
  at sign-off (+5.8 ps in release 1.1), +5.2 ps flat (R17, R18, R31).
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
| `make ci` | the test command: model tests, case check, unit benches, directed cases, property runs, bench, coverage and mutants at both levels, partition flow with its checks, equivalence, early sign-off, and the band tests on the patched copy |
| `make signoff` | release 1.2.1 from a clean checkout: both levels of the base to GDS and their checksums, the ECO and its checksums, the held-route checks on bad inputs, the partition's and the ECO top's whole sign-offs, the ECO's equivalence, flat timing with boundary skew, new paths, the port budget table, both scan flushes, reset runs, the band tests, the stand-in and the targets; summary in `build/signoff_all/summary.txt` |
| `make eco-copy`, `make eco-synth` | the project copied to `build/eco/project` with `eco/rtl.patch` and `eco/tests.patch` applied, and the patched RTL synthesized as the base was |
| `make eco-layout`, `make eco-flat`, `make eco-paths`, `make eco-equiv` | the ECO on the base's routed top (a layout variant `eco`, with its final report and GDS), flat timing of it, timing of the paths that it made, and its proof against the patched RTL |
| `make eco-budget-table`, `make eco-scan-shift`, `make eco-reset-xcheck`, `make eco-picture` | the port budget table, the scan flush and the four-state reset runs on the ECO's layout, and the picture of the region it changed |
| `make eco-model-test`, `make eco-unit`, `make eco-cases`, `make eco-directed` | the band tests in the patched copy: model tests, unit benches, the twelve runs written again by the patched model, and the band cases with their faulty copies (`eco/tests/README.rst`) |
| `make eco-standin` | the ECO top's function, power and IR checks on the regenerated runs, which stand in for the locked cases |
| `make check-checksums-eco` | a rebuild of the ECO compared with `runs/checksums_eco.txt` |
| `make eco-held-bad` | the ECO's held-route checks (wiring, antennas, router rules) on three bad inputs, each of which must fail |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, and SDC for each mode and corner that loads without the sign-off tool), the top's from the ECO's layout (`HANDOFF_CORE_VARIANT=base` gives release 1.1's), a manifest, and their read-back against sign-off |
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
| `signoff/`, `design.json`, `designs/` | sign-off configuration (`xf_core_eco.toml` for the ECO top), locked limits and open items |
| `eco/` | releases 1.2 and 1.2.1: the RTL and test patches, the ECO stage and its layout variant, the ECO's checks and the band tests |
| `runs/` | run table, records, sign-off excerpts and flat timing reports |
| `tools/` | tool-specific scripts, versions and log excerpts |
