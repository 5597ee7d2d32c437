# ============================================================================
# views.mk : hand-off views of the partition and the top
# ============================================================================

BUILD_DIR   ?= build
VIEWS_DIR   ?= $(BUILD_DIR)/views
VIEWS_RULES := flow/views.mk
# VIEWS_PARTITION=dfi_subchannel_eco hands off release 1.4: the ECO partition
# and the top laid out on it.
VIEWS_PARTITION ?= dfi_subchannel
VIEWS_TOP       ?= dfi_gearbox
VIEW_LEVELS     := $(VIEWS_PARTITION) $(VIEWS_TOP)
# DFI_GRADE=8800 adds the DDR5-8800 grade's constraints beside the default
# grade's, named NAME_8800_MODE_CORNER.sdc, with their own read-back checks
# and manifest; the layout views are the same.
DFI_GRADE       ?= 8000
export DFI_GRADE
GRADE_TAG       := $(if $(filter-out 8000,$(DFI_GRADE)),_$(DFI_GRADE))

ifeq ($(LEVEL),)

# ============================================================================
# Entry points
# ============================================================================
# The flow's own targets run first, so that a clean checkout is built to
# GDS and abstract. Once built, they only sum their input hashes. Each
# level's views are then made in a make of its own, with its config.mk.
.PHONY: views views-check views-flow-partition views-flow-top

views-flow-partition:
	+$(MAKE) --no-print-directory gds abstract DESIGN=$(VIEWS_PARTITION)

views-flow-top: views-flow-partition
	+$(MAKE) --no-print-directory gds-top abstract-top TOP_LEVEL=$(VIEWS_TOP)

views: views-flow-top
	+$(foreach level,$(VIEW_LEVELS),$(MAKE) --no-print-directory -f $(VIEWS_RULES) LEVEL=$(level) \
	  level-views &&) true

views-check: views
	+$(foreach level,$(VIEW_LEVELS),$(MAKE) --no-print-directory -f $(VIEWS_RULES) LEVEL=$(level) \
	  level-views-check &&) true

else

# ============================================================================
# Views of one level
# ============================================================================
SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/route.mk

export RESULTS_DIR := $(BUILD_DIR)/$(LEVEL)
export SCRIPTS_DIR := flow/scripts
export LOG_DIR     := $(VIEWS_DIR)/logs/$(LEVEL)

VIEW_DIR   := $(VIEWS_DIR)/$(LEVEL)
CHECK_DIR  := $(VIEWS_DIR)/checks/$(LEVEL)
VIEW_NAME  := $(VIEW_DIR)/$(DESIGN_NAME)
VIEW_MODES := $(sort $(MODES) capture)
CORNERS    := ss tt ff

$(shell mkdir -p $(VIEW_DIR) $(CHECK_DIR) $(LOG_DIR))

SDC_FILES   := $(sort $(wildcard $(SDC_DIR)/*.sdc) $(SIGNOFF_SDC_DIR)/sdc.tcl constraints/grade.tcl)
LEVEL_FILES := flow/$(LEVEL)/config.mk flow/$(LEVEL)/route.mk $(VIEWS_RULES)

VIEW_FILES := $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v \
              $(foreach corner,$(CORNERS),$(VIEW_NAME)_$(corner).lib) \
              $(VIEW_NAME).spef \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(VIEW_NAME)$(GRADE_TAG)_$(mode)_$(corner).sdc))

# ----------------------------------------------------------------------------
# Copies of the flow's results
# ----------------------------------------------------------------------------
# A GDS older than its DEF is not handed off. The flow leaves one behind
# when a single make rebuilds a routed layout over an earlier one, because
# the DEF has no recipe of its own and the merge does not see it change.
# The next make merges it again.
$(VIEW_NAME).gds: $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.def
	test $< -nt $(RESULTS_DIR)/final.def \
	  || { echo "$< is older than final.def: run make views again"; exit 1; }
	cp $< $@

$(VIEW_NAME).lef: $(RESULTS_DIR)/$(DESIGN_NAME).lef
	cp $< $@

$(VIEW_NAME).v: $(RESULTS_DIR)/final.v
	cp $< $@

$(VIEW_NAME)_%.lib: $(RESULTS_DIR)/$(DESIGN_NAME)_%.lib
	cp $< $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's rules file holds a single extraction corner, so the level gets
# one SPEF, named for no corner.
$(VIEW_NAME).spef: $(RESULTS_DIR)/final.odb $(SCRIPTS_DIR)/view_parasitics.tcl $(RCX_RULES) \
                   $(LEVEL_FILES)
	LIB_FILES="$(SLOW_LIB_FILES)" VIEW_DB=$< VIEW_SPEF=$@ \
	  $(call run_pnr,$(SCRIPTS_DIR)/view_parasitics.tcl,parasitics)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# One SDC a mode and corner, written with its procedures resolved from the
# routed layout at that corner alone, as the flow's final timing reads it.
# The port budgets count from the register nearest the corner's mean clock
# arrival, which is another register at SS than at FF.
#
# A mode's file reads without warnings, but at the top in scan and capture
# it gives one: each partition's three clock pins carry scan_clk there,
# which its Liberty view cannot show as one clock.
ifdef PARTITION_CELL
SDC_WARNINGS_scan    := 1
SDC_WARNINGS_capture := 1
endif

# $(call view_sdc,MODE,CORNER,LIBRARIES)
define view_sdc
$(VIEW_NAME)$(GRADE_TAG)_$(1)_$(2).sdc: $(VIEW_NAME).spef $(SCRIPTS_DIR)/view_constraints.tcl $(SDC_FILES) \
                           $(LEVEL_FILES)
	MODE_SDC=$(SDC_DIR)/$(1).sdc SDC_WARNING_LIMIT=$(or $(SDC_WARNINGS_$(1)),0) LIB_FILES="$(3)" \
	  VIEW_DB=$(RESULTS_DIR)/final.odb VIEW_SPEF=$(VIEW_NAME).spef VIEW_SDC=$$@ \
	  $$(call run_pnr,$(SCRIPTS_DIR)/view_constraints.tcl,constraints$(GRADE_TAG)_$(1)_$(2))
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode),ss,$(SLOW_LIB_FILES))))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode),ff,$(FAST_LIB_FILES))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
$(VIEW_DIR)/manifest$(GRADE_TAG).txt: $(VIEW_FILES)
	{ echo "level       $(DESIGN_NAME)"; \
	  echo "grade       DDR5-$(DFI_GRADE)"; \
	  echo "commit      $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	  echo "extraction  $(RCX_RULES), its only corner"; \
	  $(if $(SRAM_LIB),echo "estimate    the Liberty views carry the $(SRAM_CELL) arcs of its typical-only model";) \
	  echo; \
	  cd $(VIEW_DIR) && sha256sum $(notdir $(VIEW_FILES)); } > $@
	cat $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each check writes its report to a .part file and moves it into place only
# when it passes, so that a failed check runs again.
ifdef PARTITION_CELL
view_libs = $(subst $(PARTITION_DIR)/,$(VIEWS_DIR)/$(notdir $(PARTITION_DIR))/,$(1))
else
view_libs = $(1)
endif

VIEW_LIBS := $(foreach corner,$(CORNERS),$(VIEW_NAME)_$(corner).lib)

#   abstract and Liberty in the router
$(CHECK_DIR)/router.rpt: $(VIEW_NAME).lef $(VIEW_LIBS) $(SCRIPTS_DIR)/view_abstract_check.tcl
	VIEW_LEF=$(VIEW_NAME).lef VIEW_LIBS="$(VIEW_LIBS)" VIEW_REPORT=$@.part \
	  $(call run_pnr,$(SCRIPTS_DIR)/view_abstract_check.tcl,check_router)
	mv $@.part $@
	tail -1 $@

#   Liberty in the timer
$(CHECK_DIR)/liberty.rpt: $(VIEW_LIBS) scripts/view_liberty.tcl
	VIEW_CELL=$(DESIGN_NAME) VIEW_LIBS="$(VIEW_LIBS)" VIEW_REPORT=$@.part \
	  sta -no_splash -threads $(NUM_CORES) -exit scripts/view_liberty.tcl \
	  > $(LOG_DIR)/check_liberty.log 2>&1 || { tail -20 $(LOG_DIR)/check_liberty.log; exit 1; }
	mv $@.part $@
	tail -1 $@

#   routed netlist with its SDC and SPEF, each mode at SS and FF
# $(call timing_check,MODE,CORNER,LIBRARIES)
define timing_check
$(CHECK_DIR)/timing$(GRADE_TAG)_$(1)_$(2).rpt: $(VIEW_NAME).v $(VIEW_NAME)$(GRADE_TAG)_$(1)_$(2).sdc $(VIEW_NAME).spef \
                                  $(filter $(VIEWS_DIR)/%,$(3)) scripts/view_timing.tcl
	VIEW_TOP=$(DESIGN_NAME) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" \
	  VIEW_NETLIST=$(VIEW_NAME).v VIEW_SDC=$(VIEW_NAME)$(GRADE_TAG)_$(1)_$(2).sdc VIEW_SPEF=$(VIEW_NAME).spef \
	  VIEW_REPORT=$$@.part sta -no_splash -threads $(NUM_CORES) -exit scripts/view_timing.tcl \
	  > $(LOG_DIR)/check_timing$(GRADE_TAG)_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/check_timing$(GRADE_TAG)_$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
	tail -1 $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call timing_check,$(mode),ss,$(call view_libs,$(SLOW_LIB_FILES)))))
$(foreach mode,$(VIEW_MODES),$(eval $(call timing_check,$(mode),ff,$(call view_libs,$(FAST_LIB_FILES)))))

CHECK_REPORTS := $(CHECK_DIR)/router.rpt $(CHECK_DIR)/liberty.rpt \
                 $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(CHECK_DIR)/timing$(GRADE_TAG)_$(mode)_$(corner).rpt))

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
.PHONY: level-views level-views-check
level-views:       $(VIEW_DIR)/manifest$(GRADE_TAG).txt
level-views-check: $(CHECK_REPORTS)

endif
