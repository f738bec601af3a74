# Proofs of equivalent partition mutants

PROOF_DIR := $(BUILD)/proofs

# PROOF_BREAK=1 proves variants that do differ, so both proofs must fail: the range check's sign bit
# tied to 0, and the configuration link without the requester's hold rule
ifeq ($(PROOF_BREAK),1)
RANGE_MUTANT := const0:4
CONFIG_TASK := free
else
RANGE_MUTANT := const1:2
CONFIG_TASK := held
endif

.PHONY: proof-mutants proof-ingress-range proof-config-access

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
