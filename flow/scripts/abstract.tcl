# ============================================================================
# abstract.tcl : LEF and one corner's timing view of a level
# ============================================================================

source $::env(SCRIPTS_DIR)/read_libraries.tcl
read_db $::env(ABSTRACT_DB)
source $::env(SET_RC_TCL)

# A routed layout is timed on its extracted wires and built trees
set routed [expr {$::env(ABSTRACT_WIRES) eq "extracted"}]
if {$routed} {
  set ::clock_tree_built 1
  set spef $::env(LOG_DIR)/abstract_$::env(CORNER_NAME).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef  $spef
}

# The port drivers stay out of the constraints, or their delay would be
# counted into every arc of the view.
set ::port_drivers 0
read_sdc $::env(SDC_FILE)
if {!$routed} {
  estimate_parasitics -placement
}

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$::env(CORNER_NAME) -cell_name $name \
  $::env(RESULTS_DIR)/${name}_$::env(CORNER_NAME).lib

# Clock latency inside the level, port to register, for the top's trees
# to balance the partition's registers against its own. The mean and the
# extremes of the late arrivals at each clock port's registers are listed.
if {$routed} {
  set latency [open $::env(RESULTS_DIR)/${name}_latency_$::env(CORNER_NAME).txt w]
  puts $latency [format "%-12s %6s %8s %8s %8s" port sinks mean min max]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  foreach port [lsort -unique $clock_ports] {
    set times {}
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      if {![get_property $pin is_register_clock]} { continue }
      with_output_to_variable text {report_arrival -digits 3 $pin}
      set late ""
      foreach line [split $text \n] {
        if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $line -> time]} {
          if {$late eq "" || $time > $late} { set late $time }
        }
      }
      if {$late ne ""} { lappend times $late }
    }
    if {![llength $times]} { continue }
    puts $latency [format "%-12s %6d %8.1f %8.1f %8.1f" $port [llength $times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  close $latency
}

# Exact shapes, without bloat: bloated, the shapes along the edges merged
# over the pins. The make rule of the LEF rebuilds the obstructions from it.
# It stays out of the results folder, where the GDS step reads every LEF
# beside the DEF.
if {$::env(CORNER_NAME) eq "ss"} {
  write_abstract_lef -bloat_factor 0 $::env(LOG_DIR)/${name}_exact.lef

  # Die outline in um, for a level whose die is not its rectangle
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set outline [open $::env(LOG_DIR)/${name}_outline.txt w]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    puts -nonewline $outline [format "%.4f %.4f " [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts $outline ""
  close $outline
}
