# ============================================================================
# abstract.tcl : LEF and one corner's timing view of a level
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The port drivers stay out of the constraints, or their delay would be
# counted into every arc of the view.
set ::port_drivers 0
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(CORNER_NAME) -cell_name $name \
  $::env(RESULTS_DIR)/${name}_$::env(CORNER_NAME).lib

if {$::env(CORNER_NAME) eq "ss"} {
  write_abstract_lef $::env(RESULTS_DIR)/$name.lef
}
