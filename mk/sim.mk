# Top-level testbench

BENCH_RUNS := workload channels overflow limits bins resync phase reset_fast reset_reg resets_both regs scan_mode
BENCH_FOLDER := $(BUILD)/bench/top
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(addprefix $(SRAM_MODEL_DIR)/, \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_SOURCES := tb/fca_tb.sv tb/fca_tb_divider.sv tb/fca_tb_monitor.sv tb/models/sg13g2_slgcp_1.v \
  $(sort $(wildcard rtl/*.sv)) $(BENCH_MODELS)
BENCH_CASES := $(wildcard tests/cases/*.hex)

# The simulator leaves the program in this folder under the top's name
SIM_PROGRAM ?= obj_dir/Vfca_tb
BENCH_PROGRAM := $(BENCH_FOLDER)/$(SIM_PROGRAM)

.PHONY: bench bench-cases $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_PROGRAM): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_FOLDER)
	@echo "bench: building in $(BENCH_FOLDER), log build.log"
	@cd $(BENCH_FOLDER) && $(SIM_BUILD) $(abspath $(BENCH_SOURCES)) > build.log 2>&1 || { tail -20 build.log; exit 1; }

# Runs start from the project's root, where the bench finds its cases. The scan run clocks clk at
# the tester's 25 MHz.
BENCH_ARGS_scan_mode := +period_ns=40
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM) $(BENCH_CASES)
	@echo "bench: run $*, log $(BENCH_FOLDER)/$*.log"
	@$(BENCH_PROGRAM) +test=$* $(BENCH_ARGS_$*) > $(BENCH_FOLDER)/$*.log 2>&1; status=$$?; \
	  grep -h -e '^FIGURE' -e '^ERROR' -e '^bins:' $(BENCH_FOLDER)/$*.log | head -20; \
	  verdict=$$(grep '^BENCH ' $(BENCH_FOLDER)/$*.log | tail -1); \
	  echo "bench: $* $$verdict"; \
	  test $$status -eq 0 -a "$$verdict" = "BENCH PASS"

# Every run, also after one has failed
bench: $(BENCH_PROGRAM) $(BENCH_CASES)
	@failed=""; \
	  for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory bench-$$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi; \
	  echo "bench: all $(words $(BENCH_RUNS)) runs passed"

# Write the cases again from the reference model
bench-cases:
	python3 tests/cases/gen_cases.py --taps $(or $(TAPS),4)

# Stand-alone partition testbench against the reference model's cases

PART_BENCH_RUNS := traffic flags loop config fields resync reset
PART_BENCH_FOLDER := $(BUILD)/bench/partition
PART_BENCH_MODELS := $(addprefix $(SRAM_MODEL_DIR)/, \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
PART_BENCH_SOURCES := tb/fca_part_tb.sv rtl/fca_partition.sv $(sort $(wildcard rtl/fca_part_*.sv)) \
  rtl/fca_sram_1p64x64.sv rtl/fca_sram_2p1024x32.sv $(PART_BENCH_MODELS)
PART_BENCH_CASES := $(wildcard tests/partition/cases/*.hex)
PART_BENCH_PROGRAM := $(PART_BENCH_FOLDER)/obj_dir/Vfca_part_tb

.PHONY: bench-partition bench-partition-cases $(addprefix bench-partition-,$(PART_BENCH_RUNS))

$(PART_BENCH_PROGRAM): $(PART_BENCH_SOURCES)
	@mkdir -p $(PART_BENCH_FOLDER)
	@echo "bench: building the partition bench in $(PART_BENCH_FOLDER), log build.log"
	@cd $(PART_BENCH_FOLDER) && $(SIM_BUILD) --top-module fca_part_tb -DFUNCTIONAL $(abspath $(PART_BENCH_SOURCES)) \
	  > build.log 2>&1 || { tail -20 build.log; exit 1; }

$(addprefix bench-partition-,$(PART_BENCH_RUNS)): bench-partition-%: $(PART_BENCH_PROGRAM) $(PART_BENCH_CASES)
	@$(PART_BENCH_PROGRAM) +test=$* > $(PART_BENCH_FOLDER)/$*.log 2>&1; status=$$?; \
	  grep -h '^ERROR' $(PART_BENCH_FOLDER)/$*.log | head -5; \
	  verdict=$$(grep '^BENCH ' $(PART_BENCH_FOLDER)/$*.log | tail -1); \
	  echo "bench: partition $* $$verdict, log $(PART_BENCH_FOLDER)/$*.log"; \
	  test $$status -eq 0 -a "$$verdict" = "BENCH PASS"

bench-partition: $(PART_BENCH_PROGRAM) $(PART_BENCH_CASES)
	@failed=""; \
	  for run in $(PART_BENCH_RUNS); do $(MAKE) --no-print-directory bench-partition-$$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "bench: partition failed:$$failed"; exit 1; fi; \
	  echo "bench: all $(words $(PART_BENCH_RUNS)) partition runs passed"

# Write the partition cases again from the reference model
bench-partition-cases:
	python3 tests/partition/gen_part_cases.py

# The same runs in the simulator's four states, where a register that misses its reset shows X at a pin
PART_XSTATE_FOLDER := $(BUILD)/bench/partition_xstate

.PHONY: bench-partition-xstate

bench-partition-xstate: $(PART_BENCH_SOURCES) $(PART_BENCH_CASES)
	@mkdir -p $(PART_XSTATE_FOLDER)
	@failed=""; \
	  for run in $(PART_BENCH_RUNS); do \
	    $(SIM_RUN) $(SIM_DEFINE)FUNCTIONAL $(SIM_TOP) fca_part_tb $(SIM_SEED) 1 $(PART_BENCH_SOURCES) +test=$$run \
	      > $(PART_XSTATE_FOLDER)/$$run.log 2>&1; status=$$?; \
	    verdict=$$(grep '^BENCH ' $(PART_XSTATE_FOLDER)/$$run.log | tail -1); \
	    echo "bench: partition $$run in four states $$verdict, log $(PART_XSTATE_FOLDER)/$$run.log"; \
	    test $$status -eq 0 -a "$$verdict" = "BENCH PASS" || failed="$$failed $$run"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "bench: partition failed in four states:$$failed"; exit 1; fi
