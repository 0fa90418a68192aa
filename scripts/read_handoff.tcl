# ===========================================================================
# read_handoff.tcl
# Hand-off views read back in one mode and corner
# ===========================================================================

# Run by OpenSTA from the repository root with MODE (func, func_125mhz or
# shift) and CORNER (slow or fast) set. Mode func_125mhz is the functional
# mode of the 124.75 MHz grade. Every failed or unparsed check exits with 1.

source [file join [file dirname [info script]] .. flow config.tcl]

set mode     $::env(MODE)
set corner   $::env(CORNER)
set top      $design_top
set failures 0

# ---------------------------------------------------------------------------
# Port budgets, held pins and views of each mode
# ---------------------------------------------------------------------------

# The parent times the block from its clock pin with the budgets of the
# mode's constraints. In shift it holds nothing, so that the checks of
# scan_en and test_mode are timed as well.
#                period  setup   hold    input   output
set budgets {
    func        {9.62    0.29    0.05    4.80    3.40}
    func_125mhz {8.016   0.29    0.05    4.80    3.40}
    shift       {40.0    0.29    0.05    10.0    10.0}
}
set held_pins {
    func        {scan_en 0 test_mode 0}
    func_125mhz {scan_en 0 test_mode 0}
    shift       {}
}
set infixes {
    func        ""
    func_125mhz _125mhz
    shift       _shift
}
if {![dict exists $budgets $mode] || ![dict exists $corner_libs $corner]} {
    puts "FAIL  unknown mode $mode or corner $corner"
    exit 1
}
lassign [dict get $budgets $mode] period setup_uncertainty hold_uncertainty input_budget output_budget
set held [dict get $held_pins $mode]
set infix [dict get $infixes $mode]

set work_dir     [file join $handoff_dir readback_${mode}_$corner]
set netlist_file [file join $handoff_dir $top.v]
set lef_file     [file join $handoff_dir $top.lef]
set gds_file     [file join $handoff_dir $top.gds]
set lib_file     [file join $handoff_dir $top${infix}_$corner.lib]
set handoff_sdc  [file join $handoff_dir $top$infix.sdc]
set spef_file    [file join $handoff_dir ${top}_$corner.spef]
set def_file     [file join $layout_dir 6_final.def]

# Largest distance of the reference pin from the mean register clock arrival
set arrival_tolerance 0.010

proc check {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr ::failures
    }
}

# The first few items of a list, or none
proc listed {items} {
    if {![llength $items]} {
        return none
    }
    join [lrange $items 0 4] {, }
}

proc finish {} {
    if {$::failures > 0} {
        puts "HANDOFF READBACK FAIL ($::failures) $::mode $::corner"
        exit 1
    }
    puts "HANDOFF READBACK PASS $::mode $::corner"
    exit 0
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Microns to database units, so that shapes compare exactly
proc to_dbu {values} {
    lmap value $values {expr {round($value * $::dbu)}}
}

# True where two rectangles share area
proc overlaps {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    expr {min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1)}
}

foreach file [list $netlist_file $lef_file $gds_file $lib_file $handoff_sdc $spef_file $def_file] {
    if {![file readable $file] || [file size $file] == 0} {
        check readable 0 "$file is missing or empty"
        finish
    }
}

# ===========================================================================
# Netlist ports
# ===========================================================================

# Port declarations stand before the first cell instance
set ports {}
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range high low name]} {
        lappend ports [list $direction $name [expr {$range eq "" ? -1 : $high}] \
                           [expr {$range eq "" ? -1 : $low}]]
    }
    if {[regexp {^\s*sg13g2_} $line]} {
        break
    }
}
close $handle

set port_bits {}
foreach port $ports {
    lassign $port direction name high low
    if {$high < 0} {
        lappend port_bits $name
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend port_bits "$name\[$bit\]"
        }
    }
}
set port_bits [lsort $port_bits]
check netlist_ports [expr {[llength $port_bits] > 0}] "[llength $port_bits] port bits in [file tail $netlist_file]"

# ===========================================================================
# Final layout: die area and pins
# ===========================================================================

set dbu      0
set die      {}
set def_pins [dict create]
set in_pins  0
set unparsed {}
set handle [open $def_file]
while {[gets $handle line] >= 0} {
    if {!$in_pins} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
        if {[regexp {^DIEAREA (.*);} $line -> points]} {
            set die [regexp -all -inline -- {-?\d+} $points]
        }
        set in_pins [regexp {^PINS } $line]
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
        dict set def_pins $pin {}
        set layers {}
    } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        lappend layers [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
        foreach shape $layers {
            lassign $shape layer x1 y1 x2 y2
            dict lappend def_pins $pin [list $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                                                    [expr {$x + $x2}] [expr {$y + $y2}]]
        }
        set layers {}
    } elseif {![regexp {^\s*\+ PORT\s*$} $line]} {
        lappend unparsed $line
    }
}
close $handle
check def_read [expr {$dbu > 0 && [llength $die] == 12 && [dict size $def_pins] > 0 && ![llength $unparsed]}] \
    "[dict size $def_pins] pins and a die of [expr {[llength $die] / 2}] corners in [file tail $def_file], unparsed: [listed $unparsed]"
if {$dbu == 0} {
    finish
}

# ===========================================================================
# LEF view
# ===========================================================================

set lef_pins  [dict create]
set obstacles {}
set outline   {}
set size      {}
set unparsed  {}
set section   macro
set layer     ""
set drawn_values {}
foreach line [split [read_text $lef_file] \n] {
    switch $section {
        macro {
            if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;\s*$} $line -> width height]} {
                set size [to_dbu [list $width $height]]
            } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
                dict set lef_pins $pin {}
                set section pin
            } elseif {[regexp {^\s*OBS\s*$} $line]} {
                set section obs
            } elseif {![regexp {^\s*(#.*|(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|MACRO|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|END)(\s.*)?)?\s*$} $line]} {
                lappend unparsed $line
            }
        }
        pin {
            if {[regexp {^\s*PORT\s*$} $line]} {
                set section port
            } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
                set section macro
            } elseif {![regexp {^\s*((DIRECTION|USE|SHAPE|ANTENNA[A-Z]+)\s.*;)?\s*$} $line]} {
                lappend unparsed $line
            }
        }
        port {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                continue
            }
            if {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
                dict lappend lef_pins $pin [list $layer {*}[to_dbu [list $x1 $y1 $x2 $y2]]]
                lappend drawn_values $x1 $y1 $x2 $y2
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set section pin
            } else {
                lappend unparsed $line
            }
        }
        obs {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                continue
            }
            if {[regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
                lappend obstacles [list $layer {*}[to_dbu [list $x1 $y1 $x2 $y2]]]
                lappend drawn_values $x1 $y1 $x2 $y2
            } elseif {[regexp {^\s*POLYGON\s+([-\d.\s]+);\s*$} $line -> points] && $layer eq "OVERLAP"} {
                lappend outline [to_dbu [regexp -all -inline -- {-?[\d.]+} $points]]
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set section macro
            } elseif {[string trim $line] ne ""} {
                lappend unparsed $line
            }
        }
    }
}
check lef_read [expr {![llength $unparsed]}] \
    "[dict size $lef_pins] pins and [llength $obstacles] obstructions, unparsed: [listed $unparsed]"

set lef_bits {}
foreach pin [dict keys $lef_pins] {
    if {$pin ni {VDD VSS}} {
        lappend lef_bits $pin
    }
}
set lef_bits [lsort $lef_bits]
check lef_pins [expr {$lef_bits eq $port_bits}] "[llength $lef_bits] signal pins against the netlist's [llength $port_bits]"

# Every pin, the supplies included, with the layer and rectangles of the DEF
set moved {}
foreach pin [lsort [concat [dict keys $def_pins] [dict keys $lef_pins]]] {
    set placed [expr {[dict exists $def_pins $pin] ? [lsort [dict get $def_pins $pin]] : "none"}]
    set drawn  [expr {[dict exists $lef_pins $pin] ? [lsort [dict get $lef_pins $pin]] : "none"}]
    if {$placed ne $drawn && $pin ni $moved} {
        lappend moved $pin
    }
}
check lef_pin_shapes [expr {![llength $moved]}] \
    "[dict size $lef_pins] pins against the final DEF, differing: [listed $moved]"

# ---------------------------------------------------------------------------
# Outline and notch
# ---------------------------------------------------------------------------

# The die is an L: six corners, one of them inside the bounding box, and
# the bounding box's north-east corner missing. The notch spans from the
# inner corner to that missing one.
set xs [lmap {x y} $die {set x}]
set ys [lmap {x y} $die {set y}]
set west  [tcl::mathfunc::min {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set east  [tcl::mathfunc::max {*}$xs]
set north [tcl::mathfunc::max {*}$ys]
set corners [lmap {x y} $die {list $x $y}]
set inner {}
foreach {x y} $die {
    if {$x != $west && $x != $east && $y != $south && $y != $north} {
        lappend inner $x $y
    }
}
set is_l [expr {[llength $corners] == 6 && [llength $inner] == 2 && [list $east $north] ni $corners}]
check die_outline $is_l "die corners [lmap value $die {expr {$value / double($dbu)}}]"
if {!$is_l} {
    finish
}
set notch [list {*}$inner $east $north]
set notch_um [lmap value $notch {expr {$value / double($dbu)}}]

set drawn_corners [expr {[llength $outline] == 1 ? [lsort [lmap {x y} [lindex $outline 0] {list $x $y}]] : {}}]
check lef_outline [expr {$drawn_corners eq [lsort $corners]}] \
    "[llength $outline] overlap polygon with the DEF's [llength $corners] die corners, notch $notch_um um"
check lef_size [expr {$size eq [list [expr {$east - $west}] [expr {$north - $south}]]}] \
    "SIZE [lmap value $size {expr {$value / double($dbu)}}] um against the die's bounding box"

set intruders {}
foreach shape $obstacles {
    if {[overlaps [lrange $shape 1 4] $notch]} {
        lappend intruders $shape
    }
}
check lef_notch_free [expr {![llength $intruders]}] \
    "[llength $intruders] of [llength $obstacles] obstructions in the notch, first: [listed [lrange $intruders 0 0]]"

# ---------------------------------------------------------------------------
# Obstructions of the signal layers
# ---------------------------------------------------------------------------

# Every layer that carries the block's signals, Metal1 to Metal5 and the
# cuts between them, must be blocked over the whole L. Only a hole around
# each signal pin, of its layer's minimum spacing from the kit, may stay
# free, and it must reach the outside of the L.
set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cut_layers   {Via1 Via2 Via3 Via4}

set kit_spacing [dict create]
set kit_grid    ""
set kit_layer   ""
set in_table    0
foreach line [split [read_text $tech_lef] \n] {
    if {[regexp {^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;} $line -> value]} {
        set kit_grid [to_dbu $value]
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> kit_layer]} {
        set in_table 0
    } elseif {$kit_layer in $metal_layers && ![dict exists $kit_spacing $kit_layer]} {
        if {[regexp {^\s*SPACINGTABLE} $line]} {
            set in_table 1
        } elseif {$in_table && [regexp {^\s*WIDTH\s+0(?:\.0*)?\s+([\d.]+)} $line -> value]} {
            dict set kit_spacing $kit_layer [to_dbu $value]
        } elseif {!$in_table && [regexp {^\s*SPACING\s+([\d.]+)\s*;} $line -> value]} {
            dict set kit_spacing $kit_layer [to_dbu $value]
        }
    }
}
set kit_read [expr {$kit_grid ne "" && [dict size $kit_spacing] == [llength $metal_layers]}]
check kit_spacing $kit_read "grid $kit_grid, minimum spacing $kit_spacing (database units) from [file tail $tech_lef]"
if {!$kit_read} {
    finish
}

# Signal pins with their holes, by layer
set holes [dict create]
set enclosed {}
lassign $notch notch_west notch_south
dict for {pin shapes} $lef_pins {
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ni $metal_layers} {
            continue
        }
        set gap [dict get $kit_spacing $layer]
        set hole [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] [expr {$x2 + $gap}] [expr {$y2 + $gap}]]
        dict lappend holes $layer $hole
        lassign $hole x1 y1 x2 y2
        if {!($x1 <= $west || $y1 <= $south || $x2 >= $east || $y2 >= $north ||
              ($x2 >= $notch_west && $y2 >= $notch_south))} {
            lappend enclosed "$pin on $layer"
        }
    }
}
set hole_count [tcl::mathop::+ 0 {*}[lmap layer [dict keys $holes] {llength [dict get $holes $layer]}]]
check lef_pin_reach [expr {$hole_count > 0 && ![llength $enclosed]}] \
    "$hole_count signal pin shapes on [lsort [dict keys $holes]], enclosed by the L: [listed $enclosed]"

# On the manufacturing grid and not empty
set off_grid {}
foreach value $drawn_values {
    if {[to_dbu $value] % $kit_grid} {
        lappend off_grid $value
    }
}
set empty {}
foreach shape $obstacles {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 >= $x2 || $y1 >= $y2} {
        lappend empty $shape
    }
}
check lef_grid [expr {![llength $off_grid] && ![llength $empty]}] \
    "[llength $drawn_values] coordinates of pins and obstructions, off the grid: [listed $off_grid], empty rectangles: [listed $empty]"

set outside {}
set top_layer {}
foreach shape $obstacles {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 < $west || $y1 < $south || $x2 > $east || $y2 > $north} {
        lappend outside $shape
    }
    if {$layer eq "TopMetal2"} {
        lappend top_layer $shape
    }
}
check lef_inside [expr {![llength $outside]}] "obstructions beyond the bounding box: [listed $outside]"
check lef_topmetal2_free [expr {![llength $top_layer]}] "TopMetal2 obstructions: [listed $top_layer]"

# Obstructions must leave every hole free
set blocking {}
foreach shape $obstacles {
    set layer [lindex $shape 0]
    if {![dict exists $holes $layer]} {
        continue
    }
    foreach hole [dict get $holes $layer] {
        if {[overlaps [lrange $shape 1 4] $hole]} {
            lappend blocking "$layer [lmap value $hole {expr {$value / double($dbu)}}]"
            break
        }
    }
}
check lef_pin_holes [expr {![llength $blocking]}] \
    "[llength $blocking] obstructions over a pin or its spacing, first: [listed [lrange $blocking 0 0]]"

# First part of the L that the rectangles leave uncovered, or none. The L
# is cut into slabs at every x where a rectangle or the notch begins or
# ends, and each slab's rectangles must cover it from the south edge to the
# north edge or the notch.
proc first_gap {rects} {
    set xs [list $::west $::notch_west $::east]
    foreach rect $rects {
        foreach x [list [lindex $rect 0] [lindex $rect 2]] {
            if {$x > $::west && $x < $::east} {
                lappend xs $x
            }
        }
    }
    set xs [lsort -integer -unique $xs]
    set rects [lsort -integer -index 0 $rects]
    set next 0
    set active {}
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        while {$next < [llength $rects] && [lindex $rects $next 0] <= $xa} {
            lappend active [lindex $rects $next]
            incr next
        }
        set still {}
        foreach rect $active {
            if {[lindex $rect 2] >= $xb} {
                lappend still $rect
            }
        }
        set active $still
        set top [expr {$xa >= $::notch_west ? $::notch_south : $::north}]
        set y $::south
        foreach rect [lsort -integer -index 1 $active] {
            if {[lindex $rect 1] > $y} {
                return [list $xa $y $xb [expr {min([lindex $rect 1], $top)}]]
            }
            set y [expr {max($y, [lindex $rect 3])}]
            if {$y >= $top} {
                break
            }
        }
        if {$y < $top} {
            return [list $xa $y $xb $top]
        }
    }
    return {}
}

foreach layer [concat $metal_layers $cut_layers] {
    set rects {}
    foreach shape $obstacles {
        if {[lindex $shape 0] eq $layer} {
            lappend rects [lrange $shape 1 4]
        }
    }
    set blocked [llength $rects]
    set freed [expr {[dict exists $holes $layer] ? [llength [dict get $holes $layer]] : 0}]
    if {$freed} {
        lappend rects {*}[dict get $holes $layer]
    }
    set gap [first_gap $rects]
    check lef_cover_$layer [expr {$blocked > 0 && ![llength $gap]}] \
        [format "%d obstructions and %d pin holes, first part of the L left open: %s" $blocked $freed \
             [expr {[llength $gap] ? "[lmap value $gap {expr {$value / double($dbu)}}] um" : "none"}]]
}

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# OpenSTA does not read a layout, so the GDS is only checked for its header
# record (length 6, type HEADER).
set handle [open $gds_file rb]
binary scan [read $handle 4] SS length type
close $handle
check gds_header [expr {$length == 6 && $type == 2}] "[file size $gds_file] bytes, header record $length/$type"

# ===========================================================================
# Parent netlist on the Liberty view
# ===========================================================================

file mkdir $work_dir
set parent_file [file join $work_dir parent.v]
set declarations {}
set connections {}
foreach port $ports {
    lassign $port direction name high low
    set range [expr {$high < 0 ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}(${name})"
}
set handle [open $parent_file w]
puts $handle "module parent ([join [lmap port $ports {lindex $port 1}] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top u_block ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

if {[catch {read_liberty $lib_file} message]} {
    check read_liberty 0 $message
    finish
}
if {[catch {read_verilog $parent_file; link_design parent} message]} {
    check link 0 $message
    finish
}
set lib_bits [lsort [lmap pin [get_pins u_block/*] {lindex [split [get_full_name $pin] /] end}]]
check liberty_pins [expr {$lib_bits eq $port_bits}] \
    "[llength $lib_bits] pins of [file tail $lib_file] against the netlist's [llength $port_bits]"

# ---------------------------------------------------------------------------
# Arcs from the clock pin
# ---------------------------------------------------------------------------

# Inputs need a setup and a hold check, outputs a clock-to-output arc, and
# a pin held by the mode no arc at all.
proc roles_from_clock {name} {
    set roles {}
    foreach edge [get_timing_edges -from [get_pins u_block/clk] -to [get_pins u_block/$name]] {
        lappend roles [$edge role]
    }
    lsort -unique $roles
}

set inputs {}
set outputs {}
set lacking {}
foreach pin [get_pins u_block/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    set roles [roles_from_clock $name]
    if {$name eq "clk"} {
        continue
    } elseif {[dict exists $held $name]} {
        set needed {}
        set passed [expr {![llength $roles]}]
    } elseif {[get_property $pin direction] eq "input"} {
        lappend inputs $name
        set passed [expr {"setup" in $roles && "hold" in $roles}]
    } else {
        lappend outputs $name
        set passed [expr {"Reg Clk to Q" in $roles}]
    }
    if {!$passed} {
        lappend lacking "$name ([join $roles {, }])"
    }
}
check timing_arcs [expr {![llength $lacking]}] \
    "[llength $inputs] inputs with setup and hold, [llength $outputs] outputs with clock-to-output, held without arc: [listed [dict keys $held]], wrong: [listed $lacking]"

# The scan ports, named once more so that a shift view without them fails
if {$mode eq "shift"} {
    set scan_lacking {}
    foreach pin [get_pins u_block/*] {
        set name [lindex [split [get_full_name $pin] /] end]
        set roles [roles_from_clock $name]
        if {[regexp {^(scan_in\[\d+\]|scan_en|test_mode|rst_n)$} $name]} {
            if {"setup" ni $roles || "hold" ni $roles} {
                lappend scan_lacking $name
            }
        } elseif {[regexp {^scan_out\[\d+\]$} $name] && "Reg Clk to Q" ni $roles} {
            lappend scan_lacking $name
        }
    }
    set scan_pins [get_pins {u_block/scan_* u_block/test_mode u_block/rst_n}]
    check scan_arcs [expr {[llength $scan_pins] == 19 && ![llength $scan_lacking]}] \
        "[llength $scan_pins] pins of scan, test_mode and rst_n with their arcs, lacking: [listed $scan_lacking]"
}

# ---------------------------------------------------------------------------
# Port budgets at the block's clock pin
# ---------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]
dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
}

set budget_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  -clock clk -max $input_budget  $budget_inputs
set_input_delay  -clock clk -min 0.0            $budget_inputs
set_output_delay -clock clk -max $output_budget [all_outputs]
set_output_delay -clock clk -min 0.0            [all_outputs]

foreach {kind delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    check parent_$kind [expr {$slack ne "" && $slack >= 0.0}] \
        [format "%s worst slack %s ns, %s mode at the %s corner" $kind \
             [expr {$slack eq "" ? "none" : [format %.3f $slack]}] $mode $corner]
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
if {$mode eq "shift"} {
    report_checks -path_delay min_max -format end -group_path_count 19 -to $scan_pins
}

# ===========================================================================
# Hand-off constraints on the block netlist
# ===========================================================================

# The file must stand alone, with the helper's numbers already resolved
set sdc_text [read_text $handoff_sdc]
set leftovers [regexp -all -inline -line {^\s*source\s.*$|^.*(?:sdc\.tcl|mean_arrival|mean_clock_arrival).*$} $sdc_text]
check sdc_standalone [expr {![llength $leftovers]}] "[file tail $handoff_sdc] sources nothing, found: [listed $leftovers]"

set cases_found {}
foreach name {scan_en test_mode} {
    foreach value {0 1} {
        if {[string first "\nset_case_analysis $value \[get_ports {$name}\]\n" $sdc_text] >= 0} {
            lappend cases_found $name $value
        }
    }
}
set cases_expected [expr {$mode eq "shift" ? {test_mode 1} : {scan_en 0 test_mode 0}}]
check sdc_mode [expr {$cases_found eq $cases_expected}] "case analysis $cases_found"

# Every port budget counts from one register's clock pin
set delay_lines [regexp -all -inline -line {^set_(?:input|output)_delay .*$} $sdc_text]
set references [lsort -unique [regexp -all -inline -line {\-reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]]
set referenced [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin } $sdc_text]
check sdc_reference [expr {[llength $delay_lines] > 0 && $referenced == [llength $delay_lines] && [llength $references] == 1}] \
    "$referenced of [llength $delay_lines] port delays with a reference pin, [llength $references] distinct"

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
if {[catch {read_verilog $netlist_file; link_design $top} message]} {
    check link_block 0 $message
    finish
}

sta::redirect_string_begin
set failed [catch {read_sdc $handoff_sdc} message]
set sdc_log [sta::redirect_string_end]
set sdc_messages [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_log]

# The functional SDC bounds the path to each SRAM's BIST enables by one
# period. The macro's Liberty has no check at those pins, so sta drops the
# bound with warning 1551 there. That warning is counted apart, and is
# accepted only for the 16 BIST enable pins of the eight SRAMs.
set bist_pins {}
set other_messages {}
foreach line $sdc_messages {
    if {[regexp {^Warning 1551: .*'([^']*/[AB]_BIST_EN)' is not a valid endpoint\.$} $line -> pin]} {
        lappend bist_pins $pin
    } else {
        lappend other_messages $line
    }
}
set bist_pins [lsort -unique $bist_pins]
set bist_expected [expr {$mode eq "shift" ? 0 : 16}]
check read_sdc [expr {!$failed && ![llength $other_messages] && [llength $bist_pins] == $bist_expected}] \
    "[file tail $handoff_sdc] on [file tail $netlist_file] with the kit's $corner Liberty, BIST enable bounds dropped by sta: [llength $bist_pins] of $bist_expected, other messages: [listed [expr {$failed ? [list $message] : $other_messages}]]"
set clock_period [expr {[llength [get_clocks -quiet clk]] ? [get_property [get_clocks clk] period] : -1}]
check sdc_clock [expr {abs($clock_period - $period) < 1e-6}] "clk period $clock_period ns"

sta::redirect_string_begin
set failed [catch {read_spef $spef_file} message]
set spef_log [sta::redirect_string_end]
set spef_messages [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_log]
check read_spef [expr {!$failed && ![llength $spef_messages]}] \
    "[file tail $spef_file] on [file tail $netlist_file], messages: [listed [expr {$failed ? [list $message] : $spef_messages}]]"

# ---------------------------------------------------------------------------
# Reference pin against the mean register clock arrival
# ---------------------------------------------------------------------------

proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 5 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
regexp {\{([^\}]+)\}} [lindex $references 0] -> reference
set reference_arrival [expr {[info exists reference] && [llength [get_pins -quiet $reference]] ? [clock_arrival [get_pins $reference]] : ""}]
if {[llength $arrivals] && $reference_arrival ne ""} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    check sdc_mean_arrival [expr {abs($reference_arrival - $mean) <= $arrival_tolerance}] \
        [format "reference pin at %.4f ns, mean of %d registers %.4f ns, at the %s corner" \
             $reference_arrival [llength $arrivals] $mean $corner]
} else {
    check sdc_mean_arrival 0 "no clock arrival at the reference pin or the registers"
}

finish
