# ===========================================================================
# spare_cells.tcl
# Spare cell groups for metal-only changes
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

load_stage 3_scan

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc micron {value} {
    return [expr {$value / double($::dbu)}]
}

# ===========================================================================
# Registers by region
# ===========================================================================

# The spares come after the chains are stitched, so the scan registers are
# exactly the registers of the design.
set scan_cells [dict values [dict create {*}$scan_cell_map]]
set registers  {}
set unplanned  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} {
        continue
    }
    set name   [string map {\\ {}} [$inst getName]]
    set region ""
    foreach {candidate patterns} $spare_regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set region $candidate
                break
            }
        }
        if {$region ne ""} {
            break
        }
    }
    if {$region eq ""} {
        lappend unplanned $name
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [micron [$box xCenter]] [micron [$box yCenter]] $region]
}
if {[llength $unplanned] > 0} {
    stage_fail "[llength $unplanned] registers in no spare region, such as [lindex $unplanned 0]"
}

# ===========================================================================
# Cover
# ===========================================================================

# Each register is a candidate centre, and reaches the registers within
# the reach of it.
set count [llength $registers]
array set bins {}
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $registers $index] x y
    lappend bins([expr {int($x / $spare_reach)}],[expr {int($y / $spare_reach)}]) $index
}
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $registers $index] x y
    set column [expr {int($x / $spare_reach)}]
    set row    [expr {int($y / $spare_reach)}]
    set near   {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set bin [expr {$column + $dx}],[expr {$row + $dy}]
            if {![info exists bins($bin)]} {
                continue
            }
            foreach other $bins($bin) {
                lassign [lindex $registers $other] ox oy
                if {hypot($ox - $x, $oy - $y) <= $spare_reach} {
                    lappend near $other
                }
            }
        }
    }
    set reach($index)   $near
    set gain($index)    [llength $near]
    set covered($index) 0
}

proc reaches {centre index} {
    lassign [lindex $::registers $centre] cx cy
    lassign [lindex $::registers $index] x y
    return [expr {hypot($cx - $x, $cy - $y) <= $::spare_reach}]
}

# Registers that few candidates reach are settled first. The next group
# goes to the uncovered register with the fewest candidates, at the
# candidate that reaches the most registers still uncovered.
set left    $count
set centres {}
while {$left > 0} {
    set hardest -1
    for {set index 0} {$index < $count} {incr index} {
        if {!$covered($index) && ($hardest < 0 || [llength $reach($index)] < [llength $reach($hardest)])} {
            set hardest $index
        }
    }
    set best -1
    foreach candidate $reach($hardest) {
        if {$best < 0 || $gain($candidate) > $gain($best)} {
            set best $candidate
        }
    }
    lappend centres $best
    foreach index $reach($best) {
        if {$covered($index)} {
            continue
        }
        set covered($index) 1
        incr left -1
        foreach other $reach($index) {
            incr gain($other) -1
        }
    }
}
set first_cover [llength $centres]

# Groups that the others make redundant are dropped, the latest first.
proc drop_redundant {centres} {
    global reach reached
    array unset reached
    foreach centre $centres {
        foreach index $reach($centre) {
            incr reached($index)
        }
    }
    set kept {}
    foreach centre [lreverse $centres] {
        set needed 0
        foreach index $reach($centre) {
            if {$reached($index) == 1} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $centre
        } else {
            foreach index $reach($centre) {
                incr reached($index) -1
            }
        }
    }
    return [lreverse $kept]
}
set centres [drop_redundant $centres]
set pruned  [llength $centres]

# Two groups whose own registers, reached by no other group, one centre
# can reach are merged into that centre. Pairs farther apart than four
# reaches cannot merge.
set merged 1
while {$merged} {
    set merged 0
    set total  [llength $centres]
    for {set first 0} {$first < $total && !$merged} {incr first} {
        set a [lindex $centres $first]
        lassign [lindex $registers $a] ax ay
        for {set second [expr {$first + 1}]} {$second < $total && !$merged} {incr second} {
            set b [lindex $centres $second]
            lassign [lindex $registers $b] bx by
            if {hypot($ax - $bx, $ay - $by) > 4 * $spare_reach} {
                continue
            }
            set own {}
            foreach index [lsort -unique -integer [concat $reach($a) $reach($b)]] {
                if {$reached($index) - [reaches $a $index] - [reaches $b $index] == 0} {
                    lappend own $index
                }
            }
            if {[llength $own] == 0} {
                continue
            }
            foreach candidate $reach([lindex $own 0]) {
                set all 1
                foreach index $own {
                    if {![reaches $candidate $index]} {
                        set all 0
                        break
                    }
                }
                if {$all} {
                    set centres [lreplace [lreplace $centres $second $second] $first $first $candidate]
                    set centres [drop_redundant $centres]
                    set merged 1
                    break
                }
            }
        }
    }
}
puts "Spare cover: $first_cover groups at a reach of $spare_reach um, $pruned after dropping\
    redundant ones, [llength $centres] after merging pairs"

# ===========================================================================
# Plan by region
# ===========================================================================

# A group belongs to the region of the register at its centre. A region
# with fewer groups than its plan gets more, each at its own register
# farthest from every group.
set planned [dict create]
set members [dict create]
for {set index 0} {$index < $count} {incr index} {
    dict lappend members [lindex $registers $index 2] $index
}
dict for {region indices} $members {
    dict set planned $region [expr {int(ceil([llength $indices] / double($spare_registers)))}]
}

proc nearest_centre {index centres} {
    lassign [lindex $::registers $index] x y
    set nearest 1e9
    foreach centre $centres {
        lassign [lindex $::registers $centre] cx cy
        set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    return $nearest
}

set groups [dict create]
set added  0
foreach centre $centres {
    dict lappend groups [lindex $registers $centre 2] $centre
}
dict for {region indices} $members {
    set own [expr {[dict exists $groups $region] ? [dict get $groups $region] : {}}]
    while {[llength $own] < [dict get $planned $region]} {
        set farthest -1
        set distance -1
        foreach index $indices {
            set nearest [nearest_centre $index $centres]
            if {$nearest > $distance} {
                set distance $nearest
                set farthest $index
            }
        }
        lappend own $farthest
        lappend centres $farthest
        incr added
    }
    dict set groups $region $own
}

# ===========================================================================
# Groups
# ===========================================================================

# Every cell of a group but the flop starts at the centre, and
# legalization spreads them. A cell that starts inside a placement region
# joins that region, because the legalizer keeps other cells out of it.
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

# A flop on the ungated clock draws power in every cycle, and its clock
# wire more the farther it runs. A group holds a flop only where a register
# or clock gate of the ungated clock stands within the flop reach of its
# centre. The flop starts beside that sink, so that it joins a leaf net of
# the tree with a short wire.
set clock_net [[$block findBTerm clk] getNet]
set ungated   {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend ungated [list [micron [$box xCenter]] [micron [$box yCenter]]]
    }
}

proc nearest_ungated {x y} {
    set nearest  {}
    set distance $::spare_flop_reach
    foreach sink $::ungated {
        set here [expr {hypot([lindex $sink 0] - $x, [lindex $sink 1] - $y)}]
        if {$here <= $distance} {
            set nearest  $sink
            set distance $here
        }
    }
    return $nearest
}

set plan [open [file join $layout_dir spare_groups.txt] w]
puts $plan "# group, centre x and y (um), region, flop"
set total_cells 0
set total_flops 0

foreach {region patterns} $spare_regions {
    if {![dict exists $groups $region]} {
        continue
    }
    set number 0
    foreach centre [dict get $groups $region] {
        lassign [lindex $registers $centre] x y
        set group    "$spare_prefix${region}_$number"
        set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        set cells    {}
        set high     {}
        set low      {}

        set sink  [nearest_ungated $x $y]
        set flop  [expr {[llength $sink] > 0}]
        set kinds [expr {$flop ? [concat $spare_gates $spare_flops] : $spare_gates}]
        incr total_flops $flop
        foreach {kind master} $kinds {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$kind]
            if {[dict exists $spare_flops $kind]} {
                $inst setLocation {*}[lmap value $sink {expr {round($value * $dbu)}}]
            } else {
                $inst setLocation {*}$location
            }
            $inst setPlacementStatus PLACED
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect $clock_net }
                    RESET_B { lappend high $iterm }
                    default { lappend low $iterm }
                }
            }
        }

        # The reset pins and then the other inputs fill the tie cells in
        # turn, the first one a tie-high. A net may not take the name of
        # its tie cell, because the parasitics would then name its inner
        # nodes like pins of that cell.
        set inputs [concat $high $low]
        for {set tie 0} {$tie * $spare_tie_fanout < [llength $inputs]} {incr tie} {
            set master [expr {$tie == 0 ? $spare_tie_high : $spare_tie_low}]
            set inst   [odb::dbInst_create $block [$db findMaster $master] ${group}_tie$tie]
            set net    [odb::dbNet_create $block ${group}_tie${tie}_net]
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            set first [expr {$tie * $spare_tie_fanout}]
            foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend cells $inst
        }

        # The gates and ties are kept out of repair. The flop stays free,
        # because the tree builder must connect its clock pin.
        foreach inst $cells {
            set cell_fence [region_at {*}[$inst getLocation]]
            if {$cell_fence ne "NULL"} {
                $cell_fence addInst $inst
            }
            if {[$inst findITerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
        }

        puts $plan [format "%-28s %9.2f %9.2f %-14s %d" $group $x $y $region $flop]
        incr total_cells [llength $cells]
        incr number
    }
}
close $plan
global_connect

dict for {region indices} $members {
    puts [format "Spare region %-14s %5d registers, %2d groups, %d planned" $region [llength $indices] \
        [llength [dict get $groups $region]] [dict get $planned $region]]
}
puts "Spare cells: [llength $centres] groups, $added of them added to meet the plan, $total_flops with a flop,\
    $total_cells cells with their ties"

save_stage 3_spare
