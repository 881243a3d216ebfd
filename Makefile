# Wodonga-XF: verification, flow and sign-off targets

.DEFAULT_GOAL := help

include flow/flow.mk
include scripts/targets.mk
include eco/eco.mk
include eco/checks.mk

CASES := workload lags reconfig packets earliest short modelstep marks overrun reset phase0 clamp
SIGNOFF_JOBS ?= 4
SO := build/so

.PHONY: help cases check-cases model-test bench bench-starts reset-xcheck reset-xcheck-rtl reset-xcheck-netlist unit directed \
        function-station function-core function ci signoff power-split power-sustained \
        record-checksums check-checksums record-figures lost-resets

help:
	@echo "make ci                 what CI runs (model tests, cases, unit benches, directed cases, bench, mutants, partition flow, early sign-off)"
	@echo "make bench              every testbench run on the RTL"
	@echo "make directed           directed cases on the RTL, then on faulty copies"
	@echo "make cases              write tests/cases again from the reference model"
	@echo "make place-station      partition through placement;  make place-core  top through placement"
	@echo "make picture-station    layout picture of the placed partition"

# reference model and its cases
cases:
	python3 model/gen_cases.py

# The committed cases must be what the generator writes today.
check-cases:
	rm -rf build/model/check
	python3 model/gen_cases.py --out build/model/check
	diff -r -x README.rst tests/cases build/model/check

model-test:
	python3 -m pytest -q tests/model

# testbench on the RTL, outside sign-off
bench:
	tests/bench/run.sh $(CASES)

# the bench from random and all-ones starts, as the gate simulation runs it
bench-starts:
	for start in random:1 random:2 random:3 ones; do BENCH_START=$$start tests/bench/run.sh $(CASES) || exit 1; done

# Four-state runs from unknown state, on the RTL and on both levels' synthesized
# netlists: no control output unknown after reset. The netlist run fails without
# its netlists, and reset-xcheck runs it even when the RTL run has failed.
XCHECK_CORE_NETLIST    ?= build/flow/xf_core/synth/xf_core.v
XCHECK_STATION_NETLIST ?= build/flow/xf_station/synth/xf_station.v
XCHECK = SIM_FOUR_STATE="$(SIM_FOUR_STATE)" SIM_FOUR_STATE_NETLIST="$(SIM_FOUR_STATE_NETLIST)" \
         CORE_NETLIST=$(XCHECK_CORE_NETLIST) STATION_NETLIST=$(XCHECK_STATION_NETLIST) scripts/reset_xcheck.sh

reset-xcheck:
	$(XCHECK) rtl; rtl=$$?; $(XCHECK) netlist && exit $$rtl

reset-xcheck-rtl:
	$(XCHECK) rtl

reset-xcheck-netlist:
	$(XCHECK) netlist

# Bounded property runs on the two mutants that drop a reset of the swap path: they must
# hold with the interface's 8-cycle reset and down to the shortest reset that flushes
# them, and fail below it; beside them, a fan-out check shows that each register reaches
# only registers that the same reset holds. About 30 seconds; a step of CI.
lost-resets:
	tests/formal/run.sh

# Directed cases on the locked testbench, written at test time with the reference model. They
# also run on faulty copies of the RTL, each with a fault that the locked cases miss, and must
# fail there. About 40 seconds; a step of CI.
directed:
	tests/directed/run.sh
	tests/directed/faults.sh

# Unit benches. The front end's, the partition's and the top's benches also run on
# faulty copies of the RTL, each with a fault that the locked testbench misses, and must fail.
unit:
	tests/unit/front/run.sh
	tests/unit/station/run.sh
	tests/unit/station/faults.sh
	tests/unit/top/run.sh
	tests/unit/top/faults.sh

# bench, coverage and mutants under the sign-off command, one folder a run
function-station:
	signoff run signoff/xf_station.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SO)/xf_station.function

function-core:
	signoff run signoff/xf_core.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SO)/xf_core.function

function: function-station function-core

ci:
	scripts/run_ci.sh

# Both levels from a clean checkout to GDS, the whole sign-off of each (the partition
# first, since the top's levels check reads its report), flat timing with boundary skew,
# scan flush through both levels' final netlists, the random-start bench, the four-state
# reset runs and the target checks. Several hours; the summary is build/signoff_all/summary.txt.
signoff:
	scripts/signoff_all.sh

# Checksums of the files that both levels' sign-off reads: record-checksums writes them for a
# run record (RUN names the run), check-checksums compares a rebuild with the record.
CHECKSUMS := runs/checksums.txt
RUN ?= unnamed

record-checksums:
	python3 scripts/checksums.py --write $(CHECKSUMS) --run $(RUN)

check-checksums:
	python3 scripts/checksums.py --check $(CHECKSUMS)

# the figures of both whole sign-offs that the documents quote, for a run record
record-figures:
	python3 scripts/report_figures.py --run $(RUN) --out runs/signoff_figures.txt

# Power of both levels by class, from the instance reports of their last whole sign-off
power-split:
	python3 scripts/power_split.py build/signoff/xf_station/power/instances.tsv --level xf_station --macro-mw 2.5
	python3 scripts/power_split.py build/signoff/xf_core/power/instances.tsv --level xf_core

# The partition's power over the workload's four integrations alone (cycles 8,408 to
# 24,792 of the case), beside sign-off's figure over the whole run, whose start-up wait
# leaves the chains and the accumulator port idle. An estimate, not a sign-off figure.
POWER_WINDOW := build/so/power_window
power-sustained:
	mkdir -p $(POWER_WINDOW)
	printf 'include = "signoff/xf_station.toml"\n\n[power]\nfrom_ns = 7950\nto_ns = 23300\n' > $(POWER_WINDOW)/xf_station.toml
	signoff run $(POWER_WINDOW)/xf_station.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_WINDOW)/run
	python3 scripts/power_split.py $(POWER_WINDOW)/run/power/instances.tsv --level xf_station --macro-mw 2.5
