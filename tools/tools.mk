# Tool commands

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis
SYNTH         ?= gatesyn
SYNTH_THREADS ?= 4

# Synthesize a level: $(call synthesize,LEVEL,FOLDER,SOURCES)
define synthesize
	@mkdir -p $(2)
	@echo "synthesis: $(1) into $(2), log $(2)/synth.log"
	@SYNTH_THREADS=$(SYNTH_THREADS) TAPS=$(TAPS) TMPDIR=/tmp $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(2)/synth.log || true
	@tclsh tools/prepare_scan.tcl $(2)/synth_gates.v $(2)/synth.v $(2)/synth_core.v
	@awk -f tools/cell_summary.awk $(2)/cells.rpt > $(2)/cell_count.rpt
	@cat $(2)/cell_count.rpt
endef

# Place and route, which takes OpenROAD's Tcl
PNR         ?= laypnr
PNR_THREADS ?= 4
PNR_RUN      = $(PNR) -threads $(PNR_THREADS) -no_splash -exit
# Global routing keeps every wire on its track. Left free, the router puts Metal4's wires off
# their tracks once the last edges won't clear, and ends with them over capacity.
PNR_GLOBAL_ROUTE_OPTIONS ?= -keep_to_tracks

# Simulator, four-state runs and the Verilator bench
# A run is $(SIM_RUN) $(SIM_TOP) TOP $(SIM_SEED) N $(SIM_DEFINE)NAME FILES, with
# $(SIM_GATES) for netlists.
SIM         ?= poppy
SIM_THREADS ?= 4
SIM_RUN      = $(SIM) sim --threads $(SIM_THREADS)
SIM_TOP      = --top
SIM_SEED     = --seed
SIM_DEFINE   = +define+
SIM_GATES    = -nospecify
SIM_BUILD    = $(SIM) verilate --binary --timing -j $(SIM_THREADS)

# Netlist runs with delays: $(call SIM_SDF,FIELD,SCOPE,FILE) annotates SCOPE with the min, typ or
# max FIELD of an SDF file. The memories' functional models are timed at their pins.
SIM_SDF = -sdf $(1):$(2)=$(3)
SIM_SDF_OPTIONS = -sdf_port_wires +neg_tchk \
  -sdf_macro RM_IHPSG13_1P_64x64_c2_bm_bist,RM_IHPSG13_2P_1024x32_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist

# A timing-check violation sets X through the cell's notifier and is listed in report $(1)
SIM_TIMING_CHECKS = -tchk_xgen -tchk_report $(1)

# Program that a build leaves in its folder for top $(1)
SIM_PROGRAM_OF = obj_dir/V$(1)

# Feeder bench build, to which the script adds its top, parameters and sources
SIM_FEEDER_BUILD = $(SIM_BUILD) --assert -Wno-fatal -Wno-lint -Wno-style

# Equivalence check
EQUIV         ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600

# Write the reference of a level from its RTL: $(call equiv_reference,LEVEL,EQUIV_FOLDER,SOURCES,OPTIONS)
define equiv_reference
	@$(SYNTH) ref --top $(1) $(4) --remove-port scan_out $(addprefix --lib ,$(SLOW_LIBERTY)) -o $(2)/in/ref.v \
	  --findings $(2)/in/findings.txt $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	@! grep -E '^stop ' $(2)/in/findings.txt
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt | sed 's/^/equivalence: reference finding: /' || true
endef

# Fill in a job file: $(call equiv_job,JOB,EQUIV_FOLDER)
equiv_job = sed -e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'\''$(lib)'\'',)|; s|,\]|]|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL_S)|' $(1) > $(2)/job.yaml

# Prove a synthesized level equal to its RTL: $(call prove,LEVEL,SYNTH_FOLDER,EQUIV_FOLDER,SOURCES,OPTIONS)
# The scan outputs, which the layout flow stitches, are left out of both sides.
# The checker refuses a path through a link and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
define prove
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "equivalence: $(1) from $(2), log $(3)/eqcheck.log"
	@cp $(2)/synth_core.v $(3)/in/synth.v
	$(call equiv_reference,$(1),$(3),$(4),$(5))
	@cp -r $(2)/hints $(3)/in/hints
	@$(call equiv_job,tools/eqcheck_$(1).yaml,$(3))
	@cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.out; \
	  echo "equivalence: $(1) exit $$status"; exit $$status
endef

# Prove a final netlist equal to its RTL: $(call prove_final,LEVEL,NETLIST,HINTS,EQUIV_FOLDER,SOURCES,OPTIONS)
# NETLIST comes without its scan outputs and physical-only cells. The report must show every
# point compared, none open and no instance dropped, and the top's job lets the checker guess
# nothing either.
define prove_final
	@rm -rf $(4) && mkdir -p $(4)/in
	@echo "equivalence: $(1) final netlist $(2), log $(4)/eqcheck.log"
	@test -s $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	@test -d $(3) || { echo "equivalence: no hints $(3)"; exit 1; }
	@cp $(2) $(4)/in/final.v
	$(call equiv_reference,$(1),$(4),$(5),$(6))
	@cp -r $(3) $(4)/in/hints
	@$(call equiv_job,tools/eqcheck_final_$(1).yaml,$(4))
	@cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.out; \
	  echo "equivalence: $(1) exit $$status"; \
	  python3 $(CURDIR)/tools/equiv_report.py $(1) report.json && exit $$status; exit 1
endef
