# Synthesis and equivalence

SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equiv

PARTITION_RTL ?= $(filter-out rtl/fca_top%,$(wildcard rtl/*.sv))
TOP_RTL ?= $(wildcard rtl/*.sv)

.PHONY: synth-partition synth-top equiv-partition equiv-top equiv-placed-partition FORCE

synth-partition: $(SYNTH_DIR)/fca_partition/synth.v

synth-top: $(SYNTH_DIR)/fca_top$(VARIANT)/synth.v

# Synthesis runs again when the hash of its inputs changes, not their dates: $(call synth_inputs,PARAMETERS)
define synth_inputs
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(SYNTH_DIR)/fca_partition/synth.inputs: FORCE $(PARTITION_RTL) constraints/fca_partition.sdc tools/synth.tcl \
    tools/prepare_scan.tcl tools/cell_summary.awk
	$(call synth_inputs)

$(SYNTH_DIR)/fca_partition/synth.v: $(SYNTH_DIR)/fca_partition/synth.inputs
	$(call synthesize,fca_partition,$(SYNTH_DIR)/fca_partition,$(PARTITION_RTL))

# The top's hash holds its tap count
$(SYNTH_DIR)/fca_top$(VARIANT)/synth.inputs: FORCE $(TOP_RTL) constraints/fca_top.sdc tools/synth.tcl \
    tools/prepare_scan.tcl tools/cell_summary.awk
	$(call synth_inputs,TAPS=$(TAPS))

$(SYNTH_DIR)/fca_top$(VARIANT)/synth.v: $(SYNTH_DIR)/fca_top$(VARIANT)/synth.inputs
	$(call synthesize,fca_top,$(SYNTH_DIR)/fca_top$(VARIANT),$(TOP_RTL))

equiv-partition: $(SYNTH_DIR)/fca_partition/synth.v
	$(call prove,fca_partition,$(SYNTH_DIR)/fca_partition,$(EQUIV_DIR)/fca_partition,$(PARTITION_RTL))

equiv-top: $(SYNTH_DIR)/fca_top$(VARIANT)/synth.v
	$(call prove,fca_top,$(SYNTH_DIR)/fca_top$(VARIANT),$(EQUIV_DIR)/fca_top$(VARIANT),$(TOP_RTL),--blackbox fca_partition -G TAPS=$(TAPS))

# Prove the placed partition, scan chains and all, equal to its RTL
PLACED_EQUIV_SOURCE := $(BUILD)/equiv_placed/source

$(PLACED_EQUIV_SOURCE)/synth_core.v: $(BUILD)/partition/8_place.odb $(SYNTH_DIR)/fca_partition/synth.v scripts/strip_ports.py
	@mkdir -p $(@D)
	@SCAN_DATABASE=$< SCAN_NETLIST=$(@D)/placed.v $(PNR_RUN) tests/scan/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -5 $(@D)/netlist.log; exit 1; }
	@python3 scripts/strip_ports.py scan_out $(@D)/placed.v > $@
	@rm -rf $(@D)/hints && cp -r $(SYNTH_DIR)/fca_partition/hints $(@D)/hints

equiv-placed-partition: $(PLACED_EQUIV_SOURCE)/synth_core.v
	$(call prove,fca_partition,$(PLACED_EQUIV_SOURCE),$(BUILD)/equiv_placed/fca_partition,$(PARTITION_RTL))
