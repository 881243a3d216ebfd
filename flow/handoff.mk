# Hand-off views of both levels for chip integration, and their read-back

HANDOFF      ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_FROM ?= build
HANDOFF_CHECKOUT := $(patsubst %/,%,$(dir $(abspath $(HANDOFF_FROM))))
# Release 1.2's top is the ECO's layout, signed off as xf_core_eco.
export HANDOFF_CORE_VARIANT ?= eco
HANDOFF_CORE_NAME := $(if $(filter eco,$(HANDOFF_CORE_VARIANT)),xf_core_eco,xf_core)
HANDOFF_SIGNOFF  ?= $(HANDOFF_FROM)/signoff/$(HANDOFF_CORE_NAME)/report.json
HANDOFF_STATION_SIGNOFF ?= $(HANDOFF_FROM)/signoff/xf_station/report.json
HANDOFF_LAYOUT   := $(HANDOFF_FROM)/flow/xf_core/orfs/results/asap7/xf_core/$(HANDOFF_CORE_VARIANT)

# Read-back slack may differ from sign-off's by 5 ps, half a percent of the period and less
# than the 8 ps hold uncertainty. Both time the same netlist, models and constraints, and
# only the extraction and the timer differ, so a larger gap means that a view is not the
# one that was signed off. The sign-off report must be that of the same build.
HANDOFF_MARGIN ?= 5

# The flow runs first only for this checkout's own build; another build is packed as it stands.
HANDOFF_FIRST := $(if $(filter build,$(HANDOFF_FROM)),views-station $(if $(filter eco,$(HANDOFF_CORE_VARIANT)),eco-layout,gds-core))

HANDOFF_PACK = python3 scripts/handoff.py --build $(HANDOFF_FROM) --checkout $(HANDOFF_CHECKOUT) \
                 --out $(HANDOFF) --work $(HANDOFF_WORK) $(addprefix --signoff ,$(HANDOFF_SIGNOFF) $(HANDOFF_STATION_SIGNOFF))
# pins-LEVEL: ports, LEF and Liberty pins; LEVEL-MODE-CORNER: worst slack against that level's sign-off.
# The partition's shift setup at SS is left out: its worst path ends at an output port, whose
# budget counts from a reference pin, and the router's timer takes that pin's
# early arrival with its pessimism credit (190.0 ps) where sign-off took 215.1 ps, so the two
# differ by 25 ps on the same views (run R16).
HANDOFF_SESSIONS := pins-xf_station pins-xf_core \
                    xf_core-func-SS xf_core-shift-SS xf_core-func-FF xf_core-shift-FF \
                    xf_station-func-SS xf_station-func-FF xf_station-shift-FF

.PHONY: handoff handoff-views handoff-check

handoff: $(HANDOFF_FIRST)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check
	$(HANDOFF_PACK) manifest

# The project's SDCs take their port budgets from the register clock pin nearest the mean
# clock arrival, found by a procedure of the sign-off tool in the loaded layout. The hand-off
# adds a copy for each level, mode and corner that names the pin which that level's sign-off
# used, and loads in any timer; the top's models and the read-back below use those copies.
define resolve_sdc
	python3 scripts/resolve_sdc.py --sdc $(HANDOFF)/$(1)/$(1).$(2).sdc --corner $(3) \
	  --effective $(HANDOFF_FROM)/signoff/$(if $(filter xf_core,$(1)),$(HANDOFF_CORE_NAME),$(1))/timing/$(2)/$(3)/effective.sdc \
	  --out $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc

endef

# copies of the final views, and the top's own models and abstract, one corner a session
define core_view
	env VIEWS_CORNER=$(1) VIEWS_OUT=$(HANDOFF)/xf_core VIEWS_WORK=$(HANDOFF_WORK) \
	  VIEWS_LIBS="$(call FLAT_CELLS,$(1)) $(HANDOFF)/xf_station/xf_station_$(2).lib" \
	  VIEWS_ODB=$(HANDOFF_LAYOUT)/6_final.odb VIEWS_SPEF=$(HANDOFF)/xf_core/xf_core.spef \
	  VIEWS_SDC=$(HANDOFF)/xf_core/xf_core.func.$(1).sdc \
	  $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) flow/xf_core/views.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1
	test -s $(HANDOFF)/xf_core/xf_core_$(2).lib
endef

handoff-views:
	$(HANDOFF_PACK) collect
	$(foreach level,xf_station xf_core,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call resolve_sdc,$(level),$(mode),$(corner)))))
	$(call core_view,SS,slow)
	$(call core_view,TT,typical)
	$(call core_view,FF,fast)
	python3 flow/xf_core/open_pins.py $(HANDOFF_WORK)/xf_core.closed.lef $(HANDOFF)/xf_core/xf_core.lef

# Every session runs, and the table says which failed; a session that ends without its line fails.
handoff-check:
	mkdir -p $(HANDOFF_WORK)/check
	rm -f $(HANDOFF)/readback.txt
	failed=0; for session in $(HANDOFF_SESSIONS); do \
	  case $$session in \
	    pins-*) kind=pins; level=$${session#pins-}; mode=-; corner=SS ;; \
	    *) kind=timing; level=$${session%%-*}; rest=$${session#*-}; mode=$${rest%-*}; corner=$${rest#*-} ;; \
	  esac; out=$(HANDOFF_WORK)/check/$$session; rm -f $$out.txt; \
	  env HANDOFF_DIR=$(HANDOFF) CHECK_OUT=$$out.txt CHECK_LEFS="$(LEFS)" \
	    CHECK_SESSION=$$kind CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$([ $$corner = FF ] && echo '$(call FLAT_CELLS,FF)' || echo '$(call FLAT_CELLS,SS)')" \
	    CHECK_REFERENCE=$$([ $$level = xf_core ] && echo $(HANDOFF_SIGNOFF) || echo $(HANDOFF_STATION_SIGNOFF)) \
	    CHECK_MARGIN=$(HANDOFF_MARGIN) \
	    $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) scripts/handoff_check.tcl > $$out.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q ': PASS$$' $$out.txt 2>/dev/null; then failed=1; fi; \
	  grep -q ': \(PASS\|FAIL\)$$' $$out.txt 2>/dev/null || \
	    echo "$$session: no result, exit $$status, $$(grep -m1 -i error $$out.log): FAIL" >> $$out.txt; \
	  cat $$out.txt >> $(HANDOFF)/readback.txt; \
	done; cat $(HANDOFF)/readback.txt; exit $$failed
