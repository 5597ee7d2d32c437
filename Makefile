# ============================================================================
# Makefile : synthesis, layout and checks of every level
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN    ?= dfi_subchannel
BUILD_DIR ?= build

include tools/tools.mk

ifeq ($(LEVEL),)

# ============================================================================
# Entry points
# ============================================================================
# Each level runs in a make of its own, so that the ORFS variables of its
# config.mk never meet those of another level.
LEVEL_STEPS := synth floorplan gpl place timing abstract equiv ci-flow ci-equiv

.PHONY: $(LEVEL_STEPS) ci clean-level
$(LEVEL_STEPS):
	+$(MAKE) --no-print-directory LEVEL=$(DESIGN) level-$@

ci: ci-flow ci-equiv

clean-level:
	rm -rf $(BUILD_DIR)/$(DESIGN)

-include flow/dfi_gearbox/rules.mk

else

# ============================================================================
# One level
# ============================================================================
LEVEL_CONFIG ?= flow/$(LEVEL)/config.mk
include $(LEVEL_CONFIG)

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
# A stage is redone when the content of its inputs changes, never for a date.
# Its hash file holds one sum over its files, its settings and the hash of
# the stage before, and is rewritten only when that sum changes. Databases of
# earlier stages are order-only prerequisites, so a stage restarts from the
# first one whose inputs changed.
# $(call stage_hash,NAME,FILES,SETTINGS,UPSTREAM)
define stage_hash
$(RESULTS_DIR)/$(1).hash: FORCE $(if $(4),$(RESULTS_DIR)/$(4).hash)
	@{ sha256sum $(sort $(2)); echo '$(3)'; $(if $(4),cat $(RESULTS_DIR)/$(4).hash;) } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

settings = $(foreach name,$(1),$(name)=$($(name)))

LEVEL_FILES := $(LEVEL_CONFIG) tools/tools.mk

# The mode files source common ones, so every constraint file counts.
SDC_FILES := $(sort $(SDC_FILE) $(wildcard $(SDC_DIR)/*.sdc))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_FILES    := $(VERILOG_FILES) $(SDC_FILES) tools/synth.tcl $(LEVEL_FILES)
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
FLOORPLAN_FILES := $(SCRIPTS_DIR)/floorplan.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
                   $(SCRIPTS_DIR)/scan_swap.tcl $(IO_PLACEMENT_TCL) $(PDN_TCL) $(LEVEL_FILES)

$(eval $(call stage_hash,2_floorplan,$(FLOORPLAN_FILES),$(TOOL_VERSIONS),1_synth))

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.hash | $(RESULTS_DIR)/1_synth.v
	$(call run_pnr,$(SCRIPTS_DIR)/floorplan.tcl,2_floorplan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
GPL_FILES := $(SCRIPTS_DIR)/global_place.tcl $(SCRIPTS_DIR)/scan_stitch.tcl \
             $(SCRIPTS_DIR)/read_libraries.tcl $(SDC_FILES) $(LEVEL_FILES)

$(eval $(call stage_hash,3_1_place_gp,$(GPL_FILES),$(TOOL_VERSIONS),2_floorplan))

$(RESULTS_DIR)/3_1_place_gp.odb: $(RESULTS_DIR)/3_1_place_gp.hash | $(RESULTS_DIR)/2_floorplan.odb
	$(call run_pnr,$(SCRIPTS_DIR)/global_place.tcl,3_1_place_gp)

DPL_FILES := $(SCRIPTS_DIR)/detail_place.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
             $(REPAIR_DESIGN_TCL) $(SDC_FILES) $(LEVEL_FILES)

$(eval $(call stage_hash,3_place,$(DPL_FILES),$(TOOL_VERSIONS),3_1_place_gp))

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.hash | $(RESULTS_DIR)/3_1_place_gp.odb
	$(call run_pnr,$(SCRIPTS_DIR)/detail_place.tcl,3_place)
	python3 scripts/cell_share.py $(RESULTS_DIR)/3_place.v --top $(DESIGN_NAME) \
	  --limit SLVT=$(SLVT_LIMIT_PCT) > $(REPORTS_DIR)/place_vt.txt

# ----------------------------------------------------------------------------
# Timing of each mode
# ----------------------------------------------------------------------------
$(foreach mode,$(MODES),$(eval $(call stage_hash,timing_$(mode),$(SCRIPTS_DIR)/report_modes.tcl \
  $(SCRIPTS_DIR)/read_libraries.tcl $(SDC_FILES) $(LEVEL_FILES),$(TOOL_VERSIONS),3_place)))

# $(call mode_report,MODE)
define mode_report
$(REPORTS_DIR)/3_place_$(1).rpt: $(RESULTS_DIR)/timing_$(1).hash | $(RESULTS_DIR)/3_place.odb
	MODE=$(1) MODE_SDC=$(SDC_DIR)/$(1).sdc TIMING_DB=$(RESULTS_DIR)/3_place.odb TIMING_REPORT=$$@ \
	  $$(call run_pnr,$(SCRIPTS_DIR)/report_modes.tcl,timing_$(1))
	grep -E '^(mode|wns|tns)' $$@
endef

$(foreach mode,$(MODES),$(eval $(call mode_report,$(mode))))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Timing views are written one corner a session, so that no view takes
# another corner's delays.
$(eval $(call stage_hash,abstract,$(SCRIPTS_DIR)/abstract.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
  $(SDC_FILES) $(LEVEL_FILES),$(TOOL_VERSIONS),3_place))

# $(call abstract_view,CORNER,LIBRARIES)
define abstract_view
$(RESULTS_DIR)/$(DESIGN_NAME)_$(1).lib: $(RESULTS_DIR)/abstract.hash | $(RESULTS_DIR)/3_place.odb
	CORNER_NAME=$(1) LIB_FILES="$(2)" \
	  $$(call run_pnr,$(SCRIPTS_DIR)/abstract.tcl,abstract_$(1))
endef

$(eval $(call abstract_view,ss,$(WC_NLDM_LIB_FILES)))
$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/$(DESIGN_NAME)_ss.lib
$(eval $(call abstract_view,tt,$(TC_NLDM_LIB_FILES)))
$(eval $(call abstract_view,ff,$(BC_NLDM_LIB_FILES)))

# ----------------------------------------------------------------------------
# Checks for continuous integration
# ----------------------------------------------------------------------------
CHECK_FILES := $(SCRIPTS_DIR)/check_flow.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
               $(SDC_FILES) $(LEVEL_FILES)

$(eval $(call stage_hash,check_gp,$(CHECK_FILES),$(TOOL_VERSIONS),3_1_place_gp))

# Every mode is checked before the step fails, so one run lists all faults.
$(REPORTS_DIR)/check_gp.rpt: $(RESULTS_DIR)/check_gp.hash | $(RESULTS_DIR)/3_1_place_gp.odb
	rm -f $@.part
	status=0; \
	for mode in $(MODES); do \
	  MODE=$$mode MODE_SDC=$(SDC_DIR)/$$mode.sdc CHECK_DB=$(RESULTS_DIR)/3_1_place_gp.odb \
	    CHECK_REPORT=$@.part $(pnr_command) $(SCRIPTS_DIR)/check_flow.tcl \
	    > $(LOG_DIR)/check_gp_$$mode.log 2>&1 || status=1; \
	done; \
	cat $@.part; \
	exit $$status
	mv $@.part $@

$(eval $(call stage_hash,equiv_gp,$(VERILOG_FILES) $(SCRIPTS_DIR)/write_equiv_netlist.tcl \
  $(LEVEL_FILES),$(call settings,EQUIV_CLOCKS EQUIV_CONSTANTS EQUIV_WALL_S) $(TOOL_VERSIONS),3_1_place_gp))

$(RESULTS_DIR)/equiv_gp.pass: $(RESULTS_DIR)/equiv_gp.hash | $(RESULTS_DIR)/3_1_place_gp.odb
	$(call run_equiv,$(RESULTS_DIR)/3_1_place_gp.odb,$(abspath $(realpath $(RESULTS_DIR))/equiv_gp))
	touch $@

# ----------------------------------------------------------------------------
# Steps of this level
# ----------------------------------------------------------------------------
.PHONY: level-synth level-floorplan level-gpl level-place level-timing level-abstract \
        level-equiv level-ci-flow level-ci-equiv

level-synth:     $(RESULTS_DIR)/1_synth.v
level-floorplan: $(RESULTS_DIR)/2_floorplan.odb
level-gpl:       $(RESULTS_DIR)/3_1_place_gp.odb
level-place:     $(RESULTS_DIR)/3_place.odb
level-timing:    $(foreach mode,$(MODES),$(REPORTS_DIR)/3_place_$(mode).rpt)
level-abstract:  $(foreach corner,ss tt ff,$(RESULTS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
                 $(RESULTS_DIR)/$(DESIGN_NAME).lef
level-ci-flow:   $(REPORTS_DIR)/check_gp.rpt
level-ci-equiv:  $(RESULTS_DIR)/equiv_gp.pass
level-equiv:     level-ci-equiv

endif
