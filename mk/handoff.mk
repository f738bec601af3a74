# Hand-off views of both levels, their checks and the hand-off report

HANDOFF_DIR ?= $(BUILD)/handoff$(VARIANT)
HANDOFF_LEVELS := fca_partition fca_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check$(VARIANT)
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

# A level's layout folder and the files that its flow leaves there
layout_dir = $(DIR_$(patsubst fca_%,%,$(1)))
HANDOFF_SOURCES_fca_partition := $(BUILD)/partition/final.gds $(PARTITION_LEF) $(PARTITION_VIEWS) $(PARTITION_SHIFT_VIEWS)
HANDOFF_SOURCES_fca_top := $(TOP_DIR)/final.gds $(TOP_HANDOFF_VIEWS) $(TOP_SHIFT_VIEWS)
HANDOFF_DATABASE_fca_partition := $(BUILD)/partition/11_finish.odb
HANDOFF_DATABASE_fca_top := $(TOP_DIR)/12_hold.odb

# HANDOFF_AS_BUILT=1 takes the layouts as they stand and never starts their flow, so that the
# views can be written beside a layout in progress
HANDOFF_AS_BUILT ?= 0
handoff_needs = $(if $(filter 1,$(HANDOFF_AS_BUILT)),FORCE,$(1))

# A mode's timing views: the functional ones keep release 1.0's names
HANDOFF_VIEW_PREFIX_func :=
HANDOFF_VIEW_PREFIX_shift := shift_
handoff_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(HANDOFF_VIEW_PREFIX_$(mode))$(corner).lib))

HANDOFF_FILES_fca_partition := $(addprefix $(HANDOFF_DIR)/fca_partition/fca_partition, \
  .gds .lef $(handoff_views) .v .spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES_fca_top := $(addprefix $(HANDOFF_DIR)/fca_top/fca_top, \
  .gds .lef $(handoff_views) .v .spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
  _insertion.csv)

.PHONY: handoff handoff-check handoff-table

# The top's abstract is written in the session of its slow view
$(TOP_DIR)/fca_top.lef: $(TOP_DIR)/fca_top_slow.lib
	@test -s $@ || { echo "handoff: $@ was not written with $<"; exit 1; }

# Copy a level's layout, abstract and timing views under the level's own name
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_needs,$(call layout_dir,$(1))/final.gds)
	@mkdir -p $$(@D)
	cp $(call layout_dir,$(1))/final.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).lef: $(call handoff_needs,$(call layout_dir,$(1))/$(1).lef)
	@mkdir -p $$(@D)
	cp $(call layout_dir,$(1))/$(1).lef $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(call handoff_needs,$(call layout_dir,$(1))/$(1)_%.lib)
	@mkdir -p $$(@D)
	cp $(call layout_dir,$(1))/$(1)_$$*.lib $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(call handoff_needs,$(HANDOFF_DATABASE_$(1)))
	@mkdir -p $$(@D)
	cp $(call layout_dir,$(1))/final.spef $$@

# Write the netlist from the final database, which only the router reads
$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_needs,$(HANDOFF_DATABASE_$(1))) scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	@echo "handoff: netlist $$@"
	@NETLIST_DATABASE=$(call layout_dir,$(1))/final.odb NETLIST_FILE=$$@ $$(PNR_RUN) scripts/write_netlist.tcl \
	  > $$(@D)/netlist.log 2>&1 || { tail -5 $$(@D)/netlist.log; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# Write each mode's constraints with the mode, mean arrivals and reference pins resolved. The
# top's are resolved against the partition's hand-off views of the same mode.
handoff_block_views = $(if $(filter fca_top,$(1)),$(2)/fca_partition/fca_partition_$(HANDOFF_VIEW_PREFIX_$(3))%s.lib,none)
handoff_block_files = $(if $(filter fca_top,$(1)),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fca_partition/fca_partition_$(HANDOFF_VIEW_PREFIX_$(2))$(corner).lib))
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef constraints/$(1).sdc \
    scripts/handoff_sdc.tcl flow/parasitics.tcl $(call handoff_block_files,$(1),$(2))
	@echo "handoff: $(1) constraints in $(2), log $$(@:.sdc=.log)"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_BLOCK_VIEWS=$(call handoff_block_views,$(1),$(HANDOFF_DIR),$(2)) \
	  HANDOFF_OUTPUT=$$@ \
	  $$(STA) -no_splash -exit scripts/handoff_sdc.tcl > $$(@:.sdc=.log) 2>&1 \
	  || { tail -20 $$(@:.sdc=.log); rm -f $$@; exit 1; }
	@grep -h "^handoff:" $$(@:.sdc=.log)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Measure the top's insertion delay from the hand-off views, a session for each corner and mode.
# The partition sinks take the partition view's clock-tree path, which the top's own view can't
# carry apart from the top's sinks on the same clock pin.
HANDOFF_INSERTION_NEEDS := $(HANDOFF_FILES_fca_partition) $(filter-out %_insertion.csv,$(HANDOFF_FILES_fca_top)) \
  scripts/handoff_insertion.tcl
$(HANDOFF_DIR)/fca_top/fca_top_insertion.csv: $(HANDOFF_INSERTION_NEEDS)
	@echo "corner,mode,port,clock,sinks,count,earliest_ns,latest_ns,basis" > $@.new
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_DIR)/fca_top/insertion_$${mode}_$$corner.log; \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_OUTPUT=$$log.csv \
	    $(STA) -no_splash -exit scripts/handoff_insertion.tcl > $$log 2>&1 \
	    || { tail -20 $$log; rm -f $@.new; exit 1; }; \
	  grep -h "^handoff:" $$log; cat $$log.csv >> $@.new; \
	done; done
	@mv $@.new $@

# Record what was handed over, with the layouts' commit
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_FILES_fca_partition) $(HANDOFF_FILES_fca_top)
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > SHA256SUMS
	@echo "$(LAYOUT_COMMIT)" > $(HANDOFF_DIR)/COMMIT
	@echo "handoff: views of the layouts of commit $(LAYOUT_COMMIT) in $(HANDOFF_DIR)"

handoff: $(HANDOFF_DIR)/SHA256SUMS

# A derivative top must keep release 1.0's outline and pins, so its check first compares its
# abstract with the release's. An ECO's abstract is compared with that of the 6-tap top that it
# changes. make writes the abstract compared with from its own layout only where it is missing,
# and never touches one that is there.
ifeq ($(ECO),)
HANDOFF_RELEASE_DIR ?= $(BUILD)/handoff
HANDOFF_RELEASE_RECORD := runs/handoff.rst
HANDOFF_RELEASE_MAKE := TAPS=4
else
HANDOFF_RELEASE_DIR ?= $(BUILD)/handoff-taps6
HANDOFF_RELEASE_RECORD := runs/handoff-taps6.rst
HANDOFF_RELEASE_MAKE := ECO= TAPS=6
endif
HANDOFF_RELEASE_LEF := $(HANDOFF_RELEASE_DIR)/fca_top/fca_top.lef

ifneq ($(VARIANT),)
$(HANDOFF_RELEASE_LEF):
	@echo "handoff: no release abstract $@, writing it from the release's layout"
	$(MAKE) --no-print-directory $(HANDOFF_RELEASE_MAKE) HANDOFF_DIR=$(HANDOFF_RELEASE_DIR) $@
endif

# Check the views as chip integration reads them. HANDOFF_CHECK_BREAK=lef checks a copy of the
# top's abstract with clk moved to the west edge, and HANDOFF_CHECK_BREAK=pin one with frame_sync
# moved along its edge, which only the comparison with the release can see. HANDOFF_CHECK_BREAK=lib
# drops the fast top view's clock-tree paths, scan a scan arc of a partition shift view, derate the
# derates of both shift SDC files and read puts a line that no reader parses into a top shift view.
# Every one must fail.
HANDOFF_CHECK_BREAK ?=
HANDOFF_CHECK_SOURCE = $(if $(HANDOFF_CHECK_BREAK),$(HANDOFF_CHECK_DIR)/break_$(HANDOFF_CHECK_BREAK),$(HANDOFF_DIR))
HANDOFF_CHECK_LOGS = $(HANDOFF_CHECK_DIR)/sdc$(if $(HANDOFF_CHECK_BREAK),_break_$(HANDOFF_CHECK_BREAK))
HANDOFF_COMPARE := $(if $(or $(VARIANT),$(filter pin,$(HANDOFF_CHECK_BREAK))),1)
handoff-check: scripts/handoff_check.py scripts/handoff_sdc_check.tcl flow/parasitics.tcl $(if $(HANDOFF_CHECK_BREAK),,handoff) \
    $(if $(VARIANT),$(HANDOFF_RELEASE_LEF))
	@rm -rf $(HANDOFF_CHECK_LOGS) && mkdir -p $(HANDOFF_CHECK_LOGS)
	@if [ -n "$(HANDOFF_CHECK_BREAK)" ]; then \
	  python3 scripts/handoff_check.py --break $(HANDOFF_CHECK_BREAK) $(HANDOFF_DIR) $(HANDOFF_CHECK_SOURCE) || exit 1; fi
	$(if $(HANDOFF_COMPARE),python3 scripts/handoff_check.py --release $(HANDOFF_RELEASE_LEF) \
	  --record $(HANDOFF_RELEASE_RECORD) $(HANDOFF_CHECK_SOURCE))
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECK_LOGS)/$${level}_$${mode}_$$corner.log; \
	  prefix=; [ $$mode = shift ] && prefix=shift_; \
	  views=none; [ $$level = fca_top ] && views=$(HANDOFF_CHECK_SOURCE)/fca_partition/fca_partition_$$prefix%s.lib; \
	  flat=none; [ $$mode = shift ] && [ $$corner != typ ] && flat=$(TIMING_DIR)/flat_shift_$$corner.rpt; \
	  echo "handoff: reading $${level}_$$mode.sdc and $${level}_$$prefix$$corner.lib at the $$corner corner, log $$log"; \
	  HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF_CHECK_SOURCE)/$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    HANDOFF_BLOCK_VIEWS=$$views HANDOFF_OWN_VIEW=$(HANDOFF_CHECK_SOURCE)/$$level/$${level}_$$prefix$$corner.lib \
	    HANDOFF_FLAT_REPORT=$$flat \
	    $(STA) -no_splash -exit scripts/handoff_sdc_check.tcl > $$log 2>&1; \
	  echo "handoff: exit $$?" >> $$log; \
	done; done; done
	python3 scripts/handoff_check.py --timing $(TIMING_DIR) --sdc-logs $(HANDOFF_CHECK_LOGS) $(HANDOFF_CHECK_SOURCE)

# Hand-off timing report from the clock, path-group and insertion reports
handoff-table: scripts/handoff_table.py
	python3 scripts/handoff_table.py --layout-commit $(LAYOUT_COMMIT) --timing $(TIMING_DIR) --taps $(TAPS) $(if $(ECO),--eco $(ECO)) \
	  --groups $(TIMING_REPORTS)/handoff.csv --handoff $(HANDOFF_DIR) --shift-timing $(HANDOFF_CHECK_DIR)/sdc/shift_timing.csv \
	  > runs/handoff$(VARIANT).rst.new
	@mv runs/handoff$(VARIANT).rst.new runs/handoff$(VARIANT).rst
	@echo "handoff: wrote runs/handoff$(VARIANT).rst"
