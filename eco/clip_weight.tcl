# ===========================================================================
# clip_weight.tcl
# Clipped high-gain code edit on the routed release 1.1 database
# ===========================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

read_corner_libraries
read_db $::env(ECO_START)
read_tree_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

open_report 6_route.rpt

# ===========================================================================
# Start state
# ===========================================================================

# Master and place of every cell, fill apart
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0} {
            continue
        }
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Fill cells by master and place
proc fill_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $::fill_cells $master] >= 0} {
            dict set places [list $master {*}[$inst getLocation]] [$inst getName]
        }
    }
    return $places
}

set cells_before [cell_places]
set fill_before  [fill_places]
note [format "start    %d cells, %d fill cells" [dict size $cells_before] [dict size $fill_before]]

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ===========================================================================
# Netlist edit
# ===========================================================================

set added   {}
set touched [dict create]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        stage_fail "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        stage_fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc add_cell {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        stage_fail "cannot create $name ($master)"
    }
    lappend ::added $inst
    return $inst
}

# New names end in a plain number, not an index in brackets, which the
# netlist and parasitics writers would take as a bus bit.
proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        stage_fail "cannot create net $name"
    }
    dict set ::touched $name 1
    return $net
}

# Connects the pins of a cell, given as pin and net pairs
proc join_pins {inst args} {
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
        dict set ::touched [$net getName] 1
    }
}

# Takes a pin off its net and puts it on another
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# Place at which a new cell starts, the centre of the given cells
set targets [dict create]
proc set_target {inst cells} {
    set xs {}
    set ys {}
    foreach cell $cells {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    dict set ::targets [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# High-gain code register of bit i of a lane. Lane pairs 0 to 3 read the
# transport register of their SRAM pair, and pair 4 the current row.
proc code_register {pair column bit} {
    if {$pair < 4} {
        return "u_line_buffer.g_pair\[$pair\].high_transport\[[expr {12 * $column + $bit}]\]\$_DFF_P_"
    }
    return "u_line_buffer.current_e4\[[expr {24 * $column + $bit}]\]\$_DFF_P_"
}

# A lane's E5 registers stand on both sides of an SRAM row in some lanes.
# The loads of the clip flag are therefore split into groups, taken in
# order of height, that span at most clip_group_span in x plus y and hold
# at most clip_group_size loads. Each group gets a buffer of its own.
set clip_group_span 300000
set clip_group_size 8

proc load_groups {loads} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [[lindex $a 0] getLocation] 1] - [lindex [[lindex $b 0] getLocation] 1]}
    }}} $loads]
    set groups {}
    set group {}
    foreach load $sorted {
        if {[llength $group] > 0} {
            lassign [[lindex $group 0 0] getLocation] x0 y0
            lassign [[lindex $load 0] getLocation] x y
            if {abs($x - $x0) + abs($y - $y0) > $::clip_group_span || [llength $group] >= $::clip_group_size} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    lappend groups $group
    return $groups
}

foreach pair {0 1 2 3 4} {
    foreach column {0 1} {
        set lane "g_lane_pair\[$pair\].g_lane\[$column\].u_lane"

        # New cells and nets take the lane's name as the database holds it,
        # with its brackets escaped, so that the netlist, DEF and parasitics
        # writers all keep them as one name.
        set prefix [string range [[find_inst "$lane.u_blend_gate.u_cell"] getName] 0 end-[string length ".u_blend_gate.u_cell"]]

        # Clip flag, H = 4095, beside the code registers
        set code_cells {}
        set code {}
        for {set bit 0} {$bit < 12} {incr bit} {
            set register [find_inst [code_register $pair $column $bit]]
            lappend code_cells $register
            lappend code [pin_net $register Q]
        }
        set nand_nets {}
        set nand_cells {}
        for {set group 0} {$group < 3} {incr group} {
            set inst [add_cell sg13g2_nand4_1 "$prefix.u_clip_nand_$group"]
            set net  [add_net "$prefix.clip_nand_$group"]
            set bits [list [expr {4 * $group}] [expr {4 * $group + 3}]]
            lassign [lrange $code {*}$bits] a b c d
            join_pins $inst A $a B $b C $c D $d Y $net
            set_target $inst [lrange $code_cells {*}$bits]
            lappend nand_nets $net
        }
        set root [add_cell sg13g2_nor3_1 "$prefix.u_clip_root"]
        set flag [add_net "$prefix.clip_root"]
        lassign $nand_nets a b c
        join_pins $root A $a B $b C $c Y $flag
        set_target $root $code_cells

        # The groups can lie up to a millimetre apart, so a strong buffer
        # drives the flag to them.
        set driver [add_cell sg13g2_buf_8 "$prefix.u_clip"]
        set clip   [add_net "$prefix.clip"]
        join_pins $driver A $flag X $clip
        set_target $driver $code_cells

        # Loads: the E5 register of each H' bit, the blend gate and the
        # E5 bypass register, with the pin that the new gate takes over
        set loads {}
        for {set bit 0} {$bit < 12} {incr bit} {
            lappend loads [list [find_inst "$lane.high_sample_e5\[$bit\]\$_DFF_P_"] D "clip_high_$bit"]
        }
        lappend loads [list [find_inst "$lane.u_blend_gate.u_cell"] GATE clip_enable]
        lappend loads [list [find_inst "$lane.bypass_e5\$_DFF_P_"] D clip_bypass]

        set number 0
        foreach group [load_groups $loads] {
            set buffer [add_cell sg13g2_buf_2 "$prefix.u_clip_buffer_$number"]
            set local  [add_net "$prefix.clip_buffer_$number"]
            join_pins $buffer A $clip X $local
            set_target $buffer [lmap load $group {lindex $load 0}]
            incr number

            foreach load $group {
                lassign $load cell pin name
                set old [pin_net $cell $pin]
                set net [add_net "$prefix.$name"]
                if {$name eq "clip_bypass"} {
                    # No bypass for a clipped sample
                    set inst [add_cell sg13g2_nor2b_1 "$prefix.u_$name"]
                    join_pins $inst A $local B_N $old Y $net
                } else {
                    # H' at full scale, and the blend gate open, for a
                    # clipped sample
                    set inst [add_cell sg13g2_or2_1 "$prefix.u_$name"]
                    join_pins $inst A $old B $local X $net
                }
                move_pin $cell $pin $net
                set_target $inst [list $cell]
            }
        }
    }
}

note [format "edit     %d cells added, %d nets with new pins" [llength $added] [dict size $touched]]

# ===========================================================================
# Placement
# ===========================================================================

# Each new cell starts at its target, and the new cells are the only
# movable cells while the placer legalizes.
remove_fillers

set new_cells [dict create]
foreach inst $added {
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set new_cells [$inst getName] 1
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Distance of each new cell from its target
set far 0
foreach inst $added {
    lassign [dict get $targets [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > 20.0} {
        incr far
        note [format "place    %s %.1f um from its target" [$inst getName] $distance]
    }
}
note "place    $far new cells more than 20 um from their targets"

# Fill goes back in, and a fill cell that stands where one of its master
# stood before takes that one's name.
filler_placement -prefix ECO_FILL_ $fill_cells
set fill_after [fill_places]
set renamed 0
dict for {place name} $fill_after {
    if {[dict exists $fill_before $place]} {
        [$block findInst $name] rename [dict get $fill_before $place]
        incr renamed
    }
}
note [format "place    fill %d before, %d after, %d in their old places" \
    [dict size $fill_before] [dict size $fill_after] $renamed]

global_connect
check_placement

# Cells of the start that moved or changed master
set moved 0
dict for {name state} [cell_places] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $state} {
        incr moved
        note "place    moved or changed: $name"
    }
}
if {$moved > 0} {
    stage_fail "$moved cells of the start moved or changed master"
}

# ===========================================================================
# Routing
# ===========================================================================

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note [format "route    %d nets routed anew" [dict size $touched]]

global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $layout_dir 6_route_drc.rpt] -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

save_stage 6_route

set router_violations  [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file [file join $layout_dir 6_route_antenna.rpt]]
note "route    router violations $router_violations"
note "route    antenna violations $antenna_violations"
close_report
if {$router_violations > 0 || $antenna_violations > 0} {
    stage_fail "the ECO left $router_violations router and $antenna_violations antenna violations"
}
