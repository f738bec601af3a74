# beijing-fca

.DEFAULT_GOAL := help

BUILD ?= build

-include tools/tools.mk
-include mk/*.mk

.PHONY: help all signoff power-sources

help:
	@echo "targets: bench, checks, synth-partition, synth-top, place-partition, place-top,"
	@echo "         route-partition, route-top, handoff, signoff (see README.rst)"

# Every level from RTL to GDS and views
all: gds-partition views-partition gds-top views-top handoff-views-top

# Feed points of the top's grid for sign-off's drop analysis, from its final layout
power-sources: $(BUILD)/top/12_eco.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/top/final.def > signoff/fca_top_power.toml

# Sign-off: every level rebuilt to GDS, the sign-off command on each, then the project's own checks
signoff: handoff power-sources
	signoff run signoff/fca_partition.toml
	signoff run signoff/fca_top.toml
	$(MAKE) checks flat-timing clock-report handoff-report handoff-check handoff-table antenna-strict
