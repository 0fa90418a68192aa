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

# The repair merges the ties of standard cells again but leaves one on each
# constant SRAM pin, 214 per SRAM and 11,000 um2 in all (run hold_r2). Runs
# of neighbouring pins along each pin edge share one tie up to the kit's
# fanout limit. Each shared tie and its net are dont_touch, since the later
# repairs split them again otherwise (run hold_r12).
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tie_span [expr {round($sram_tie_span * $dbu)}]
set srams [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set shared 0
set held   {}
foreach sram $srams {
    set tied [dict create]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        set master [[$driver getInst] getMaster]
        if {[$master getName] ni [list $spare_tie_high $spare_tie_low]} {
            continue
        }
        set box [$iterm getBBox]
        dict lappend tied [$master getName] [list [$box xCenter] $iterm $driver]
    }
    dict for {master pins} $tied {
        set group {}
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x iterm driver
            if {[llength $group] > 0 && ([llength $group] == $sram_tie_fanout
                    || $x - [lindex $group 0 0] > $tie_span)} {
                set group {}
            }
            if {[llength $group] == 0} {
                set group [list $pin]
                continue
            }
            set net [[lindex $group 0 1] getNet]
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old_net
            lappend group $pin
            lappend held $net [[lindex $group 0 2] getInst]
            incr shared
        }
    }
}
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}
puts "Tie cells: $shared SRAM ties merged into their neighbours"

# ===========================================================================
# Capture registers
# ===========================================================================

# DOUT is valid 7.55 ns after the SRAM clock at the slow corner, so the
# registers that capture it are held to a strip along the SRAM's pin edge,
# just outside its halo.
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
# Lane pairs
# ===========================================================================

# Lane pairs 0 to 3 stand in the channel in front of the SRAM pair that they
# read, between its two capture strips, with their transport registers.
# Lane pair 4 takes the current row and stands at the channel centre, below
# the gap into the arm. A band along the north side of the channel stays
# free of regions, for the configuration sets, whose active set reaches
# every pair, and for the write path to the SRAMs. Only registers and gates
# carry a lane's name, so
# each pair also takes the logic whose fan-out reaches its registers alone.
proc lane_pair_registers {pair} {
    set prefixes [list "g_lane_pair\[$pair\]."]
    if {$pair < 4} {
        lappend prefixes "u_line_buffer.g_pair\[$pair\].high_transport" "u_line_buffer.g_pair\[$pair\].low_transport"
    } else {
        lappend prefixes "u_line_buffer.current_e4"
    }
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

# Logic cells in the fan-in of the given registers' data and enable pins,
# up to the first register, SRAM or port
proc fan_in_logic {registers} {
    set found   [dict create]
    set pending {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D GATE}} {
                lappend pending [$iterm getNet]
            }
        }
    }
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $found $inst] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
                continue
            }
            dict set found $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# A logic cell that more than one pair needs stays free.
set lane_owner [dict create]
foreach pair {0 1 2 3 4} {
    set registers [lane_pair_registers $pair]
    if {[llength $registers] == 0} {
        stage_fail "no register of lane pair $pair found"
    }
    set lane_members($pair) $registers
    foreach inst [fan_in_logic $registers] {
        if {[dict exists $lane_owner $inst] && [dict get $lane_owner $inst] != $pair} {
            dict set lane_owner $inst shared
        } else {
            dict set lane_owner $inst $pair
        }
    }
}
dict for {inst pair} $lane_owner {
    if {$pair ne "shared"} {
        lappend lane_members($pair) $inst
    }
}

set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_pair\[(\d)\]\.u_(high|low)} [string map {\\ {}} [$inst getName]] -> pair side]} {
        dict set srams $pair $side [$inst getBBox]
    }
}

set halo         [expr {round($halo_long_edge * $dbu)}]
set depth        [expr {round(($capture_strip_depth + $lane_strip_gap) * $dbu)}]
set centre_half  [expr {round($lane_centre_width * $dbu / 2)}]
set gap_west     [[dict get $srams 1 high] xMax]
set gap_east     [[dict get $srams 2 high] xMin]
set centre_x     [expr {($gap_west + $gap_east) / 2}]
set channel_low  [expr {[[dict get $srams 0 high] yMax] + $halo + $depth}]
set channel_high [expr {[[dict get $srams 0 low] yMin] - $halo - $depth - round($shared_band * $dbu)}]

set lane_boxes [dict create 4 [list [expr {$centre_x - $centre_half}] [expr {$centre_x + $centre_half}]]]
foreach pair {0 1 2 3} {
    set west [[dict get $srams $pair high] xMin]
    set east [[dict get $srams $pair high] xMax]
    if {$pair == 1} {
        set east [expr {min($east, $centre_x - $centre_half)}]
    } elseif {$pair == 2} {
        set west [expr {max($west, $centre_x + $centre_half)}]
    }
    dict set lane_boxes $pair [list $west $east]
}

dict for {pair span} $lane_boxes {
    lassign $span west east
    set members $lane_members($pair)
    set region [odb::dbRegion_create $block "lane_pair_$pair"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west $channel_low $east $channel_high
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "Lane pair %d: %d cells in x %.1f to %.1f, y %.1f to %.1f um" $pair [llength $members] \
        [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] \
        [expr {$channel_low / double($dbu)}] [expr {$channel_high / double($dbu)}]]
}

# ===========================================================================
# Placement
# ===========================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

save_stage 3_gpl
