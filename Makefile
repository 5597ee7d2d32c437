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
LEVEL_STEPS := synth floorplan gpl place timing cts grt route final gds timing-final timing-start image \
               abstract equiv ci-flow ci-equiv check-floorplan

.PHONY: $(LEVEL_STEPS) ci clean-level
$(LEVEL_STEPS):
	+$(MAKE) --no-print-directory LEVEL=$(DESIGN) level-$@

ci: ci-flow ci-equiv

# ----------------------------------------------------------------------------
# Test suite of every landing
# ----------------------------------------------------------------------------
.PHONY: test
test:
	bash scripts/ci_test.sh

# ----------------------------------------------------------------------------
# Every level to GDS, the sign-off command and the project's own checks
# ----------------------------------------------------------------------------
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

clean-level:
	rm -rf $(BUILD_DIR)/$(DESIGN)

-include flow/dfi_gearbox/rules.mk
include flow/views.mk

else

# ============================================================================
# One level
# ============================================================================
# Layouts are built at the default speed grade, DDR5-8000; a grade is a
# setting of the views, the sign-off and the own checks of the same layout.
unexport DFI_GRADE

LEVEL_CONFIG ?= flow/$(LEVEL)/config.mk
ROUTE_CONFIG ?= flow/$(LEVEL)/route.mk
include $(LEVEL_CONFIG)
-include $(ROUTE_CONFIG)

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

LEVEL_FILES := $(LEVEL_CONFIG) $(LEVEL_INCLUDES) tools/tools.mk

# The mode files source common ones, so every constraint file counts.
SDC_FILES := $(sort $(SDC_FILE) $(wildcard $(SDC_DIR)/*.sdc) $(SDC_EXTRA_FILES) constraints/grade.tcl)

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
# Clock tree
# ----------------------------------------------------------------------------
# From here on every session holds all modes at SS and FF.
SCENE_FILES := $(SCRIPTS_DIR)/read_corners.tcl $(SCRIPTS_DIR)/read_modes.tcl $(SDC_FILES) \
               $(LEVEL_FILES) $(ROUTE_CONFIG)

$(eval $(call stage_hash,4_1_cts,$(SCRIPTS_DIR)/clock_tree.tcl $(CLOCK_TREE_TCL) $(SCENE_FILES), \
  $(TOOL_VERSIONS),3_place))

$(RESULTS_DIR)/4_1_cts.odb: $(RESULTS_DIR)/4_1_cts.hash | $(RESULTS_DIR)/3_place.odb
	$(call run_pnr,$(SCRIPTS_DIR)/clock_tree.tcl,4_1_cts)
	grep -E '^balance' $(LOG_DIR)/4_1_cts.log

$(eval $(call stage_hash,4_cts,$(SCRIPTS_DIR)/repair_after_cts.tcl $(REPAIR_DESIGN_TCL) \
  $(SCENE_FILES),$(TOOL_VERSIONS),4_1_cts))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.hash | $(RESULTS_DIR)/4_1_cts.odb
	$(call run_pnr,$(SCRIPTS_DIR)/repair_after_cts.tcl,4_cts)
	grep -E '^scene' $(LOG_DIR)/4_cts.log
	python3 scripts/cell_share.py $(RESULTS_DIR)/4_cts.v --top $(DESIGN_NAME) \
	  --limit SLVT=$(SLVT_LIMIT_PCT) > $(REPORTS_DIR)/cts_vt.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing stops the flow on overflow or on a setup miss beyond
# ROUTE_MAX_WNS_LOSS, so that detailed routing starts only from a sound plan.
$(eval $(call stage_hash,5_1_grt,$(SCRIPTS_DIR)/global_route.tcl $(SCENE_FILES),$(TOOL_VERSIONS),4_cts))

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/5_1_grt.hash | $(RESULTS_DIR)/4_cts.odb
	$(call run_pnr,$(SCRIPTS_DIR)/global_route.tcl,5_1_grt)
	cat $(REPORTS_DIR)/5_1_grt.txt

ifeq ($(ECO_START),)
$(eval $(call stage_hash,5_route,$(SCRIPTS_DIR)/detail_route.tcl $(REPAIR_ROUTED_TCL) $(SCENE_FILES), \
  $(TOOL_VERSIONS),5_1_grt))

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.hash | $(RESULTS_DIR)/5_1_grt.odb
	$(call run_pnr,$(SCRIPTS_DIR)/detail_route.tcl,5_route)
	grep -E '^scene' $(LOG_DIR)/5_route.log
else
# An ECO level starts from another level's routed database, which its own
# make builds first. The start's stage hash stands for its content.
$(eval $(call stage_hash,5_route,$(SCRIPTS_DIR)/eco_hold.tcl $(SCRIPTS_DIR)/eco_modes.tcl $(ECO_REPAIR_TCL) $(SCENE_FILES) \
  $(ECO_START)/5_route.hash,$(call settings,ECO_HOLD_MARGIN ECO_HOLD_MODES) $(TOOL_VERSIONS)))

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.hash | $(ECO_START)/5_route.odb
	$(call run_pnr,$(SCRIPTS_DIR)/eco_hold.tcl,5_route)
	grep -E '^(scene|eco)' $(LOG_DIR)/5_route.log
endif

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
$(eval $(call stage_hash,6_final,$(SCRIPTS_DIR)/finish.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
  $(CHECK_ROUTED_TCL) $(LEVEL_FILES) $(ROUTE_CONFIG),$(TOOL_VERSIONS),5_route))

# The finish step writes the database, the DEF and the netlist together, so
# that a rebuilt layout also remakes what reads the DEF.
$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v &: $(RESULTS_DIR)/6_final.hash | $(RESULTS_DIR)/5_route.odb
	$(call run_pnr,$(SCRIPTS_DIR)/finish.tcl,6_final)
	cat $(REPORTS_DIR)/6_final.txt
	python3 scripts/cell_share.py $(RESULTS_DIR)/final.v --top $(DESIGN_NAME) \
	  --limit SLVT=$(SLVT_LIMIT_PCT) > $(REPORTS_DIR)/final_vt.txt
	cat $(REPORTS_DIR)/final_vt.txt


# The technology file names the LEFs from the DEF's folder, or the merged
# GDS would lose its vias with no more than a warning.
$(RESULTS_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(LEVEL_FILES)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(RESULTS_DIR)

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	grep -E 'ERROR|WARN' $(LOG_DIR)/6_gds.log | head -20 || true

# OpenROAD draws the picture, from the DEF, since it cannot read the database
LAYOUT_IMAGE ?= runs/layout_$(DESIGN_NAME).png

$(LAYOUT_IMAGE): $(RESULTS_DIR)/final.def $(SCRIPTS_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/final.def IMAGE_WIDTH=800 IMAGE_FILE=$@ \
	  openroad -exit -no_splash -threads $(NUM_CORES) $(SCRIPTS_DIR)/layout_image.tcl \
	  > $(LOG_DIR)/6_image.log 2>&1 || { tail -20 $(LOG_DIR)/6_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing of the routed layout
# ----------------------------------------------------------------------------
# One session for each mode and corner, on extracted wires, as sign-off
# times it.
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call stage_hash,timing_final_$(mode)_$(corner), \
  $(SCRIPTS_DIR)/report_modes.tcl $(SCRIPTS_DIR)/read_libraries.tcl $(SDC_FILES) $(LEVEL_FILES) \
  $(ROUTE_CONFIG),$(TOOL_VERSIONS),6_final))))

# $(call final_report,MODE,CORNER,LIBRARIES)
define final_report
$(REPORTS_DIR)/final_$(1)_$(2).rpt: $(RESULTS_DIR)/timing_final_$(1)_$(2).hash | $(RESULTS_DIR)/final.odb
	MODE=$(1) CORNER_NAME=$(2) LIB_FILES="$(3)" MODE_SDC=$(SDC_DIR)/$(1).sdc \
	  TIMING_DB=$(RESULTS_DIR)/final.odb TIMING_WIRES=extracted TIMING_REPORT=$$@ \
	  $$(call run_pnr,$(SCRIPTS_DIR)/report_modes.tcl,timing_final_$(1)_$(2))
	sed -n '1,/^$$$$/p' $$@
endef

$(foreach mode,$(MODES),$(eval $(call final_report,$(mode),ss,$(WC_NLDM_LIB_FILES))))
$(foreach mode,$(MODES),$(eval $(call final_report,$(mode),ff,$(BC_NLDM_LIB_FILES))))

# An ECO level also times its start under its own constraints, for the
# record of what the ECO changed.
ifneq ($(ECO_START),)
$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call stage_hash,timing_start_$(mode)_$(corner), \
  $(SCRIPTS_DIR)/report_modes.tcl $(SCRIPTS_DIR)/read_libraries.tcl $(SDC_FILES) $(LEVEL_FILES) \
  $(ROUTE_CONFIG),$(TOOL_VERSIONS),5_route))))

# $(call start_report,MODE,CORNER,LIBRARIES)
define start_report
$(REPORTS_DIR)/start_$(1)_$(2).rpt: $(RESULTS_DIR)/timing_start_$(1)_$(2).hash | $(ECO_START)/final.odb
	MODE=$(1) CORNER_NAME=$(2) LIB_FILES="$(3)" MODE_SDC=$(SDC_DIR)/$(1).sdc \
	  TIMING_DB=$(ECO_START)/final.odb TIMING_WIRES=extracted TIMING_REPORT=$$@ \
	  $$(call run_pnr,$(SCRIPTS_DIR)/report_modes.tcl,timing_start_$(1)_$(2))
	sed -n '1,/^$$$$/p' $$@
endef

$(foreach mode,$(MODES),$(eval $(call start_report,$(mode),ss,$(WC_NLDM_LIB_FILES))))
$(foreach mode,$(MODES),$(eval $(call start_report,$(mode),ff,$(BC_NLDM_LIB_FILES))))
endif

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Timing views are written one corner a session, so that no view takes
# another corner's delays. They come from the routed layout, or from the
# placement with ABSTRACT_SOURCE=3_place for an early start at the top.
ABSTRACT_SOURCE ?= final
ifeq ($(ABSTRACT_SOURCE),final)
ABSTRACT_UPSTREAM := 6_final
ABSTRACT_FILES    := $(ROUTE_CONFIG)
ABSTRACT_WIRES    := extracted
else
ABSTRACT_UPSTREAM := $(ABSTRACT_SOURCE)
ABSTRACT_FILES    :=
ABSTRACT_WIRES    := placement
endif

$(eval $(call stage_hash,abstract,$(SCRIPTS_DIR)/abstract.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
  scripts/abstract_lef.py $(SDC_FILES) $(LEVEL_FILES) $(ABSTRACT_FILES),$(ABSTRACT_SOURCE) \
  $(call settings,ABSTRACT_COVER_LAYERS ABSTRACT_BAND_MARGIN ABSTRACT_BAND_CUTS) $(TOOL_VERSIONS),$(ABSTRACT_UPSTREAM)))

# $(call abstract_view,CORNER,LIBRARIES)
define abstract_view
$(RESULTS_DIR)/$(DESIGN_NAME)_$(1).lib: $(RESULTS_DIR)/abstract.hash | $(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb
	CORNER_NAME=$(1) LIB_FILES="$(2)" ABSTRACT_DB=$(RESULTS_DIR)/$(ABSTRACT_SOURCE).odb \
	  ABSTRACT_WIRES=$(ABSTRACT_WIRES) \
	  $$(call run_pnr,$(SCRIPTS_DIR)/abstract.tcl,abstract_$(1))
endef

$(eval $(call abstract_view,ss,$(WC_NLDM_LIB_FILES)))
# The LEF's obstructions: a cover on every routing layer but in the pin
# bands, where the exact shapes stand less those joined to a pin.
ABSTRACT_COVER_LAYERS ?= $(shell seq -f M%g 1 $(patsubst M%,%,$(MAX_ROUTING_LAYER)))
ABSTRACT_BAND_MARGIN  ?= 0.1
# The cuts next to the pin layers are covered over the bands, so that the
# next level reaches each pin on its own layer. The top's router had put a
# V4 onto the top end of M5 pins, 30 nm from the partition's own V4 below
# it, where the rule asks for 33 nm (run 34).
ABSTRACT_BAND_CUTS    ?= V3 V4 V5
$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/$(DESIGN_NAME)_ss.lib
	python3 scripts/abstract_lef.py $(LOG_DIR)/$(DESIGN_NAME)_exact.lef -o $@ \
	  --routing-layers $(ABSTRACT_COVER_LAYERS) --margin $(ABSTRACT_BAND_MARGIN) \
	  --band-cuts $(ABSTRACT_BAND_CUTS)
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
.PHONY: level-synth level-floorplan level-gpl level-place level-timing level-cts level-grt \
        level-route level-final level-gds level-timing-final level-timing-start level-image level-abstract \
        level-equiv \
        level-ci-flow level-ci-equiv

level-synth:     $(RESULTS_DIR)/1_synth.v
level-floorplan: $(RESULTS_DIR)/2_floorplan.odb
level-gpl:       $(RESULTS_DIR)/3_1_place_gp.odb
level-place:     $(RESULTS_DIR)/3_place.odb
level-timing:    $(foreach mode,$(MODES),$(REPORTS_DIR)/3_place_$(mode).rpt)
level-cts:       $(RESULTS_DIR)/4_cts.odb
level-grt:       $(RESULTS_DIR)/5_1_grt.odb
level-route:     $(RESULTS_DIR)/5_route.odb
level-final:     $(RESULTS_DIR)/final.odb
level-gds:       $(RESULTS_DIR)/final.gds
level-image:     $(LAYOUT_IMAGE)
level-timing-final: $(foreach mode,$(MODES),$(foreach corner,ss ff,$(REPORTS_DIR)/final_$(mode)_$(corner).rpt))
level-timing-start: $(foreach mode,$(MODES),$(foreach corner,ss ff,$(REPORTS_DIR)/start_$(mode)_$(corner).rpt))
level-abstract:  $(foreach corner,ss tt ff,$(RESULTS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
                 $(RESULTS_DIR)/$(DESIGN_NAME).lef
level-ci-flow:   $(REPORTS_DIR)/check_gp.rpt

# Floorplan and scan targets, held on the database that CI places
.PHONY: level-check-floorplan
level-check-floorplan: $(RESULTS_DIR)/3_1_place_gp.odb
	python3 scripts/check_floorplan.py --level $(DESIGN_NAME) --stage place \
	  --def $(RESULTS_DIR)/3_1_place_gp.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

level-ci-equiv:  $(RESULTS_DIR)/equiv_gp.pass
level-equiv:     level-ci-equiv

endif
