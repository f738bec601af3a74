# Project checks beside sign-off

CHECKS_DIR ?= $(BUILD)/checks$(VARIANT)
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 900

# An ECO build's checks read the patched copy of the RTL and tests that make writes from eco/
CHECK_SOURCE := $(if $(ECO),$(BUILD)/eco/$(ECO)/)
CHECK_RTL := $(addprefix $(CHECK_SOURCE),$(wildcard rtl/*.sv))
CHECK_TESTS := $(CHECK_SOURCE)tests
ifneq ($(ECO),)
$(CHECK_RTL) $(addprefix $(CHECK_TESTS)/,xprop/xprop_tb.sv scan/scan_tb.sv scan/write_netlist.tcl phase/phase_tb.sv): \
  $(CHECK_SOURCE).applied
endif

.PHONY: checks xprop xprop-synth xprop-stitched scan-partition scan-top phase reset-crossings

checks: reset-crossings xprop xprop-synth scan-partition scan-top phase phase-gates xprop-stitched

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
XPROP_ARGS = $(SIM_DEFINE)FUNCTIONAL $(SIM_DEFINE)FCA_TAPS=$(TAPS) $(SIM_TOP) xprop_tb $(SIM_SEED) $(CHECK_SEED) $(CHECK_TESTS)/xprop/xprop_tb.sv \
  $(CELL_MODELS) $(MEMORY_MODELS)
XPROP_SYNTH := $(BUILD)/synth/fca_top$(VARIANT)/synth.v $(BUILD)/synth/fca_partition/synth.v
XPROP_STITCHED := $(CHECKS_DIR)/scan/fca_top.v $(CHECKS_DIR)/scan/fca_partition.v

# XPROP_BREAK=1 runs a copy of the RTL whose in_ready register has lost its reset
ifeq ($(XPROP_BREAK),1)
XPROP_RTL := $(patsubst $(CHECK_SOURCE)rtl/%,$(XPROP_DIR)/broken/%,$(CHECK_RTL))
XPROP_LOG := $(XPROP_DIR)/broken.log
else
XPROP_RTL := $(CHECK_RTL)
XPROP_LOG := $(XPROP_DIR)/rtl.log
endif

$(XPROP_DIR)/broken/%.sv: $(CHECK_SOURCE)rtl/%.sv
	@mkdir -p $(@D)
	@cp $< $@

$(XPROP_DIR)/broken/fca_part_ingress.sv: $(CHECK_SOURCE)rtl/fca_part_ingress.sv
	@mkdir -p $(@D)
	@sed '/in_ready *<= *1.b0;/d' $< > $@
	@if cmp -s $< $@; then echo "checks: no reset of in_ready found to remove"; rm $@; exit 1; fi
	@echo "checks: $@ has no reset of in_ready"

xprop: $(XPROP_RTL) $(CHECK_TESTS)/xprop/xprop_tb.sv
	$(call run_bench,$(XPROP_LOG),XPROP,$(XPROP_ARGS) $(XPROP_RTL))

# The synthesized netlists leave the scan outputs to the layout flow
xprop-synth: $(XPROP_SYNTH) $(CHECK_TESTS)/xprop/xprop_tb.sv
	$(call run_bench,$(XPROP_DIR)/synth.log,XPROP,$(XPROP_ARGS) $(SIM_GATES) +unstitched $(XPROP_SYNTH))

xprop-stitched: $(XPROP_STITCHED) $(CHECK_TESTS)/xprop/xprop_tb.sv
	$(call run_bench,$(XPROP_DIR)/stitched.log,XPROP,$(XPROP_ARGS) $(SIM_GATES) $(XPROP_STITCHED))

# Scan shift through every chain of the stitched netlists
SCAN_DIR := $(CHECKS_DIR)/scan
PARTITION_CHAINS := $(BUILD)/partition/reports/7_scan_stitch.chains.rpt
SCAN_ARGS = $(SIM_DEFINE)FUNCTIONAL $(SIM_GATES) $(SIM_TOP) scan_tb $(SIM_SEED) $(CHECK_SEED) $(CHECK_TESTS)/scan/scan_tb.sv \
  $(CELL_MODELS) $(MEMORY_MODELS) $(if $(SCAN_LENGTH_OFFSET),+length_offset=$(SCAN_LENGTH_OFFSET))

# Write a netlist from a layout database: $(call write_netlist,DATABASE,NETLIST,ENVIRONMENT)
define write_netlist
	@mkdir -p $(dir $(2))
	@echo "checks: writing $(2) from $(1)"
	@SCAN_DATABASE=$(1) SCAN_NETLIST=$(2) $(3) $(PNR_RUN) $(CHECK_TESTS)/scan/write_netlist.tcl > $(basename $(2)).log 2>&1 \
	  || { tail -20 $(basename $(2)).log; rm -f $(2); exit 1; }
	@grep -h '^scan:' $(basename $(2)).log
endef

# The top's chains as the flow stitched them. An ECO stitches its new registers into the chains of
# the routed layout, so its check reads the final database, and its chains are traced through
# that netlist and held to the chains of the 6-tap layout that it starts from.
ifeq ($(ECO),)
TOP_SCAN_DATABASE := $(TOP_DIR)/7_scan_stitch.odb
TOP_SCAN_STAGE := $(TOP_SCAN_DATABASE)
TOP_CHAINS := $(TOP_DIR)/reports/7_scan_stitch.chains.rpt
else
TOP_SCAN_DATABASE := $(TOP_DIR)/final.odb
TOP_SCAN_STAGE := $(TOP_DIR)/12_hold.odb
TOP_CHAINS := $(SCAN_DIR)/fca_top.chains.rpt
SCAN_BASE_CHAINS ?= $(BUILD)/top-taps6/reports/7_scan_stitch.chains.rpt
endif

$(SCAN_DIR)/fca_partition.v: $(BUILD)/partition/7_scan_stitch.odb $(CHECK_TESTS)/scan/write_netlist.tcl
	$(call write_netlist,$<,$@)

$(SCAN_DIR)/fca_top.v: $(TOP_SCAN_STAGE) $(CHECK_TESTS)/scan/write_netlist.tcl
	$(call write_netlist,$(TOP_SCAN_DATABASE),$@)

# Bad input of the top's scan check: the partition reset without its scan bypass
$(SCAN_DIR)/fca_top_no_bypass.v: $(TOP_SCAN_STAGE) $(CHECK_TESTS)/scan/write_netlist.tcl
	$(call write_netlist,$(TOP_SCAN_DATABASE),$@,SCAN_BREAK_BYPASS=1)

ifeq ($(SCAN_BREAK),bypass)
SCAN_TOP_NETLIST := $(SCAN_DIR)/fca_top_no_bypass.v
SCAN_TOP_LOG := $(SCAN_DIR)/top_no_bypass.log
else
SCAN_TOP_NETLIST := $(SCAN_DIR)/fca_top.v
SCAN_TOP_LOG := $(SCAN_DIR)/top$(if $(SCAN_LENGTH_OFFSET),_offset).log
endif

scan-partition: $(SCAN_DIR)/fca_partition.v $(CHECK_TESTS)/scan/scan_tb.sv
	$(call run_bench,$(SCAN_DIR)/partition$(if $(SCAN_LENGTH_OFFSET),_offset).log,SCAN,$(SCAN_ARGS) \
	  +chains=$(PARTITION_CHAINS) $(SCAN_DIR)/fca_partition.v)

scan-top: $(SCAN_TOP_NETLIST) $(SCAN_DIR)/fca_partition.v $(CHECK_TESTS)/scan/scan_tb.sv $(if $(ECO),$(TOP_CHAINS) scan-census)
	$(call run_bench,$(SCAN_TOP_LOG),SCAN,$(SCAN_ARGS) $(SIM_DEFINE)SCAN_TOP \
	  +chains=$(TOP_CHAINS) +partition_chains=$(PARTITION_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_DIR)/fca_partition.v)

ifneq ($(ECO),)
# Trace an ECO's chains: every register of the start in its chain and order, new registers only
# among them and on their chain's clock root
$(SCAN_DIR)/fca_top.chains.rpt: $(SCAN_DIR)/fca_top.v $(SCAN_BASE_CHAINS) scripts/scan_chains.py
	@echo "checks: tracing the chains of $< against $(SCAN_BASE_CHAINS), log $(@:.rpt=.log)"
	@python3 scripts/scan_chains.py --base $(SCAN_BASE_CHAINS) $< > $@.new 2> $(@:.rpt=.log); status=$$?; \
	  cat $(@:.rpt=.log); if [ $$status = 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# Every register of an ECO's netlist on a chain. The shift alone can't see a new register that the
# ECO left off its chains, so the registers of the top's netlist are counted against the chain
# lengths that the list gives.
.PHONY: scan-census
scan-census: $(SCAN_TOP_NETLIST) $(TOP_CHAINS)
	@test -s $(TOP_CHAINS) || { echo "checks: no chain list $(TOP_CHAINS)"; exit 1; }
	@listed=$$(awk '$$1 == "chain" { for (i = 2; i < NF; i++) if ($$i == "length") total += $$(i + 1) } END { print total + 0 }' $(TOP_CHAINS)); \
	  scanned=$$(grep -cE '^ *sg13g2_sdf[a-z0-9_]* ' $(SCAN_TOP_NETLIST)); \
	  plain=$$(grep -cE '^ *sg13g2_(df|dl[hl])[a-z0-9_]* ' $(SCAN_TOP_NETLIST)); \
	  echo "checks: $$scanned scan registers and $$plain other registers in $(SCAN_TOP_NETLIST), $$listed on the chains of $(TOP_CHAINS)"; \
	  if [ "$$scanned" -gt 0 ] && [ "$$plain" = 0 ] && [ "$$scanned" = "$$listed" ]; then echo "checks: scan census PASS"; \
	  else echo "checks: scan census FAIL"; exit 1; fi
endif

# Asynchronous reset assertions into other clocks' logic and the coefficient memories
RESET_CROSSINGS_DIR := $(CHECKS_DIR)/reset_crossings

reset-crossings: $(CHECK_RTL) scripts/reset_crossings.py
	@mkdir -p $(RESET_CROSSINGS_DIR)
	@echo "checks: reset crossings of fca_top at $(TAPS) taps, report $(RESET_CROSSINGS_DIR)/report.txt"
	@{ timeout $(CHECK_TIMEOUT) python3 scripts/reset_crossings.py --taps $(TAPS) --folder $(RESET_CROSSINGS_DIR) \
	  $(CHECK_RTL) 2>&1; echo $$? > $(RESET_CROSSINGS_DIR)/report.status; } | tee $(RESET_CROSSINGS_DIR)/report.txt
	@status=$$(cat $(RESET_CROSSINGS_DIR)/report.status); \
	  if [ "$$status" = 0 ] && grep -q '^reset-crossings: PASS' $(RESET_CROSSINGS_DIR)/report.txt; then echo "checks: reset crossings PASS"; \
	  else echo "checks: reset crossings FAIL, exit $$status"; exit 1; fi

# Divided clock phase against frame sync
# PHASE_SHIFT=1 and PHASE_BREAK=1, 2 or 3 run the bench against a bad reference, which must fail.
phase: $(CHECK_RTL) $(CHECK_TESTS)/phase/phase_tb.sv
	$(call run_bench,$(CHECKS_DIR)/phase/phase$(if $(PHASE_SHIFT),_shift)$(if $(PHASE_BREAK),_break$(PHASE_BREAK)).log,PHASE, \
	  $(SIM_DEFINE)FUNCTIONAL $(SIM_DEFINE)FCA_TAPS=$(TAPS) $(if $(PHASE_SHIFT),$(SIM_DEFINE)PHASE_SHIFT=$(PHASE_SHIFT)) \
	  $(if $(PHASE_BREAK),$(SIM_DEFINE)PHASE_BREAK=$(PHASE_BREAK)) $(SIM_TOP) phase_tb $(SIM_SEED) $(CHECK_SEED) \
	  $(CHECK_TESTS)/phase/phase_tb.sv $(CELL_MODELS) $(MEMORY_MODELS) $(CHECK_RTL))

# Phase test on the routed netlists, with the delays of each corner from the final extraction.
# The top's SDF annotates the top and the partition's SDF each of the four partitions. Timing
# checks set X on a violation, and a violation after the first reset fails the run unless it falls
# in a reset's assertion window.
PHASE_HANDOFF_DIR ?= $(BUILD)/handoff$(VARIANT)
PHASE_CORNERS ?= slow typ fast
PHASE_SDF_DIR := $(CHECKS_DIR)/sdf
PHASE_SDF_FIELD_slow := max
PHASE_SDF_FIELD_typ := max
PHASE_SDF_FIELD_fast := min
PHASE_PARTITIONS := u_partition0 u_partition1 u_partition2 u_partition3
PHASE_TOP_NETLIST := $(PHASE_HANDOFF_DIR)/fca_top/fca_top.v

# Synchronizer stages that sample an asynchronous input keep no timing checks
PHASE_ASYNC_STAGES := u_reset_control.u_*_sync.stage* u_reg_bridge.u_*_sync.stage1*

# Bench times for the netlist, in ns after a port edge. Divided edges are counted 3.9 ns after the
# fast edge, past the insertion delay of the probed sinks at the slow corner and before the next
# edge reaches them at the fast one. frame_sync changes 4 ns after the edge, inside its input
# delay window. A reset asserted less than 5 ns before an edge may miss that edge, and one asserted
# less than two fast periods earlier may not yet have cleared in_ready at the port. The four
# partition resets must agree at a fast edge once one fast period has passed since any of them
# changed: the asynchronous assertion reaches them through their own buffers, and on the 6-tap
# top's routed layout two of them still read high 5.3 ns after rst_n fell at the slow corner. Both
# scan sessions shift at the tester's 25 MHz, the rate that the shift mode is timed for.
PHASE_INPUT_DELAY ?= 4.0
PHASE_GATE_TIMES = PHASE_SAMPLE=3.9 PHASE_INPUT_DELAY=$(PHASE_INPUT_DELAY) PHASE_SETTLE=5.0 PHASE_ASSERT_MARGIN=5.0 \
  PHASE_OUTPUT_SETTLE=14.814 PHASE_SCAN_HALF=20.0 PHASE_RESET_SKEW=7.407

# Faults of the netlist run, each of which must fail it. PHASE_BREAK=sync drives frame_sync 0.8 ns
# after the fast edge, so that it reaches its capture register inside the setup window at the slow
# corner. PHASE_BREAK=quarter runs a copy of the top's netlist whose quarter enable register loads
# at count 3 instead of 2, so that every quarter edge comes one fast cycle late.
ifeq ($(PHASE_BREAK),sync)
PHASE_INPUT_DELAY := 0.8
PHASE_BENCH_BREAK :=
else ifeq ($(PHASE_BREAK),quarter)
PHASE_TOP_NETLIST := $(CHECKS_DIR)/phase/fca_top_late_quarter.v
PHASE_BENCH_BREAK :=
else
PHASE_BENCH_BREAK := $(PHASE_BREAK)
endif
PHASE_NETLISTS := $(PHASE_TOP_NETLIST) $(PHASE_HANDOFF_DIR)/fca_partition/fca_partition.v

# Move the quarter enable's decode to count 3
$(CHECKS_DIR)/phase/fca_top_late_quarter.v: $(PHASE_HANDOFF_DIR)/fca_top/fca_top.v
	@mkdir -p $(@D)
	@sed -e '/u_divider\.quarter_enable\$$_DFF_PP0_ /,/;/ s/\.D([^)]*)/.D(late_quarter_load)/' \
	  -e '/^endmodule/i\ wire late_quarter_load;\n sg13g2_and2_1 late_quarter_decode (.A(\\u_divider.fast_count[0] ),\n    .B(\\u_divider.fast_count[1] ),\n    .X(late_quarter_load));' \
	  $< > $@
	@grep -q '\.D(late_quarter_load)' $@ || { echo "checks: no quarter enable register found in $<"; rm $@; exit 1; }
	@echo "checks: $@ loads the quarter enable at count 3"

# A register cleared by a reset that asserts near a clock edge can change its fanout inside a
# neighbour's setup window before that neighbour's own reset arrives. Violations up to two fast
# periods after an assertion of rst_n or rst_reg_n are counted apart, and the bench's checks after
# the reset show that no X they set survived it.
PHASE_ASSERTION_WINDOW ?= 14.814

# The coefficient memories must keep their contents through both resets, so a timing-check violation
# at them fails the run also inside an assertion window
PHASE_KEEP_CONTENTS ?= u_coef\.g_memory\[[0-9]+\]\.u_sram

$(PHASE_SDF_DIR)/fca_partition_%.sdf: $(PHASE_HANDOFF_DIR)/fca_partition/fca_partition.v \
    $(PHASE_HANDOFF_DIR)/fca_partition/fca_partition.spef scripts/write_sdf.tcl flow/parasitics.tcl
	@mkdir -p $(@D)
	@echo "checks: SDF of fca_partition at the $* corner, log $(@:.sdf=.log)"
	@SDF_LEVEL=fca_partition SDF_HANDOFF_DIR=$(PHASE_HANDOFF_DIR) SDF_CORNER=$* SDF_OUTPUT=$@ \
	  $(STA) -no_splash -exit scripts/write_sdf.tcl > $(@:.sdf=.log) 2>&1 || { tail -20 $(@:.sdf=.log); rm -f $@; exit 1; }

$(PHASE_SDF_DIR)/fca_top_%.sdf: $(PHASE_HANDOFF_DIR)/fca_top/fca_top.v $(PHASE_HANDOFF_DIR)/fca_top/fca_top.spef \
    $(PHASE_HANDOFF_DIR)/fca_partition/fca_partition_%.lib scripts/write_sdf.tcl flow/parasitics.tcl
	@mkdir -p $(@D)
	@echo "checks: SDF of fca_top at the $* corner, log $(@:.sdf=.log)"
	@SDF_LEVEL=fca_top SDF_HANDOFF_DIR=$(PHASE_HANDOFF_DIR) SDF_CORNER=$* SDF_OUTPUT=$@ \
	  SDF_BLOCK_VIEWS=$(PHASE_HANDOFF_DIR)/fca_partition/fca_partition_%s.lib SDF_DROP_CELLTYPES=fca_partition \
	  SDF_ASYNC_INSTANCES="$(PHASE_ASYNC_STAGES)" \
	  $(STA) -no_splash -exit scripts/write_sdf.tcl > $(@:.sdf=.log) 2>&1 || { tail -20 $(@:.sdf=.log); rm -f $@; exit 1; }
	@grep -h '^sdf: dropped' $(@:.sdf=.log)

.PHONY: phase-gates
.PRECIOUS: $(PHASE_SDF_DIR)/fca_top_%.sdf $(PHASE_SDF_DIR)/fca_partition_%.sdf
phase-gates: $(addprefix phase-gates-,$(PHASE_CORNERS))

# PHASE_BREAK against the netlist runs the same bad references as the RTL run
PHASE_GATE_LOG = $(CHECKS_DIR)/phase/gates_$(1)$(if $(PHASE_BREAK),_break$(PHASE_BREAK)).log
phase-gates-%: $(PHASE_SDF_DIR)/fca_top_%.sdf $(PHASE_SDF_DIR)/fca_partition_%.sdf $(PHASE_NETLISTS) $(CHECK_TESTS)/phase/phase_tb.sv \
    tools/sim_timing_summary.py
	@if [ -z "$(call SIM_SDF,max,scope,file)" ] || [ -z "$(SIM_TIMING_CHECKS)" ]; then echo "checks: tools/tools.mk defines no SIM_SDF or SIM_TIMING_CHECKS"; exit 1; fi
	$(call run_bench,$(call PHASE_GATE_LOG,$*),PHASE, \
	  $(SIM_DEFINE)FUNCTIONAL $(SIM_DEFINE)PHASE_GATES $(addprefix $(SIM_DEFINE),$(PHASE_GATE_TIMES)) \
	  $(if $(PHASE_BENCH_BREAK),$(SIM_DEFINE)PHASE_BREAK=$(PHASE_BENCH_BREAK)) $(SIM_TOP) phase_tb $(SIM_SEED) $(CHECK_SEED) \
	  $(call SIM_SDF,$(PHASE_SDF_FIELD_$*),phase_tb.dut,$(PHASE_SDF_DIR)/fca_top_$*.sdf) \
	  $(foreach partition,$(PHASE_PARTITIONS),$(call SIM_SDF,$(PHASE_SDF_FIELD_$*),phase_tb.dut.$(partition),$(PHASE_SDF_DIR)/fca_partition_$*.sdf)) \
	  $(SIM_SDF_OPTIONS) $(call SIM_TIMING_CHECKS,$(call PHASE_GATE_LOG,$*).violations) \
	  $(CHECK_TESTS)/phase/phase_tb.sv $(CELL_MODELS) $(MEMORY_MODELS) $(PHASE_NETLISTS))
	@python3 tools/sim_timing_summary.py --scopes 5 --assertion 'phase test: rst(?:_reg)?_n asserted at' \
	  --window $(PHASE_ASSERTION_WINDOW) --keep '$(PHASE_KEEP_CONTENTS)' $(call PHASE_GATE_LOG,$*) $(call PHASE_GATE_LOG,$*).violations \
	  > $(basename $(call PHASE_GATE_LOG,$*)).timing; status=$$?; cat $(basename $(call PHASE_GATE_LOG,$*)).timing; exit $$status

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
