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

# Prove each final netlist equal to its RTL, with its scan outputs and the cells without a function
# (fill, decap and antenna diodes) removed. The top's partitions and memories are compared at
# their pins. Under ECO=NAME the top's sources are those of the patched copy, and the layout
# folder and synthesis follow VARIANT.
EQUIV_FINAL_DIR ?= $(EQUIV_DIR)/final
EQUIV_FINAL_SOURCES ?= $(TOP_RTL)
EQUIV_FINAL_NETLIST ?= $(TOP_DIR)/final.v
EQUIV_FINAL_HINTS ?= $(SYNTH_DIR)/fca_top$(VARIANT)/hints
EQUIV_FINAL_PARTITION_DB ?= $(BUILD)/partition/final.odb
PHYSICAL_CELLS := sg13g2_fill_*,sg13g2_decap_*,sg13g2_antennanp
FINAL_NETLISTS := $(EQUIV_FINAL_DIR)/netlists
FINAL_TOP_OPTIONS = --blackbox fca_partition -G TAPS=$(TAPS)

.PHONY: equiv-final equiv-final-top equiv-final-partition

equiv-final: equiv-final-partition equiv-final-top

# Remove the scan outputs and physical-only cells: $(call final_netlist,NETLIST,OUTPUT)
define final_netlist
	@mkdir -p $(FINAL_NETLISTS)
	@python3 scripts/strip_ports.py scan_out $(1) > $(2).ports
	@python3 scripts/strip_cells.py '$(PHYSICAL_CELLS)' $(2).ports > $(2)
	@rm $(2).ports
endef

equiv-final-top: $(EQUIV_FINAL_SOURCES)
	@test -n "$(EQUIV_FINAL_SOURCES)" || { echo "equivalence: no sources for the top"; exit 1; }
	$(call final_netlist,$(EQUIV_FINAL_NETLIST),$(FINAL_NETLISTS)/fca_top$(VARIANT).v)
	$(call prove_final,fca_top,$(FINAL_NETLISTS)/fca_top$(VARIANT).v,$(EQUIV_FINAL_HINTS),$(EQUIV_FINAL_DIR)/fca_top$(VARIANT),$(EQUIV_FINAL_SOURCES),$(FINAL_TOP_OPTIONS))

# The partition's netlist is written from its final database
equiv-final-partition:
	@mkdir -p $(FINAL_NETLISTS)
	@NETLIST_DATABASE=$(EQUIV_FINAL_PARTITION_DB) NETLIST_FILE=$(FINAL_NETLISTS)/fca_partition_routed.v \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(FINAL_NETLISTS)/fca_partition_routed.log 2>&1 \
	  || { tail -5 $(FINAL_NETLISTS)/fca_partition_routed.log; exit 1; }
	$(call final_netlist,$(FINAL_NETLISTS)/fca_partition_routed.v,$(FINAL_NETLISTS)/fca_partition.v)
	$(call prove_final,fca_partition,$(FINAL_NETLISTS)/fca_partition.v,$(SYNTH_DIR)/fca_partition/hints,$(EQUIV_FINAL_DIR)/fca_partition,$(PARTITION_RTL))
