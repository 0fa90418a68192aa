# ===========================================================================
# finish.tcl
# Final database, netlist and abstract of the block
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

load_stage 7_eco

# ===========================================================================
# Final layout
# ===========================================================================

save_stage 6_final

# Fill cells hold no logic, so the netlist leaves them out.
write_verilog -remove_cells $fill_cells [file join $layout_dir 6_final.v]

# ===========================================================================
# Spare cells
# ===========================================================================

# Every group that placement created must still hold its planned cells, and
# each of its tie nets only the group's own inputs, so that no repair or
# routing step has used or buffered a spare.
set block      [ord::get_db_block]
set dbu        [$block getDefUnits]
set gate_kinds [dict keys [dict create {*}$spare_gates]]
set flop_kinds [dict keys [dict create {*}$spare_flops]]
set groups     [dict create]
set with_flop  [dict create]
set stream     [open [file join $layout_dir spare_groups.txt]]
while {[gets $stream line] >= 0} {
    if {![string match #* $line] && [llength $line] == 5} {
        dict set groups    [lindex $line 0] [lindex $line 3]
        dict set with_flop [lindex $line 0] [lindex $line 4]
    }
}
close $stream

set spares {}
set found  [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name] || ![regexp {^(.+)_([a-z0-9]+)$} $name -> group kind]} {
        continue
    }
    if {![dict exists $groups $group]} {
        stage_fail "spare cell $name belongs to no planned group"
    }
    dict lappend found $group $kind
    if {[string match tie* $kind]} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            stage_fail "spare tie $name drives no net"
        }
        foreach iterm [$net getITerms] {
            if {![string match ${group}_* [[$iterm getInst] getName]]} {
                stage_fail "spare net [$net getName] reaches [[$iterm getInst] getName]"
            }
        }
    }
    if {[set clock [$inst findITerm CLK]] ne "NULL" && [$clock getNet] eq "NULL"} {
        stage_fail "spare flop $name has no clock"
    }
    lassign [$inst getLocation] x y
    lappend spares [list $name [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $groups $group]]
}
dict for {group region} $groups {
    set kinds [expr {[dict get $with_flop $group] ? [concat $gate_kinds $flop_kinds] : $gate_kinds}]
    foreach kind $kinds {
        if {![dict exists $found $group] || $kind ni [dict get $found $group]} {
            stage_fail "spare cell ${group}_$kind is missing"
        }
    }
}

file mkdir $handoff_dir
set stream [open [file join $handoff_dir spare_cells.txt] w]
puts $stream [format "# %-34s %-18s %10s %10s  %s" instance cell x_um y_um region]
foreach spare [lsort -dictionary -index 0 $spares] {
    puts $stream [format "  %-34s %-18s %10.2f %10.2f  %s" {*}$spare]
}
close $stream
puts "Spare cells: [llength $spares] listed"

# ===========================================================================
# Abstract
# ===========================================================================

# The abstract blocks every signal layer, Metal1 to Metal5 and the cuts
# between them, over the whole L, with a hole around each signal pin of its
# own layer's minimum spacing. A parent therefore sees the same abstract
# after any wiring change. The writer's own obstructions follow the routed
# shapes and are replaced on those layers. Its bloat option was not used,
# because it covers the bounding box with the notch, covers TopMetal2 and
# the pins, and leaves the cut layers out.
set tech  [ord::get_db_tech]
set grid  [$tech getManufacturingGrid]
set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set cut_layers   {Via1 Via2 Via3 Via4}

# Outline and notch
set outline [join [[$block getDieAreaPolygon] getPoints]]
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set west  [tcl::mathfunc::min {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set east  [tcl::mathfunc::max {*}$xs]
set north [tcl::mathfunc::max {*}$ys]
set inner {}
foreach {x y} $outline {
    if {$x != $west && $x != $east && $y != $south && $y != $north} {
        lappend inner $x $y
    }
}
set corners [lmap {x y} $outline {list $x $y}]
if {[llength $corners] != 6 || [llength $inner] != 2 || [list $east $north] in $corners} {
    stage_fail "the die outline is not an L with its notch in the north-east: $outline"
}
lassign $inner notch_west notch_south

proc microns {values} {
    lmap value $values {format %.3f [expr {$value / double($::dbu)}]}
}

# Pin holes
set holes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] ni $metal_layers} {
                continue
            }
            set gap [$layer getSpacing]
            set hole [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                           [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
            lassign $hole x1 y1 x2 y2
            if {!($x1 <= $west || $y1 <= $south || $x2 >= $east || $y2 >= $north ||
                  ($x2 >= $notch_west && $y2 >= $notch_south))} {
                stage_fail "pin [$bterm getName] on [$layer getName] cannot be reached from outside the outline"
            }
            dict lappend holes [$layer getName] $hole
        }
    }
}

# Rectangles that tile the L less the holes. The L is cut into slabs at
# every x where a hole or the notch begins or ends, and neighbouring slabs
# with the same free spans merge into one rectangle each.
proc tile_outline {holes} {
    set xs [list $::west $::notch_west $::east]
    foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        lappend xs [expr {max($x1, $::west)}] [expr {min($x2, $::east)}]
    }
    set xs [lsort -integer -unique $xs]
    set tiles {}
    set run_start $::west
    set run_spans {}
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        set top [expr {$xa >= $::notch_west ? $::notch_south : $::north}]
        set cuts {}
        foreach hole $holes {
            lassign $hole x1 y1 x2 y2
            if {$x1 <= $xa && $x2 >= $xb} {
                lappend cuts [list $y1 $y2]
            }
        }
        set spans {}
        set y $::south
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut y1 y2
            if {$y1 > $y && $y < $top} {
                lappend spans [list $y [expr {min($y1, $top)}]]
            }
            set y [expr {max($y, $y2)}]
        }
        if {$y < $top} {
            lappend spans [list $y $top]
        }
        if {$spans ne $run_spans} {
            foreach span $run_spans {
                lappend tiles [list $run_start [lindex $span 0] $xa [lindex $span 1]]
            }
            set run_start $xa
            set run_spans $spans
        }
    }
    foreach span $run_spans {
        lappend tiles [list $run_start [lindex $span 0] $::east [lindex $span 1]]
    }
    return $tiles
}

set obstructions {}
foreach layer [list Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5] {
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    lappend obstructions "    LAYER $layer ;"
    foreach tile [tile_outline $layer_holes] {
        foreach value $tile {
            if {$value % $grid} {
                stage_fail "obstruction $tile on $layer is off the manufacturing grid"
            }
        }
        lappend obstructions [format "     RECT  %s %s %s %s ;" {*}[microns $tile]]
    }
}

# Parts of a rectangle outside the notch
proc outside_notch {x1 y1 x2 y2} {
    lassign [list $::notch_west $::notch_south $::east $::north] nx1 ny1 nx2 ny2
    if {$x2 <= $nx1 || $x1 >= $nx2 || $y2 <= $ny1 || $y1 >= $ny2} {
        return [list [list $x1 $y1 $x2 $y2]]
    }
    set parts {}
    if {$x1 < $nx1} {
        lappend parts [list $x1 $y1 $nx1 $y2]
    }
    if {$y1 < $ny1} {
        lappend parts [list [expr {max($x1, $nx1)}] $y1 $x2 $ny1]
    }
    return $parts
}

# The writer blocks the notch on TopMetal1, where the serializer sits, and
# merges that block into shapes beside it, so its TopMetal1 obstructions
# are cut back to the L. On TopMetal2 it blocks the notch alone, which
# leaves nothing.
set written [file join $layout_dir 6_final_abstract.lef]
write_abstract_lef $written

set input [open $written]
set lines [split [read $input] \n]
close $input

set output {}
set section macro
set kept_layer ""
foreach line $lines {
    switch $section {
        macro {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set section obs
                lappend output $line "    LAYER OVERLAP ;" "     POLYGON [join [microns $outline]] ;" {*}$obstructions
            } else {
                lappend output $line
            }
        }
        obs {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
                set kept_layer [expr {$layer in [concat $metal_layers $cut_layers] ? "" : $layer}]
                set held [expr {$kept_layer eq "" ? {} : [list $line]}]
            } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
                if {$kept_layer eq ""} {
                    continue
                }
                set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
                foreach part [outside_notch {*}$rect] {
                    if {$kept_layer eq "TopMetal2"} {
                        stage_fail "the writer blocks TopMetal2 over the L, which is left to the chip"
                    }
                    lappend output {*}$held [format "     RECT  %s %s %s %s ;" {*}[microns $part]]
                    set held {}
                }
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set section macro
                lappend output $line
            } else {
                stage_fail "unexpected line in the writer's obstructions: $line"
            }
        }
    }
}
if {$section ne "macro" || ![llength [lsearch -all -regexp $output {^\s*LAYER OVERLAP}]]} {
    stage_fail "the writer's abstract has no complete obstruction section"
}

file mkdir $handoff_dir
set stream [open [file join $handoff_dir $design_top.lef] w]
puts -nonewline $stream [join $output \n]
close $stream
