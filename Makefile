# beijing-fca

.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include mk/*.mk

.PHONY: help all handoff signoff power-sources handoff-table

help:
	@echo "targets: bench, checks, synth-partition, synth-top, place-partition, place-top,"
	@echo "         route-partition, route-top, handoff, signoff (see README.rst)"

# Every level from RTL to GDS and views
all: gds-partition views-partition gds-top views-top handoff-views-top

# Netlist of a final database
$(BUILD)/handoff/%/netlist.v: $(BUILD)/%/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DATABASE=$< NETLIST_FILE=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -5 $(@D)/netlist.log; exit 1; }

# Hand-off views of both levels: GDS, LEF, Liberty at three corners, netlist, SPEF and constraints
handoff: all $(BUILD)/handoff/partition/netlist.v $(BUILD)/handoff/top/netlist.v
	@mkdir -p $(BUILD)/handoff/partition $(BUILD)/handoff/top
	cp $(BUILD)/partition/final.gds $(BUILD)/partition/final.spef $(BUILD)/partition/fca_partition.lef \
	  $(BUILD)/partition/fca_partition_*.lib constraints/fca_partition.sdc $(BUILD)/handoff/partition/
	cp $(BUILD)/top/final.gds $(BUILD)/top/final.spef $(BUILD)/top/fca_top.lef \
	  $(BUILD)/top/fca_top_*.lib constraints/fca_top.sdc $(BUILD)/handoff/top/
	@echo "handoff: views in $(BUILD)/handoff"

# Feed points of the top's grid for sign-off's drop analysis, from its final layout
power-sources: $(BUILD)/top/12_eco.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/top/final.def > signoff/fca_top_power.toml

# Hand-off timing report from the clock and path-group reports
handoff-table:
	python3 scripts/handoff_table.py $$(git rev-parse --short HEAD) $(BUILD)/timing/clocks_slow.rpt \
	  $(BUILD)/timing/clocks_fast.rpt $(BUILD)/reports/handoff.csv > runs/handoff.rst

# Sign-off: every level rebuilt to GDS, the sign-off command on each, then the project's own checks
signoff: handoff power-sources
	signoff run signoff/fca_partition.toml
	signoff run signoff/fca_top.toml
	$(MAKE) checks flat-timing clock-report handoff-report handoff-table
