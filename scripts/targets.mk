# Targets of the requirements that the sign-off command does not measure

TARGETS_LEVEL ?= all

.PHONY: targets

# make targets TARGETS_LEVEL=xf_station (or xf_core)
targets:
	python3 scripts/check_targets.py $(TARGETS_LEVEL)
