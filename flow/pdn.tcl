# ===========================================================================
# pdn.tcl
# Power grid: Metal1 rails, Metal5 and TopMetal1 straps
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

load_stage 1_scan

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================

# The TopMetal1 straps are the block's supply pins. Rails join them through
# via stacks, which leaves Metal2 to Metal4 free between the straps.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer -starts_with POWER
add_pdn_stripe  -grid core_grid -layer $rail_layer      -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers [list $rail_layer $top_strap_layer]

# ===========================================================================
# SRAM grids
# ===========================================================================

# Metal5 straps run east-west across each SRAM and cross its Metal4 supply
# pins. The VDD! pins are stubs of 47 um at the pin edge, so the first VDD
# strap is counted from that edge: from the bottom in R0 (north row) and
# from the top in MX (south row).
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] \
    / double([[ord::get_db_block] getDefUnits])}]
set straps_over_sram [expr {int(($sram_height - $sram_strap_offset - $sram_strap_width) / $sram_strap_pitch)}]
set mirrored_offset  [expr {$sram_height + 2 * $sram_strap_halo - $sram_strap_offset \
    - $sram_strap_width - $straps_over_sram * $sram_strap_pitch}]

foreach {orient offset} [list R0 $sram_strap_offset MX $mirrored_offset] {
    define_pdn_grid -name sram_grid_$orient -macro -cells $sram_master -orient $orient \
        -halo $sram_strap_halo -grid_over_boundary -starts_with POWER
    add_pdn_stripe  -grid sram_grid_$orient -layer $sram_strap_layer -width $sram_strap_width \
        -pitch $sram_strap_pitch -offset $offset
    add_pdn_connect -grid sram_grid_$orient -layers [list $sram_pin_layer $sram_strap_layer]
    add_pdn_connect -grid sram_grid_$orient -layers [list $sram_strap_layer $top_strap_layer]
}

pdngen

# ===========================================================================
# Checks
# ===========================================================================

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        stage_fail "power grid of $net: $message"
    }
}

save_stage 2_pdn
