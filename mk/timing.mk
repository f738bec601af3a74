# Flat timing, clock insertion and skew, and the hand-off report

STA ?= sta
TIMING_DIR ?= $(BUILD)/timing$(VARIANT)
TIMING_REPORTS ?= $(BUILD)/reports$(VARIANT)
TIMING_CORNERS ?= slow fast
TIMING_MODES ?= func shift
TIMING_TIMEOUT ?= 1800
TIMING_PARTITION_DB ?= $(BUILD)/partition/final.odb
TIMING_PARTITION_SPEF ?= $(BUILD)/partition/final.spef
TIMING_TOP_DB ?= $(TOP_DIR)/final.odb
TIMING_TOP_SPEF ?= $(TOP_DIR)/final.spef

# A top database from before its clock tree (stages 1 to 8) is timed with ideal top clocks
TIMING_TOP_TREE ?= $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_% 7_% 8_%,$(notdir $(TIMING_TOP_DB))),0,1)

# A level's final database and SPEF come from its last stage (the partition's 11_finish, a top's
# 12_hold), which make brings up to date. TIMING_AS_BUILT=1 times the databases as they stand
# instead, so that a run beside a layout in progress never restarts its flow.
TIMING_AS_BUILT ?= 0
TIMING_LAST_STAGE = $(if $(filter $(BUILD)/partition/%,$(1)),11_finish,12_hold)
TIMING_DATABASE = $(if $(filter 1,$(TIMING_AS_BUILT)),timing-as-built,$(patsubst %/final.odb,%/$(TIMING_LAST_STAGE).odb,$(1)))

# Bad-input runs (TIMING_BREAK_CLOCK=u_partition3, TIMING_BREAK_CELLS=4) keep their reports apart
TIMING_BREAK_CELLS ?= 4
TIMING_RUN_DIR = $(TIMING_DIR)$(if $(TIMING_BREAK_CLOCK),/break_$(TIMING_BREAK_CLOCK)_$(TIMING_BREAK_CELLS))

TIMING_PARTITION_NETLIST = $(TIMING_DIR)/fca_partition_$(basename $(notdir $(TIMING_PARTITION_DB))).v
TIMING_TOP_NETLIST = $(TIMING_DIR)/fca_top_$(basename $(notdir $(TIMING_TOP_DB))).v
TIMING_INPUTS = $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST) constraints/fca_top.sdc scripts/flat_timing.tcl flow/parasitics.tcl
TIMING_ENV = TIMING_DIR=$(TIMING_RUN_DIR) TIMING_TOP_TREE=$(TIMING_TOP_TREE) \
  TIMING_PARTITION_NETLIST=$(TIMING_PARTITION_NETLIST) TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) \
  TIMING_PARTITION_SPEF=$(TIMING_PARTITION_SPEF) TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) \
  TIMING_BREAK_CLOCK=$(TIMING_BREAK_CLOCK) TIMING_BREAK_CELLS=$(TIMING_BREAK_CELLS)

.PHONY: flat-timing clock-report handoff-report timing-as-built
timing-as-built:

# Write a level's netlist from its database, which only the router reads: $(call timing_netlist,DATABASE)
# The netlist is renamed into place, so that a run beside this one never reads half of it.
define timing_netlist
	@if [ -z "$(PNR_RUN)" ]; then echo "timing: tools/tools.mk defines no PNR_RUN"; exit 1; fi
	@if [ ! -s $(1) ]; then echo "timing: no database $(1)"; exit 1; fi
	@mkdir -p $(@D)
	@if [ $@ -nt $(1) ]; then echo "timing: $@ is newer than $(1)"; exit 0; fi; \
	  echo "timing: writing $@ from $(1) of $$(date -r $(1) '+%F %T')"; \
	  printf 'read_db %s\nwrite_verilog %s\n' $(1) $@.new > $(basename $@).tcl; \
	  $(PNR_RUN) $(basename $@).tcl > $(basename $@).log 2>&1 && [ -s $@.new ] && mv $@.new $@ \
	  || { tail -20 $(basename $@).log; rm -f $@.new; exit 1; }
endef

$(TIMING_PARTITION_NETLIST): $(call TIMING_DATABASE,$(TIMING_PARTITION_DB))
	$(call timing_netlist,$(TIMING_PARTITION_DB))

$(TIMING_TOP_NETLIST): $(call TIMING_DATABASE,$(TIMING_TOP_DB))
	$(call timing_netlist,$(TIMING_TOP_DB))

# Run a script once a mode and corner, one corner a session, and fail if any run failed or ran
# out of time: $(call timing_run,SCRIPT,NAME,MODES,ENVIRONMENT)
define timing_run
	@mkdir -p $(TIMING_RUN_DIR)
	@status=0; for mode in $(3); do for corner in $(TIMING_CORNERS); do \
	  log=$(TIMING_RUN_DIR)/$(2)_$${mode}_$$corner.log; \
	  echo "timing: $(2) in $$mode at the $$corner corner, log $$log"; \
	  { SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner $(TIMING_ENV) $(4) \
	    timeout $(TIMING_TIMEOUT) $(STA) -no_splash -exit $(1) 2>&1; echo $$? > $$log.status; } \
	    | tee $$log | grep --line-buffered -E '^(timing:|Error)'; \
	  [ "$$(cat $$log.status)" = 0 ] \
	    || { echo "timing: $(2) did not pass in $$mode at the $$corner corner, exit $$(cat $$log.status)"; status=1; }; \
	done; done; exit $$status
endef

flat-timing: $(TIMING_INPUTS) scripts/timing_table.tcl
	$(call timing_run,scripts/flat_timing.tcl,flat,$(TIMING_MODES))

# Flat timing on sign-off's own extraction of each level, read as sign-off wrote it. It takes both
# levels' final databases and sign-off folders as they stand, so it never starts a layout flow, and
# fails where a sign-off file is missing or older than its level's database.
TIMING_SIGNOFF_DIR ?= $(TIMING_DIR)/signoff
TIMING_SIGNOFF_PARTITION ?= $(BUILD)/signoff/fca_partition
TIMING_SIGNOFF_TOP ?= $(BUILD)/signoff/fca_top$(VARIANT)
SIGNOFF_PARTITION_DB := $(BUILD)/partition/final.odb
SIGNOFF_TOP_DB := $(TOP_DIR)/final.odb
SIGNOFF_PARTITION_NETLIST = $(TIMING_SIGNOFF_DIR)/fca_partition_final.v
SIGNOFF_TOP_NETLIST = $(TIMING_SIGNOFF_DIR)/fca_top_final.v
$(SIGNOFF_PARTITION_NETLIST): $(SIGNOFF_PARTITION_DB)
	$(call timing_netlist,$(SIGNOFF_PARTITION_DB))
$(SIGNOFF_TOP_NETLIST): $(SIGNOFF_TOP_DB)
	$(call timing_netlist,$(SIGNOFF_TOP_DB))

.PHONY: flat-timing-signoff
flat-timing-signoff: TIMING_RUN_DIR = $(TIMING_SIGNOFF_DIR)$(if $(TIMING_BREAK_CLOCK),/break_$(TIMING_BREAK_CLOCK)_$(TIMING_BREAK_CELLS))
flat-timing-signoff: $(SIGNOFF_PARTITION_NETLIST) $(SIGNOFF_TOP_NETLIST) constraints/fca_top.sdc scripts/flat_timing.tcl \
    scripts/timing_table.tcl flow/parasitics.tcl
	$(call timing_run,scripts/flat_timing.tcl,flat,$(TIMING_MODES),TIMING_PARASITICS=signoff \
	  TIMING_PARTITION_NETLIST=$(SIGNOFF_PARTITION_NETLIST) TIMING_TOP_NETLIST=$(SIGNOFF_TOP_NETLIST) TIMING_TOP_TREE=1 \
	  TIMING_SIGNOFF_PARTITION=$(TIMING_SIGNOFF_PARTITION) TIMING_SIGNOFF_TOP=$(TIMING_SIGNOFF_TOP) \
	  TIMING_PARTITION_DB=$(SIGNOFF_PARTITION_DB) TIMING_TOP_DB=$(SIGNOFF_TOP_DB))

# The top on the partition's timing views of each mode and corner and its own SPEF scaled by
# corner, with the same table as flat timing
VIEW_TIMING_DIR ?= $(TIMING_DIR)/views
VIEW_TIMING_VIEWS = $(if $(filter 1,$(TIMING_AS_BUILT)),timing-as-built,$(PARTITION_VIEWS) $(PARTITION_SHIFT_VIEWS))
.PHONY: view-timing
view-timing: TIMING_RUN_DIR = $(VIEW_TIMING_DIR)
view-timing: $(TIMING_TOP_NETLIST) $(VIEW_TIMING_VIEWS) constraints/fca_top.sdc scripts/view_timing.tcl \
    scripts/timing_table.tcl flow/parasitics.tcl
	$(call timing_run,scripts/view_timing.tcl,views,$(TIMING_MODES),TIMING_VIEW_DIR=$(BUILD)/partition)

# Insertion, skew and worst slack in each mode. In shift the dividers are bypassed, and the
# same caps and skew limits apply to clk_fast at the top's and the partitions' sinks.
clock-report: $(TIMING_INPUTS) scripts/clock_report.tcl
	$(call timing_run,scripts/clock_report.tcl,clocks,$(TIMING_MODES),CLOCK_REPORT=clocks)

# The hand-off table joins both corners, and is written even where a slack misses
HANDOFF_TABLE = $(if $(TIMING_BREAK_CLOCK),$(TIMING_RUN_DIR),$(TIMING_REPORTS))/handoff.csv
handoff-report: $(TIMING_INPUTS) scripts/clock_report.tcl
	@status=0; $(MAKE) --no-print-directory handoff-corners || status=1; \
	  mkdir -p $(dir $(HANDOFF_TABLE)); \
	  first=1; for corner in $(TIMING_CORNERS); do \
	    table=$(TIMING_RUN_DIR)/handoff_$$corner.csv; \
	    [ -s $$table ] || { echo "timing: no hand-off table at the $$corner corner" >&2; status=1; continue; }; \
	    if [ $$first = 1 ]; then cat $$table; first=0; else tail -n +2 $$table; fi; \
	  done > $(HANDOFF_TABLE); \
	  echo "timing: hand-off table $(HANDOFF_TABLE)"; exit $$status

.PHONY: handoff-corners
handoff-corners:
	@rm -f $(TIMING_RUN_DIR)/handoff_*.csv
	$(call timing_run,scripts/clock_report.tcl,handoff,func,CLOCK_REPORT=handoff)

# The flow's extraction against sign-off's on the worst setup paths, with the parasitics of a
# sign-off run: make extraction-compare COMPARE_RUN=FOLDER (COMPARE_DELAY=min for hold). The
# partition is compared alone with COMPARE_LEVEL=fca_partition.
COMPARE_LEVEL ?= fca_top
COMPARE_PARTITION := $(filter fca_partition,$(COMPARE_LEVEL))
COMPARE_RUN ?= $(BUILD)/signoff/$(if $(COMPARE_PARTITION),fca_partition,fca_top$(VARIANT))
COMPARE_PATHS ?= 20
COMPARE_DELAY ?= max
COMPARE_INPUTS = $(if $(COMPARE_PARTITION),$(TIMING_PARTITION_NETLIST) constraints/fca_partition.sdc flow/parasitics.tcl,$(TIMING_INPUTS))
COMPARE_ENV = COMPARE_LEVEL=$(COMPARE_LEVEL) COMPARE_RUN=$(COMPARE_RUN) COMPARE_PATHS=$(COMPARE_PATHS) COMPARE_DELAY=$(COMPARE_DELAY)
.PHONY: extraction-compare
extraction-compare: $(COMPARE_INPUTS) scripts/extraction_compare.tcl
	$(call timing_run,scripts/extraction_compare.tcl,extraction$(if $(COMPARE_PARTITION),_partition)$(if $(filter min,$(COMPARE_DELAY)),_hold),func,$(COMPARE_ENV))

# The flow's SPEF against sign-off's by net group (clock nets, the nets of extraction-compare's
# setup and hold paths, every net), with the resistance that each cut layer explains:
# make spef-compare COMPARE_LEVEL=fca_partition|fca_top. Each corner compares sign-off's SPEF of
# that corner with the flow's scaled by its level's factor in flow/parasitics.tcl, as the timing
# sessions read them. The path nets come from extraction-compare, run for each missing list.
COMPARE_DIR = $(TIMING_RUN_DIR)$(if $(COMPARE_PARTITION),/fca_partition)
COMPARE_DB = $(if $(COMPARE_PARTITION),$(TIMING_PARTITION_DB),$(TIMING_TOP_DB))
COMPARE_SPEF = $(if $(COMPARE_PARTITION),$(TIMING_PARTITION_SPEF),$(TIMING_TOP_SPEF))
COMPARE_TECH_LEF ?= $(PNR_PLATFORM)/lef/sg13g2_tech.lef
COMPARE_CUTS = $(COMPARE_DIR)/cut_resistance_$(COMPARE_LEVEL).txt
COMPARE_NETS = $(foreach corner,$(TIMING_CORNERS),$(foreach check,setup hold,$(COMPARE_DIR)/extraction_func_$(corner)_$(check)_nets.txt))
SPEF_COMPARE_TABLE = $(TIMING_REPORTS)/spef_compare_$(COMPARE_LEVEL).txt

$(COMPARE_DIR)/extraction_func_%_setup_nets.txt: scripts/extraction_compare.tcl $(COMPARE_SPEF)
	$(MAKE) --no-print-directory extraction-compare TIMING_CORNERS=$* COMPARE_DELAY=max

$(COMPARE_DIR)/extraction_func_%_hold_nets.txt: scripts/extraction_compare.tcl $(COMPARE_SPEF)
	$(MAKE) --no-print-directory extraction-compare TIMING_CORNERS=$* COMPARE_DELAY=min

$(COMPARE_CUTS): $(call TIMING_DATABASE,$(COMPARE_DB)) scripts/cut_resistance.tcl
	@mkdir -p $(@D)
	@CUT_DATABASE=$(COMPARE_DB) CUT_TABLE=$@ $(PNR_RUN) scripts/cut_resistance.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
	@grep -h '^timing:' $(basename $@).log

.PHONY: spef-compare
spef-compare: $(COMPARE_NETS) $(COMPARE_CUTS) scripts/spef_compare.py flow/parasitics.tcl
	@mkdir -p $(TIMING_REPORTS)
	@rm -f $(SPEF_COMPARE_TABLE)
	@status=0; for corner in $(TIMING_CORNERS); do \
	  signoff_spef=$$(ls $(COMPARE_RUN)/parasitics/$${corner}_*.spef 2>/dev/null | head -1); \
	  [ -n "$$signoff_spef" ] || { echo "timing: FAIL, no $$corner SPEF in $(COMPARE_RUN)/parasitics"; status=1; continue; }; \
	  scale=$$(printf 'source flow/parasitics.tcl\nputs [dict get $$extraction_scale $(COMPARE_LEVEL) %s]\n' $$corner | tclsh /dev/stdin 2>/dev/null) \
	    || { echo "timing: FAIL, no $(COMPARE_LEVEL) factor at the $$corner corner in flow/parasitics.tcl"; status=1; continue; }; \
	  python3 scripts/spef_compare.py --title "$(COMPARE_LEVEL), $$corner corner, flow capacitance times $$scale (flow/parasitics.tcl)" \
	    --flow $(COMPARE_SPEF) --signoff $$signoff_spef --flow-scale $$scale --def $(patsubst %.odb,%.def,$(COMPARE_DB)) \
	    --tech-lef $(COMPARE_TECH_LEF) --flow-cuts $(COMPARE_CUTS) \
	    --nets setup=$(COMPARE_DIR)/extraction_func_$${corner}_setup_nets.txt \
	    --nets hold=$(COMPARE_DIR)/extraction_func_$${corner}_hold_nets.txt > $(SPEF_COMPARE_TABLE).$$corner \
	    || { status=1; continue; }; \
	  { cat $(SPEF_COMPARE_TABLE).$$corner; echo; } | tee -a $(SPEF_COMPARE_TABLE); rm -f $(SPEF_COMPARE_TABLE).$$corner; \
	done; \
	if [ $$status = 0 ]; then echo "timing: table in $(SPEF_COMPARE_TABLE)"; \
	else rm -f $(SPEF_COMPARE_TABLE) $(SPEF_COMPARE_TABLE).*; echo "timing: FAIL, SPEF comparison of $(COMPARE_LEVEL) not complete"; fi; \
	exit $$status

# Worst path of the filter state loop at a stage of the top's layout (8_place or final)
STATE_LOOP_STAGE ?= final
.PHONY: state-loop
state-loop: scripts/state_loop.tcl $(TOP_DIR)/$(if $(filter final,$(STATE_LOOP_STAGE)),12_hold,$(STATE_LOOP_STAGE)).odb
	@FLOW_RESULTS=$(TOP_DIR) STATE_LOOP_STAGE=$(STATE_LOOP_STAGE) FLOW_PARTITION_LEF=$(PARTITION_LEF) \
	  $(PNR_RUN) scripts/state_loop.tcl > $(TOP_DIR)/logs/state_loop_$(STATE_LOOP_STAGE).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/state_loop_$(STATE_LOOP_STAGE).log; exit 1; }
	@grep -h '^state_loop:' $(TOP_DIR)/logs/state_loop_$(STATE_LOOP_STAGE).log

# Worst setup paths into a group of registers at a stage of the top's layout, with their cells'
# places and the macros between them: make path-anatomy [ANATOMY_TO=PATTERN ANATOMY_STAGE=8_place]
ANATOMY_TO ?= *u_halfband.partial*
ANATOMY_STAGE ?= final
ANATOMY_PATHS ?= 5
.PHONY: path-anatomy
path-anatomy: scripts/path_anatomy.tcl
	@test -s $(TOP_DIR)/$(if $(filter final,$(ANATOMY_STAGE)),12_hold,$(ANATOMY_STAGE)).odb \
	  || { echo "timing: no $(ANATOMY_STAGE) layout in $(TOP_DIR)"; exit 1; }
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@FLOW_RESULTS=$(TOP_DIR) FLOW_PARTITION_LEF=$(PARTITION_LEF) FLOW_GLOBAL_ROUTE_OPTIONS="$(PNR_GLOBAL_ROUTE_OPTIONS)" \
	  ANATOMY_STAGE=$(ANATOMY_STAGE) ANATOMY_TO='$(ANATOMY_TO)' ANATOMY_PATHS=$(ANATOMY_PATHS) \
	  ANATOMY_REPORT=$(TOP_DIR)/reports/anatomy_$(ANATOMY_STAGE).rpt \
	  $(PNR_RUN) scripts/path_anatomy.tcl > $(TOP_DIR)/logs/anatomy_$(ANATOMY_STAGE).log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/anatomy_$(ANATOMY_STAGE).log; exit 1; }
	@grep -h '^flow: anatomy' $(TOP_DIR)/logs/anatomy_$(ANATOMY_STAGE).log
