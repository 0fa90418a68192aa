# ===========================================================================
# header_eco.tcl
# Header term on spare gates, routed on Metal1 to Metal3
# ===========================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

read_corner_libraries
read_db $::env(ECO_START)
read_tree_constraints

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set term   $::env(ECO_TERM_NETLIST)
set layers Metal2-Metal3
set frozen_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

open_report 7_eco_route.rpt

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Names are compared as the database holds them, brackets escaped.
proc register_named {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stage_fail "[llength $found] registers begin with $prefix"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    stage_fail "net [$net getName] has no driver"
}

# ===========================================================================
# Nets of the term
# ===========================================================================

# D of header_good is one AO21 whose A2 is the register's own output and
# whose A1 is the complement of first_beat, as the release netlist has it.
set header   [register_named {u_config.header_good$}]
set header_d [$header findITerm D]
set d_net    [$header_d getNet]
set ao       [[driver_of $d_net] getInst]
if {![string match sg13g2_a21o_* [[$ao getMaster] getName]]} {
    stage_fail "D of [$header getName] is driven by [[$ao getMaster] getName], not an AO21"
}
if {[[$ao findITerm A2] getNet] ne [[$header findITerm Q] getNet]} {
    stage_fail "the AO21 at D of [$header getName] does not hold the register's own output"
}
set first_n_net [[$ao findITerm A1] getNet]

proc net_pins {net} {
    return [lmap iterm [$net getITerms] {pin_point $iterm}]
}

set ports [dict create]
for {set bit 8} {$bit <= 31} {incr bit} {
    set register [register_named "u_stream_in.data_e0\\\[$bit\\\]\$"]
    set net [[$register findITerm Q] getNet]
    dict set ports "header_bits\[$bit\]" [dict create net [$net getName] direction input pins [net_pins $net]]
}
dict set ports first_beat_n [dict create net [$first_n_net getName] direction input pins [net_pins $first_n_net]]
dict set ports header_next [dict create net [$d_net getName] direction input \
    pins [list [pin_point [driver_of $d_net]]]]
dict set ports header_next_eco [dict create net eco_header_next direction output \
    pins [list [pin_point $header_d]]]

# ===========================================================================
# Free spares
# ===========================================================================

# A spare is free while its output is open and every input is on a tie.
set gate_kinds [dict create]
dict for {kind cell} $spare_gates {
    dict set gate_kinds $cell $kind
}
set spares {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match $spare_prefix* [$inst getName]] || ![dict exists $gate_kinds $cell]} {
        continue
    }
    set ties [dict create]
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set free 0
            }
            continue
        }
        set tie_cell ""
        if {$net ne "NULL"} {
            set tie_cell [[[[driver_of $net] getInst] getMaster] getName]
        }
        if {$tie_cell eq $spare_tie_high} {
            dict set ties [[$iterm getMTerm] getName] high
        } elseif {$tie_cell eq $spare_tie_low} {
            dict set ties [[$iterm getMTerm] getName] low
        } else {
            set free 0
        }
    }
    if {$free} {
        lassign [$inst getLocation] x y
        lappend spares [dict create name [$inst getName] kind [dict get $gate_kinds $cell] \
            x [microns $x] y [microns $y] ties $ties]
    }
}
note "eco      [llength $spares] free spare gates"

# ===========================================================================
# Mapping
# ===========================================================================

proc json_value {value} {
    if {[string is double -strict $value]} {
        return $value
    }
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc json_points {points} {
    return "\[[join [lmap point $points {string cat {[} [join [lmap value $point {json_value $value}] ,] {]}}] ,]\]"
}

set entries {}
dict for {port entry} $ports {
    lappend entries "[json_value $port]: {\"net\": [json_value [dict get $entry net]],\
        \"direction\": [json_value [dict get $entry direction]], \"pins\": [json_points [dict get $entry pins]]}"
}
set spare_entries {}
foreach spare $spares {
    set ties [join [lmap {pin level} [dict get $spare ties] {string cat [json_value $pin] ": " [json_value $level]}] ", "]
    lappend spare_entries "{\"name\": [json_value [dict get $spare name]], \"kind\": [json_value [dict get $spare kind]],\
        \"x\": [dict get $spare x], \"y\": [dict get $spare y], \"ties\": {$ties}}"
}
set layout_json [file join $layout_dir eco_layout.json]
set stream [open $layout_json w]
puts $stream "{\"ports\": {[join $entries ,\n]},\n\"spares\": \[[join $spare_entries ,\n]\]}"
close $stream

set map_json    [file join $layout_dir eco_map.json]
set map_connect [file join $layout_dir eco_connections.txt]
if {[catch {exec python3 [file join [file dirname [info script]] map_spares.py] \
        $term $layout_json $map_json $map_connect} output]} {
    puts $output
    stage_fail "spare mapping failed"
}
puts $output
set connections {}
set stream [open $map_connect]
while {[gets $stream line] >= 0} {
    lappend connections $line
}
close $stream
set used_spares [lsort -unique [lmap line $connections {lindex $line 0}]]

# ===========================================================================
# Edit
# ===========================================================================

# ===========================================================================
# Held wiring
# ===========================================================================

# The router moves neighbours to make way, which would change wire from
# Via3 upwards. Every net that the edit does not touch is therefore held as
# fixed shapes of its own for the route, and the splice later takes its
# wiring from the start unchanged.
set touched [dict create [$d_net getName] 1]
foreach line $connections {
    lassign [split $line " "] spare pin name
    if {[$block findNet $name] ne "NULL"} {
        dict set touched $name 1
    }
    set tie [[[$block findInst $spare] findITerm $pin] getNet]
    if {$tie ne "NULL"} {
        dict set touched [$tie getName] 1
    }
}

# Shapes inside the box, if one is given, go to the second special wire.
proc hold_wire {net swire {near_swire NULL} {box {}} {skip_x {}} {skip_y {}}} {
    set iterator [odb::dbWireShapeItr]
    set shape    [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia] && $skip_x ne ""} {
            lassign [$shape getViaXY] x y
            if {$x == $skip_x && $y == $skip_y && [[[$shape getTechVia] getBottomLayer] getName] eq "Metal1"} {
                continue
            }
        }
        set target $swire
        if {[llength $box]} {
            lassign $box x1 y1 x2 y2
            if {[$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1} {
                set target $near_swire
            }
        }
        if {$target eq ""} {
            continue
        }
        set swire_now $target
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire_now $via $x $y NONE
        } else {
            odb::dbSBox_create $swire_now [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
}

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    hold_wire $net [odb::dbSWire_create $net ROUTED]
    $net setSpecial
    lappend held $net
}
note "eco      [llength $held] nets held, [dict size $touched] existing nets touched"

global_route -start_incremental

# Nets by class: new ones, existing ones that only gain pins, and existing
# ones that lose one and are routed again
set new_nets    {}
set gained      [dict create]
set rerouted    {}

proc net_for {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::new_nets $name
    }
    return $net
}

foreach line $connections {
    lassign [split $line " "] spare pin name
    set inst [$block findInst $spare]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        if {[$old getName] ni $rerouted} {
            lappend rerouted [$old getName]
        }
        $iterm disconnect
    }
    set net [net_for $name]
    $iterm connect $net
    if {$name ni $new_nets && $name ni $rerouted} {
        dict lappend gained $name $iterm
    }
}

# D of header_good leaves the AO21's net for the term's output.
$header_d disconnect
$header_d connect [net_for eco_header_next]
if {[$d_net getName] ni $rerouted} {
    lappend rerouted [$d_net getName]
}
dict unset gained [$d_net getName]

# A net that loses a pin is routed again whole, which is allowed only where
# all its wire lies below Via3.
proc wire_layers {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set iterator [odb::dbWireShapeItr]
    set shape    [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend found [$layer getName]
            }
            foreach box [$via getBoxes] {
                lappend found [[$box getTechLayer] getName]
            }
        } else {
            lappend found [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $found]
}

foreach name $rerouted {
    set net [$block findNet $name]
    set high [lmap layer [wire_layers $net] {expr {$layer in $frozen_layers ? $layer : [continue]}}]
    if {[llength $high]} {
        stage_fail "net $name loses a pin but has wire on $high"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A net that gains pins keeps its wire. For the route, its old pins but one
# move to a special net that holds the old wire as fixed shapes, so that the
# router adds a branch alone and leaves the old wire. The pin that stays
# keeps its Via1 as the net's only wire, which the branch joins, and the
# shapes beside that via are held on the net itself.
set pin_margin [expr {round(0.5 * $dbu)}]
set tech       [ord::get_db_tech]
set branches   [dict create]
set held_nets  {}

proc pin_vias {net iterm} {
    set box      [$iterm getBBox]
    set found    {}
    set iterator [odb::dbWireShapeItr]
    set shape    [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
            continue
        }
        set via [$shape getTechVia]
        lassign [$shape getViaXY] x y
        if {[[$via getBottomLayer] getName] eq "Metal1" && $x >= [$box xMin] && $x <= [$box xMax] &&
            $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend found [list $via $x $y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

dict for {name new_iterms} $gained {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} {
        stage_fail "net $name that gains a pin reaches a port"
    }
    set old_iterms [lmap iterm [$net getITerms] {expr {$iterm in $new_iterms ? [continue] : $iterm}}]
    set centre [list 0 0]
    foreach iterm $new_iterms {
        lassign [pin_point $iterm] x y
        set centre [list [expr {[lindex $centre 0] + $x / [llength $new_iterms]}] \
                         [expr {[lindex $centre 1] + $y / [llength $new_iterms]}]]
    }
    set ranked [lsort -real -index 0 [lmap iterm $old_iterms {
        if {[llength [pin_vias $net $iterm]] != 1} {
            continue
        }
        lassign [pin_point $iterm] x y
        list [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}] $iterm
    }]]
    if {![llength $ranked]} {
        stage_fail "no pin of net $name has exactly one Via1 for a branch to join"
    }
    set anchor [lindex $ranked 0 1]
    lassign [lindex [pin_vias $net $anchor] 0] via via_x via_y x1 y1 x2 y2
    set near [list [expr {$x1 - $pin_margin}] [expr {$y1 - $pin_margin}] \
                   [expr {$x2 + $pin_margin}] [expr {$y2 + $pin_margin}]]

    set holder [odb::dbNet_create $block "${name}_eco_held"]
    lappend held_nets [$holder getName]
    hold_wire $net [odb::dbSWire_create $holder ROUTED] [odb::dbSWire_create $net ROUTED] $near $via_x $via_y

    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $via_x $via_y
    $encoder addTechVia $via
    $encoder end

    foreach iterm $old_iterms {
        if {$iterm ne $anchor} {
            $iterm disconnect
            $iterm connect $holder
        }
    }
    $holder setSpecial
    dict set branches $name [list [sta_pin $anchor] [$via getName] $via_x $via_y \
        [lmap iterm $new_iterms {sta_pin $iterm}]]
}

set routed [concat $new_nets $rerouted [dict keys $branches]]
set_net_routing -layers $layers $routed
global_route -end_incremental

# ===========================================================================
# Route
# ===========================================================================

detailed_route -output_drc [file join $layout_dir 7_eco_route_drc.rpt] -verbose 1
note "eco      router violations [detailed_route_num_drvs], pin shorts of the held nets included"

# The held nets served the route alone. Their pins stay open in this
# database, whose nets the splice takes only for the edit.
dict for {name pins} $branches {
    foreach swire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach name $held_nets {
    set holder [$block findNet $name]
    foreach iterm [$holder getITerms] {
        $iterm disconnect
    }
    foreach swire [$holder getSWires] {
        odb::dbSWire_destroy $swire
    }
    odb::dbNet_destroy $holder
}

foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}

set def [file join $layout_dir 7_eco_route.def]
write_def $def

set stream [open [file join $layout_dir eco_nets.txt] w]
puts $stream "# class net \[anchor pin, new pins\]"
foreach name $new_nets {
    puts $stream "new $name"
}
foreach name $rerouted {
    puts $stream "rerouted $name"
}
dict for {name entry} $branches {
    lassign $entry anchor via x y pins
    puts $stream "branch $name $anchor $via $x $y [join $pins]"
}
close $stream

note "eco      [llength $used_spares] spares used, [llength $new_nets] new nets,\
    [llength $rerouted] nets routed again, [dict size $branches] nets with a branch"
close_report
