# beijing-fca

.DEFAULT_GOAL := help

BUILD ?= build

# Branch filter taps of the top: 4 for release 1.0, the planned 6 for its derivative (make TAPS=6).
# The derivative's top builds in folders of its own, named with VARIANT, beside the same partition.
TAPS ?= 4
VARIANT := $(if $(filter-out 4,$(TAPS)),-taps$(TAPS))

# Each level's build folder; the top's follows the tap count
DIR_partition := $(BUILD)/partition
DIR_top := $(BUILD)/top$(VARIANT)
TOP_DIR := $(DIR_top)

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
