# ============================================================================
# write_sdf.tcl : SDF of one routed level from its SPEF
# ============================================================================

set level   $::env(SDF_LEVEL)
set netlist $::env(SDF_NETLIST)
set spef    $::env(SDF_SPEF)
set out     $::env(SDF_OUT)

foreach file [concat $::env(SDF_LIBS) [list $netlist $spef]] {
    if {![file readable $file]} {
        puts "FAIL sdf/$level (missing $file)"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# At the top the partition links to its own Liberty view, which gives its
# pins their load. Its cell entries are taken out of the SDF below.
foreach lib $::env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
if {[catch {link_design $level} message]} {
    puts "FAIL sdf/$level (link: $message)"
    exit 1
}

set black_boxes 0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[get_lib_cells -quiet */$ref] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $ref]} {
        incr black_boxes
    }
}

# ----------------------------------------------------------------------------
# Ports and parasitics
# ----------------------------------------------------------------------------

# Driven and loaded as the constraints of both levels do
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
read_spef $spef

# Drivers without parasitics, less tie cells and drivers of unloaded nets.
# A name that is neither pin nor port, or a port without a net, counts.
with_output_to_variable detail {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $detail \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            incr unannotated
            continue
        }
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr unannotated
    }
}

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

write_sdf -digits 3 -no_timestamp $out.raw

# The partition's cell entries in the top's file would time it a second
# time as a shell, so they are removed. Its own file keeps its wires, which
# stand in a CELL of the same type with no instance. A CELL block ends where
# its parentheses balance.
#
# The simulator places a wire at a cell's input pin only, so the top's wires
# into its own output pins and into a partition's pins are removed. Their
# count and the longest of each kind are logged.
set input  [open $out.raw r]
set output [open $out w]
set block  {}
set depth  0
set removed 0
array set wires     {output 0 partition 0}
array set wire_ps   {output 0.0 partition 0.0}
while {[gets $input line] >= 0} {
    if {$level eq "dfi_gearbox"
        && [regexp {^\s*\(INTERCONNECT \S+ (u_subchannel\d/)?[^/\s]+ \(([^)]*)\)} $line -> partition triple]} {
        set kind [expr {$partition eq "" ? "output" : "partition"}]
        incr wires($kind)
        set wire_ps($kind) [expr {max($wire_ps($kind), [lindex [split $triple :] end])}]
        continue
    }
    if {![llength $block] && [string trim $line] ne "(CELL"} {
        puts $output $line
        continue
    }
    lappend block $line
    incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
    if {$depth == 0} {
        set text [join $block]
        if {[string match {*(CELLTYPE "dfi_subchannel")*} $text] && [regexp {\(INSTANCE [^)]} $text]} {
            incr removed
        } else {
            puts $output [join $block \n]
        }
        set block {}
    }
}
close $input
close $output
file delete $out.raw

set problems {}
if {$black_boxes} {
    lappend problems "$black_boxes black boxes"
}
if {$unannotated} {
    lappend problems "$unannotated drivers unannotated"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set line "$verdict sdf/$level [file size $out] bytes"
if {$level eq "dfi_gearbox"} {
    append line ", removed: $removed partition entries,\
        $wires(output) wires to output pins (at most [format %.1f $wire_ps(output)] ps),\
        $wires(partition) wires to partition pins (at most [format %.1f $wire_ps(partition)] ps)"
}
if {[llength $problems]} {
    append line " ([join $problems {, }])"
}
puts $line
exit [expr {$verdict ne "PASS"}]
