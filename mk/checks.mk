# Project checks beside sign-off

CHECKS_DIR ?= $(BUILD)/checks$(VARIANT)
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 900
CHECK_RTL := $(wildcard rtl/*.sv)

.PHONY: checks xprop xprop-synth xprop-stitched scan-partition scan-top phase

checks: xprop xprop-synth scan-partition scan-top phase xprop-stitched

# Kit cell and memory models, read in place
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MEMORY_MODELS := $(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
  $(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Run a bench: $(call run_bench,LOG,VERDICT,ARGUMENTS)
# A run passes only with a zero exit and the bench's own pass line, so a crash or time-out fails.
CHECK_SIM_VARIABLES := SIM_RUN SIM_TOP SIM_SEED SIM_DEFINE SIM_GATES
define run_bench
	@missing="$(strip $(foreach name,$(CHECK_SIM_VARIABLES),$(if $($(name)),,$(name))))"; \
	  if [ -n "$$missing" ]; then echo "checks: tools/tools.mk defines no $$missing"; exit 1; fi
	@mkdir -p $(dir $(1))
	@echo "checks: $(2) run, log $(1)"
	@{ timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(3) 2>&1; echo $$? > $(1).status; } | tee $(1)
	@status=$$(cat $(1).status); \
	  if [ "$$status" = 0 ] && grep -q '^$(2) PASS' $(1); then echo "checks: $(2) PASS"; \
	  else echo "checks: $(2) FAIL, simulator exit $$status"; exit 1; fi
endef

# Four-state reset check
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_ARGS = $(SIM_DEFINE)FUNCTIONAL $(SIM_DEFINE)FCA_TAPS=$(TAPS) $(SIM_TOP) xprop_tb $(SIM_SEED) $(CHECK_SEED) tests/xprop/xprop_tb.sv \
  $(CELL_MODELS) $(MEMORY_MODELS)
XPROP_SYNTH := $(BUILD)/synth/fca_top$(VARIANT)/synth.v $(BUILD)/synth/fca_partition/synth.v
XPROP_STITCHED := $(CHECKS_DIR)/scan/fca_top.v $(CHECKS_DIR)/scan/fca_partition.v

# XPROP_BREAK=1 runs a copy of the RTL whose in_ready register has lost its reset
ifeq ($(XPROP_BREAK),1)
XPROP_RTL := $(patsubst rtl/%,$(XPROP_DIR)/broken/%,$(CHECK_RTL))
XPROP_LOG := $(XPROP_DIR)/broken.log
else
XPROP_RTL := $(CHECK_RTL)
XPROP_LOG := $(XPROP_DIR)/rtl.log
endif

$(XPROP_DIR)/broken/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	@cp $< $@

$(XPROP_DIR)/broken/fca_part_ingress.sv: rtl/fca_part_ingress.sv
	@mkdir -p $(@D)
	@sed '/in_ready *<= *1.b0;/d' $< > $@
	@if cmp -s $< $@; then echo "checks: no reset of in_ready found to remove"; rm $@; exit 1; fi
	@echo "checks: $@ has no reset of in_ready"

xprop: $(XPROP_RTL) tests/xprop/xprop_tb.sv
	$(call run_bench,$(XPROP_LOG),XPROP,$(XPROP_ARGS) $(XPROP_RTL))

# The synthesized netlists leave the scan outputs to the layout flow
xprop-synth: $(XPROP_SYNTH) tests/xprop/xprop_tb.sv
	$(call run_bench,$(XPROP_DIR)/synth.log,XPROP,$(XPROP_ARGS) $(SIM_GATES) +unstitched $(XPROP_SYNTH))

xprop-stitched: $(XPROP_STITCHED) tests/xprop/xprop_tb.sv
	$(call run_bench,$(XPROP_DIR)/stitched.log,XPROP,$(XPROP_ARGS) $(SIM_GATES) $(XPROP_STITCHED))

# Scan shift through every chain of the stitched netlists
SCAN_DIR := $(CHECKS_DIR)/scan
PARTITION_CHAINS := $(BUILD)/partition/reports/7_scan_stitch.chains.rpt
TOP_CHAINS := $(TOP_DIR)/reports/7_scan_stitch.chains.rpt
SCAN_ARGS = $(SIM_DEFINE)FUNCTIONAL $(SIM_GATES) $(SIM_TOP) scan_tb $(SIM_SEED) $(CHECK_SEED) tests/scan/scan_tb.sv \
  $(CELL_MODELS) $(MEMORY_MODELS) $(if $(SCAN_LENGTH_OFFSET),+length_offset=$(SCAN_LENGTH_OFFSET))

# Write a netlist from a layout database: $(call write_netlist,DATABASE,NETLIST,ENVIRONMENT)
define write_netlist
	@mkdir -p $(dir $(2))
	@echo "checks: writing $(2) from $(1)"
	@SCAN_DATABASE=$(1) SCAN_NETLIST=$(2) $(3) $(PNR_RUN) tests/scan/write_netlist.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; rm -f $(2); exit 1; }
	@grep -h '^scan:' $(basename $(2)).log
endef

$(SCAN_DIR)/fca_partition.v: $(BUILD)/partition/7_scan_stitch.odb tests/scan/write_netlist.tcl
	$(call write_netlist,$<,$@)

$(SCAN_DIR)/fca_top.v: $(TOP_DIR)/7_scan_stitch.odb tests/scan/write_netlist.tcl
	$(call write_netlist,$<,$@)

# Bad input of the top's scan check: the partition reset without its scan bypass
$(SCAN_DIR)/fca_top_no_bypass.v: $(TOP_DIR)/7_scan_stitch.odb tests/scan/write_netlist.tcl
	$(call write_netlist,$<,$@,SCAN_BREAK_BYPASS=1)

ifeq ($(SCAN_BREAK),bypass)
SCAN_TOP_NETLIST := $(SCAN_DIR)/fca_top_no_bypass.v
SCAN_TOP_LOG := $(SCAN_DIR)/top_no_bypass.log
else
SCAN_TOP_NETLIST := $(SCAN_DIR)/fca_top.v
SCAN_TOP_LOG := $(SCAN_DIR)/top$(if $(SCAN_LENGTH_OFFSET),_offset).log
endif

scan-partition: $(SCAN_DIR)/fca_partition.v tests/scan/scan_tb.sv
	$(call run_bench,$(SCAN_DIR)/partition$(if $(SCAN_LENGTH_OFFSET),_offset).log,SCAN,$(SCAN_ARGS) \
	  +chains=$(PARTITION_CHAINS) $(SCAN_DIR)/fca_partition.v)

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_DIR)/fca_partition.v tests/scan/scan_tb.sv
	$(call run_bench,$(SCAN_TOP_LOG),SCAN,$(SCAN_ARGS) $(SIM_DEFINE)SCAN_TOP \
	  +chains=$(TOP_CHAINS) +partition_chains=$(PARTITION_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_DIR)/fca_partition.v)

# Divided clock phase against frame sync
# PHASE_SHIFT=1 and PHASE_BREAK=1, 2 or 3 run the bench against a bad reference, which must fail.
phase: $(CHECK_RTL) tests/phase/phase_tb.sv
	$(call run_bench,$(CHECKS_DIR)/phase/phase$(if $(PHASE_SHIFT),_shift)$(if $(PHASE_BREAK),_break$(PHASE_BREAK)).log,PHASE, \
	  $(SIM_DEFINE)FUNCTIONAL $(SIM_DEFINE)FCA_TAPS=$(TAPS) $(if $(PHASE_SHIFT),$(SIM_DEFINE)PHASE_SHIFT=$(PHASE_SHIFT)) \
	  $(if $(PHASE_BREAK),$(SIM_DEFINE)PHASE_BREAK=$(PHASE_BREAK)) $(SIM_TOP) phase_tb $(SIM_SEED) $(CHECK_SEED) \
	  tests/phase/phase_tb.sv $(CELL_MODELS) $(MEMORY_MODELS) $(CHECK_RTL))

# Strict antenna deck on the merged top layout
# The partition's abstract has no antenna values, so the router's own check misses nets across its
# edge. This copy of the kit's deck counts a diode, a driver's too, only from the layer that joins it
# to the gate. Ratios up to ANTENNA_LIMIT against the limit of 200 are accepted and listed.
ANTENNA_DIR := $(CHECKS_DIR)/antenna
ANTENNA_GDS ?= $(TOP_DIR)/final.gds
ANTENNA_NAME ?= top
ANTENNA_LIMIT ?= 220
ANTENNA_THREADS ?= 4
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_REPORT := $(ANTENNA_DIR)/$(ANTENNA_NAME).lyrdb

.PHONY: antenna-strict

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') = 4 || { echo "antenna: the kit's deck no longer takes the strict edits"; rm $@; exit 1; }

$(ANTENNA_REPORT): $(ANTENNA_GDS) $(ANTENNA_DIR)/strict.drc
	@echo "antenna: strict deck on $<, log $(basename $@).log"
	@rm -f $@
	@$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=fca_top -rd report=$(abspath $@) \
	  -rd threads=$(ANTENNA_THREADS) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; rm -f $@; exit 1; }

# Name each marker's instance and net from the layout's DEF
ANTENNA_DEF ?= $(TOP_DIR)/final.def

antenna-strict: $(ANTENNA_REPORT) scripts/antenna_summary.py
	@python3 scripts/antenna_summary.py $< --limit $(ANTENNA_LIMIT) --def $(ANTENNA_DEF) --lef $(TOP_GDS_LEFS) \
	  > $(basename $<).summary; status=$$?; cat $(basename $<).summary; exit $$status
