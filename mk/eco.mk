# Functional ECO of the 6-tap top

.PHONY: eco-source

ifneq ($(ECO),)

# Patched copy of the sources
ECO_SOURCE := $(BUILD)/eco/$(ECO)
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests
ECO_COPIED_FILES := $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*'))

eco-source: $(ECO_SOURCE)/.applied

# The copy is made again when the hash of the patches or of the sources changes
$(ECO_SOURCE)/source.inputs: FORCE $(ECO_PATCHES) $(ECO_COPIED_FILES)
	@mkdir -p $(@D)
	@{ echo "$(ECO_PATCHES)"; sha256sum $(filter-out FORCE,$^); } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO_SOURCE)/.applied: $(ECO_SOURCE)/source.inputs
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@rm -rf $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $@
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@find $(ECO_SOURCE) \( -name '*.pyc' -o -name __pycache__ \) -prune -exec rm -rf {} +
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) -i $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched top, by the rules of mk/synth.mk. The patch changes files and adds
# none, so the patched top's sources are the same names in the copy.
TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(wildcard rtl/*.sv))
$(TOP_RTL): $(ECO_SOURCE)/.applied ;

# The released 6-tap top's final layout and its synthesized netlist, made by their own build when
# missing. Its final.odb, final.v and final.spef come with 12_hold.odb.
ECO_BASE := $(BUILD)/top-taps6
ECO_BASE_NETLIST := $(BUILD)/synth/fca_top-taps6/synth.v
ECO_NETLIST := $(BUILD)/synth/fca_top$(VARIANT)/synth.v
$(ECO_BASE)/12_hold.odb $(ECO_BASE_NETLIST):
	$(MAKE) ECO= TAPS=6 route-top

# Edits from the synthesized netlists against the layout's own netlist. A gate-level cut in eco/
# (NAME_cut.v with its bindings in NAME_cut.map) stands in for the cones of the endpoints that it
# drives.
ECO_LIBERTY := $(SLOW_LIBERTY) $(BUILD)/partition/fca_partition_slow.lib
ECO_CUT := $(wildcard eco/$(ECO)*_cut.v)
ECO_CUT_MAP := $(ECO_CUT:.v=.map)
$(TOP_DIR)/eco_edits.tcl: $(ECO_BASE)/12_hold.odb $(ECO_BASE_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py \
    $(BUILD)/partition/fca_partition_slow.lib $(ECO_CUT) $(ECO_CUT_MAP) $(if $(ECO_CUT),tests/eco/check_cut.py)
	@mkdir -p $(@D)/reports
	$(if $(ECO_CUT),$(MAKE) --no-print-directory eco-cut-check)
	python3 scripts/eco_cones.py --base $(ECO_BASE_NETLIST) --eco $(ECO_NETLIST) --layout $(ECO_BASE)/final.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) $(if $(ECO_CUT),--cut $(ECO_CUT) --cut-map $(ECO_CUT_MAP)) \
	  --edits $@.new --report $(@D)/reports/eco_cones.rpt
	@mv $@.new $@

# ECO stages, run again when the hash of their inputs changes: $(call eco_stage,STAGE,INPUTS)
ECO_FLOW := flow/common.tcl flow/scan.tcl flow/parasitics.tcl flow/eco/settings.tcl flow/eco/eco.tcl $(wildcard flow/top/[a-z]*[a-z].tcl)
ECO_ENV := FLOW_RESULTS=$(TOP_DIR) FLOW_NETLIST=$(ECO_NETLIST) FLOW_SDC=constraints/fca_top.sdc \
  FLOW_PARTITION_LEF=$(BUILD)/partition/fca_partition.lef FLOW_ECO_BASE=$(ECO_BASE)
define eco_stage
$(TOP_DIR)/$(1).inputs: FORCE flow/eco/$(1).tcl $(ECO_FLOW) $(2) constraints/fca_top.sdc \
    $(BUILD)/partition/fca_partition.lef $(foreach corner,slow typ fast,$(BUILD)/partition/fca_partition_$(corner).lib)
	@mkdir -p $$(@D)/logs
	@{ echo "$(ECO_ENV)"; sha256sum $$(filter-out FORCE,$$^); } > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).inputs
	@echo "flow: ECO $(ECO) $(1)"
	@$(ECO_ENV) $$(PNR_RUN) flow/eco/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -h "^flow:" $(TOP_DIR)/logs/$(1).log || true
endef

# The ECO itself on the released layout, then timing repair of its own cells. 12_hold.odb is the
# final layout, as in the released top's flow, so that the views, hand-off and GDS follow from it.
$(eval $(call eco_stage,12_eco,$(ECO_BASE)/12_hold.odb $(TOP_DIR)/eco_edits.tcl $(ECO_NETLIST)))
$(eval $(call eco_stage,12_hold,$(TOP_DIR)/12_eco.odb))

# The cut against the formulas in its header, on every value of its inputs
.PHONY: eco-cut-check
eco-cut-check:
	@test -n "$(ECO_CUT)" || { echo "eco: no cut in eco/ for $(ECO)"; exit 1; }
	python3 tests/eco/check_cut.py --cut $(ECO_CUT) --liberty $(firstword $(SLOW_LIBERTY))

# Worst paths through the ECO's new cells on sign-off's parasitics, after a sign-off run
.PHONY: eco-paths
eco-paths: $(TOP_DIR)/12_hold.odb
	@test -f $(BUILD)/signoff/fca_top-invert/parasitics/slow_1p08V_125C.spef || \
	  { echo "eco: run sign-off on the ECO first"; exit 1; }
	$(ECO_ENV) FLOW_SIGNOFF_PARASITICS=$(BUILD)/signoff/fca_top-invert/parasitics $(PNR_RUN) flow/eco/eco_paths.tcl \
	  > $(TOP_DIR)/logs/eco_paths.log 2>&1 || { tail -5 $(TOP_DIR)/logs/eco_paths.log; exit 1; }
	@grep '^flow:' $(TOP_DIR)/logs/eco_paths.log

.PHONY: eco-edits eco-layout
eco-edits: $(TOP_DIR)/eco_edits.tcl
eco-layout: $(TOP_DIR)/12_hold.odb

else

eco-source:
	@echo "eco: name the ECO, as in make ECO=invert eco-source"; exit 1

endif
