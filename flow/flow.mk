# Synthesis and layout of both levels up to placed timing, and the flow's CI checks

include tools/tools.mk

FLOW_BUILD ?= build/flow
FLOW_RTL   ?= rtl
STAGE      := python3 flow/common/stage.py
STATION_THREADS ?= 8
CORE_THREADS    ?= 4

export FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE := $(PNR_EXE)

ASAP7     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# slow-corner libraries
# The SRAM's library comes last, since the first file read sets the units.
SLOW_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
               $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
             $(ASAP7_LIB)/fakeram_256x64.lib
LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
        $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/fakeram_256x64.lef

# Flops are held to those with a scan twin (DFFHQN, swapped for SDFH in the layout), with
# no latches and none of the platform's crowded cells. Synthesis also keeps away from the
# scan flops and clock gates, which the layout puts in or the RTL instantiates.
NO_SCAN_TWIN := DFFHQx4* DFFASRHQN* DFFL* SDFL* DHL* DLL*
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(NO_SCAN_TWIN)
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* $(NO_SCAN_TWIN)

RTL_FILES = $(wildcard $(FLOW_RTL)/xf_pkg.sv) $(filter-out $(FLOW_RTL)/xf_pkg.sv,$(sort $(wildcard $(FLOW_RTL)/*.sv)))

STATION := $(FLOW_BUILD)/xf_station
CORE    := $(FLOW_BUILD)/xf_core
STATION_RESULTS := $(STATION)/orfs/results/asap7/xf_station/base
CORE_RESULTS    := $(CORE)/orfs/results/asap7/xf_core/base
STATION_VIEWS   := $(STATION)/views

.PHONY: synth-station synth-core outline-station outline-core place-station place-core final-station scan-shift-station \
        views-station ci-flow ci-checks-station check-floorplan-station check-floorplan-core equiv-station early \
        picture-station picture-final-station picture-core picture-final-core

# synthesis
define synthesize
	$(STAGE) once $(1)/stamps/synth.sha256 --log $(1)/synth/synth.log \
	  --inputs $(RTL_FILES) constraints/$(2).func.sdc tools/synth.tcl $(4) --outputs $(1)/synth/$(2).v -- \
	  env SYNTH_TOP=$(2) SYNTH_OUT=$(1)/synth SYNTH_SDC=constraints/$(2).func.sdc SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_LIBS="$(SLOW_LIBS) $(4)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_BLACKBOX="$(3)" SYNTH_THREADS=$(5) $(SYNTH_RUN)
	grep -E "^(cells|registers|area|worst slack)" $(1)/synth/synth.log
endef

synth-station:
	$(call synthesize,$(STATION),xf_station,,,$(STATION_THREADS))

# The top sees each partition through the budget view of its placed layout once there is one.
synth-core:
	$(call synthesize,$(CORE),xf_core,xf_station,$(wildcard $(STATION_VIEWS)/xf_station_budget.lib),$(CORE_THREADS))

# outlines
outline-station: synth-station
	$(STAGE) once $(STATION)/stamps/outline.sha256 --inputs $(STATION)/synth/xf_station.v flow/common/floorplan.py \
	  --outputs $(STATION)/outline.json -- \
	  python3 flow/common/floorplan.py xf_station $(STATION)/synth/xf_station.v $(STATION)/outline.json --lef $(LEFS)

outline-core: synth-core outline-station
	$(STAGE) once $(CORE)/stamps/outline.sha256 \
	  --inputs $(CORE)/synth/xf_core.v $(STATION)/outline.json flow/common/floorplan.py --outputs $(CORE)/outline.json -- \
	  python3 flow/common/floorplan.py xf_core $(CORE)/synth/xf_core.v $(CORE)/outline.json --lef $(LEFS) \
	  --station $(STATION)/outline.json

# placement and placed timing
place-station: outline-station
	$(STAGE) layout xf_station 3_place.sdc --build $(FLOW_BUILD) --threads $(STATION_THREADS)
	$(STAGE) script xf_station --build $(FLOW_BUILD) flow/common/report_placed.tcl --threads $(STATION_THREADS)

# clock tree, routing, fillers and GDS
final-station: place-station
	$(STAGE) layout xf_station gds --build $(FLOW_BUILD) --threads $(STATION_THREADS)
	REPORT_MODE=func $(STAGE) script xf_station --build $(FLOW_BUILD) flow/common/report_final.tcl --threads $(STATION_THREADS)
	REPORT_MODE=shift $(STAGE) script xf_station --build $(FLOW_BUILD) flow/common/report_final.tcl --threads $(STATION_THREADS)

# every chain of the routed partition flushed in simulation
scan-shift-station: final-station
	python3 scripts/scan_shift.py --netlist $(STATION_RESULTS)/6_final.v --out $(STATION)/scan_shift --jobs $(STATION_THREADS)

# The scan ports keep their real timing in the budget view: their budget was derived from
# the routed top's scan nets, which repair cannot shorten, and the top's setup repair
# otherwise spent itself on them and left the spine's own paths short. The view takes the
# partition's insertion at a 40 ps edge, the middle of what the top's drivers give.
views-station: final-station
	$(STAGE) script xf_station --build $(FLOW_BUILD) flow/common/views.tcl --corner WC --threads $(STATION_THREADS)
	$(STAGE) script xf_station --build $(FLOW_BUILD) flow/common/views.tcl --corner TC --threads $(STATION_THREADS)
	$(STAGE) script xf_station --build $(FLOW_BUILD) flow/common/views.tcl --corner BC --threads $(STATION_THREADS)
	$(MAKE) --no-print-directory station-insertion
	python3 flow/common/budget_view.py $(STATION_VIEWS)/xf_station_slow.lib $(STATION_VIEWS)/xf_station_budget.lib \
	  --budgets signoff/xf_station.toml --limits signoff/xf_station.limits.toml --keep 'scan_*' \
	  --insertion $(CORE)/station/insertion.txt

place-core: views-station outline-core
	$(STAGE) layout xf_core 3_place.sdc --build $(FLOW_BUILD) --threads $(CORE_THREADS)
	$(STAGE) script xf_core --build $(FLOW_BUILD) flow/common/report_placed.tcl --threads $(CORE_THREADS)

# CI runs the partition through placement, its checks, equivalence and the early sign-off.
ci-checks-station: place-station
	$(STAGE) script xf_station --build $(FLOW_BUILD) flow/common/ci_checks.tcl --verdict ci_checks.txt --threads $(STATION_THREADS)

check-floorplan-station: place-station
	python3 scripts/check_floorplan.py xf_station --def $(STATION_RESULTS)/3_place.def --outline $(STATION)/outline.json \
	  --config flow/xf_station/config.mk --chains $(STATION)/orfs/reports/asap7/xf_station/base/scan_chains.txt --lef $(LEFS)

check-floorplan-core: place-core
	python3 scripts/check_floorplan.py xf_core --def $(CORE_RESULTS)/3_place.def --outline $(CORE)/outline.json \
	  --config flow/xf_core/config.mk --chains $(CORE)/orfs/reports/asap7/xf_core/base/scan_chains.txt \
	  --lef $(LEFS) $(STATION_VIEWS)/xf_station.lef

equiv-station: place-station
	$(STAGE) once $(STATION)/stamps/equiv.sha256 --log $(STATION)/equiv.log \
	  --inputs $(STATION_RESULTS)/3_place.v $(RTL_FILES) tools/equiv.py -- \
	  $(EQUIV_RUN) --top xf_station --netlist $(STATION_RESULTS)/3_place.v --rtl $(RTL_FILES) \
	  --libs $(SLOW_LIBS) --stages $(STATION)/synth/stages --out $(STATION)/equiv --threads $(STATION_THREADS)
	tail -1 $(STATION)/equiv.log

# The top is judged on its synthesized netlist, which CI does not place.
early: place-station synth-core
	signoff run signoff/xf_station.toml --early $(STATION_RESULTS)/3_place.def --out $(STATION)/early -j $(CORE_THREADS)
	signoff run signoff/xf_core.toml --early $(CORE)/synth/xf_core.v --out $(CORE)/early -j $(CORE_THREADS)

ci-flow: ci-checks-station check-floorplan-station equiv-station early

# pictures
picture-station: place-station
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(STATION_RESULTS)/3_place.def PICTURE_PNG=$(STATION)/xf_station.png \
	  openroad -no_init -no_splash -exit -threads $(CORE_THREADS) flow/common/picture.tcl > $(STATION)/picture.log 2>&1

picture-final-station: final-station
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$(STATION_RESULTS)/6_final.def PICTURE_PNG=$(STATION)/xf_station_routed.png \
	  openroad -no_init -no_splash -exit -threads $(STATION_THREADS) flow/common/picture.tcl > $(STATION)/picture_final.log 2>&1

# the routed top as it stands, without running its steps
picture-final-core:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS) $(CORE)/station/xf_station.lef" PICTURE_DEF=$(CORE_RESULTS)/6_final.def \
	  PICTURE_PNG=$(CORE)/xf_core_routed.png openroad -no_init -no_splash -exit -threads $(CORE_THREADS) flow/common/picture.tcl \
	  > $(CORE)/picture_final.log 2>&1

picture-core: place-core
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(LEFS) $(STATION_VIEWS)/xf_station.lef" PICTURE_DEF=$(CORE_RESULTS)/3_place.def \
	  PICTURE_PNG=$(CORE)/xf_core.png openroad -no_init -no_splash -exit -threads $(CORE_THREADS) flow/common/picture.tcl > $(CORE)/picture.log 2>&1

# the top level past placement
-include flow/xf_core/core.mk

# hand-off views for chip integration
include flow/handoff.mk
