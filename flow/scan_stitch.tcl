# ===========================================================================
# scan_stitch.tcl
# Eight balanced scan chains, stitched by location
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

load_stage 3_gpl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc micron {value} {
    return [expr {$value / double($::dbu)}]
}

# ===========================================================================
# Regions
# ===========================================================================

# The SRAM rows block Metal1 to Metal4, so a chain may cross the north row
# only through the gap between pairs 1 and 2. Registers are toured in three
# regions: the channel west of the gap, the gap and the arm, and the channel
# east of the gap. The one long link, from the top of the arm back to the
# channel, runs through the gap too.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
    }
}
set north_bottom [lindex [lsort -real -index 1 $sram_boxes] end 1]
set north_row    [lsearch -all -inline -real -index 1 $sram_boxes $north_bottom]
set north_row    [lsort -real -index 0 $north_row]
if {[llength $north_row] != 4} {
    stage_fail "north SRAM row has [llength $north_row] macros, expected 4"
}
set gap_west   [lindex $north_row 1 2]
set gap_east   [lindex $north_row 2 0]
set gap_centre [expr {($gap_west + $gap_east) / 2.0}]

# ===========================================================================
# Registers
# ===========================================================================

set scan_cells [dict values [dict create {*}$scan_cell_map]]
set registers  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_cells} {
        lappend registers $inst
    }
}
if {[llength $registers] < $scan_chain_count} {
    stage_fail "[llength $registers] scan registers for $scan_chain_count chains"
}

# A synchronizer's first stage has a constant D and its clear from a port,
# perhaps through buffers. It goes right before its second stage, so that
# its output reaches no other register and no chain ends on it.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_constant {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "" && [llength [signal_inputs $driver]] == 0}]
}

proc from_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "" || [llength [signal_inputs $driver]] != 1} {
            return 0
        }
        set net [[lindex [signal_inputs $driver] 0] getNet]
    }
    return 0
}

set second_of [dict create]
foreach inst $registers {
    set data  [[$inst findITerm D] getNet]
    set clear [[$inst findITerm RESET_B] getNet]
    if {![is_constant $data] || ![from_port $clear]} {
        continue
    }
    set output [[$inst findITerm Q] getNet]
    set loads  {}
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend loads [$iterm getInst]
            }
        }
    }
    if {[llength $loads] != 1} {
        stage_fail "synchronizer stage [$inst getName] drives [llength $loads] registers"
    }
    dict set second_of [$inst getName] [lindex $loads 0]
}
puts "Scan: [llength $registers] registers, [dict size $second_of] synchronizer first stages"

# ===========================================================================
# Tour
# ===========================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Columns of one bin width, alternately up and down
proc snake_columns {items} {
    set order {}
    set keyed {}
    foreach item $items {
        lassign [lindex $item 1] x y
        set column [expr {int($x / $::scan_stitch_bin)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key [lindex $item 0]]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# Strips of one bin height, alternately east and west, from the bottom
proc snake_strips {items} {
    set order {}
    set keyed {}
    foreach item $items {
        lassign [lindex $item 1] x y
        set strip [expr {int($y / $::scan_stitch_bin)}]
        set key [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $key [lindex $item 0]]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

set channel_west {}
set channel_east {}
set arm          {}
foreach inst $registers {
    if {[dict exists $second_of [$inst getName]]} {
        continue
    }
    set point [centre $inst]
    lassign $point x y
    if {$y >= $north_bottom} {
        lappend arm [list $inst $point]
    } elseif {$x < $gap_centre} {
        lappend channel_west [list $inst $point]
    } else {
        lappend channel_east [list $inst $point]
    }
}
# The registers of one clock branch are stitched together, so that a link
# crosses from one gated branch to another only where the tour leaves a
# branch, since such links took most of the scan hold buffers (run hold_r2).
# The tour visits the branches by their centres. The configuration sets go
# staging, shadow, active, the order in which the clock tree steps them
# ahead, so that each link between them launches after it captures.
set set_rank [dict create]
foreach name {staging shadow active} rank {0 1 2} {
    set gate [$block findInst [format $config_gate_pattern $name]]
    if {$gate eq "NULL"} {
        stage_fail "no clock gate of the $name set"
    }
    dict set set_rank [[[$gate findITerm GCLK] getNet] getName] $rank
}

proc branch_of {inst} {
    set net [[[$inst findITerm CLK] getNet] getName]
    return [expr {[dict exists $::set_rank $net] ? "configuration" : $net}]
}

proc by_branch {items snake} {
    set members [dict create]
    foreach item $items {
        dict lappend members [branch_of [lindex $item 0]] $item
    }
    set centres {}
    dict for {branch list} $members {
        set xs [lmap item $list {lindex $item 1 0}]
        set ys [lmap item $list {lindex $item 1 1}]
        lappend centres [list $branch [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    }
    set order {}
    foreach branch [$snake $centres] {
        set list [dict get $members $branch]
        if {$branch ne "configuration"} {
            lappend order {*}[$snake $list]
            continue
        }
        foreach rank {0 1 2} {
            set ranked {}
            foreach item $list {
                set net [[[[lindex $item 0] findITerm CLK] getNet] getName]
                if {[dict get $::set_rank $net] == $rank} {
                    lappend ranked $item
                }
            }
            lappend order {*}[$snake $ranked]
        }
    }
    return $order
}

set tour [concat [by_branch $channel_west snake_columns] [by_branch $arm snake_strips] \
                 [by_branch $channel_east snake_columns]]
puts "Scan: [llength [lsort -unique [lmap inst $tour {branch_of $inst}]]] clock branches in the tour"

# First stages join the tour in front of their second stage.
foreach name [dict keys $second_of] {
    set second [dict get $second_of $name]
    set index  [lsearch -exact $tour $second]
    set tour   [linsert $tour $index [$block findInst $name]]
}

# ===========================================================================
# Chains
# ===========================================================================

# The tour is cut into chains whose lengths differ by one at most. A cut
# between a first and a second stage moves the register before them behind
# the pair.
set total [llength $tour]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
    set end    [expr {$start + $length - 1}]
    set last   [lindex $tour $end]
    if {[dict exists $second_of [$last getName]]} {
        set before [lindex $tour [expr {$end - 1}]]
        set tour   [lreplace $tour [expr {$end - 1}] [expr {$end + 1}] $last [lindex $tour [expr {$end + 1}]] $before]
    }
    lappend chains [lrange $tour $start $end]
    set start [expr {$end + 1}]
}

# A chain ends on a register without a reset. The function reset, which the
# self-test hold asserts, would otherwise reach a scan output through a
# clear arc, which the timer does not trace. Where the cut falls on a
# register with one, the nearest register of the chain without a reset
# moves behind it.
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    return [expr {$pin ne "NULL" && ![is_constant [$pin getNet]]}]
}

set moved 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set last    [lindex $members end]
    if {![has_reset $last]} {
        continue
    }
    lassign [centre $last] last_x last_y
    set best          -1
    set best_distance 0.0
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set inst [lindex $members $index]
        if {[has_reset $inst]} {
            continue
        }
        lassign [centre $inst] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best          $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        stage_fail "chain $chain has no register without a reset to end on"
    }
    set end     [lindex $members $best]
    set members [concat [lreplace $members $best $best] [list $end]]
    lset chains $chain $members
    incr moved
    puts [format "Scan: chain %d ends on %s, %.1f um from %s" $chain [$end getName] $best_distance [$last getName]]
}
puts "Scan: $moved chain ends moved off registers with a reset"

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        stage_fail "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# A tie cell left without a load is removed with its net.
proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {$driver ne "" && [llength [signal_inputs $driver]] == 0} {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# The scan output ports are tied low in the RTL. Their port buffer, or a new
# one, takes the chain's last register as input.
proc drive_port {name source} {
    set net    [port_net $name]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[get_property [get_lib_cells [[$driver getMaster] getName]] is_buffer]} {
            set buffer $driver
        } else {
            $iterm disconnect
        }
    }
    if {$buffer eq ""} {
        set master [[ord::get_db] findMaster $::scan_port_buffer]
        set buffer [odb::dbInst_create [ord::get_db_block] $master "${name}_scan_buffer"]
        [$buffer findITerm X] connect $net
        set pin [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $source
            drop_if_unread $old
        }
    }
}

# The chain file names registers as the netlist does, without the escapes
# of the database: one line a chain, its index, then the registers from
# scan input to scan output.
set report [open [file join $layout_dir scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set source  [port_net "$scan_in_port\[$chain\]"]
    foreach inst $members {
        set pin [$inst findITerm SCD]
        set old [$pin getNet]
        if {$old ne "NULL"} {
            $pin disconnect
            drop_if_unread $old
        }
        $pin connect $source
        set source [output_net $inst]
    }
    drive_port "$scan_out_port\[$chain\]" $source
    puts $report [join [concat $chain [lmap inst $members {string map {\\ {}} [$inst getName]}]]]
    puts "Chain $chain: [llength $members] registers"
}
close $report

save_stage 3_scan
