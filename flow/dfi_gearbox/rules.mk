# ============================================================================
# rules.mk : make rules of the dfi_gearbox top, synthesis to GDS
# ============================================================================

TOP_DESIGN := dfi_gearbox
TOP_RULES  := flow/dfi_gearbox/rules.mk

ifeq ($(LEVEL),)

# ============================================================================
# Entry points
# ============================================================================
# The top runs in a make of its own, with its config.mk and these rules.
TOP_STEPS := synth-top floorplan-top place-top timing-top sram-trial-top cts-top grt-top \
             route-top final-top gds-top timing-final-top image-top abstract-top check-floorplan-top

.PHONY: $(TOP_STEPS)
TOP_LEVEL ?= $(TOP_DESIGN)

$(TOP_STEPS):
	+$(MAKE) --no-print-directory -f $(TOP_RULES) LEVEL=$(TOP_LEVEL) top-$(@:-top=)

else

# ============================================================================
# The top level
# ============================================================================
BUILD_DIR ?= build

# Layouts are built at the default speed grade, DDR5-8000
unexport DFI_GRADE

include tools/tools.mk
include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/route.mk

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

LEVEL_FILES := flow/$(LEVEL)/config.mk $(LEVEL_INCLUDES) $(TOP_RULES) tools/tools.mk
# The mode files source the speed grade's settings
SDC_SOURCES := $(wildcard $(SDC_DIR)/*.sdc) constraints/grade.tcl
VIEW_FILES  := $(PARTITION_LEF) $(PARTITION_LIB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition is a black box by its Liberty view, and the SRAMs by theirs.
SYNTH_FILES    := $(VERILOG_FILES) $(SDC_SOURCES) tools/synth.tcl \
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
PLACE_FILES := $(SCRIPTS_DIR)/top_place.tcl $(SCRIPTS_DIR)/top_scan_stitch.tcl $(SCRIPTS_DIR)/top_spares.tcl \
               $(SCRIPTS_DIR)/read_libraries.tcl $(SDC_FILE) $(SDC_SOURCES) \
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
  $(SCRIPTS_DIR)/read_libraries.tcl $(SDC_SOURCES) $(LEVEL_FILES),$(TOOL_VERSIONS),3_place)))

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
# From here on every session holds all three modes at SS and FF.
ROUTE_FILES := flow/$(LEVEL)/route.mk $(PARTITION_DIR)/$(PARTITION_CELL)_ff.lib $(PARTITION_LATENCY) \
               $(TOP_TRUNK_ROUTING_TCL) $(TOP_ROUTED_REPAIR_TCL)
SCENE_FILES := $(SCRIPTS_DIR)/top_scenes.tcl $(SCRIPTS_DIR)/top_modes.tcl \
               $(SDC_SOURCES) $(VIEW_FILES) $(ROUTE_FILES) $(LEVEL_FILES)

$(eval $(call stage_hash,4_1_cts,$(SCRIPTS_DIR)/top_cts.tcl $(SCENE_FILES),$(TOOL_VERSIONS),3_place))

$(RESULTS_DIR)/4_1_cts.odb: $(RESULTS_DIR)/4_1_cts.hash | $(RESULTS_DIR)/3_place.odb
	$(call run_pnr,$(SCRIPTS_DIR)/top_cts.tcl,4_1_cts)
	grep -E '^cts:' $(LOG_DIR)/4_1_cts.log

$(eval $(call stage_hash,4_cts,$(SCRIPTS_DIR)/top_cts_repair.tcl $(REPAIR_DESIGN_TCL) \
  $(SCENE_FILES),$(TOOL_VERSIONS),4_1_cts))

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.hash | $(RESULTS_DIR)/4_1_cts.odb
	$(call run_pnr,$(SCRIPTS_DIR)/top_cts_repair.tcl,4_cts)
	grep -E '^scene' $(LOG_DIR)/4_cts.log
	python3 scripts/cell_share.py $(RESULTS_DIR)/4_cts.v --top $(DESIGN_NAME) \
	  --limit SLVT=$(SLVT_LIMIT_PCT) > $(REPORTS_DIR)/cts_vt.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing stops the flow on overflow or on a setup miss beyond
# ROUTE_MAX_WNS_LOSS, so that detailed routing starts only from a sound plan.
$(eval $(call stage_hash,5_1_grt,$(SCRIPTS_DIR)/top_global_route.tcl $(SCENE_FILES),$(TOOL_VERSIONS),4_cts))

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/5_1_grt.hash | $(RESULTS_DIR)/4_cts.odb
	$(call run_pnr,$(SCRIPTS_DIR)/top_global_route.tcl,5_1_grt)
	cat $(REPORTS_DIR)/5_1_grt.txt

$(eval $(call stage_hash,5_route,$(SCRIPTS_DIR)/top_detail_route.tcl $(SCENE_FILES),$(TOOL_VERSIONS),5_1_grt))

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.hash | $(RESULTS_DIR)/5_1_grt.odb
	$(call run_pnr,$(SCRIPTS_DIR)/top_detail_route.tcl,5_route)
	grep -E '^scene' $(LOG_DIR)/5_route.log

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
$(eval $(call stage_hash,6_final,$(SCRIPTS_DIR)/top_finish.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
  $(VIEW_FILES) $(ROUTE_FILES) $(LEVEL_FILES),$(TOOL_VERSIONS),5_route))

# The finish step writes the database, the DEF and the netlist together, so
# that a rebuilt layout also remakes what reads the DEF.
$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v &: $(RESULTS_DIR)/6_final.hash | $(RESULTS_DIR)/5_route.odb
	$(call run_pnr,$(SCRIPTS_DIR)/top_finish.tcl,6_final)
	cat $(REPORTS_DIR)/6_final.txt
	python3 scripts/cell_share.py $(RESULTS_DIR)/final.v --top $(DESIGN_NAME) \
	  --limit SLVT=$(SLVT_LIMIT_PCT) > $(REPORTS_DIR)/final_vt.txt
	cat $(REPORTS_DIR)/final_vt.txt


# The technology file names the LEFs from the DEF's folder, or the merged
# GDS would lose its vias with no more than a warning.
$(RESULTS_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(LEVEL_FILES) $(ROUTE_FILES)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $@ --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(RESULTS_DIR)

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/klayout.lyt $(PARTITION_GDS)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/final.def \
	  -rd in_files="$(GDS_FILES) $(PARTITION_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(RESULTS_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	grep -E 'ERROR|WARN' $(LOG_DIR)/6_gds.log | head -20 || true

# ----------------------------------------------------------------------------
# Timing of the routed layout
# ----------------------------------------------------------------------------
# One session for each mode and corner, on extracted wires, as sign-off
# times it, with the partitions by their Liberty views.
TIMING_FINAL_FILES := $(SCRIPTS_DIR)/report_modes.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
                      $(SDC_SOURCES) $(VIEW_FILES) $(ROUTE_FILES) $(LEVEL_FILES)

$(foreach mode,$(MODES),$(foreach corner,ss ff,$(eval $(call stage_hash,timing_final_$(mode)_$(corner), \
  $(TIMING_FINAL_FILES),$(TOOL_VERSIONS),6_final))))

# $(call final_report,MODE,CORNER,LIBRARIES)
define final_report
$(REPORTS_DIR)/final_$(1)_$(2).rpt: $(RESULTS_DIR)/timing_final_$(1)_$(2).hash | $(RESULTS_DIR)/final.odb
	MODE=$(1) CORNER_NAME=$(2) LIB_FILES="$(3)" MODE_SDC=$(SDC_DIR)/$(1).sdc \
	  TIMING_DB=$(RESULTS_DIR)/final.odb TIMING_WIRES=extracted TIMING_REPORT=$$@ \
	  $$(call run_pnr,$(SCRIPTS_DIR)/report_modes.tcl,timing_final_$(1)_$(2))
	sed -n '1,/^$$$$/p' $$@
endef

$(foreach mode,$(MODES),$(eval $(call final_report,$(mode),ss,$(SLOW_LIB_FILES))))
$(foreach mode,$(MODES),$(eval $(call final_report,$(mode),ff,$(FAST_LIB_FILES))))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# One timing view a corner, each in a session of its own, from the high
# mode's SDC without port drivers. The LEF keeps a window open around every
# pin on any edge, and no cover over the notch.
TYPICAL_LIB_FILES := $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_DIR)/$(PARTITION_CELL)_tt.lib
ABSTRACT_COVER_LAYERS ?= $(shell seq -f M%g 1 $(patsubst M%,%,$(MAX_ROUTING_LAYER)))
ABSTRACT_WINDOW_MARGIN ?= 0.2

$(eval $(call stage_hash,abstract,$(SCRIPTS_DIR)/abstract.tcl $(SCRIPTS_DIR)/read_libraries.tcl \
  scripts/abstract_lef.py $(SDC_SOURCES) $(VIEW_FILES) $(ROUTE_FILES) $(LEVEL_FILES) \
  $(PARTITION_DIR)/$(PARTITION_CELL)_tt.lib,$(call settings,ABSTRACT_COVER_LAYERS ABSTRACT_WINDOW_MARGIN) \
  $(TOOL_VERSIONS),6_final))

# $(call top_abstract_view,CORNER,LIBRARIES)
define top_abstract_view
$(RESULTS_DIR)/$(DESIGN_NAME)_$(1).lib: $(RESULTS_DIR)/abstract.hash | $(RESULTS_DIR)/final.odb
	CORNER_NAME=$(1) LIB_FILES="$(2)" ABSTRACT_DB=$(RESULTS_DIR)/final.odb ABSTRACT_WIRES=extracted \
	  $$(call run_pnr,$(SCRIPTS_DIR)/abstract.tcl,abstract_$(1))
endef

$(eval $(call top_abstract_view,ss,$(SLOW_LIB_FILES)))
$(eval $(call top_abstract_view,tt,$(TYPICAL_LIB_FILES)))
$(eval $(call top_abstract_view,ff,$(FAST_LIB_FILES)))

$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/$(DESIGN_NAME)_ss.lib
	python3 scripts/abstract_lef.py $(LOG_DIR)/$(DESIGN_NAME)_exact.lef -o $@ --windows \
	  --routing-layers $(ABSTRACT_COVER_LAYERS) --margin $(ABSTRACT_WINDOW_MARGIN) \
	  --outline $$(cat $(LOG_DIR)/$(DESIGN_NAME)_outline.txt)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
LAYOUT_IMAGE ?= runs/layout_$(DESIGN_NAME).png

$(LAYOUT_IMAGE): $(RESULTS_DIR)/final.def $(SCRIPTS_DIR)/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS_DIR)/final.def IMAGE_FILE=$@ IMAGE_WIDTH=800 \
	  openroad -exit -no_splash $(SCRIPTS_DIR)/layout_image.tcl > $(LOG_DIR)/image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/image.log; exit 1; }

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
.PHONY: top-synth top-floorplan top-place top-timing top-sram-trial top-cts top-grt top-route \
        top-final top-gds top-timing-final top-image top-abstract

top-synth:        $(RESULTS_DIR)/1_synth.v
top-floorplan:    $(RESULTS_DIR)/2_floorplan.odb
top-place:        $(RESULTS_DIR)/3_place.odb
top-timing:       $(foreach mode,$(MODES),$(REPORTS_DIR)/3_place_$(mode).rpt)
top-sram-trial:   $(REPORTS_DIR)/sram_trial.rpt
top-cts:          $(RESULTS_DIR)/4_cts.odb
top-grt:          $(RESULTS_DIR)/5_1_grt.odb
top-route:        $(RESULTS_DIR)/5_route.odb
top-final:        $(RESULTS_DIR)/final.odb
top-gds:          $(RESULTS_DIR)/final.gds
top-timing-final: $(foreach mode,$(MODES),$(foreach corner,ss ff,$(REPORTS_DIR)/final_$(mode)_$(corner).rpt))
top-image:        $(LAYOUT_IMAGE)
top-abstract:     $(foreach corner,ss tt ff,$(RESULTS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
                  $(RESULTS_DIR)/$(DESIGN_NAME).lef

# Floorplan and scan targets, held on the placed top
.PHONY: top-check-floorplan
top-check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level $(DESIGN_NAME) --stage place \
	  --def $(RESULTS_DIR)/3_place.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

endif
