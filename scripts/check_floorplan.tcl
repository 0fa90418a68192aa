# ===========================================================================
# check_floorplan.tcl
# Placed design and flow settings against the floorplan targets
# ===========================================================================

# Run from the repository root by the place-and-route tool or by OpenROAD.
# LAYOUT_DIR names the layout folder. FLOORPLAN_PLACED_DEF and
# FLOORPLAN_START_DEF name other layouts, such as an ECO's final one and
# the floorplan that it started from. Any target missed, and any file that
# cannot be read, ends the run with exit code 1.
source flow/config.tcl

set placed_def   [expr {[info exists ::env(FLOORPLAN_PLACED_DEF)] ? $::env(FLOORPLAN_PLACED_DEF) \
                            : [file join $layout_dir 4_dpl.def]}]
set start_def    [expr {[info exists ::env(FLOORPLAN_START_DEF)] ? $::env(FLOORPLAN_START_DEF) \
                            : [file join $layout_dir 1_scan.def]}]
set chain_file   [file join $layout_dir scan_chains.txt]
set failures     0

proc check {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr ::failures
    }
}

proc close_to {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

foreach file [list $placed_def $start_def $chain_file] {
    if {![file readable $file]} {
        puts "FAIL  input                        $file cannot be read"
        exit 1
    }
}

# ===========================================================================
# Targets
# ===========================================================================

# From the specification's floorplan and targets. The outline is the one
# fixed at RTL freeze.
set target_die_width    3081.60
set target_die_height   1927.80
set target_notch_x      2003.04
set target_notch_y      1156.68
set target_margin_x     4.80
set target_margin_y     3.78
set target_ratio        1.6
set target_notch_width  0.35
set target_notch_height 0.40
set target_north_top    0.60
set target_start_util   0.53
set target_gap          150.0
set target_chains       8
set target_top_layer    Metal5
set grid_top_layer      TopMetal1
set chip_layer          TopMetal2

set tolerance_shape     0.01
set tolerance_util      0.01
set tolerance_outline   0.001

# ===========================================================================
# Flow settings
# ===========================================================================

check settings:outline [expr {[close_to $die_width $target_die_width 1e-6] \
    && [close_to $die_height $target_die_height 1e-6] && [close_to $notch_x $target_notch_x 1e-6] \
    && [close_to $notch_y $target_notch_y 1e-6] && [close_to $north_row_top $target_north_top 1e-6]}] \
    "die $die_width x $die_height um, notch corner ($notch_x, $notch_y), north row top $north_row_top"
check settings:margins [expr {[close_to $core_margin_x $target_margin_x 1e-6] \
    && [close_to $core_margin_y $target_margin_y 1e-6]}] "core margins $core_margin_x and $core_margin_y um"
check settings:gap [expr {$north_gap_min >= $target_gap}] "north_gap_min $north_gap_min um"
check settings:halos [expr {$halo_short_edge > 0 && $halo_long_edge > 0}] \
    "halos $halo_short_edge um at the short edges, $halo_long_edge um at the long edges"
check settings:chains [expr {$scan_chain_count == $target_chains}] "scan_chain_count $scan_chain_count"
lassign [split $signal_layers -] lowest_signal highest_signal
check settings:signal_layers [expr {$highest_signal eq $target_top_layer \
    && [regexp {^Metal[1-5]$} $lowest_signal]}] "signal layers $signal_layers"
check settings:grid_layers [expr {$rail_layer eq "Metal1" && $sram_strap_layer eq $target_top_layer \
    && $top_strap_layer eq $grid_top_layer}] \
    "rails on $rail_layer, straps on $sram_strap_layer and $top_strap_layer"
check settings:tracks [expr {[close_to $track_pitch_x 0.48 1e-6] && [close_to $track_pitch_y 0.42 1e-6]}] \
    "track pitch $track_pitch_x x $track_pitch_y um"

# ===========================================================================
# Placed design
# ===========================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDefUnits])}]

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
    return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The polygon's points come as a Tcl list of x y pairs, or as a vector of
# points, depending on the reader.
set points  [[$block getDieAreaPolygon] getPoints]
set corners {}
if {[catch {$points size} count]} {
    foreach point $points {
        lappend corners [list [um [lindex $point 0]] [um [lindex $point 1]]]
    }
} else {
    for {set index 0} {$index < $count} {incr index} {
        set point [$points get $index]
        lappend corners [list [um [$point getX]] [um [$point getY]]]
    }
}
set corners [lsort -unique $corners]
set xs [lsort -real -unique [lmap corner $corners {lindex $corner 0}]]
set ys [lsort -real -unique [lmap corner $corners {lindex $corner 1}]]
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 width height

check outline:shape [expr {[llength $corners] == 6 && [llength $xs] == 3 && [llength $ys] == 3}] \
    "[llength $corners] corners"
set notch_x [lindex $xs 1]
set notch_y [lindex $ys 1]
set notch_corner [expr {[lsearch -exact $corners [list $width $height]] < 0 \
    && [lsearch -exact $corners [list $notch_x $notch_y]] >= 0}]
check outline:notch_corner $notch_corner "notch corner at ($notch_x, $notch_y)"
check outline:ratio [close_to [expr {$width / $height}] $target_ratio [expr {$tolerance_shape * $target_ratio}]] \
    [format "W %.2f um, H %.2f um, W/H %.3f" $width $height [expr {$width / $height}]]
set notch_w [expr {($width - $notch_x) / $width}]
set notch_h [expr {($height - $notch_y) / $height}]
check outline:notch [expr {[close_to $notch_w $target_notch_width $tolerance_shape] \
    && [close_to $notch_h $target_notch_height $tolerance_shape]}] \
    [format "notch %.3f W x %.3f H" $notch_w $notch_h]

check outline:fixed [expr {$die_x0 == 0 && $die_y0 == 0 && [close_to $width $target_die_width $tolerance_outline] \
    && [close_to $height $target_die_height $tolerance_outline] && [close_to $notch_x $target_notch_x $tolerance_outline] \
    && [close_to $notch_y $target_notch_y $tolerance_outline]}] \
    [format "bounding box %.2f x %.2f um at (%.2f, %.2f), notch corner (%.2f, %.2f)" \
        $width $height $die_x0 $die_y0 $notch_x $notch_y]
set core [box_of [$block getCoreArea]]
check outline:core [expr {[close_to [lindex $core 0] $target_margin_x $tolerance_outline] \
    && [close_to [lindex $core 1] $target_margin_y $tolerance_outline] \
    && [close_to [lindex $core 2] [expr {$width - $target_margin_x}] $tolerance_outline] \
    && [close_to [lindex $core 3] [expr {$height - $target_margin_y}] $tolerance_outline]}] \
    [format "core box (%.2f %.2f) (%.2f %.2f)" {*}$core]

set notch    [list $notch_x $notch_y $width $height]
set l_area   [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

# ---------------------------------------------------------------------------
# Starting utilization, from the floorplan netlist with scan registers
# ---------------------------------------------------------------------------

set start_area 0.0
set in_components 0
set stream [open $start_def]
while {[gets $stream line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $stream
set start_util [expr {$start_area / $l_area}]
check utilization:start [close_to $start_util $target_start_util $tolerance_util] \
    [format "%.2f %% of the L (%.0f um2)" [expr {100 * $start_util}] $l_area]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
check sram:count [expr {[llength $srams] == 8}] "[llength $srams] of $sram_master"

set core_notch_y [expr {$notch_y - $core_margin_y}]
set sram_boxes {}
foreach inst $srams {
    set name [$inst getName]
    set box  [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set pair -1
    regexp $sram_pair_pattern $name -> pair
    set gain [expr {[regexp $sram_high_pattern $name] ? "high" : ([regexp $sram_low_pattern $name] ? "low" : "")}]
    check sram:name($name) [expr {$pair >= 0 && $pair <= 3 && $gain ne ""}] "pair $pair, $gain gain"
    check sram:fixed($name) [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    check sram:inside($name) [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $width && $y1 <= $height && ![overlaps $box $notch]}] \
        [format "(%.2f %.2f) (%.2f %.2f)" $x0 $y0 $x1 $y1]

    # Signal pins face the channel: north for the south row, south for the
    # north row.
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pin_y [um [[$iterm getBBox] yMin]]
        }
    }
    set pin_y  [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    set centre [expr {($y0 + $y1) / 2.0}]
    if {$gain eq "high"} {
        check sram:row($name) [close_to $y0 [lindex $core 1] 0.01] [format "south row, bottom at %.2f um" $y0]
        check sram:facing($name) [expr {$pin_y > $centre}] \
            [format "pins at y %.2f um, centre at %.2f um, to face north" $pin_y $centre]
    } else {
        set top_fraction [expr {$y1 / $height}]
        check sram:row($name) [expr {[close_to $top_fraction $target_north_top $tolerance_shape] && $y1 <= $core_notch_y + 0.01}] \
            [format "north row, top at %.2f um (%.3f H)" $y1 $top_fraction]
        check sram:facing($name) [expr {$pin_y < $centre}] \
            [format "pins at y %.2f um, centre at %.2f um, to face south" $pin_y $centre]
    }
    set sram_at($gain,$pair) $box
    lappend sram_boxes $box
}

set complete 1
for {set pair 0} {$pair < 4} {incr pair} {
    foreach gain {high low} {
        if {![info exists sram_at($gain,$pair)]} {
            set complete 0
        }
    }
}
check sram:pairs $complete "four pairs of high and low gain"
if {$complete} {
    set ordered 1
    set stacked 1
    for {set pair 0} {$pair < 4} {incr pair} {
        if {![close_to [lindex $sram_at(high,$pair) 0] [lindex $sram_at(low,$pair) 0] 0.01]} {
            set stacked 0
        }
        if {$pair > 0 && [lindex $sram_at(high,$pair) 0] <= [lindex $sram_at(high,[expr {$pair - 1}]) 2]} {
            set ordered 0
        }
    }
    check sram:order $ordered "pairs 0 to 3 from west to east"
    check sram:stacked $stacked "each low-gain SRAM above its high-gain partner"
    set gap [expr {[lindex $sram_at(low,2) 0] - [lindex $sram_at(low,1) 2]}]
    check sram:gap [expr {$gap >= $target_gap}] [format "%.2f um between north-row pairs 1 and 2" $gap]
}

set overlapping 0
foreach a $sram_boxes {
    foreach b $sram_boxes {
        if {$a ne $b && [overlaps $a $b]} {
            incr overlapping
        }
    }
}
check sram:overlap [expr {$overlapping == 0}] "$overlapping overlapping pairs"

# ---------------------------------------------------------------------------
# Lane pairs
# ---------------------------------------------------------------------------

# Each lane pair's region lies in the channel, pairs 0 to 3 in front of
# their SRAM pair and pair 4 across the gap's centre, and holds every
# register of its pair.
set lane_regions [dict create]
foreach region [$block getRegions] {
    if {[regexp {^lane_pair_(\d)$} [$region getName] -> pair]} {
        dict set lane_regions $pair [box_of [lindex [$region getBoundaries] 0]]
    }
}
check lanes:regions [expr {[lsort [dict keys $lane_regions]] eq {0 1 2 3 4}}] \
    "regions of lane pairs [lsort [dict keys $lane_regions]]"

set lane_outside [dict create 0 0 1 0 2 0 3 0 4 0]
set lane_count   [dict create 0 0 1 0 2 0 3 0 4 0]
foreach inst [$block getInsts] {
    if {![regexp {^g_lane_pair\\?\[(\d)\\?\]\.} [$inst getName] -> pair] || ![dict exists $lane_regions $pair]} {
        continue
    }
    dict incr lane_count $pair
    lassign [dict get $lane_regions $pair] rx0 ry0 rx1 ry1
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $rx0 || $y0 < $ry0 || $x1 > $rx1 || $y1 > $ry1} {
        dict incr lane_outside $pair
    }
}

if {[info exists sram_at(high,0)] && [info exists sram_at(low,0)]} {
    set channel_low  [lindex $sram_at(high,0) 3]
    set channel_high [lindex $sram_at(low,0) 1]
    dict for {pair box} $lane_regions {
        lassign $box rx0 ry0 rx1 ry1
        set in_channel [expr {$ry0 >= $channel_low && $ry1 <= $channel_high}]
        if {$pair < 4 && [info exists sram_at(high,$pair)]} {
            lassign $sram_at(high,$pair) sx0 sy0 sx1 sy1
            set shared [expr {min($rx1, $sx1) - max($rx0, $sx0)}]
            set placed [expr {$shared >= 0.5 * ($rx1 - $rx0)}]
            set where  "in front of SRAM pair $pair"
        } elseif {$pair == 4 && [info exists sram_at(low,1)] && [info exists sram_at(low,2)]} {
            set gap_centre [expr {([lindex $sram_at(low,1) 2] + [lindex $sram_at(low,2) 0]) / 2.0}]
            set placed [expr {$rx0 < $gap_centre && $rx1 > $gap_centre}]
            set where  "across the gap's centre"
        } else {
            set placed 0
            set where  "without its SRAMs"
        }
        check lanes:pair$pair [expr {$in_channel && $placed && [dict get $lane_count $pair] > 0 \
                                     && [dict get $lane_outside $pair] == 0}] \
            [format "x %.1f to %.1f, y %.1f to %.1f um, %s, %d of %d registers and gates outside" \
                 $rx0 $rx1 $ry0 $ry1 $where [dict get $lane_outside $pair] [dict get $lane_count $pair]]
    }
}

# ---------------------------------------------------------------------------
# Halos and the notch
# ---------------------------------------------------------------------------

set halos {}
foreach box $sram_boxes {
    lassign $box x0 y0 x1 y1
    lappend halos [list [expr {$x0 - $halo_short_edge + 0.001}] [expr {$y0 - $halo_long_edge + 0.001}] \
                        [expr {$x1 + $halo_short_edge - 0.001}] [expr {$y1 + $halo_long_edge - 0.001}]]
}

set in_halo  0
set in_notch 0
set unplaced 0
set cells    0
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
            break
        }
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    set box [box_of [$inst getBBox]]
    if {[overlaps $box $notch]} {
        incr in_notch
    }
    foreach halo $halos {
        if {[overlaps $box $halo]} {
            incr in_halo
            break
        }
    }
}
check cells:placed [expr {$unplaced == 0}] "$unplaced of $cells cells unplaced"
check cells:supply [expr {$unpowered == 0}] "$unpowered instances with a supply pin on no net"
check cells:halo [expr {$in_halo == 0}] "$in_halo cells inside an SRAM halo"

set rows_in_notch 0
set rows_in_halo  0
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    if {[overlaps $box $notch]} {
        incr rows_in_notch
    }
    foreach halo $halos {
        if {[overlaps $box $halo]} {
            incr rows_in_halo
            break
        }
    }
}
check rows:halo [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside an SRAM halo"

set shapes_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps [box_of $shape] $notch]} {
                incr shapes_in_notch
            }
        }
    }
}
check notch:empty [expr {$in_notch + $rows_in_notch + $shapes_in_notch == 0}] \
    "$in_notch cells, $rows_in_notch rows, $shapes_in_notch grid shapes in the notch"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            return [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
        }
    }
    return {}
}

proc pins_like {pattern} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]
}

set outside 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set shape [pin_box [$bterm getName]]
    if {$shape eq ""} {
        incr outside
        continue
    }
    lassign $shape layer x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || [overlaps [lrange $shape 1 end] $notch]
            || [scan $layer Metal%d number] != 1 || $number > 5} {
        incr outside
    }
}
check pins:inside [expr {$outside == 0}] "$outside signal pins unplaced, outside the L or above $target_top_layer"

set channel_south [lindex [lsort -real -index 3 $sram_boxes] 0 3]
set channel_north [lindex [lsort -real -index 1 $sram_boxes] end 1]
set wrong 0
set inputs [pins_like s_axis_*]
foreach name $inputs {
    lassign [pin_box $name] layer x0 y0 x1 y1
    if {$x0 > 0.01 || $y0 < $channel_south || $y1 > $channel_north} {
        incr wrong
    }
}
check pins:input [expr {[llength $inputs] == 52 && $wrong == 0}] \
    "[llength $inputs] stream inputs, $wrong off the west edge at channel height"

set outputs [concat m_axis_tvalid m_axis_tuser m_axis_tlast [lmap bit [lsort -integer [lmap name [pins_like m_axis_tdata*] {
    regsub {.*\[([0-9]+)\]} $name {\1}
}]] {format "m_axis_tdata\[%d\]" $bit}]]
# Pins on the notch edge keep the layer's spacing from it.
set notch_spacing [um [[$tech findLayer $pin_layer_edge_we] getSpacing]]
set wrong    0
set previous 1e12
foreach name $outputs {
    set shape [pin_box $name]
    if {$shape eq ""} {
        incr wrong
        continue
    }
    lassign $shape layer x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x1 > $notch_x || $notch_x - $x1 > $notch_spacing + 0.01 || $y0 < $notch_y || $y1 > $height || $y >= $previous} {
        incr wrong
    }
    set previous $y
}
check pins:output [expr {[llength $outputs] == 99 && $wrong == 0}] \
    "[llength $outputs] stream outputs, $wrong off the notch edge or out of the serializer's order"

set wrong 0
set test_pins [concat scan_en test_mode [pins_like scan_in*] [pins_like scan_out*]]
if {[info exists sram_at(high,1)] && [info exists sram_at(high,2)]} {
    set south_gap [list [lindex $sram_at(high,1) 2] [lindex $sram_at(high,2) 0]]
} else {
    set south_gap {0 0}
}
foreach name $test_pins {
    set shape [pin_box $name]
    if {$shape eq ""} {
        incr wrong
        continue
    }
    lassign $shape layer x0 y0 x1 y1
    if {$y0 > 0.01 || $x0 < [lindex $south_gap 0] || $x1 > [lindex $south_gap 1]} {
        incr wrong
    }
}
check pins:test [expr {[llength $test_pins] == 18 && $wrong == 0}] \
    "[llength $test_pins] scan and test pins, $wrong off the south edge between south SRAMs 1 and 2"

# ---------------------------------------------------------------------------
# Power grid and layers
# ---------------------------------------------------------------------------

set layers_used {}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set layers_used [[$shape getTechLayer] getName] 1
            }
        }
    }
}
foreach name {VDD VSS} {
    set shape [pin_box $name]
    lappend supply_pins "$name:[lindex $shape 0]"
}
check grid:layers [expr {[dict exists $layers_used Metal1] && [dict exists $layers_used Metal5] \
    && [dict exists $layers_used $grid_top_layer] && ![dict exists $layers_used $chip_layer]}] \
    "grid shapes on [lsort [dict keys $layers_used]]"
check grid:pins [expr {$supply_pins eq [list VDD:$grid_top_layer VSS:$grid_top_layer]}] "$supply_pins"
set chip_tracks [$block findTrackGrid [$tech findLayer $chip_layer]]
check layers:top [expr {$chip_tracks eq "NULL"}] "no routing tracks on $chip_layer"

# Every Metal4 supply pin of every SRAM is crossed by a Metal5 strap of its
# net.
set straps {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} {
                lappend straps [list [$net getName] [box_of $shape]]
            }
        }
    }
}
set uncrossed 0
set supply_shapes 0
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "Metal4"} {
                continue
            }
            incr supply_shapes
            set crossed 0
            foreach strap $straps {
                if {[lindex $strap 0] eq $net_name && [overlaps [lindex $strap 1] [box_of $rect]]} {
                    set crossed 1
                    break
                }
            }
            if {!$crossed} {
                incr uncrossed
            }
        }
    }
}
check grid:sram [expr {$supply_shapes > 0 && $uncrossed == 0}] \
    "$uncrossed of $supply_shapes SRAM supply pin shapes without a Metal5 strap of their net"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The chain file names registers without the database's escapes.
set scan_twin  [dict create {*}$scan_cell_map]
set scan_cells [dict values $scan_twin]
set plain      0
set registers  [dict create]
set by_name    [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [string map {\\ {}} [$inst getName]]
    if {[string match $spare_prefix* $name]} {
        continue
    } elseif {[dict exists $scan_twin $master]} {
        incr plain
    } elseif {$master in $scan_cells} {
        dict set registers $name 0
        dict set by_name $name $inst
    }
}
check scan:registers [expr {$plain == 0 && [dict size $registers] > 0}] \
    "[dict size $registers] scan registers, $plain registers without scan"

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Follows a net back through buffers to the instance pin or port behind it.
# Hold repair of a routed layout puts delay cells on some scan links, so
# they count as buffers.
set chain_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                   sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Timing repair of a routed layout also puts inverter pairs on some links,
# so an even number of inverters counts as a buffer too.
set chain_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

proc source_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0 && [driver $net] eq ""} {
            return [expr {$inverted ? "inverted" : "port:[[lindex [$net getBTerms] 0] getName]"}]
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {$master in $::chain_inverters} {
            set inverted [expr {!$inverted}]
        } elseif {$master ni $::chain_buffers} {
            return [expr {$inverted ? "inverted" : "inst:[$inst getName]"}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] > 0} {
        lappend chains $fields
    }
}
close $stream

set lengths {}
set broken_examples {}
set broken  0
set missing 0
set twice   0
set bad_end 0
foreach line $chains {
    set index   [lindex $line 0]
    set members [lrange $line 1 end]
    lappend lengths [llength $members]
    set expected "port:$scan_in_port\[$index\]"
    foreach name $members {
        if {![dict exists $by_name $name]} {
            incr missing
            set expected ""
            continue
        }
        set inst [dict get $by_name $name]
        if {[dict get $registers $name]} {
            incr twice
        }
        dict set registers $name 1
        set scan_data [[$inst findITerm SCD] getNet]
        if {$scan_data eq "NULL" || [source_of $scan_data] ne $expected} {
            incr broken
            if {$broken <= 3} {
                lappend broken_examples "$name from [expr {$scan_data eq "NULL" ? "nothing" : [source_of $scan_data]}], not $expected"
            }
        }
        set expected "inst:[$inst getName]"
    }
    set port_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
    if {$port_net eq "NULL" || [source_of $port_net] ne $expected} {
        incr broken
    }

    # A synchronizer's first stage has a constant D and its clear from a
    # port. No chain may end on one.
    set last [expr {[dict exists $by_name [lindex $members end]] ? [dict get $by_name [lindex $members end]] : "NULL"}]
    if {$last ne "NULL"} {
        set data_source  [source_of [[$last findITerm D] getNet]]
        set clear_source [source_of [[$last findITerm RESET_B] getNet]]
        set data_driver  [$block findInst [string range $data_source 5 end]]
        if {[string match port:* $clear_source] && $data_driver ne "NULL"
                && [string match "sg13g2_tie*" [[$data_driver getMaster] getName]]} {
            incr bad_end
        }
    }
}
set unchained [llength [lmap {name used} $registers {expr {$used ? [continue] : $name}}]]
check scan:count [expr {[llength $chains] == $target_chains}] "[llength $chains] chains"
check scan:balance [expr {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "lengths $lengths"
check scan:members [expr {$missing == 0 && $twice == 0 && $unchained == 0}] \
    "$missing unknown, $twice twice, $unchained scan registers on no chain"
check scan:stitched [expr {$broken == 0}] \
    "$broken links that the netlist does not hold[expr {$broken ? ", first: [join $broken_examples {; }]" : ""}]"
check scan:ends [expr {$bad_end == 0}] "$bad_end chains ending on a synchronizer's first stage"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Groups are found by name (prefix, region, number, kind). Each must hold
# the planned gates and ties, fixed, and at most one flop, free, with its
# gate outputs open and its inputs on its own tie cells.
set spare_kinds      [dict create {*}$spare_gates {*}$spare_flops]
set spare_gate_kinds [dict create {*}$spare_gates]
set spare_flop_kinds [dict create {*}$spare_flops]
set spare_pattern    "^${spare_prefix}(.+)_(\\d+)_(\[a-z0-9\]+)\$"
set spare_groups     [dict create]
set spare_cells      0
set spare_flop_names {}
set misnamed         0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $spare_prefix* $name]} {
        continue
    }
    incr spare_cells
    if {![regexp $spare_pattern $name -> region number kind]
            || ![dict exists $spare_regions $region]} {
        incr misnamed
        continue
    }
    dict lappend spare_groups "$region $number" [list $kind $inst]
    if {[dict exists $spare_kinds $kind] && [$inst findITerm CLK] ne "NULL"} {
        lappend spare_flop_names $name
    }
}

proc tie_of {iterm group} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set source [driver $net]
    if {$source eq "" || ![string match "${group}_tie*" [string map {\\ {}} [[$source getInst] getName]]]} {
        return ""
    }
    return [$source getInst]
}

# A metal-only change lists the spare pins that it wired, with their nets.
# Those pins must be on exactly those nets, and every other spare pin stays
# as placed.
set used_pins [dict create]
if {[info exists ::env(FLOORPLAN_USED_SPARES)]} {
    set stream [open $::env(FLOORPLAN_USED_SPARES)]
    while {[gets $stream line] >= 0} {
        lassign [split $line " "] spare pin net
        if {$spare ne "" && ![string match #* $spare]} {
            dict set used_pins "$spare $pin" $net
        }
    }
    close $stream
    if {[dict size $used_pins] == 0} {
        check spare:used 0 "no spare pin listed in $::env(FLOORPLAN_USED_SPARES)"
    }
}
set used_found 0

set incomplete 0
set unfixed    0
set miswired   0
set centres    {}
set by_region  [dict create]
dict for {key members} $spare_groups {
    lassign $key region number
    set group "$spare_prefix${region}_$number"
    set kinds {}
    set xs {}
    set ys {}
    set ties 0
    foreach member $members {
        lassign $member kind inst
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        lappend xs [expr {($x0 + $x1) / 2.0}]
        lappend ys [expr {($y0 + $y1) / 2.0}]
        set status [$inst getPlacementStatus]
        set master [[$inst getMaster] getName]
        if {[string match tie* $kind]} {
            incr ties
            if {$status ne "FIRM" || $master ni [list $spare_tie_high $spare_tie_low]} {
                incr unfixed
            }
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $spare_tie_fanout} {
                incr miswired
            } else {
                foreach load [$net getITerms] {
                    if {![string match "${group}_*" [string map {\\ {}} [[$load getInst] getName]]]} {
                        incr miswired
                    }
                }
            }
            continue
        }
        lappend kinds $kind
        if {![dict exists $spare_kinds $kind] || [dict get $spare_kinds $kind] ne $master} {
            incr incomplete
        }
        set flop [expr {[$inst findITerm CLK] ne "NULL"}]
        if {$flop ? $status eq "FIRM" : $status ne "FIRM"} {
            incr unfixed
        }
        foreach iterm [$inst getITerms] {
            set key "[$inst getName] [[$iterm getMTerm] getName]"
            if {[dict exists $used_pins $key]} {
                incr used_found
                set wrong [expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [dict get $used_pins $key]}]
            } elseif {[$iterm isOutputSignal]} {
                set wrong [expr {[$iterm getNet] ne "NULL"}]
            } elseif {![$iterm isInputSignal]} {
                set wrong 0
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set wrong [expr {[$iterm getNet] eq "NULL"}]
            } else {
                set wrong [expr {[tie_of $iterm $group] eq ""}]
            }
            incr miswired $wrong
        }
    }
    set gates [lmap kind $kinds {expr {[dict exists $spare_flop_kinds $kind] ? [continue] : $kind}}]
    if {[lsort $gates] ne [lsort [dict keys $spare_gate_kinds]] || [llength $kinds] - [llength $gates] > 1 || $ties == 0} {
        incr incomplete
    }
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict incr by_region $region
}
check spare:names [expr {$misnamed == 0}] "$spare_cells spare cells, $misnamed not named by region, number and kind"
check spare:content [expr {[dict size $spare_groups] > 0 && $incomplete == 0 && [llength $spare_flop_names] > 0}] \
    "[dict size $spare_groups] groups, [llength $spare_flop_names] with a flop, $incomplete without the planned cells"
check spare:fixed [expr {[dict size $spare_groups] > 0 && $unfixed == 0}] \
    "$unfixed spare cells with gates and ties not fixed or flops not free"
check spare:wiring [expr {[dict size $spare_groups] > 0 && $miswired == 0}] \
    "$miswired spare pins with a load on an output or an input off the group's own tie cells"
if {[dict size $used_pins] > 0} {
    check spare:used [expr {$used_found == [dict size $used_pins]}] \
        "$used_found of [dict size $used_pins] listed spare pins found, each on its listed net unless counted above"
}

# Registers of each region, by the flow's name patterns. A region with
# registers plans one group for every spare_registers of them.
set region_registers [dict create]
set register_points  {}
dict for {name inst} $by_name {
    foreach {region patterns} $spare_regions {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
                break
            }
        }
        if {$matched} {
            dict incr region_registers $region
            break
        }
    }
    set box [box_of [$inst getBBox]]
    lappend register_points [list $name [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] \
                                        [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
}
set assigned 0
foreach {region patterns} $spare_regions {
    set registers_here [expr {[dict exists $region_registers $region] ? [dict get $region_registers $region] : 0}]
    set groups_here    [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
    set planned_here   [expr {int(ceil($registers_here / double($spare_registers)))}]
    incr assigned $registers_here
    check spare:region($region) [expr {$registers_here == 0 || ($groups_here > 0 && $groups_here >= $planned_here)}] \
        "$registers_here registers, $groups_here groups, $planned_here planned"
}
check spare:regions [expr {$assigned == [dict size $by_name]}] \
    "$assigned of [dict size $by_name] registers in a region of the spare plan"

# Distance from every register to the nearest group centre
set limit    [expr {$spare_reach + $spare_reach_margin}]
set beyond   0
set farthest 0.0
set worst    none
foreach point $register_points {
    lassign $point name x y
    set nearest 1e9
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set worst    $name
    }
    if {$nearest > $limit} {
        incr beyond
    }
}
if {[llength $centres] == 0} {
    set worst "none, no group placed"
}
check spare:reach [expr {[llength $centres] > 0 && $beyond == 0}] \
    [format "%d of %d registers farther than %.0f um from a group centre, farthest %s" \
        $beyond [llength $register_points] $limit \
        [expr {[llength $centres] ? [format "%s at %.1f um" $worst $farthest] : $worst}]]

# Every spare flop is a load of the ungated clock, on the clock net itself
# before the tree and on a net of the tree after it. Its clock wire starts
# within the flop reach at another pin of that net. Once the tree is built,
# a flop joins the nearest leaf with room within the reach and else the
# nearest net of the tree, which can be a branch or a leaf farther away,
# so on a routed layout the distance is reported and bound only before the
# tree.
set clocked {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend pending [$pin getNet]
                }
            }
        } elseif {[string match $spare_prefix* [$inst getName]]} {
            lappend clocked [$inst getName]
        }
    }
}
set flop_limit [expr {$spare_flop_reach + $spare_reach_margin}]
# Before the tree the port's net holds every sink, after it a few buffers.
set tree_built [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] < 100}]
set flop_far    0
set flop_branch 0
set flop_worst  0.0
foreach name $spare_flop_names {
    set clock [[$block findInst $name] findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
        continue
    }
    lassign [box_of [$clock getBBox]] x0 y0 x1 y1
    set nearest 1e9
    set branch  1
    foreach iterm [[$clock getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![string match $spare_prefix* [[$iterm getInst] getName]] &&
            ![string match sg13g2_buf_* [$master getName]]} {
            set branch 0
        }
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[string match $spare_prefix* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
        set nearest [expr {min($nearest, abs(($px0 + $px1 - $x0 - $x1) / 2.0) + abs(($py0 + $py1 - $y0 - $y1) / 2.0))}]
    }
    if {$branch} {
        incr flop_branch
        continue
    }
    set flop_worst [expr {max($flop_worst, $nearest)}]
    if {$nearest > $flop_limit && !$tree_built} {
        incr flop_far
    }
}
set unclocked [expr {[llength $spare_flop_names] - [llength [lsort -unique $clocked]]}]
check spare:clock [expr {[llength $spare_flop_names] > 0 && $unclocked == 0 && $flop_far == 0}] \
    [format "%d spare flops, %d off the ungated clock, %d on a branch of the tree, %d farther than %.0f um from another pin of their leaf net%s, farthest %.1f um" \
        [llength $spare_flop_names] $unclocked $flop_branch $flop_far $flop_limit \
        [expr {$tree_built ? " (tree built: not bound)" : ""}] $flop_worst]

# Spare flops are kept out of the chains, since a change that uses one
# rewires its data pins.
set chained 0
foreach line $chains {
    foreach name [lrange $line 1 end] {
        if {[string match $spare_prefix* $name]} {
            incr chained
        }
    }
}
check spare:scan [expr {$chained == 0}] "[llength $spare_flop_names] spare flops, $chained spare cells on a chain"

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures > 0} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
