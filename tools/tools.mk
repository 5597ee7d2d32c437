# ============================================================================
# tools.mk : tool commands and recipes of the flow
# ============================================================================

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL   ?= poppy

# Versions go into every stage's input hash
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1) \
                 $(shell $(PNR_TOOL) --version 2>/dev/null | head -1) \
                 $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)

empty     :=
space     := $(empty) $(empty)
comma     := ,
join_list  = $(subst $(space),$(comma)$(space),$(strip $(1)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synth,LOG)
# gatesyn turns a constraint command that fails into a warning (SDC-002) and
# goes on, so a file that cannot be read, or a clock left undefined, stops
# the rule here.
SDC_READ_FAULTS = SDC-002.*(couldn.t read|can.t read|no such |nothing is named|must name)
run_synth = $(SYNTH_TOOL) tools/synth.tcl > $(LOG_DIR)/$(1).log 2>&1 \
              || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
            ! grep -E '$(SDC_READ_FAULTS)' $(LOG_DIR)/$(1).log \
              || { echo "constraints not read in full, see $(LOG_DIR)/$(1).log"; exit 1; }; \
            grep -E 'FLOW-04[0-2]|PROOF-001' $(LOG_DIR)/$(1).log || true

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Steps that need commands or options of the tool's own
export REPAIR_DESIGN_TCL = tools/repair_design.tcl
export CLOCK_TREE_TCL    = tools/clock_tree.tcl
export REPAIR_ROUTED_TCL = tools/repair_routed.tcl
export CHECK_ROUTED_TCL  = tools/check_routed.tcl

pnr_command = $(PNR_TOOL) -exit -no_splash -threads $(NUM_CORES)

# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(pnr_command) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through a link,
# so it runs in the resolved folder with its inputs one level below.
# $(call run_equiv,DATABASE,FOLDER)
define run_equiv
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SYNTH_LIB_FILES)) \
	  $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port $(SCAN_OUT) \
	  -o $(2)/in/reference.v $(VERILOG_FILES) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	EQUIV_DB=$(1) EQUIV_NETLIST=$(2)/in/netlist.v \
	  $(call run_pnr,$(SCRIPTS_DIR)/write_equiv_netlist.tcl,equiv_netlist)
	cp -r $(RESULTS_DIR)/1_synth_stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(call join_list,$(SYNTH_LIB_FILES))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call join_list,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(EQUIV_CONSTANTS)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(2)/job.yaml
	cd $(2) && rc=0 && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || rc=$$?; } && echo $$rc > exit_code
	tail -5 $(2)/run.log
	test "$$(cat $(2)/exit_code)" = 0
endef
