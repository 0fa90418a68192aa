# ===========================================================================
# floorplan.tcl
# L-shaped outline, SRAM rows and pin placement
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $design_top

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ===========================================================================
# Outline
# ===========================================================================

# The outline is the one fixed at RTL freeze.
set width   $die_width
set height  $die_height

set die_outline  [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core_west    $core_margin_x
set core_south   $core_margin_y
set core_east    [expr {$width - $core_margin_x}]
set core_north   [expr {$height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
set core_outline [list $core_west $core_south  $core_east $core_south  $core_east $core_notch_y \
    $core_notch_x $core_notch_y  $core_notch_x $core_north  $core_west $core_north]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $core_site

# Starting utilization, with registers counted at the area of their scan
# twin, since the swap follows the floorplan
set scan_twin [dict create {*}$scan_cell_map]
set cell_area 0.0
set sram_area 0.0
set srams     {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "Outline: W %.2f um, H %.2f um, notch at (%.2f, %.2f), L area %.0f um2" \
    $width $height $notch_x $notch_y $l_area]
puts [format "Start: cells with scan %.0f um2, SRAMs %.0f um2, utilization %.2f %% of the fixed outline" \
    $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / $l_area}]]

# ===========================================================================
# Tracks and layers
# ===========================================================================

# The kit's own pitches miss the cells' pin grid. TopMetal2 gets no tracks,
# since it is left to the chip's power.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $top_strap_layer

set_routing_layers -signal $signal_layers

# ===========================================================================
# SRAM rows
# ===========================================================================

# Pair k holds one high-gain and one low-gain SRAM. The high-gain ones form
# the south row, the low-gain ones the north row, pair 0 at the west end.
if {[llength $srams] != 8} {
    stage_fail "expected 8 SRAMs of $sram_master, found [llength $srams]"
}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp $sram_pair_pattern $name -> pair] || $pair > 3} {
        stage_fail "no pair index in SRAM instance $name"
    }
    if {[regexp $sram_high_pattern $name]} {
        set gain high
    } elseif {[regexp $sram_low_pattern $name]} {
        set gain low
    } else {
        stage_fail "no gain in SRAM instance $name"
    }
    if {[info exists sram_of($gain,$pair)]} {
        stage_fail "two SRAMs for $gain gain of pair $pair"
    }
    set sram_of($gain,$pair) $inst
}

set sram_master_db [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]

# Pairs 0 and 3 sit flush with the west and east core edges, and the space
# that is left opens between pairs 1 and 2.
set pair_x(0) $core_west
set pair_x(1) [expr {$core_west + $sram_width + $pair_spacing}]
set pair_x(3) [expr {$core_east - $sram_width}]
set pair_x(2) [expr {$pair_x(3) - $pair_spacing - $sram_width}]
set gap_west  [expr {$pair_x(1) + $sram_width}]
set gap_east  $pair_x(2)

if {$gap_east - $gap_west < $north_gap_min} {
    stage_fail [format "gap between pairs 1 and 2 is %.1f um, below %.1f um" \
        [expr {$gap_east - $gap_west}] $north_gap_min]
}

# The north row's top edge lies at 0.6 H, held inside the core, which puts
# it on the core's notch floor.
set south_y $core_south
set north_y [expr {min($north_row_top * $height, $core_notch_y) - $sram_height}]

# The macro pins lie on its south edge in R0, so the south row is mirrored
# to face its pins north into the channel.
for {set pair 0} {$pair < 4} {incr pair} {
    place_macro -macro_name [$sram_of(high,$pair) getName] -location [list $pair_x($pair) $south_y] \
        -orientation MX -exact
    place_macro -macro_name [$sram_of(low,$pair) getName] -location [list $pair_x($pair) $north_y] \
        -orientation R0 -exact
}
foreach inst $srams {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %-40s %-3s (%8.2f %8.2f) (%8.2f %8.2f)" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Rows end a halo short of every SRAM. The long edges get the wider halo,
# which leaves the pin edge room for the wires into the macro.
cut_rows -halo_width_x $halo_short_edge -halo_width_y $halo_long_edge

# ===========================================================================
# Pins
# ===========================================================================

proc bus_ports {base} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match "$base\\\[*" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# A pin's location is its centre, so each pin is set in by half its depth
# to lie wholly inside the die.
proc place_column {ports layer edge_x inward y_start step} {
    set x [expr {$edge_x + $inward * $::pin_depth / 2.0}]
    set y $y_start
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $::pin_depth $::pin_width]
        set y [expr {$y + $step}]
    }
}

proc place_line {ports layer edge_y inward x_start step} {
    set y [expr {$edge_y + $inward * $::pin_depth / 2.0}]
    set x $x_start
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $::pin_width $::pin_depth]
        set x [expr {$x + $step}]
    }
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Input stream, on the west edge at channel height, north to south
set channel_south [expr {$south_y + $sram_height + $halo_long_edge}]
set channel_north [expr {$north_y - $halo_long_edge}]
set input_ports   [concat s_axis_tvalid [bus_ports s_axis_tuser] s_axis_tlast [bus_ports s_axis_tdata]]
set input_span    [expr {([llength $input_ports] - 1) * $input_pin_pitch}]
set input_top     [snap [expr {($channel_south + $channel_north + $input_span) / 2.0}] $track_pitch_y]
place_column $input_ports $pin_layer_edge_we 0 1 $input_top [expr {-$input_pin_pitch}]

# The format error comes from the input unit at the west end.
set error_y [snap [expr {$input_top - $input_span - 4 * $input_pin_pitch}] $track_pitch_y]
place_column sts_format_error $pin_layer_edge_we 0 1 $error_y 0

# Output stream, on the notch's west-facing edge in the serializer's pin
# order, north to south. The router's checker takes the notch for an
# obstruction, so these pins keep the layer's spacing from the edge.
set notch_pin_inset [expr {[[[ord::get_db_tech] findLayer $pin_layer_edge_we] getSpacing] / double($dbu)}]
set output_ports [concat m_axis_tvalid m_axis_tuser m_axis_tlast [bus_ports m_axis_tdata]]
set output_step  [expr {floor(($height - $notch_y - 2 * $output_pin_margin) \
    / ([llength $output_ports] - 1) / $track_pitch_y) * $track_pitch_y}]
set output_span  [expr {([llength $output_ports] - 1) * $output_step}]
set output_top   [snap [expr {($height + $notch_y + $output_span) / 2.0}] $track_pitch_y]
place_column $output_ports $pin_layer_edge_we [expr {$notch_x - $notch_pin_inset}] -1 $output_top [expr {-$output_step}]

# Test pins, the clock, the reset, the configuration status and the memory
# self-test share the south edge between south-row SRAMs 1 and 2. The clock
# and the reset enter in the middle of the channel, from which their trees
# reach both ends and the arm through the gap. The status outputs come from
# the configuration sets, which sit in the channel centre.
set south_ports [concat [bus_ports $scan_in_port] test_mode $scan_enable_port mbist_run rst_n clk \
    sts_cfg_applied sts_cfg_rejected mbist_done [bus_ports mbist_fail] [bus_ports $scan_out_port]]
set south_span  [expr {([llength $south_ports] - 1) * $test_pin_pitch}]
set south_start [snap [expr {($gap_west + $gap_east - $south_span) / 2.0}] $track_pitch_x]
place_line $south_ports $pin_layer_edge_ns 0 1 $south_start $test_pin_pitch

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        stage_fail "port [$bterm getName] has no place in the floorplan"
    }
}

save_stage 1_floorplan
