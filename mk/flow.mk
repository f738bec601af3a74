# Layout flow

FLOW_COMMON := flow/common.tcl flow/scan.tcl
OPENROAD ?= openroad

NETLIST_partition ?= $(BUILD)/synth/fca_partition/synth.v
NETLIST_top ?= $(BUILD)/synth/fca_top$(VARIANT)/synth.v
SDC_partition ?= constraints/fca_partition.sdc
SDC_top ?= constraints/fca_top.sdc
PARTITION_LEF := $(BUILD)/partition/fca_partition.lef
EXTRA_partition :=
PARTITION_VIEWS := $(foreach corner,slow typ fast,$(BUILD)/partition/fca_partition_$(corner).lib)
EXTRA_top := $(PARTITION_LEF) $(PARTITION_VIEWS) $(wildcard flow/top/[a-z]*[a-z].tcl) flow/parasitics.tcl

# Both tops take the same layout settings. Their pin stage takes release 1.0's places from the plan
# that scripts/pin_plan.py wrote from release 1.0's layout, since the pin placer follows the
# netlist. They keep their SRAM pin faces clear, limit their gates' loads on the routes and hold the
# halfband on one side of the state memories.
FLOW_ENV_top := FLOW_HALFBAND_REGION=1 FLOW_PIN_PLAN=flow/top/pin_plan.tcl FLOW_PIN_FACE_HALO=20.0 \
  FLOW_GATE_LOAD_TIME=0.5

.PHONY: place-partition place-top picture-partition picture-top check-floorplan-partition check-floorplan-top FORCE
FORCE:

place-partition: $(BUILD)/partition/8_place.odb
place-top: $(TOP_DIR)/8_place.odb

# A stage runs again when the hash of its inputs changes: its script, the level's settings, the
# common procedures, the previous stage's database (or the netlist) and the constraints.
# $(1) level, $(2) stage, $(3) previous stage's database, $(4) the stage's product,
# $(5) script if not flow/$(1)/$(2).tcl, $(6) environment of the run
define flow_stage
$(DIR_$(1))/$(2).inputs: FORCE $(if $(3),$(DIR_$(1))/$(3).odb,$$(NETLIST_$(1))) $$(SDC_$(1)) $$(EXTRA_$(1))
	@mkdir -p $$(@D)/logs
	@{ echo "$(strip $(6) $(FLOW_ENV_$(1)))"; sha256sum $(or $(5),flow/$(1)/$(2).tcl) flow/$(1)/settings.tcl $(FLOW_COMMON) \
	  $$(filter-out FORCE,$$^); } > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$(4): $(DIR_$(1))/$(2).inputs
	@echo "flow: $(1) $(2)"
	@FLOW_RESULTS=$(DIR_$(1)) FLOW_NETLIST=$$(NETLIST_$(1)) FLOW_SDC=$$(SDC_$(1)) FLOW_PARTITION_LEF=$(PARTITION_LEF) $(6) $(FLOW_ENV_$(1)) \
	  $$(PNR_RUN) $(or $(5),flow/$(1)/$(2).tcl) > $(DIR_$(1))/logs/$(2).log 2>&1 \
	  || { tail -20 $(DIR_$(1))/logs/$(2).log; rm -f $$@; exit 1; }
	@grep -h "^flow:" $(DIR_$(1))/logs/$(2).log || true

.PHONY: $(1)-$(2)
$(1)-$(2): $(4)
endef

define flow_level
$(eval $(call flow_stage,$(1),1_floorplan,,$(DIR_$(1))/1_floorplan.odb))
$(eval $(call flow_stage,$(1),2_macros,1_floorplan,$(DIR_$(1))/2_macros.odb))
$(eval $(call flow_stage,$(1),3_pins,2_macros,$(DIR_$(1))/3_pins.odb))
$(eval $(call flow_stage,$(1),4_pdn,3_pins,$(DIR_$(1))/4_pdn.odb))
$(eval $(call flow_stage,$(1),5_scan_swap,4_pdn,$(DIR_$(1))/5_scan_swap.odb))
$(eval $(call flow_stage,$(1),6_global_place,5_scan_swap,$(DIR_$(1))/6_global_place.odb))
$(eval $(call flow_stage,$(1),7_scan_stitch,6_global_place,$(DIR_$(1))/7_scan_stitch.odb))
$(eval $(call flow_stage,$(1),8_place,7_scan_stitch,$(DIR_$(1))/8_place.odb))
endef

$(call flow_level,partition)
# An ECO build takes the 6-tap top's routed layout instead (mk/eco.mk)
ifeq ($(ECO),)
$(call flow_level,top)
endif
# Partition back end: tree, routing, the final layout, its abstract and a timing view a corner
$(eval $(call flow_stage,partition,9_cts,8_place,$(BUILD)/partition/9_cts.odb))
$(eval $(call flow_stage,partition,10_route,9_cts,$(BUILD)/partition/10_route.odb))
$(eval $(call flow_stage,partition,11_finish,10_route,$(BUILD)/partition/11_finish.odb))
$(eval $(call flow_stage,partition,12_abstract,11_finish,$(PARTITION_LEF)))
$(foreach corner,slow typ fast,$(eval $(call flow_stage,partition,13_views_$(corner),11_finish,\
  $(BUILD)/partition/fca_partition_$(corner).lib,flow/partition/13_views.tcl,FLOW_CORNER=$(corner))))

# Shift views of the partition, which only the hand-off and the top's shift views read. They stay
# out of EXTRA_top, so that writing them never starts the top's layout again.
PARTITION_SHIFT_VIEWS := $(foreach corner,slow typ fast,$(BUILD)/partition/fca_partition_shift_$(corner).lib)
$(foreach corner,slow typ fast,$(eval $(call flow_stage,partition,14_shift_views_$(corner),11_finish,\
  $(BUILD)/partition/fca_partition_shift_$(corner).lib,flow/partition/14_shift_views.tcl,FLOW_CORNER=$(corner))))

# The stages that time the partition's extraction read it scaled by corner
$(foreach stage,11_finish $(foreach corner,slow typ fast,13_views_$(corner) 14_shift_views_$(corner)),\
  $(eval $(BUILD)/partition/$(stage).inputs: flow/parasitics.tcl))

.PHONY: route-partition views-partition gds-partition
route-partition: $(BUILD)/partition/11_finish.odb
views-partition: $(PARTITION_LEF) $(PARTITION_VIEWS) $(PARTITION_SHIFT_VIEWS)
gds-partition: $(BUILD)/partition/final.gds

# Top back end: tree, routing, the final layout, its setup and hold ECOs and its timing a corner a
# session
TOP_VIEWS := $(foreach corner,slow typ fast,$(TOP_DIR)/reports/13_views_$(corner).clock_slack.rpt)
ifeq ($(ECO),)
$(eval $(call flow_stage,top,9_cts,8_place,$(TOP_DIR)/9_cts.odb))
# The 4-tap top's global routes keep their wires on the tracks (tools/tools.mk), which clears the
# one edge below its upper state memory that went over capacity. The 6-tap top's cleared pin faces
# keep its routes within capacity without that, and on the tracks alone its state memories' read
# nets over the memory took detours and lost 0.225 ns of setup at sign-off.
ROUTE_ENV_top := $(if $(VARIANT),,FLOW_GLOBAL_ROUTE_OPTIONS="$(PNR_GLOBAL_ROUTE_OPTIONS)")
$(eval $(call flow_stage,top,10_route,9_cts,$(TOP_DIR)/10_route.odb,,$(ROUTE_ENV_top)))
$(eval $(call flow_stage,top,11_finish,10_route,$(TOP_DIR)/11_finish.odb))
$(eval $(call flow_stage,top,12_eco,11_finish,$(TOP_DIR)/12_eco.odb))
$(eval $(call flow_stage,top,12_hold,12_eco,$(TOP_DIR)/12_hold.odb))
endif
$(foreach corner,slow typ fast,$(eval $(call flow_stage,top,13_views_$(corner),12_hold,\
  $(TOP_DIR)/reports/13_views_$(corner).clock_slack.rpt,flow/top/13_views.tcl,FLOW_CORNER=$(corner))))

.PHONY: route-top views-top gds-top
route-top: $(TOP_DIR)/12_hold.odb
views-top: $(TOP_VIEWS)
gds-top: $(TOP_DIR)/final.gds

# Merge the kit's cell and SRAM layouts into the final DEF, read in place with the LEFs of the layout
KLAYOUT ?= klayout
PARTITION_GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
PNR_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
PARTITION_GDS_LEFS := $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
$(BUILD)/partition/final.gds: $(BUILD)/partition/11_finish.odb flow/merge_gds.py
	@echo "flow: partition GDS"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/partition/final.def -rd gds_file=$@ \
	  -rd lef_files="$(PARTITION_GDS_LEFS)" -rd cell_layouts="$(PARTITION_GDS_CELLS)" \
	  -rd map_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map > $(BUILD)/partition/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/partition/logs/gds.log; rm -f $@; exit 1; }
	@grep -h "^flow:" $(BUILD)/partition/logs/gds.log

# Merge the top's DEF with the partitions' and the kit's layouts, read in place. The reader takes
# relative LEF paths from the DEF's folder, so the partition's files go in whole.
TOP_GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(KIT_REF)/sg13g2_sram/gds/$(macro).gds) \
  $(abspath $(BUILD)/partition/final.gds)
TOP_GDS_LEFS := $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PNR_PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $(abspath $(PARTITION_LEF))
$(TOP_DIR)/final.gds: $(TOP_DIR)/12_hold.odb $(BUILD)/partition/final.gds flow/merge_gds.py
	@echo "flow: top GDS"
	@$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(TOP_DIR)/final.def -rd gds_file=$@ \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd cell_layouts="$(TOP_GDS_CELLS)" \
	  -rd map_file=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -h "^flow:" $(TOP_DIR)/logs/gds.log

# Pictures and floorplan checks of the placed levels
define flow_views
picture-$(1): $(DIR_$(1))/8_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=$(1) PICTURE_IMAGE=doc/images/$(notdir $(DIR_$(1)))_placed.png FLOW_RESULTS=$(DIR_$(1)) FLOW_PARTITION_LEF=$(PARTITION_LEF) \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl

check-floorplan-$(1): $(DIR_$(1))/8_place.odb
	CHECK_LEVEL=$(1) FLOW_RESULTS=$(DIR_$(1)) FLOW_SDC=$$(SDC_$(1)) FLOW_PARTITION_LEF=$(PARTITION_LEF) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
endef

$(eval $(call flow_views,partition))
$(eval $(call flow_views,top))

.PHONY: picture-partition-routed picture-top-routed
picture-partition-routed: $(BUILD)/partition/11_finish.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=partition FLOW_RESULTS=$(BUILD)/partition PICTURE_WIRES=1 \
	  PICTURE_DEF=$(BUILD)/partition/final.def PICTURE_IMAGE=doc/images/partition_routed.png \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl

picture-top-routed: $(TOP_DIR)/12_hold.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=top FLOW_RESULTS=$(TOP_DIR) PICTURE_WIRES=1 \
	  FLOW_PARTITION_LEF=$(PARTITION_LEF) PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_IMAGE=doc/images/top$(VARIANT)_routed.png \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl

# Top hand-off views: a timing view a corner a session, and the abstract with the slow one
TOP_HANDOFF_VIEWS := $(foreach corner,slow typ fast,$(TOP_DIR)/fca_top_$(corner).lib)
$(foreach corner,slow typ fast,$(eval $(call flow_stage,top,14_handoff_$(corner),12_hold,\
  $(TOP_DIR)/fca_top_$(corner).lib,flow/top/14_handoff.tcl,FLOW_CORNER=$(corner))))

# Top views in shift, linked with the partition's shift views
TOP_SHIFT_VIEWS := $(foreach corner,slow typ fast,$(TOP_DIR)/fca_top_shift_$(corner).lib)
$(foreach corner,slow typ fast,$(eval $(call flow_stage,top,15_shift_views_$(corner),12_hold,\
  $(TOP_DIR)/fca_top_shift_$(corner).lib,flow/top/15_shift_views.tcl,FLOW_CORNER=$(corner))))
$(foreach corner,slow typ fast,$(eval $(TOP_DIR)/15_shift_views_$(corner).inputs: $(PARTITION_SHIFT_VIEWS)))

.PHONY: handoff-views-top
handoff-views-top: $(TOP_HANDOFF_VIEWS) $(TOP_SHIFT_VIEWS)
