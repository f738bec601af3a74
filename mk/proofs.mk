# Proofs of equivalent mutants

PROOF_DIR := $(BUILD)/proofs
PROOF_LIMIT_S ?= 1800

# PROOF_BREAK=1 proves variants that do differ, so both proofs must fail: the range check's sign bit
# tied to 0, and the configuration link without the requester's hold rule
ifeq ($(PROOF_BREAK),1)
RANGE_MUTANT := const0:4
CONFIG_TASK := free
STATE_TASK := stuck0
STROBE_TASK := timed_stuck0
else
RANGE_MUTANT := const1:2
CONFIG_TASK := held
STATE_TASK := stuck1
STROBE_TASK := timed
endif

.PHONY: proof-mutants proof-ingress-range proof-config-access proof-top-mutants proof-state-enable proof-config-strobe

proof-mutants: proof-ingress-range proof-config-access

# Mutant 15, the pointer write's range check
proof-ingress-range: tests/mutants/ingress_range.tcl rtl/fca_part_ingress.sv
	@mkdir -p $(PROOF_DIR)
	@echo "proof: ingress range check with $(RANGE_MUTANT), log $(PROOF_DIR)/ingress_range.log"
	@rm -f $(PROOF_DIR)/ingress_range.status
	@RANGE_MUTANT=$(RANGE_MUTANT) PROOF_REPORT=$(PROOF_DIR)/ingress_range.status TMPDIR=/tmp \
	  yosys -q -l $(PROOF_DIR)/ingress_range.log -c tests/mutants/ingress_range.tcl \
	  || { grep -h -A2 '^Found' $(PROOF_DIR)/ingress_range.status; echo "proof: ingress range check FAIL"; exit 1; }
	@grep -h -A2 '^Found' $(PROOF_DIR)/ingress_range.status

# Mutant 111, an access that starts while a forwarded one waits
proof-config-access: tests/mutants/config_access.sby tests/mutants/config_access.sv rtl/fca_part_config.sv
	@mkdir -p $(PROOF_DIR)
	@echo "proof: configuration link, task $(CONFIG_TASK), log $(PROOF_DIR)/config_access.log"
	@TMPDIR=/tmp sby -f -d $(PROOF_DIR)/config_access_$(CONFIG_TASK) tests/mutants/config_access.sby $(CONFIG_TASK) \
	  > $(PROOF_DIR)/config_access.log 2>&1; status=$$?; \
	  grep -h -E 'summary: (engine|  failed)|DONE' $(PROOF_DIR)/config_access.log; \
	  if [ $$status -eq 0 ]; then echo "proof: configuration link PASS"; \
	  else echo "proof: configuration link FAIL, exit $$status"; exit 1; fi

# Top mutants, outside CI because each proof takes 10 minutes or more. With PROOF_BREAK=1 the
# memory enable and the strobe's request select are stuck at 0 instead, and both proofs must fail.
proof-top-mutants: proof-state-enable proof-config-strobe

# Mutant 24, the state memory enable of u_partition0 stuck at 1
proof-state-enable: tests/mutants/state_enable.sby tests/mutants/state_enable.sv tests/mutants/state_memory.sv \
    rtl/fca_part_state.sv rtl/fca_sram_1p64x64.sv rtl/fca_part_slot.sv
	@mkdir -p $(PROOF_DIR)
	@echo "proof: state memory enable, task $(STATE_TASK), log $(PROOF_DIR)/state_enable.log"
	@TMPDIR=/tmp sby -f -d $(PROOF_DIR)/state_enable_$(STATE_TASK) tests/mutants/state_enable.sby $(STATE_TASK) \
	  > $(PROOF_DIR)/state_enable.log 2>&1; status=$$?; \
	  grep -h -E 'summary: (engine|Elapsed clock|  failed)|DONE' $(PROOF_DIR)/state_enable.log; \
	  if [ $$status -eq 0 ]; then echo "proof: state memory enable PASS"; \
	  else echo "proof: state memory enable FAIL, exit $$status"; exit 1; fi

# Mutant 19, the north master's read-data strobe one cycle late, at the specified clocks. The
# proof has not finished within 20 minutes, so this target fails on its time limit.
proof-config-strobe: tests/mutants/config_strobe.sby tests/mutants/config_strobe.sv tests/mutants/clock_gate_cell.sv \
    rtl/fca_top_cfg_master.sv rtl/fca_top_reset_control.sv rtl/fca_reset_sync.sv rtl/fca_top_divider.sv \
    rtl/fca_clock_gate.sv rtl/fca_top_sync_control.sv rtl/fca_top_reg_bridge.sv rtl/fca_sync.sv \
    rtl/fca_top_regs.sv rtl/fca_part_config.sv
	@mkdir -p $(PROOF_DIR)
	@echo "proof: configuration strobe, task $(STROBE_TASK), log $(PROOF_DIR)/config_strobe.log"
	@TMPDIR=/tmp timeout $(PROOF_LIMIT_S) sby -f -d $(PROOF_DIR)/config_strobe_$(STROBE_TASK) tests/mutants/config_strobe.sby $(STROBE_TASK) \
	  > $(PROOF_DIR)/config_strobe.log 2>&1; status=$$?; \
	  grep -h -E 'summary: (engine|Elapsed clock|  failed)|DONE' $(PROOF_DIR)/config_strobe.log; \
	  if [ $$status -eq 0 ]; then echo "proof: configuration strobe PASS"; \
	  else echo "proof: configuration strobe FAIL, exit $$status"; exit 1; fi
