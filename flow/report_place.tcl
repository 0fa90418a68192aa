# ===========================================================================
# report_place.tcl
# Placed timing, density and routing estimate
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

load_stage 4_dpl
read_constraints func

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set report [open [file join $layout_dir report_place.txt] w]

proc note {line} {
    puts $::report $line
    puts $line
}

# ===========================================================================
# Timing
# ===========================================================================

# Slow corner only, as loaded, with ideal clocks and wires estimated from
# the placement. Uncertainty and derates come from the constraints.
estimate_parasitics -placement

set worst [worst_slack -max]
set total [total_negative_slack -max]
note [format "Setup worst slack %.3f ns" $worst]
note [format "Setup total negative slack %.3f ns" $total]
note [format "Failing endpoints %d" [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
note [format "Hold worst slack %.3f ns (ideal clocks)" [worst_slack -min]]

note [format "Electrical: %d slew, %d capacitance, %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > [file join $layout_dir report_place_paths.txt]

# ===========================================================================
# Density
# ===========================================================================

# Cell area over row area in square bins, written as a grid for the map.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set bin [expr {int($density_bin * $dbu)}]
array set row_area  {}
array set cell_area {}
proc add_area {table xmin ymin xmax ymax} {
    upvar $table area
    set bin $::bin
    for {set bx [expr {$xmin / $bin}]} {$bx * $bin < $xmax} {incr bx} {
        for {set by [expr {$ymin / $bin}]} {$by * $bin < $ymax} {incr by} {
            set width  [expr {min($xmax, ($bx + 1) * $bin) - max($xmin, $bx * $bin)}]
            set height [expr {min($ymax, ($by + 1) * $bin) - max($ymin, $by * $bin)}]
            if {$width > 0 && $height > 0} {
                set key $bx,$by
                set area($key) [expr {[info exists area($key)] ? $area($key) + double($width) * $height : double($width) * $height}]
            }
        }
    }
}

foreach box $rows {
    add_area row_area {*}$box
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    add_area cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set grid    [open [file join $layout_dir density.csv] w]
set peak    0.0
set crowded 0
set bins    0
puts $grid "x_um,y_um,density"
foreach key [lsort -dictionary [array names row_area]] {
    lassign [split $key ,] bx by
    if {$row_area($key) < 0.25 * $bin * $bin} {
        continue
    }
    set density [expr {[info exists cell_area($key)] ? $cell_area($key) / $row_area($key) : 0.0}]
    puts $grid [format "%.0f,%.0f,%.3f" [expr {$bx * $density_bin}] [expr {$by * $density_bin}] $density]
    set peak [expr {max($peak, $density)}]
    incr bins
    if {$density > 0.8} {
        incr crowded
    }
}
close $grid
note [format "Density peak %.2f in %.0f um bins, %d of %d bins above 0.80" $peak $density_bin $crowded $bins]

# ===========================================================================
# Channel cuts
# ===========================================================================

# Nets crossing the channel north-south cuts beside each SRAM pair, against
# the horizontal tracks of Metal3 and Metal5 between the rows.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set south_top    [lindex [lsort -integer -index 3 $srams] 0 3]
set north_bottom [lindex [lsort -integer -index 1 $srams] end 1]
set cuts [lsort -integer -unique [lmap box $srams {lindex $box 2}]]
set cuts [lrange $cuts 0 end-1]
set tracks [expr {int(($north_bottom - $south_top) / ($track_pitch_y * $dbu))}]

foreach cut $cuts {
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found || $y < $south_top || $y > $north_bottom} {
                continue
            }
            if {$x < $cut} {
                set west 1
            } else {
                set east 1
            }
        }
        if {$west && $east} {
            incr crossing
        }
    }
    note [format "Channel cut at x %.0f um: %d nets, %d tracks a layer" \
        [expr {$cut / double($dbu)}] $crossing $tracks]
}

# ===========================================================================
# Routing estimate
# ===========================================================================

file delete [file join $layout_dir congestion.rpt]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [file join $layout_dir congestion.rpt]

# The router writes the congestion report only when some edge is full.
set edges    0
set overflow 0
set congestion [file join $layout_dir congestion.rpt]
if {[file exists $congestion]} {
    set stream [open $congestion]
    while {[gets $stream line] >= 0} {
        if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
            incr edges
            incr overflow [expr {max(0, $usage - $capacity)}]
        }
    }
    close $stream
}
note "Global route: $edges gcell edges at or over capacity, overflow $overflow tracks"

estimate_parasitics -global_routing
note [format "Setup worst slack after global route %.3f ns" [worst_slack -max]]

# ===========================================================================
# Power grid
# ===========================================================================

# Static drop with every net toggling at one rate, fed over the TopMetal1
# straps as the parent feeds the block pins. This is an estimate: before the
# clock tree each clock gate drives all its registers alone, and the worst
# spot of a rail sits at such a gate.
set_power_activity -global -activity $ir_activity

# The supply is read back as the highest voltage on VDD, at a source.
foreach net {VDD VSS} {
    set voltages [file join $layout_dir ir_$net.csv]
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
    set stream [open $voltages]
    gets $stream
    set values {}
    while {[gets $stream line] >= 0} {
        lappend values [lindex [split $line ,] end]
    }
    close $stream
    if {$net eq "VDD"} {
        set supply [tcl::mathfunc::max {*}$values]
        set worst  [expr {$supply - [tcl::mathfunc::min {*}$values]}]
    } else {
        set worst  [tcl::mathfunc::max {*}$values]
    }
    note [format "Static drop on %s %.1f mV, %.2f %% of %.2f V (activity %.2f, estimate)" \
        $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $ir_activity]
}

close $report
