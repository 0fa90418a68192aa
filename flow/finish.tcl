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
# Abstract
# ===========================================================================

# The abstract's obstructions follow the block's own shapes, so TopMetal2
# stays free for the chip's grid. The writer also blocks the notch, where
# the serializer sits, and merges that block into shapes beside it. Every
# obstruction is therefore cut back to the L, and the L is given on the
# overlap layer.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set outline [join [[$block getDieAreaPolygon] getPoints]]
set outline [lmap value $outline {expr {$value / double($dbu)}}]

# The notch spans the L's inner corner and the one corner of the bounding
# box that is not a corner of the L.
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $box west south east north
set inner {}
foreach {x y} $outline {
    if {$x != $west && $x != $east && $y != $south && $y != $north} {
        set inner [list $x $y]
    }
}
set missing {}
foreach corner [list [list $west $south] [list $east $south] [list $east $north] [list $west $north]] {
    set found 0
    foreach {x y} $outline {
        if {[list $x $y] eq $corner} {
            set found 1
        }
    }
    if {!$found} {
        set missing $corner
    }
}
if {[llength $inner] != 2 || [llength $missing] != 2} {
    stage_fail "the die outline is not an L: $outline"
}
lassign $inner inner_x inner_y
lassign $missing corner_x corner_y
set notch [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
                [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]

# Parts of a rectangle outside the notch
proc outside_notch {x1 y1 x2 y2} {
    lassign $::notch nx1 ny1 nx2 ny2
    if {$x2 <= $nx1 || $x1 >= $nx2 || $y2 <= $ny1 || $y1 >= $ny2} {
        return [list [list $x1 $y1 $x2 $y2]]
    }
    set parts {}
    if {$x1 < $nx1} {
        lappend parts [list $x1 $y1 $nx1 $y2]
    }
    if {$x2 > $nx2} {
        lappend parts [list $nx2 $y1 $x2 $y2]
    }
    set left  [expr {max($x1, $nx1)}]
    set right [expr {min($x2, $nx2)}]
    if {$y1 < $ny1} {
        lappend parts [list $left $y1 $right $ny1]
    }
    if {$y2 > $ny2} {
        lappend parts [list $left $ny2 $right $y2]
    }
    return $parts
}

set written [file join $layout_dir 6_final_abstract.lef]
write_abstract_lef $written

set input [open $written]
set lines [split [read $input] \n]
close $input

set output {}
set held   {}
set in_obs 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        lappend output $line "    LAYER OVERLAP ;" "     POLYGON $outline ;"
        continue
    }
    if {!$in_obs} {
        lappend output $line
        continue
    }
    if {[regexp {^\s*LAYER\s} $line]} {
        set held [list $line]
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x1 y1 x2 y2]} {
        foreach part [outside_notch $x1 $y1 $x2 $y2] {
            lappend output {*}$held [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$part]
            set held {}
        }
    } else {
        if {[regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        set held {}
        lappend output $line
    }
}

file mkdir $handoff_dir
set stream [open [file join $handoff_dir $design_top.lef] w]
puts -nonewline $stream [join $output \n]
close $stream
