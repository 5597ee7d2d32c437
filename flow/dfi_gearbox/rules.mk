# ============================================================================
# rules.mk : synthesis, floorplan, placement and timing of the top
# ============================================================================

TOP_DESIGN := dfi_gearbox
TOP_RULES  := flow/dfi_gearbox/rules.mk

ifeq ($(LEVEL),)

# ============================================================================
# Entry points
# ============================================================================
# The top runs in a make of its own, with its config.mk and these rules.
TOP_STEPS := synth-top floorplan-top place-top timing-top sram-trial-top cts-top

.PHONY: $(TOP_STEPS)
$(TOP_STEPS):
	+$(MAKE) --no-print-directory -f $(TOP_RULES) LEVEL=$(TOP_DESIGN) top-$(@:-top=)

else

# ============================================================================
# The top level
# ============================================================================
BUILD_DIR ?= build

include tools/tools.mk
include flow/$(LEVEL)/config.mk

export RESULTS_DIR := $(BUILD_DIR)/$(LEVEL)
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOG_DIR     := $(RESULTS_DIR)/logs
export SCRIPTS_DIR := flow/scripts

$(shell mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
# A stage is redone when the sum over its files, its settings and the hash
# of the stage before changes. Earlier databases are order-only.
# $(call stage_hash,NAME,FILES,SETTINGS,UPSTREAM)
define stage_hash
$(RESULTS_DIR)/$(1).hash: FORCE $(if $(4),$(RESULTS_DIR)/$(4).hash)
	@{ sha256sum $(sort $(2)); echo '$(3)'; $(if $(4),cat $(RESULTS_DIR)/$(4).hash;) } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

settings = $(foreach name,$(1),$(name)=$($(name)))

LEVEL_FILES := flow/$(LEVEL)/config.mk $(TOP_RULES) tools/tools.mk
VIEW_FILES  := $(PARTITION_LEF) $(PARTITION_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition is a black box by its Liberty view, and the SRAMs by theirs.
SYNTH_FILES    := $(VERILOG_FILES) $(wildcard $(SDC_DIR)/*.sdc) tools/synth.tcl \
                  $(VIEW_FILES) $(LEVEL_FILES)
SYNTH_SETTINGS := $(call settings,DESIGN_NAME SYNTH_PARAMETERS SYNTH_EFFORT SYNTH_DONT_USE \
                    SYNTH_LIB_FILES SDC_FILE) $(TOOL_VERSIONS)

$(eval $(call stage_hash,1_synth,$(SYNTH_FILES),$(SYNTH_SETTINGS)))

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.hash
	$(call run_synth,1_synth)
	python3 scripts/cell_share.py $@ --top $(DESIGN_NAME) --limit SLVT=$(SLVT_LIMIT_PCT) \
	  > $(REPORTS_DIR)/synth_vt.txt
	cat $(REPORTS_DIR)/synth_vt.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
FLOORPLAN_FILES := $(SCRIPTS_DIR)/top_floorplan.tcl $(SCRIPTS_DIR)/top_pdn.tcl \
                   $(SCRIPTS_DIR)/read_libraries.tcl $(SCRIPTS_DIR)/scan_swap.tcl \
                   $(VIEW_FILES) $(LEVEL_FILES)

$(eval $(call stage_hash,2_floorplan,$(FLOORPLAN_FILES),$(TOOL_VERSIONS),1_synth))

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.hash | $(RESULTS_DIR)/1_synth.v
	$(call run_pnr,$(SCRIPTS_DIR)/top_floorplan.tcl,2_floorplan)
	cat $(REPORTS_DIR)/floorplan.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_FILES := $(SCRIPTS_DIR)/top_place.tcl $(SCRIPTS_DIR)/top_scan_stitch.tcl \
               $(SCRIPTS_DIR)/read_libraries.tcl $(SDC_FILE) $(wildcard $(SDC_DIR)/*.sdc) \
               $(VIEW_FILES) $(LEVEL_FILES)

$(eval $(call stage_hash,3_place,$(PLACE_FILES),$(TOOL_VERSIONS),2_floorplan))

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.hash | $(RESULTS_DIR)/2_floorplan.odb
	$(call run_pnr,$(SCRIPTS_DIR)/top_place.tcl,3_place)
	python3 scripts/cell_share.py $(RESULTS_DIR)/3_place.v --top $(DESIGN_NAME) \
	  --limit SLVT=$(SLVT_LIMIT_PCT) > $(REPORTS_DIR)/place_vt.txt

# ----------------------------------------------------------------------------
# Timing of each mode
# ----------------------------------------------------------------------------
$(foreach mode,$(MODES),$(eval $(call stage_hash,timing_$(mode),$(SCRIPTS_DIR)/report_modes.tcl \
  $(SCRIPTS_DIR)/read_libraries.tcl $(wildcard $(SDC_DIR)/*.sdc) $(LEVEL_FILES),$(TOOL_VERSIONS),3_place)))

# $(call mode_report,MODE)
define mode_report
$(REPORTS_DIR)/3_place_$(1).rpt: $(RESULTS_DIR)/timing_$(1).hash | $(RESULTS_DIR)/3_place.odb
	MODE=$(1) MODE_SDC=$(SDC_DIR)/$(1).sdc TIMING_DB=$(RESULTS_DIR)/3_place.odb TIMING_REPORT=$$@ \
	  $$(call run_pnr,$(SCRIPTS_DIR)/report_modes.tcl,timing_$(1))
	grep -E '^(mode|wns|tns)' $$@
endef

$(foreach mode,$(MODES),$(eval $(call mode_report,$(mode))))

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
CTS_FILES := $(SCRIPTS_DIR)/top_cts.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
             $(wildcard $(SDC_DIR)/*.sdc) $(VIEW_FILES) $(LEVEL_FILES)

$(eval $(call stage_hash,4_cts,$(CTS_FILES),$(TOOL_VERSIONS),3_place))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.hash | $(RESULTS_DIR)/3_place.odb
	$(call run_pnr,$(SCRIPTS_DIR)/top_cts.tcl,4_cts)

# ----------------------------------------------------------------------------
# SRAM pin-access trial
# ----------------------------------------------------------------------------
# Routes only the nets of one write FIFO's SRAMs on the placed top, in a copy
# that nothing else reads.
TRIAL_CHANNEL ?= 0

$(eval $(call stage_hash,sram_trial,$(SCRIPTS_DIR)/top_sram_trial.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
  $(LEVEL_FILES),TRIAL_CHANNEL=$(TRIAL_CHANNEL) $(TOOL_VERSIONS),3_place))

$(REPORTS_DIR)/sram_trial.rpt: $(RESULTS_DIR)/sram_trial.hash | $(RESULTS_DIR)/3_place.odb
	TRIAL_CHANNEL=$(TRIAL_CHANNEL) $(call run_pnr,$(SCRIPTS_DIR)/top_sram_trial.tcl,sram_trial)
	cat $@

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-timing top-sram-trial top-cts

top-synth:      $(RESULTS_DIR)/1_synth.v
top-floorplan:  $(RESULTS_DIR)/2_floorplan.odb
top-place:      $(RESULTS_DIR)/3_place.odb
top-timing:     $(foreach mode,$(MODES),$(REPORTS_DIR)/3_place_$(mode).rpt)
top-sram-trial: $(REPORTS_DIR)/sram_trial.rpt
top-cts:        $(RESULTS_DIR)/4_cts.odb

endif
