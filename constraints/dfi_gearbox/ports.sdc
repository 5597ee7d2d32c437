# ============================================================================
# ports.sdc : dfi_gearbox port drivers, loads and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Set port_drivers to 0 before reading this file to leave them out, as for
# timing views, where the driving cell would be counted into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_outputs]
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Share of the capturing or launching clock's period left outside the block
if {$mode eq "scan"} {
    array set port_share {dfi 0.40  phy 0.40  ring 0.40  scan 0.40}
} else {
    array set port_share {dfi 0.40  phy 0.35  ring 0.50  scan 0.40}
}

proc set_port_budget {clock share patterns} {
    set budget  [expr {$share * $::clock_period($clock)}]
    set outside [at_mean_arrival $clock]
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# ----------------------------------------------------------------------------
# DFI and PHY, per subchannel
# ----------------------------------------------------------------------------

foreach channel {0 1 2 3} {
    set_port_budget $dfi_clock $port_share(dfi) "dfi${channel}_*"
    set_port_budget [lindex $phy_clocks $channel] $port_share(phy) "phy${channel}_*"
}

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set_port_budget $ring_clock $port_share(ring) {ring_in_* ring_out_*}

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

set_port_budget scan_clk $port_share(scan) {scan_in* scan_out* scan_en test_mode}
