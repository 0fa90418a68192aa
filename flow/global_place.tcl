# ===========================================================================
# global_place.tcl
# Timing-driven global placement
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

load_stage 2_pdn
read_constraints

# ===========================================================================
# Tie cells
# ===========================================================================

# Every constant input gets a tie cell of its own, so that no tie net is
# buffered across the die.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# ===========================================================================
# Capture registers
# ===========================================================================

# DOUT is valid 7.55 ns after the SRAM clock at the slow corner, so the
# registers that capture it are held to a strip along the SRAM's pin edge,
# just outside its halo.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set scan_cells [dict values [dict create {*}$scan_cell_map]]

foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set captures {}
    set pin_y    {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pin_y [[$iterm getBBox] yMin]
        }
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_cells} {
                lappend captures [$load getInst]
            }
        }
    }
    if {[llength $captures] == 0} {
        continue
    }

    set box    [$sram getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set halo   [expr {round($halo_long_edge * $dbu)}]
    set depth  [expr {round($capture_strip_depth * $dbu)}]
    if {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] > $centre} {
        set strip_low  [expr {[$box yMax] + $halo}]
        set strip_high [expr {$strip_low + $depth}]
    } else {
        set strip_high [expr {[$box yMin] - $halo}]
        set strip_low  [expr {$strip_high - $depth}]
    }

    set region [odb::dbRegion_create $block "capture_[$sram getName]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $strip_low [$box xMax] $strip_high
    foreach inst $captures {
        $region addInst $inst
    }
    puts "Capture strip of [$sram getName]: [llength $captures] registers"
}

# ===========================================================================
# Placement
# ===========================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage 3_gpl
