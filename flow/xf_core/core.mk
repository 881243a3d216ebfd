# Top level past placement: clock tree, routing, final layout, flat timing and sign-off

CORE_STAGE     := python3 flow/common/core_stage.py --build $(FLOW_BUILD) --threads $(CORE_THREADS)
CORE_ABSTRACT  := $(CORE)/station/xf_station.lef
FLAT           := build/flat

.PHONY: core station-abstract station-insertion replace-core cts-core route-core final-core gds-core core-script \
        signoff-core

# the whole top from placement on: layout, GDS and flat timing
core: replace-core gds-core flat-core

# The partition's abstract with its pins opened for the router. A new one makes the top's
# layout start again from its netlist.
station-abstract:
	mkdir -p $(CORE)/station
	python3 flow/xf_core/open_pins.py $(STATION_VIEWS)/xf_station.lef $(CORE_ABSTRACT).new
	if cmp -s $(CORE_ABSTRACT).new $(CORE_ABSTRACT); then rm $(CORE_ABSTRACT).new; \
	else mv $(CORE_ABSTRACT).new $(CORE_ABSTRACT); rm -f $(CORE)/stamps/1_synth.sha256; fi

place-core: station-abstract

# The top placed again on the partition's views as they stand, without rebuilding them,
# since the partition's engineer keeps them current.
replace-core: station-abstract
	$(STAGE) layout xf_core 3_place.sdc --build $(FLOW_BUILD) --threads $(CORE_THREADS)
	$(STAGE) script xf_core --build $(FLOW_BUILD) flow/common/report_placed.tcl --threads $(CORE_THREADS)

# The partition's clock insertion at its port registers, at SS and FF, which the top's
# tree meets at every copy.
define insertion
	env INSERTION_LIBS="$(call FLAT_CELLS,$(1))" INSERTION_OUT=$(CORE)/station/insertion_$(1).txt \
	  STATION_NETLIST=$(STATION_VIEWS)/xf_station.v STATION_SPEF=$(STATION_VIEWS)/xf_station.spef \
	  CORE_TIMER_TCL=tools/core_timer.tcl \
	  $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) flow/xf_core/station_insertion.tcl \
	  > $(CORE)/station/insertion_$(1).log 2>&1
	tail -1 $(CORE)/station/insertion_$(1).log
endef

station-insertion:
	mkdir -p $(CORE)/station
	$(call insertion,SS)
	$(call insertion,FF)
	echo "slow {$$(cat $(CORE)/station/insertion_SS.txt)} fast {$$(cat $(CORE)/station/insertion_FF.txt)}" > $(CORE)/station/insertion.new
	cmp -s $(CORE)/station/insertion.new $(CORE)/station/insertion.txt || \
	  mv $(CORE)/station/insertion.new $(CORE)/station/insertion.txt
	rm -f $(CORE)/station/insertion.new

cts-core: station-insertion
	$(CORE_STAGE) 4_cts

route-core: cts-core
	$(CORE_STAGE) 5_route.sdc

final-core: route-core
	$(CORE_STAGE) 6_report

gds-core: final-core
	$(CORE_STAGE) gds

# every chain of the routed top flushed in simulation, through the partitions' own chains
.PHONY: scan-shift-core
SCAN_JOBS ?= 8
scan-shift-core: final-core
	python3 scripts/scan_shift.py --netlist $(CORE_RESULTS)/6_final.v --top xf_core --chains 36 \
	  --block $(STATION_VIEWS)/xf_station.v --out $(CORE)/scan_shift --jobs $(SCAN_JOBS)

# one of our scripts in the steps' setting: make core-script SCRIPT=file.tcl
core-script:
	$(CORE_STAGE) --script $(SCRIPT)

# flat timing of both levels' final netlists, one mode and corner a session
FLAT_CELLS = $(foreach vt,LVT RVT,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
               INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
               SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
             $(ASAP7_LIB)/fakeram_256x64.lib
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

.PHONY: flat-core $(addprefix flat-,$(FLAT_SESSIONS))

flat-core: $(addprefix flat-,$(FLAT_SESSIONS))
	for session in $(FLAT_SESSIONS); do \
	  cat $(FLAT)/$$session/summary.txt; head -1 $(FLAT)/$$session/boundary.txt; tail -2 $(FLAT)/$$session/boundary.txt; echo; \
	done > $(FLAT)/summary.txt
	cat $(FLAT)/summary.txt
	! grep -qx FAIL $(FLAT)/summary.txt

$(addprefix flat-,$(FLAT_SESSIONS)): flat-%: final-core
	mkdir -p $(FLAT)/$*
	env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT)/$* \
	  FLAT_SDC=constraints/xf_core.$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_LIBS="$(call FLAT_CELLS,$(if $(filter slow,$(word 2,$(subst _, ,$*))),SS,FF))" \
	  FLAT_STATION_NETLIST=$(STATION_VIEWS)/xf_station.v FLAT_STATION_SPEF=$(STATION_VIEWS)/xf_station.spef \
	  FLAT_CORE_NETLIST=$(CORE_RESULTS)/6_final.v FLAT_CORE_SPEF=$(CORE_RESULTS)/6_final.spef FLAT_BOUNDARY=1 FLAT_TIMER=tools/core_timer.tcl \
	  $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1
	tail -2 $(FLAT)/$*.log

# the top's whole sign-off, in the background: it takes over an hour
signoff-core:
	signoff run signoff/xf_core.toml --out $(SO)/xf_core -j $(SIGNOFF_JOBS) > $(SO)/xf_core.log 2>&1
	tail -1 $(SO)/xf_core.log

# Each copy's and the top's share of every partition port budget, from flat timing of the
# routed layouts as they stand. The table is written into the build; record-flat copies it
# and the flat timing reports into runs/flat for a run record.
SHARES ?= $(FLAT)/shares
BUDGET_TABLE ?= $(FLAT)/budgets.rst

.PHONY: budget-table record-flat $(addprefix shares-,$(FLAT_SESSIONS)) wires-SS wires-FF

budget-table: $(addprefix shares-,$(FLAT_SESSIONS)) wires-SS wires-FF
	python3 scripts/budget_table.py --shares $(SHARES) --out $(BUDGET_TABLE)

FLAT_REPORTS := summary.txt setup_paths.txt hold_paths.txt setup_ends.txt hold_ends.txt boundary.txt \
                check_setup.txt electrical.txt

record-flat:
	cp $(BUDGET_TABLE) $(FLAT)/summary.txt runs/flat/
	for session in $(FLAT_SESSIONS); do \
	  for report in $(FLAT_REPORTS); do cp $(FLAT)/$$session/$$report runs/flat/$$session/ || exit 1; done; \
	done

# the partition's own wire from each pin to the cell behind it, at SS and FF
wires-SS wires-FF: wires-%:
	mkdir -p $(SHARES)
	env WIRES_OUT=$(SHARES)/wires_$*.tsv WIRES_LIBS="$(call FLAT_CELLS,$*)" WIRES_NETLIST=$(STATION_VIEWS)/xf_station.v \
	  WIRES_SPEF=$(STATION_VIEWS)/xf_station.spef WIRES_SDC=constraints/xf_station.func.sdc \
	  $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) scripts/pin_wires.tcl > $(SHARES)/wires_$*.log 2>&1
	tail -1 $(SHARES)/wires_$*.log

$(addprefix shares-,$(FLAT_SESSIONS)): shares-%:
	mkdir -p $(SHARES)/$*
	env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(SHARES)/$* \
	  FLAT_SDC=constraints/xf_core.$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_LIBS="$(call FLAT_CELLS,$(if $(filter slow,$(word 2,$(subst _, ,$*))),SS,FF))" \
	  FLAT_STATION_NETLIST=$(STATION_VIEWS)/xf_station.v FLAT_STATION_SPEF=$(STATION_VIEWS)/xf_station.spef \
	  FLAT_CORE_NETLIST=$(CORE_RESULTS)/6_final.v FLAT_CORE_SPEF=$(CORE_RESULTS)/6_final.spef \
	  $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) scripts/port_shares.tcl > $(SHARES)/$*.log 2>&1
	tail -1 $(SHARES)/$*.log
