# Targets of the requirements that the sign-off command does not measure

TARGETS_LEVEL ?= all

.PHONY: targets

# make targets TARGETS_LEVEL=xf_station (or xf_core)
targets:
	python3 scripts/check_targets.py $(TARGETS_LEVEL)
pin-plan: ; python3 scripts/pin_plan.py --abstract $(STATION_VIEWS)/xf_station.lef --layout $(CORE_RESULTS)/6_final.def
