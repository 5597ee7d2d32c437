# ============================================================================
# ports.sdc : dfi_subchannel port drivers, loads and budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Set port_drivers to 0 before reading this file to leave them out. The
# partition's timing views are written without them, because the driving
# cell would be counted into every arc of the views.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 5 [all_outputs]
}

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

# The budgets follow from the top's and from the floorplan. The DFI side
# talks to top registers in the strip above the partition, the write FIFO
# words come from the turned SRAMs straight above their lane slices, and the
# PHY-edge ports run straight on to top ports that have 35% of the period.
#
#   ports          outside the partition                        in      out
#   dfi_* in       top flop clock-to-output, 110 ps derated,
#                  and 60 ps of top wire                         200 ps
#   dfi_* out      60 ps of top wire, up to 150 ps of top
#                  logic, 40 ps setup                                    300 ps
#   wrfifo_data    SRAM clock-to-output, 240 ps derated, and
#                  60 ps of top wire                             300 ps
#   wrfifo_pop     140 ps of top wire to five SRAMs and the
#                  read pointer, 150 ps increment, 55 ps setup           400 ps
#   phy_*          the top's PHY-edge budget                     35%     35%
#   ring_*         the top's ring budget                         50%     50%
#   scan, test     the top's scan budget, on scan_clk            40%     40%
#
# The cycle left inside carries the 100 ps skew between the partition and
# the top's registers and SRAMs, and the uncertainty. Delays and wires do not
# scale with the period, so LOW keeps the same figures. In the scan mode every
# port has 40% of the partition's scan_clk.

# Port delays count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

proc set_port_budget {clock input output patterns} {
    set outside [at_mean_arrival $clock]
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $input $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $output $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set dfi_ports    {dfi_address_* dfi_cs_* dfi_wrdata_* dfi_rddata* dfi_ratio_low dfi_restart dfi_ready dfi_idle}
set wrfifo_ports {wrfifo_data wrfifo_pop}
set phy_ports    {phy_ca_* phy_cs_* phy_wrdata* phy_rddata*}
set ring_ports   {ring_in_* ring_out_*}

# Input and output delays in ps
if {$mode eq "scan"} {
    set scan_budget      [lrepeat 2 [expr {0.40 * $::clock_period(scan_clk)}]]
    set dfi_budget       $scan_budget
    set wrfifo_budget    $scan_budget
    set phy_budget       $scan_budget
    set ring_budget      $scan_budget
} else {
    set dfi_budget       {200 300}
    set wrfifo_budget    {300 400}
    set phy_budget       [lrepeat 2 [expr {0.35 * $::clock_period($phy_clock)}]]
    set ring_budget      [lrepeat 2 [expr {0.50 * $::clock_period($ring_clock)}]]
}

# ----------------------------------------------------------------------------
# DFI side, write FIFO and PHY edge
# ----------------------------------------------------------------------------

set_port_budget $dfi_clock {*}$dfi_budget $dfi_ports
set_port_budget $phy_clock {*}$wrfifo_budget $wrfifo_ports
set_port_budget $phy_clock {*}$phy_budget $phy_ports

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------

set_port_budget $ring_clock {*}$ring_budget $ring_ports

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

if {$mode eq "scan"} {
    set_port_budget scan_clk {*}$scan_budget {scan_in* scan_out* scan_en}
} else {
    # scan_clk is virtual here, so the delays need no reference pin
    set_input_delay  -clock scan_clk -max 4000 [get_ports {scan_in* scan_en}]
    set_input_delay  -clock scan_clk -min 0    [get_ports {scan_in* scan_en}]
    set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
    set_output_delay -clock scan_clk -min 0    [get_ports scan_out*]
}
