# Hand-off views of both levels for chip integration, and their read-back

HANDOFF      ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_FROM ?= build
HANDOFF_CHECKOUT := $(patsubst %/,%,$(dir $(abspath $(HANDOFF_FROM))))
HANDOFF_SIGNOFF  ?= $(HANDOFF_FROM)/signoff/xf_core/report.json
HANDOFF_STATION_SIGNOFF ?= $(HANDOFF_FROM)/signoff/xf_station/report.json
HANDOFF_LAYOUT   := $(HANDOFF_FROM)/flow/xf_core/orfs/results/asap7/xf_core/base

# Read-back slack may differ from sign-off's by 5 ps, half a percent of the period and less
# than the 8 ps hold uncertainty. Both time the same netlist, models and constraints, and
# only the extraction and the timer differ, so a larger gap means that a view is not the
# one that was signed off. The sign-off report must be that of the same build.
HANDOFF_MARGIN ?= 5

# The flow runs first only for this checkout's own build; another build is packed as it stands.
HANDOFF_FIRST := $(if $(filter build,$(HANDOFF_FROM)),views-station gds-core)

HANDOFF_PACK = python3 scripts/handoff.py --build $(HANDOFF_FROM) --checkout $(HANDOFF_CHECKOUT) \
                 --out $(HANDOFF) --work $(HANDOFF_WORK) $(addprefix --signoff ,$(HANDOFF_SIGNOFF) $(HANDOFF_STATION_SIGNOFF))
HANDOFF_SESSIONS := pins-xf_station pins-xf_core func-SS shift-SS func-FF shift-FF

.PHONY: handoff handoff-views handoff-check

handoff: $(HANDOFF_FIRST)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check
	$(HANDOFF_PACK) manifest

# copies of the final views, and the top's own models and abstract, one corner a session
define core_view
	env VIEWS_CORNER=$(1) VIEWS_OUT=$(HANDOFF)/xf_core VIEWS_WORK=$(HANDOFF_WORK) \
	  VIEWS_LIBS="$(call FLAT_CELLS,$(1)) $(HANDOFF)/xf_station/xf_station_$(2).lib" \
	  VIEWS_ODB=$(HANDOFF_LAYOUT)/6_final.odb VIEWS_SPEF=$(HANDOFF)/xf_core/xf_core.spef \
	  VIEWS_SDC=$(HANDOFF)/xf_core/xf_core.func.sdc \
	  $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) flow/xf_core/views.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1
	test -s $(HANDOFF)/xf_core/xf_core_$(2).lib
endef

handoff-views:
	$(HANDOFF_PACK) collect
	$(call core_view,SS,slow)
	$(call core_view,TT,typical)
	$(call core_view,FF,fast)
	python3 flow/xf_core/open_pins.py $(HANDOFF_WORK)/xf_core.closed.lef $(HANDOFF)/xf_core/xf_core.lef

# Every session runs, and the table says which failed; a session that ends without its line fails.
handoff-check:
	mkdir -p $(HANDOFF_WORK)/check
	rm -f $(HANDOFF)/readback.txt
	failed=0; for session in $(HANDOFF_SESSIONS); do \
	  part=$${session%-*}; which=$${session#*-}; out=$(HANDOFF_WORK)/check/$$session; rm -f $$out.txt; \
	  env HANDOFF_DIR=$(HANDOFF) CHECK_OUT=$$out.txt CHECK_LEFS="$(LEFS)" \
	    CHECK_SESSION=$$([ $$part = pins ] && echo pins || echo timing) CHECK_LEVEL=$$which CHECK_MODE=$$part CHECK_CORNER=$$which \
	    CHECK_LIBS="$$([ $$which = FF ] && echo '$(call FLAT_CELLS,FF)' || echo '$(call FLAT_CELLS,SS)')" \
	    CHECK_REFERENCE=$(HANDOFF_SIGNOFF) CHECK_MARGIN=$(HANDOFF_MARGIN) \
	    $(PNR_EXE) -exit -no_init -threads $(CORE_THREADS) scripts/handoff_check.tcl > $$out.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q ': PASS$$' $$out.txt 2>/dev/null; then failed=1; fi; \
	  grep -q ': \(PASS\|FAIL\)$$' $$out.txt 2>/dev/null || \
	    echo "$$session: no result, exit $$status, $$(grep -m1 ERROR $$out.log): FAIL" >> $$out.txt; \
	  cat $$out.txt >> $(HANDOFF)/readback.txt; \
	done; cat $(HANDOFF)/readback.txt; exit $$failed
