# ==============================================================================
# top_pdn.tcl : dfi_gearbox supply grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid, M7 straps as the top's supply pins
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with GROUND

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.800 -offset 2.000
# One M6 pair along the PHY band, between its rows and the partitions: fed
# from every M7 strap that crosses it, it feeds the band's rails through the
# M5 straps that stand in the gaps of the partitions' south pin rows.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) \
  -offset $::env(PDN_BAND_M6_OFFSET) -number_of_straps 2

# Over the strip a second M6 pair stands midway between each two of the
# core's, from the partitions' north edge to the die's. The SRAMs draw most
# of the top's current, and the M7 straps, 10.8 um apart, miss most of
# them, so their current runs along M6 from the nearest M7 strap to their M5
# straps. With the core's pairs alone the drop at the SRAMs was 1.31% of
# 0.63 V at DDR5-8800 (run 40); the strip's pairs halve that M6 path.
# (A macro grid's M6 would cut the core's straps at each SRAM instead.)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) \
  -offset $::env(PDN_STRIP_M6_OFFSET) -number_of_straps $::env(PDN_STRIP_M6_STRAPS)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default M6 to M7 cuts stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Write-FIFO SRAMs
# ------------------------------------------------------------------------------

# Upright, the SRAM rails run east to west on M4, and M5 straps of their own
# cross them at a fine pitch, since the core grid's alone left the SRAMs
# short of the top's drop share. Turned R90 the rails run north to south,
# alongside M5, so the M6 straps join them instead.
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells $::env(SRAM_CELL) \
  -orient {R0 R180 MX MY} -halo $::env(SRAM_HALO)
add_pdn_stripe -grid sram_upright -layer M5 -width $::env(PDN_SRAM_M5_WIDTH) -spacing 0.168 \
  -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.600
add_pdn_connect -grid sram_upright -layers {M4 M5}
add_pdn_connect -grid sram_upright -layers {M5 M6}

define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $::env(SRAM_CELL) \
  -orient {R90 R270 MXR90 MYR90} -halo $::env(SRAM_HALO)
add_pdn_connect -grid sram_turned -layers {M4 M6}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::env(PARTITION_CELL) \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
