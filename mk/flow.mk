# Layout flow through placement

FLOW_COMMON := flow/common.tcl flow/scan.tcl
OPENROAD ?= openroad

NETLIST_partition ?= $(BUILD)/synth/fca_partition/synth.v
NETLIST_top ?= $(BUILD)/synth/fca_top/synth.v
SDC_partition ?= constraints/fca_partition.sdc
SDC_top ?= constraints/fca_top.sdc
PARTITION_LEF := $(BUILD)/partition/fca_partition.lef
EXTRA_partition :=
EXTRA_top := $(PARTITION_LEF)

.PHONY: place-partition place-top picture-partition picture-top check-floorplan-partition check-floorplan-top FORCE
FORCE:

place-partition: $(PARTITION_LEF)
place-top: $(BUILD)/top/8_place.odb

# A stage runs again when the hash of its inputs changes: its script, the level's settings, the
# common procedures, the previous stage's database (or the netlist) and the constraints.
# $(1) level, $(2) stage, $(3) previous stage, $(4) the stage's product
define flow_stage
$(BUILD)/$(1)/$(2).inputs: FORCE $(if $(3),$(BUILD)/$(1)/$(3).odb,$$(NETLIST_$(1))) $$(SDC_$(1)) $$(EXTRA_$(1))
	@mkdir -p $$(@D)/logs
	@sha256sum flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(FLOW_COMMON) $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(4): $(BUILD)/$(1)/$(2).inputs
	@echo "flow: $(1) $(2)"
	@FLOW_RESULTS=$(BUILD)/$(1) FLOW_NETLIST=$$(NETLIST_$(1)) FLOW_SDC=$$(SDC_$(1)) FLOW_PARTITION_LEF=$(PARTITION_LEF) \
	  $$(PNR_RUN) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; rm -f $$@; exit 1; }
	@grep -h "^flow:" $(BUILD)/$(1)/logs/$(2).log || true

.PHONY: $(1)-$(2)
$(1)-$(2): $(4)
endef

define flow_level
$(eval $(call flow_stage,$(1),1_floorplan,,$(BUILD)/$(1)/1_floorplan.odb))
$(eval $(call flow_stage,$(1),2_macros,1_floorplan,$(BUILD)/$(1)/2_macros.odb))
$(eval $(call flow_stage,$(1),3_pins,2_macros,$(BUILD)/$(1)/3_pins.odb))
$(eval $(call flow_stage,$(1),4_pdn,3_pins,$(BUILD)/$(1)/4_pdn.odb))
$(eval $(call flow_stage,$(1),5_scan_swap,4_pdn,$(BUILD)/$(1)/5_scan_swap.odb))
$(eval $(call flow_stage,$(1),6_global_place,5_scan_swap,$(BUILD)/$(1)/6_global_place.odb))
$(eval $(call flow_stage,$(1),7_scan_stitch,6_global_place,$(BUILD)/$(1)/7_scan_stitch.odb))
$(eval $(call flow_stage,$(1),8_place,7_scan_stitch,$(BUILD)/$(1)/8_place.odb))
endef

$(call flow_level,partition)
$(call flow_level,top)
$(eval $(call flow_stage,partition,9_abstract,8_place,$(PARTITION_LEF)))

# Pictures and floorplan checks of the placed levels
define flow_views
picture-$(1): $(BUILD)/$(1)/8_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_PARTITION_LEF=$(PARTITION_LEF) \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl

check-floorplan-$(1): $(BUILD)/$(1)/8_place.odb
	CHECK_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_SDC=$$(SDC_$(1)) FLOW_PARTITION_LEF=$(PARTITION_LEF) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
endef

$(eval $(call flow_views,partition))
$(eval $(call flow_views,top))
