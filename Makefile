# beijing-fca

.DEFAULT_GOAL := help

BUILD ?= build

# Branch filter taps of the top: 4 for release 1.0, the planned 6 for its derivative (make TAPS=6).
# The derivative's top builds in folders of its own, named with VARIANT, beside the same partition.
TAPS ?= 4
VARIANT := $(if $(filter-out 4,$(TAPS)),-taps$(TAPS))

# The spectral-inversion build (make ECO=invert) is an ECO on the 6-tap top's layout
ifeq ($(ECO),invert)
override TAPS := 6
VARIANT := -invert
endif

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

# Feed points of the top's grid for sign-off's drop analysis, from its final layout. Both tops
# share the grid, so the derivative's layout must give the same points as release 1.0's.
POWER_SOURCES := $(TOP_DIR)/power_sources.toml
$(POWER_SOURCES): $(TOP_DIR)/12_hold.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(TOP_DIR)/final.def > $@

power-sources: $(POWER_SOURCES)
ifeq ($(VARIANT),)
	cp $< signoff/fca_top_power.toml
else
	@grep -v '^#' signoff/fca_top_power.toml > $<.released
	@grep -v '^#' $< | cmp -s - $<.released \
	  || { echo "power: the feed points of $(TOP_DIR)/final.def differ from signoff/fca_top_power.toml"; exit 1; }
	@echo "power: $(TOP_DIR)/final.def gives the feed points of signoff/fca_top_power.toml"
endif

# Sign-off at the release bars: the partition and both tops rebuilt to GDS and handed off, the
# spectral-inversion ECO on the 6-tap layout, the sign-off command and the equivalence of the
# final netlist on the partition, then the command on each top beside that top's own checks, and
# the feeder bench at every accepted tap count. The two tops are judged side by side, each in
# folders of its own, and each one's output is printed when it ends. Every step runs whatever an
# earlier one found, so that one run lists every miss.
#
# The ECO is judged after the two tops, beside the feeder bench, and not as a third top beside
# them: the two tops together peak near 23 GB of the machine's 47, and a third would leave too
# little for anything else that runs. Its sign-off reads the partition's run as the others do.
SIGNOFF_FLAGS ?= --release
TOP_OWN_CHECKS := checks reset-crossings flat-timing flat-timing-signoff view-timing clock-report handoff-report handoff-check handoff-table \
  antenna-strict state-loop equiv-final-top
.PHONY: signoff-partition signoff-top-4 signoff-top-6 signoff-top-invert

signoff:
	$(MAKE) TAPS=4 handoff power-sources
	$(MAKE) TAPS=6 handoff power-sources
	@status=0; $(MAKE) ECO=invert handoff power-sources || status=1; \
	  $(MAKE) signoff-partition || status=1; \
	  $(MAKE) -k -j2 --output-sync=recurse signoff-top-4 signoff-top-6 || status=1; \
	  $(MAKE) -k -j2 --output-sync=recurse signoff-top-invert feeder-bench || status=1; exit $$status

signoff-partition:
	@status=0; signoff run signoff/fca_partition.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) equiv-final-partition || status=1; exit $$status

# A top's own checks run whatever the sign-off command finds, and either one fails the target.
# They run in their listed order, one at a time: the hand-off table reads the clock report, and
# with the parent's job slots it ran first and failed.
signoff-top-4:
	@status=0; signoff run signoff/fca_top.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -j1 TAPS=4 $(TOP_OWN_CHECKS) || status=1; exit $$status

signoff-top-6:
	@status=0; signoff run signoff/fca_top.toml -D variant=-taps6 $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -j1 TAPS=6 $(TOP_OWN_CHECKS) || status=1; exit $$status

# The ECO's own checks end with the feeder bench's inversion scenario at every accepted tap count
signoff-top-invert:
	@status=0; signoff run signoff/fca_top_invert.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -j1 ECO=invert $(TOP_OWN_CHECKS) feeder-bench-invert || status=1; exit $$status
