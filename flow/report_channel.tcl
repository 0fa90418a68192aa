# ===========================================================================
# report_channel.tcl
# Global-route congestion in front of the SRAM pin edges
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

read_db [file join $layout_dir 6_grt.odb]

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDefUnits]
set grid   [$block getGCellGrid]
set xs     [$grid getGridX]
set ys     [$grid getGridY]
set report [open [file join $layout_dir 6_grt_channel.rpt] w]

proc note {line} {
    puts $::report $line
    puts $line
}

if {[llength $xs] < 2 || [llength $ys] < 2} {
    stage_fail "the database holds no global-route grid"
}
lassign [split $signal_layers -] lowest highest
set layers {}
for {set level [[$tech findLayer $lowest] getRoutingLevel]} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] == $level && [$layer getType] eq "ROUTING"} {
            lappend layers $layer
        }
    }
}

# ===========================================================================
# Bands
# ===========================================================================

proc grid_index {values coordinate} {
    set index 0
    while {$index < [llength $values] - 2 && [lindex $values [expr {$index + 1}]] <= $coordinate} {
        incr index
    }
    return $index
}

# Each SRAM has two bands over its width: the gcell row that holds its pin
# edge, which the macro's obstruction and pins share, and the rows in front
# of it across the halo and the capture strip, where the BIST and
# functional pins are wired. The channel is the whole space between the
# rows.
set depth  [expr {round(($halo_long_edge + $capture_strip_depth) * $dbu)}]
set bands  {}
set srams  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [string map {\\ {}} [$inst getName]] $inst]
    }
}
set south_top    1e12
set north_bottom 0
foreach entry [lsort -index 0 $srams] {
    lassign $entry name inst
    set box   [$inst getBBox]
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pin_y [[$iterm getBBox] yCenter]
        }
    }
    set first [grid_index $xs [$box xMin]]
    set last  [grid_index $xs [expr {[$box xMax] - 1}]]
    if {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y] > [$box yCenter]} {
        set edge  [grid_index $ys [expr {[$box yMax] - 1}]]
        set front [list [expr {$edge + 1}] [grid_index $ys [expr {[$box yMax] + $depth}]]]
        set south_top [expr {min($south_top, [$box yMax])}]
    } else {
        set edge  [grid_index $ys [$box yMin]]
        set front [list [grid_index $ys [expr {[$box yMin] - $depth}]] [expr {$edge - 1}]]
        set north_bottom [expr {max($north_bottom, [$box yMin])}]
    }
    lappend bands [list "$name edge" $first $last $edge $edge]
    lappend bands [list "$name front" $first $last {*}$front]
}
if {[llength $bands] != 16} {
    stage_fail "found [expr {[llength $bands] / 2}] SRAMs, expected 8"
}
set core [$block getCoreArea]
lappend bands [list channel [grid_index $xs [$core xMin]] [grid_index $xs [expr {[$core xMax] - 1}]] \
    [expr {[grid_index $ys [expr {$south_top - 1}]] + 1}] [expr {[grid_index $ys $north_bottom] - 1}]]

# ===========================================================================
# Usage
# ===========================================================================

# Usage and capacity count tracks, as the router holds them after its last
# pass. Gcells without capacity on a layer are left out.
proc band_usage {band layer} {
    lassign $band name first last low high
    set used     0
    set capacity 0
    set peak     0.0
    set full     0
    set cells    0
    for {set column $first} {$column <= $last} {incr column} {
        for {set row $low} {$row <= $high} {incr row} {
            set have [$::grid getCapacity $layer $column $row]
            set take [$::grid getUsage $layer $column $row]
            if {$have <= 0} {
                continue
            }
            incr cells
            set used     [expr {$used + $take}]
            set capacity [expr {$capacity + $have}]
            set peak     [expr {max($peak, double($take) / $have)}]
            if {$take >= $have} {
                incr full
            }
        }
    }
    return [list $used $capacity $peak $full $cells]
}

set overflow 0
foreach layer $layers {
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
        for {set row 0} {$row < [llength $ys] - 1} {incr row} {
            set overflow [expr {$overflow + max(0, [$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row])}]
        }
    }
}
note [format "Global route overflow %d tracks on %s" $overflow $signal_layers]
note [format "%-46s %-7s %7s %7s %5s %s" Band Layer Usage Peak Full Gcells]

foreach band $bands {
    foreach layer $layers {
        lassign [band_usage $band $layer] used capacity peak full cells
        set share [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]
        note [format "%-46s %-7s %6.1f%% %6.1f%% %5d %d" [lindex $band 0] [$layer getName] \
            $share [expr {100.0 * $peak}] $full $cells]
    }
}
close $report
