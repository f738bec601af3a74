# Top-level testbench

# An ECO build (make ECO=invert) takes the benches, their cases and the RTL from its patched copy,
# which make eco-source writes
ifneq ($(ECO),)
ECO_SOURCE ?= $(BUILD)/eco/$(ECO)
SIM_ROOT := $(ECO_SOURCE)/
SIM_COPY := $(ECO_SOURCE)/.applied
endif

BENCH_RUNS := workload channels overflow limits bins resync phase reset_fast reset_reg resets_both regs scan_mode
BENCH_FOLDER := $(BUILD)/bench/top$(VARIANT)
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(addprefix $(SRAM_MODEL_DIR)/, \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_SOURCES := $(addprefix $(SIM_ROOT),tb/fca_tb.sv tb/fca_tb_divider.sv tb/fca_tb_monitor.sv \
  tb/models/sg13g2_slgcp_1.v $(sort $(wildcard rtl/*.sv))) $(BENCH_MODELS)

# Release 1.0's 4-tap cases sit in tests/cases, those of another tap count in tests/cases/tapsN
BENCH_CASE_FOLDER := $(SIM_ROOT)tests/cases$(if $(VARIANT),/taps$(TAPS))
BENCH_CASES := $(wildcard $(BENCH_CASE_FOLDER)/*.hex)

SIM_PROGRAM ?= $(call SIM_PROGRAM_OF,fca_tb)
BENCH_PROGRAM := $(BENCH_FOLDER)/$(SIM_PROGRAM)

.PHONY: bench bench-cases $(addprefix bench-,$(BENCH_RUNS))

$(BENCH_PROGRAM): $(BENCH_SOURCES) $(SIM_COPY)
	@mkdir -p $(BENCH_FOLDER)
	@echo "bench: building for $(TAPS) taps in $(BENCH_FOLDER), log build.log"
	@cd $(BENCH_FOLDER) && $(SIM_BUILD) $(SIM_DEFINE)FCA_TAPS=$(TAPS) $(abspath $(BENCH_SOURCES)) > build.log 2>&1 \
	  || { tail -20 build.log; exit 1; }

# Runs start from the project's root, where the bench finds its cases. An ECO's bench reads those
# of its patched copy. The scan run clocks clk at the tester's 25 MHz.
# BENCH_CASES_FROM=FOLDER/ reads the cases of another folder, so that TAPS=6 with tests/cases/
# must fail on the tap count.
BENCH_ARGS_scan_mode := +period_ns=40
BENCH_CASES_FROM ?=
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM) $(BENCH_CASES)
	@echo "bench: run $*, log $(BENCH_FOLDER)/$*.log"
	@$(BENCH_PROGRAM) +test=$* $(BENCH_ARGS_$*) $(if $(BENCH_CASES_FROM),+cases=$(BENCH_CASES_FROM)) \
	  > $(BENCH_FOLDER)/$*.log 2>&1; status=$$?; \
	  grep -h -e '^FIGURE' -e '^ERROR' -e '^bins:' $(BENCH_FOLDER)/$*.log | head -20; \
	  verdict=$$(grep '^BENCH ' $(BENCH_FOLDER)/$*.log | tail -1); \
	  echo "bench: $* $$verdict"; \
	  test $$status -eq 0 -a "$$verdict" = "BENCH PASS"

# Every run, also after one has failed
bench: $(BENCH_PROGRAM) $(BENCH_CASES)
	@failed=""; \
	  for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory bench-$$run || failed="$$failed $$run"; done; \
	  if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi; \
	  echo "bench: all $(words $(BENCH_RUNS)) runs passed at $(TAPS) taps"

# Write the cases of the tap count again from the reference model
bench-cases: $(SIM_COPY)
	python3 $(SIM_ROOT)tests/cases/gen_cases.py --taps $(TAPS)

# Stand-alone partition testbench against the reference model's cases

PART_BENCH_RUNS := traffic flags loop config fields resync reset integrator
PART_BENCH_FOLDER := $(BUILD)/bench/partition
PART_BENCH_MODELS := $(addprefix $(SRAM_MODEL_DIR)/, \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
PART_BENCH_SOURCES := tb/fca_part_tb.sv rtl/fca_partition.sv $(sort $(wildcard rtl/fca_part_*.sv)) \
  rtl/fca_sram_1p64x64.sv rtl/fca_sram_2p1024x32.sv $(PART_BENCH_MODELS)
PART_BENCH_CASES := $(wildcard tests/partition/cases/*.hex)
PART_BENCH_PROGRAM := $(PART_BENCH_FOLDER)/$(call SIM_PROGRAM_OF,fca_part_tb)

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

# Feeder datapath bench against the feeder model, at every accepted tap count
FEEDER_TAPS ?= 4 5 6 7 8
FEEDER_FOLDER := $(BUILD)/feeder$(if $(ECO),-$(ECO))
FEEDER_LOG = $(FEEDER_FOLDER)/taps$(1)/bench$(if $(FEEDER_BREAK),_break_model)$(if $(FEEDER_LATENCY_OFFSET),_offset).log

# FEEDER_BREAK=1 flips one frame's coef_loaded in the model, and FEEDER_LATENCY_OFFSET=N expects
# every frame N fast cycles late, so that every run must fail
FEEDER_BREAK ?=
FEEDER_LATENCY_OFFSET ?=
FEEDER_OPTIONS = $(strip $(if $(FEEDER_BREAK),--break-model) \
  $(if $(FEEDER_LATENCY_OFFSET),--latency-offset $(FEEDER_LATENCY_OFFSET)))

.PHONY: feeder-bench $(addprefix feeder-bench-,4 5 6 7 8)

$(addprefix feeder-bench-,4 5 6 7 8): feeder-bench-%: $(addprefix $(SIM_ROOT),tests/feeder/feeder_bench.py \
  tests/feeder/feeder_tb.sv) $(SIM_COPY)
	@mkdir -p $(FEEDER_FOLDER)/taps$*
	@echo "feeder: $* taps$(if $(FEEDER_OPTIONS), with $(FEEDER_OPTIONS)), log $(call FEEDER_LOG,$*)"
	@FEEDER_SIM_BUILD="$(SIM_FEEDER_BUILD)" FEEDER_SIM_PROGRAM="$(call SIM_PROGRAM_OF,feeder_tb)" \
	  python3 $(SIM_ROOT)tests/feeder/feeder_bench.py --taps $* --build $(FEEDER_FOLDER) $(FEEDER_OPTIONS) \
	  > $(call FEEDER_LOG,$*) 2>&1; status=$$?; \
	  grep -h '^bench: $* taps' $(call FEEDER_LOG,$*); grep -h -m 3 '^  ' $(call FEEDER_LOG,$*); \
	  verdict=$$(tail -1 $(call FEEDER_LOG,$*)); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then echo "feeder: $* taps PASS"; \
	  else echo "feeder: $* taps FAIL"; exit 1; fi

# Every tap count, also after one has failed
feeder-bench:
	@failed=""; \
	  for taps in $(FEEDER_TAPS); do $(MAKE) --no-print-directory feeder-bench-$$taps || failed="$$failed $$taps"; done; \
	  if [ -n "$$failed" ]; then echo "feeder: failed at taps$$failed"; exit 1; fi; \
	  echo "feeder: passed at taps $(FEEDER_TAPS)"

# The spectral-inversion scenario, with INVERT_Q set and cleared in mid-traffic, at every tap count
# of FEEDER_TAPS, with its logs in build/feeder-invert/tapsN_invert.
ifeq ($(ECO),invert)
FEEDER_INVERT_LOG = $(FEEDER_FOLDER)/taps$(1)_invert/bench$(if $(FEEDER_BREAK),_break_model)$(if $(FEEDER_LATENCY_OFFSET),_offset).log

.PHONY: feeder-bench-invert $(addprefix feeder-bench-invert-,4 5 6 7 8)

$(addprefix feeder-bench-invert-,4 5 6 7 8): feeder-bench-invert-%: $(addprefix $(SIM_ROOT),tests/feeder/feeder_bench.py \
  tests/feeder/feeder_tb.sv) $(SIM_COPY)
	@mkdir -p $(FEEDER_FOLDER)/taps$*_invert
	@echo "feeder: inversion at $* taps$(if $(FEEDER_OPTIONS), with $(FEEDER_OPTIONS)), log $(call FEEDER_INVERT_LOG,$*)"
	@FEEDER_SIM_BUILD="$(SIM_FEEDER_BUILD)" FEEDER_SIM_PROGRAM="$(call SIM_PROGRAM_OF,feeder_tb)" \
	  python3 $(SIM_ROOT)tests/feeder/feeder_bench.py --taps $* --invert --build $(FEEDER_FOLDER) $(FEEDER_OPTIONS) \
	  > $(call FEEDER_INVERT_LOG,$*) 2>&1; status=$$?; \
	  grep -h '^bench: $* taps' $(call FEEDER_INVERT_LOG,$*); grep -h -m 3 '^  ' $(call FEEDER_INVERT_LOG,$*); \
	  verdict=$$(tail -1 $(call FEEDER_INVERT_LOG,$*)); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then echo "feeder: inversion at $* taps PASS"; \
	  else echo "feeder: inversion at $* taps FAIL"; exit 1; fi

feeder-bench-invert:
	@failed=""; \
	  for taps in $(FEEDER_TAPS); do $(MAKE) --no-print-directory feeder-bench-invert-$$taps || failed="$$failed $$taps"; done; \
	  if [ -n "$$failed" ]; then echo "feeder: inversion failed at taps$$failed"; exit 1; fi; \
	  echo "feeder: inversion passed at taps $(FEEDER_TAPS)"
endif
