# The project's own checks on the ECO's layout, by the base's recipes where they serve

.PHONY: eco-budget-table eco-scan-shift eco-reset-xcheck

# the port budget table from flat timing of the ECO's layout
eco-budget-table: eco-layout
	$(MAKE) --no-print-directory budget-table CORE_RESULTS=$(ECO_RESULTS) FLAT=$(ECO)/flat

# every chain of the ECO's netlist flushed in simulation, through the partitions' chains
eco-scan-shift: eco-layout
	python3 scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v --top xf_core --chains 36 \
	  --block $(STATION_VIEWS)/xf_station.v --out $(ECO)/scan_shift --jobs $(SCAN_JOBS)

# Four-state runs from unknown state on the patched RTL and on the ECO's layout netlist
# with the partition's: no control output unknown after reset.
ECO_XCHECK = SIM_FOUR_STATE="$(SIM_FOUR_STATE)" SIM_FOUR_STATE_NETLIST="$(SIM_FOUR_STATE_NETLIST)" \
             RTL_DIR=$(ECO_COPY)/rtl CORE_NETLIST=$(ECO_RESULTS)/6_final.v STATION_NETLIST=$(STATION_VIEWS)/xf_station.v \
             scripts/reset_xcheck.sh
eco-reset-xcheck: eco-copy eco-layout
	XCHECK_OUT=$(ECO)/xcheck $(ECO_XCHECK) rtl; rtl=$$?; XCHECK_OUT=$(ECO)/xcheck_netlist $(ECO_XCHECK) netlist && exit $$rtl


# the part of the spine where the ECO placed its cells, new cells in red (doc/images/xf_core_eco.png)
.PHONY: eco-picture
eco-picture: eco-layout
	python3 eco/picture.py $(ECO_RESULTS)/6_final.def $(ECO)/xf_core_eco.png --scale 10 \
	  --lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
