# ===========================================================================
# detail_place.tcl
# Port buffers, electrical repair and legal placement
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

load_stage 3_spare
read_constraints

# ===========================================================================
# Port buffers and repair
# ===========================================================================

estimate_parasitics -placement

# The scan enable is held by case analysis in the functional constraints,
# so its tree is only built when the repair is told to buffer such ports.
# The margins leave room for the clock tree and for the routed wires.
buffer_ports
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# ===========================================================================
# Input diodes
# ===========================================================================

# The block's abstract will carry no antenna figures, so a long wire of the
# parent into one of its inputs could break the antenna rule unseen. Each
# input gets a diode beside its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set inst [odb::dbInst_create $block $diode "${name}_antenna"]
    [$inst findITerm A] connect [$bterm getNet]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [$pin xMin] [$pin yMin]
    $inst setPlacementStatus PLACED
}
global_connect

# ===========================================================================
# Legal placement
# ===========================================================================

detailed_placement
improve_placement

# Legalization and the improvement pass move cells, which lengthens some
# wires into the SRAM pins past their slew limit. A second repair mends
# those before the cells are legalized again.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# The improvement pass moves a spare flop, which has a clock pin alone, and
# took one 131 um from every sink of the ungated clock (run
# layout_release_2_4_r1). A flop left beyond the flop reach of every sink of
# the ungated clock goes back beside the nearest one and is legalized
# there.
set clock_sinks {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match $spare_prefix* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend clock_sinks [$iterm getBBox]
    }
}
set reach    [expr {$spare_flop_reach * [$block getDbUnitsPerMicron]}]
set returned 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {![string match $spare_prefix* [$inst getName]] || $clock eq "NULL"} {
        continue
    }
    set pin [$clock getBBox]
    set nearest {}
    foreach box $clock_sinks {
        set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance [$box xCenter] [$box yCenter]]
        }
    }
    if {$nearest ne "" && [lindex $nearest 0] > $reach} {
        $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
        incr returned
    }
}
puts "Spare cells: $returned flops returned beside a sink of the ungated clock"
if {$returned > 0} {
    detailed_placement
}
check_placement

# ===========================================================================
# Spare cells
# ===========================================================================

# The spare gates and ties stay where they were legalized, so that the
# later stages fill and route around them. The database calls this status
# FIRM and the DEF FIXED. The flops stay placed for the tree builder.
set fixed 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "Spare cells: $fixed gates and ties fixed"

save_stage 4_dpl
