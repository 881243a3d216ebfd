# Release 1.2: the band number in every result packet, as a functional ECO on the routed
# top of release 1.1. The base's RTL and constraints stay as they are; the change is made
# to a copy of the project under build/, and the ECO stage edits the base's routed top.

ECO       := build/eco
ECO_COPY  := $(ECO)/project
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)

.PHONY: eco-copy

# The project's committed files, copied and patched. Only the files that differ are
# replaced, since the sign-off and the simulations read the copy while other steps remake it.
eco-copy:
	new=$(ECO_COPY).new.$$$$; rm -rf $$new && mkdir -p $$new && \
	git ls-files -z | xargs -0 cp --parents -t $$new && \
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $$new < $$patch || exit 1; done && \
	mkdir -p $(ECO_COPY) && rsync -a --checksum --delete --exclude /build $$new/ $(ECO_COPY)/; status=$$?; rm -rf $$new; exit $$status
	@echo "patched copy in $(ECO_COPY)"

# The patched RTL synthesized as the base's top was, against the same partition view: the
# reference that the ECO netlist is proved equal to.
ECO_SYNTH_DIR := $(ECO)/flow/xf_core

.PHONY: eco-synth
eco-synth: FLOW_RTL := $(ECO_COPY)/rtl
eco-synth: eco-copy
	$(call synthesize,$(ECO_SYNTH_DIR),xf_core,xf_station,$(STATION_VIEWS)/xf_station_budget.lib,$(CORE_THREADS))

# The ECO's layout: the edit on the base's routed top, its final report and GDS. The
# partition and the base are made first, each step only when its inputs have changed.
ECO_RESULTS := $(FLOW_BUILD)/xf_core/orfs/results/asap7/xf_core/eco
ECO_STAGE   := python3 eco/eco_stage.py --build $(FLOW_BUILD) --threads $(CORE_THREADS)

.PHONY: eco-layout eco-flat
eco-layout: final-core
	$(ECO_STAGE) gds

# flat timing, the port budget table and the scan flush of the ECO's layout, by the
# base's own recipes on the ECO's netlist and parasitics
eco-flat: eco-layout
	$(MAKE) --no-print-directory flat-core CORE_RESULTS=$(ECO_RESULTS) FLAT=$(ECO)/flat

# worst setup and hold of the paths that the ECO made, in each mode at each corner
.PHONY: eco-paths
eco-paths: eco-layout
	mkdir -p $(addprefix $(ECO)/paths/,$(FLAT_SESSIONS))
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  lib=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	  rm -f $(ECO)/paths/$$session/new_paths_*.txt; \
	  env FLAT_MODE=$$mode FLAT_OUT=$(ECO)/paths/$$session FLAT_SDC=constraints/xf_core.$$mode.sdc \
	    FLAT_LIBS="$$(echo $(call FLAT_CELLS,LIB) | sed s/_LIB_/_$${lib}_/g)" \
	    FLAT_STATION_NETLIST=$(STATION_VIEWS)/xf_station.v FLAT_STATION_SPEF=$(STATION_VIEWS)/xf_station.spef \
	    FLAT_CORE_NETLIST=$(ECO_RESULTS)/6_final.v FLAT_CORE_SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) eco/new_paths.tcl > $(ECO)/paths/$$session.log 2>&1 || exit 1; \
	  echo "$$session: $$(tail -n +2 $(ECO)/paths/$$session/new_paths.txt | tr '\n' ' ')"; \
	done

# the ECO's netlist proved equal to the patched RTL, the partition as a black box
.PHONY: eco-equiv
eco-equiv: eco-layout eco-synth
	$(STAGE) once $(ECO)/stamps/equiv.sha256 --log $(ECO)/equiv.log \
	  --inputs $(ECO_RESULTS)/6_final.v $(wildcard $(ECO_COPY)/rtl/*.sv) tools/equiv.py -- \
	  $(EQUIV_RUN) --top xf_core --netlist $(ECO_RESULTS)/6_final.v \
	  --rtl $(ECO_COPY)/rtl/xf_pkg.sv $(filter-out %/xf_pkg.sv %/xf_station.sv,$(wildcard $(ECO_COPY)/rtl/*.sv)) \
	  --blackbox xf_station --libs $(SLOW_LIBS) $(STATION_VIEWS)/xf_station_budget.lib \
	  --stages $(ECO_SYNTH_DIR)/synth/stages --out $(ECO)/equiv --threads $(CORE_THREADS)
	tail -1 $(ECO)/equiv.log

# tests of the patched copy

.PHONY: eco-model-test eco-unit eco-cases eco-directed

eco-model-test: eco-copy
	cd $(ECO_COPY) && python3 -m pytest -q tests/model

# The copy's own fault scripts write into its build folder, which the next copy replaces.
eco-unit: eco-copy
	cd $(ECO_COPY) && UNIT_OUT=$(abspath $(ECO))/t_unit tests/unit/top/run.sh
	cd $(ECO_COPY) && tests/unit/top/faults.sh

# the twelve locked runs written again by the patched model, compared and run
# on the locked testbench against the patched RTL
eco-cases: eco-copy
	eco/tests/cases.sh

# The copy's directed cases and the band cases on the patched RTL, then each on
# faulty copies of it, which must fail.
eco-directed: eco-copy
	cd $(ECO_COPY) && DIRECTED_OUT=$(abspath $(ECO))/t_directed/base tests/directed/run.sh
	cd $(ECO_COPY) && tests/directed/faults.sh
	eco/tests/directed.sh
	eco/tests/faults.sh
