# ===========================================================================
# eco.tcl
# Repair of the last violations on the routed database
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read, so they follow the parasitics. Read
# the other way round, the input register's hold read 0.047 ns better here
# than at sign-off (run hold_r5).
load_corner_stage 6_route
dict for {corner scale} $corner_capacitance {
    read_spef -corner $corner [file join $layout_dir 6_route_$corner.spef]
}
read_tree_constraints

set block [ord::get_db_block]

open_report 7_eco.rpt
note_timing routed
note_clock routed

# ===========================================================================
# Misses
# ===========================================================================

# The margins cover the difference between this extraction and the
# sign-off timing's own.
set setup_miss [expr {[worst_slack -max] < $eco_setup_margin}]
set hold_miss  [expr {[worst_slack -min] < $eco_hold_margin}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]

# Antenna pins and split nets that the read-back of the routed DEF found
set findings {}
set stream [open [file join $layout_dir 6_route_read_back.txt]]
foreach line [split [read $stream] \n] {
    if {[llength $line] > 0} {
        lappend findings $line
    }
}
close $stream

# A routed database that keeps the margins is passed on as it is.
if {!$setup_miss && !$hold_miss && $electrical == 0 && [llength $findings] == 0} {
    note "eco      nothing to repair"
    close_report
    save_stage 7_eco
    exit
}

# ===========================================================================
# Repair
# ===========================================================================

# Each instance's master and place, and each net's pins, before the edits
proc layout_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
        dict set nets [$net getName] $pins
    }
    return [list $cells $nets]
}

remove_fillers
lassign [layout_state] cells_before nets_before

global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {$setup_miss} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]

# Each antenna pin of the read-back gets a diode beside it, and each split
# net is routed anew.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set split_nets   {}
set diodes       0
foreach finding $findings {
    lassign $finding kind net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stage_fail "the read-back names net $net_name, which the database lacks"
    }
    if {$kind eq "split"} {
        lappend split_nets $net_name
        continue
    }
    set box {}
    foreach iterm [$net getITerms] {
        set name [string cat [string map {\\ {}} [[$iterm getInst] getName]] / [[$iterm getMTerm] getName]]
        if {$name eq [string map {\\ {}} $pin_name]} {
            set box [$iterm getBBox]
        }
    }
    if {$box eq ""} {
        stage_fail "net $net_name has no pin $pin_name"
    }
    set diode [odb::dbInst_create $block $diode_master read_back_diode_$diodes]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
note "eco      read-back: $diodes antenna diodes, [llength $split_nets] split nets routed anew"

# Cells that the repair left as they were are locked, so that legalizing
# moves only the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net whose pins changed or moved loses its wires and is routed anew.
lassign [layout_state] cells_after nets_after
set touched [dict create]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name $split_nets {
    dict set touched $name 1
}
if {[llength $split_nets] > 0 && [info commands route_split_nets] ne ""} {
    route_split_nets $split_nets
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "eco      [dict size $touched] nets routed anew"

global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $layout_dir 7_eco_drc.rpt] -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

filler_placement $fill_cells
global_connect
check_placement

note "eco      router violations [detailed_route_num_drvs]"
note "eco      antenna violations [check_antennas]"
close_report
save_stage 7_eco
