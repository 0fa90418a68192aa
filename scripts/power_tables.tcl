# ============================================================================
# power_tables.tcl
# Cell power from the Liberty tables against both engines
# ============================================================================

# Usage: tclsh scripts/power_tables.tcl LIBERTY STATES ENGINE_LOG...
# Each engine log holds the lines that scripts/power_cells.tcl writes.
# Exit 2 when an input cannot be read or is not understood.

set supply_voltage 1.20

proc fail {message} {
    puts "TABLES ERROR: $message"
    exit 2
}

if {[llength $argv] < 3} {
    fail "usage: tclsh scripts/power_tables.tcl LIBERTY STATES ENGINE_LOG..."
}
set liberty     [lindex $argv 0]
set states_file [lindex $argv 1]
set engine_logs [lrange $argv 2 end]
foreach path [concat [list $liberty $states_file] $engine_logs] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing or empty: '$path'"
    }
}

# ============================================================================
# Liberty reader
# ============================================================================

proc liberty_tokens {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text
    return [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
}

# Reads the body of a group up to its closing brace. Returns the simple and
# complex attributes as a dict and the subgroups as {type name attributes
# groups} lists.
proc liberty_group {tokens index_name} {
    upvar $index_name index
    set attributes [dict create]
    set groups {}
    set count [llength $tokens]
    while {$index < $count} {
        set word [lindex $tokens $index]
        if {$word eq "\}"} {
            incr index
            return [list $attributes $groups]
        }
        set next [lindex $tokens [expr {$index + 1}]]
        if {$next eq ":"} {
            dict set attributes $word [string trim [lindex $tokens [expr {$index + 2}]] \"]
            incr index 3
        } elseif {$next eq "("} {
            set arguments {}
            incr index 2
            while {[set token [lindex $tokens $index]] ne ")"} {
                if {$index >= $count} {
                    fail "Liberty: unclosed argument list of '$word'"
                }
                if {$token ne ","} {
                    lappend arguments [string trim $token \"]
                }
                incr index
            }
            incr index
            if {[lindex $tokens $index] eq "\{"} {
                incr index
                lassign [liberty_group $tokens index] sub_attributes sub_groups
                lappend groups [list $word [join $arguments ,] $sub_attributes $sub_groups]
                continue
            }
            dict set attributes $word $arguments
        } else {
            fail "Liberty: '$word' not understood at token $index"
        }
        if {[lindex $tokens $index] eq ";"} {
            incr index
        }
    }
    fail "Liberty: group not closed"
}

proc number_list {text} {
    set numbers {}
    foreach entry [split $text ,] {
        set entry [string trim $entry]
        if {![string is double -strict $entry]} {
            fail "Liberty: '$entry' is not a number"
        }
        lappend numbers $entry
    }
    return $numbers
}

# Table of a rise_power or fall_power group as {variables index_1 index_2
# rows}, with rows along index_1
proc power_table {group} {
    lassign $group type template attributes
    set variables {}
    set index_1 {0}
    set index_2 {0}
    if {[dict exists $::templates $template]} {
        lassign [dict get $::templates $template] variables index_1 index_2
    } elseif {$template ne "scalar"} {
        fail "Liberty: no template $template"
    }
    if {[dict exists $attributes index_1]} {
        set index_1 [number_list [lindex [dict get $attributes index_1] 0]]
    }
    if {[dict exists $attributes index_2]} {
        set index_2 [number_list [lindex [dict get $attributes index_2] 0]]
    }
    set rows {}
    foreach row [dict get $attributes values] {
        lappend rows [number_list $row]
    }
    if {[llength $variables] == 1} {
        set column {}
        foreach value [lindex $rows 0] {
            lappend column [list $value]
        }
        set rows $column
    }
    return [list $variables $index_1 $index_2 $rows]
}

# Indices and weight for linear interpolation, extrapolated past the ends
proc axis_position {axis value} {
    set last [expr {[llength $axis] - 1}]
    if {$last == 0} {
        return [list 0 0 0.0]
    }
    set low 0
    while {$low < $last - 1 && $value > [lindex $axis [expr {$low + 1}]]} {
        incr low
    }
    set x0 [lindex $axis $low]
    set x1 [lindex $axis [expr {$low + 1}]]
    return [list $low [expr {$low + 1}] [expr {($value - $x0) / ($x1 - $x0)}]]
}

proc table_value {table slew load} {
    lassign $table variables index_1 index_2 rows
    set point [dict create input_transition_time $slew total_output_net_capacitance $load]
    set x 0.0
    set y 0.0
    if {[llength $variables] > 0} {
        set x [dict get $point [lindex $variables 0]]
    }
    if {[llength $variables] > 1} {
        set y [dict get $point [lindex $variables 1]]
    }
    lassign [axis_position $index_1 $x] i0 i1 fx
    lassign [axis_position $index_2 $y] j0 j1 fy
    set v00 [lindex $rows $i0 $j0]
    set v01 [lindex $rows $i0 $j1]
    set v10 [lindex $rows $i1 $j0]
    set v11 [lindex $rows $i1 $j1]
    return [expr {(1 - $fx) * ((1 - $fy) * $v00 + $fy * $v01) + $fx * ((1 - $fy) * $v10 + $fy * $v11)}]
}

# Value of a when condition in a state given as a dict of pin values
proc when_true {condition state} {
    set text $condition
    foreach pin [lsort -decreasing [dict keys $state]] {
        regsub -all "\\m$pin\\M" $text [dict get $state $pin] text
    }
    regsub -all {([01])'} $text {(!\1)} text
    set text [string map {* && & && + || | ||} $text]
    if {![regexp {^[01!&|^() ]*$} $text]} {
        fail "condition '$condition' names a pin without a value in {$state}"
    }
    return [expr $text]
}

# ----------------------------------------------------------------------------
# Cells of the samples
# ----------------------------------------------------------------------------

proc read_liberty_cells {path masters} {
    set stream [open $path]
    set text [read $stream]
    close $stream

    set header_end [string first "\n  cell (" $text]
    set tokens [liberty_tokens [string range $text 0 $header_end]]
    set ::templates [dict create]
    for {set index 0} {$index < [llength $tokens]} {incr index} {
        if {[lindex $tokens $index] eq "power_lut_template"} {
            set name [lindex $tokens [expr {$index + 2}]]
            set index [expr {$index + 5}]
            lassign [liberty_group $tokens index] attributes
            set variables {}
            foreach key {variable_1 variable_2} {
                if {[dict exists $attributes $key]} {
                    lappend variables [dict get $attributes $key]
                }
            }
            set index_1 [number_list [lindex [dict get $attributes index_1] 0]]
            set index_2 {0}
            if {[dict exists $attributes index_2]} {
                set index_2 [number_list [lindex [dict get $attributes index_2] 0]]
            }
            dict set ::templates $name [list $variables $index_1 $index_2]
        }
    }

    foreach master $masters {
        set start [string first "cell ($master)" $text]
        if {$start < 0} {
            fail "Liberty: no cell $master"
        }
        set end [string first "\n  cell (" $text [expr {$start + 1}]]
        if {$end < 0} {
            set end [string length $text]
        }
        set tokens [liberty_tokens [string range $text $start $end]]
        set index 5
        lassign [liberty_group $tokens index] attributes groups
        dict set ::cell_leakage $master [dict get $attributes cell_leakage_power]
        dict set ::leakage_groups $master {}
        foreach group $groups {
            lassign $group type name group_attributes subgroups
            if {$type eq "leakage_power"} {
                dict lappend ::leakage_groups $master \
                    [list [dict get $group_attributes when] [dict get $group_attributes value]]
            }
            if {$type ne "pin"} {
                continue
            }
            set powers {}
            foreach subgroup $subgroups {
                lassign $subgroup sub_type sub_name power_attributes tables
                if {$sub_type ne "internal_power"} {
                    continue
                }
                set when ""
                set related ""
                if {[dict exists $power_attributes when]} {
                    set when [dict get $power_attributes when]
                }
                if {[dict exists $power_attributes related_pin]} {
                    set related [dict get $power_attributes related_pin]
                }
                set rise {}
                set fall {}
                foreach table $tables {
                    switch [lindex $table 0] {
                        rise_power { set rise [power_table $table] }
                        fall_power { set fall [power_table $table] }
                    }
                }
                lappend powers [list $when $related $rise $fall]
            }
            dict set ::internal_groups $master $name $powers
        }
    }
}

# ============================================================================
# Energy of one event
# ============================================================================

# Energy in pJ of one transition of PIN in STATE, caused by RELATED when PIN
# is an output. Under the Liberty meaning the group whose condition holds
# applies, and the group without a condition only where none holds. The
# second figure adds the group without a condition to the one that holds,
# and for an output averages the two.
proc event_energy {master pin edge state related slew load} {
    if {![dict exists $::internal_groups $master $pin]} {
        return {0.0 0.0}
    }

    # A pin at X is taken at 0 and at 1 alike
    dict for {key value} $state {
        if {$value eq "x"} {
            set low [event_energy $master $pin $edge [dict replace $state $key 0] $related $slew $load]
            set high [event_energy $master $pin $edge [dict replace $state $key 1] $related $slew $load]
            return [list [expr {([lindex $low 0] + [lindex $high 0]) / 2.0}] \
                         [expr {([lindex $low 1] + [lindex $high 1]) / 2.0}]]
        }
    }

    set held {}
    set default {}
    foreach group [dict get $::internal_groups $master $pin] {
        lassign $group when group_related rise fall
        if {$group_related ne $related} {
            continue
        }
        set table [expr {$edge eq "rise" ? $rise : $fall}]
        if {$table eq ""} {
            continue
        }
        set energy [table_value $table $slew $load]
        if {$when eq ""} {
            lappend default $energy
        } elseif {[when_true $when $state]} {
            lappend held $energy
        }
    }
    if {[llength $held] > 1 || [llength $default] > 1} {
        fail "$master/$pin $edge: [llength $held] conditions hold in {$state}"
    }
    set liberty [expr {$held ne "" ? [lindex $held 0] : ($default ne "" ? [lindex $default 0] : 0.0)}]
    set added 0.0
    foreach energy [concat $held $default] {
        set added [expr {$added + $energy}]
    }
    if {$related ne "" && [llength $held] + [llength $default] > 1} {
        set added [expr {$added / ([llength $held] + [llength $default])}]
    }
    return [list $liberty $added]
}

# Leakage in pW from the time share of each pin at 1, taken as independent
proc leakage_of {master highs} {
    set covered 0.0
    set leakage 0.0
    foreach group [dict get $::leakage_groups $master] {
        lassign $group when value
        set terms [split [string map {" " "" ( "" ) ""} $when] &]
        set share 1.0
        foreach term $terms {
            set inverted [string match !* $term]
            set pin [string trimleft $term !]
            if {![dict exists $highs $pin]} {
                fail "leakage condition '$when' of $master names $pin, which has no duty"
            }
            set high [dict get $highs $pin]
            set share [expr {$share * ($inverted ? 1.0 - $high : $high)}]
        }
        set covered [expr {$covered + $share}]
        set leakage [expr {$leakage + $share * $value}]
    }
    return [expr {$leakage + max(0.0, 1.0 - $covered) * [dict get $::cell_leakage $master]}]
}

# ============================================================================
# Engine reports and activity
# ============================================================================

set samples {}
set engine_names {}
set unknown_events [dict create]
set unknown_states [dict create]
set clocked {}
foreach log $engine_logs {
    set engine [file rootname [file tail $log]]
    lappend engine_names $engine
    set stream [open $log]
    set done 0
    while {[gets $stream line] >= 0} {
        switch -regexp -- $line {
            {^SAMPLE } {
                lassign $line - name master class members
                if {$name ni $samples} {
                    lappend samples $name
                }
                dict set sample_master $name $master
                dict set sample_class $name $class
                dict set sample_members $name $members
            }
            {^PIN } {
                lassign $line - name pin direction density duty origin slew_rise slew_fall load_low load_high
                dict set pin_info $engine $name $pin [dict create direction $direction origin $origin \
                    slew_rise $slew_rise slew_fall $slew_fall load_low $load_low load_high $load_high]
            }
            {^POWER } {
                lassign $line - name internal switching leakage total
                dict set engine_power $engine $name [list $internal $switching $leakage]
            }
            {^CLOCKED } {
                if {$engine eq [lindex $engine_names 0]} {
                    lappend clocked [lrange $line 1 end]
                }
            }
            {^CELLS DONE} {
                set done 1
            }
        }
    }
    close $stream
    if {!$done} {
        fail "$log did not finish"
    }
}
set reference [lindex $engine_names 0]

set span ""
set events [dict create]
set highs [dict create]
set stream [open $states_file]
while {[gets $stream line] >= 0} {
    switch -regexp -- $line {
        {^SPAN } {
            lassign $line - first last
            set span [expr {($last - $first) * 1e-12}]
        }
        {^EVENT } {
            lassign $line - name pin edge state count
            if {$edge ni {rise fall}} {
                dict incr unknown_events $name $count
                continue
            }
            set values [dict create]
            foreach pair [split $state ,] {
                lassign [split $pair =] key value
                if {$value ni {0 1}} {
                    dict incr unknown_states $name $count
                    set value x
                }
                dict set values $key $value
            }
            dict lappend events $name [list $pin $edge $values $count]
        }
        {^HIGH } {
            lassign $line - name pin high
            dict set highs $name $pin $high
        }
        default {
            fail "$states_file: line not understood: '$line'"
        }
    }
}
close $stream
if {$span eq "" || $span <= 0.0} {
    fail "$states_file holds no time span"
}

read_liberty_cells $liberty [lsort -unique [dict values $sample_master]]

# ============================================================================
# Samples
# ============================================================================

# The clock pin of a cell is its input that the output pins' tables relate
# to, or the register's or gate's clock input.
proc clock_pin_of {master} {
    foreach pin {CLK A} {
        if {[dict exists $::internal_groups $master $pin]} {
            return $pin
        }
    }
    fail "$master has no clock or buffer input"
}

# Slew and load that a sample sees, from the reference engine. Pins on the
# clock network are looked up at the ideal slew too, because the analysis
# does not propagate the clock.
proc pin_slew {name pin edge mode} {
    set info [dict get $::pin_info $::reference $name $pin]
    if {$mode eq "ideal" && $pin eq [clock_pin_of [dict get $::sample_master $name]]} {
        return 0.0
    }
    return [dict get $info slew_$edge]
}

# Rise and fall pin capacitances differ, and the engines take the larger
proc pin_load {name pin} {
    return [dict get $::pin_info $::reference $name $pin load_high]
}

proc sample_power {name mode} {
    set master [dict get $::sample_master $name]
    set liberty 0.0
    set added 0.0
    set switching 0.0
    set events {}
    if {[dict exists $::events $name]} {
        set events [dict get $::events $name]
    }
    foreach event $events {
        lassign $event pin edge state count
        lassign [event_lookup $name $pin $edge $mode] related slew load
        lassign [event_energy $master $pin $edge $state $related $slew $load] one two
        set liberty [expr {$liberty + $one * $count}]
        set added [expr {$added + $two * $count}]
        if {$related ne ""} {
            set switching [expr {$switching + 0.5 * $load * $::supply_voltage ** 2 * $count}]
        }
    }
    set scale [expr {1e-12 / $::span}]
    return [list [expr {$liberty * $scale}] [expr {$added * $scale}] [expr {$switching * $scale}] \
                 [expr {1e-12 * [leakage_of $master [dict get $::highs $name]]}]]
}

# ============================================================================
# Energy per clock cycle of each state
# ============================================================================

# Functional mode with scan enable and clear inactive, except scan_toggle.
# Each state is one clock cycle, both edges, and a toggle counts the output
# edge with them. Data and scan edges are given per edge, as the mean of
# rise and fall.
set cycles [dict create \
    register {
        idle_0      {1 {{CLK rise {D 0 Q 0 RESET_B 1 SCD 0 SCE 0}} {CLK fall {D 0 Q 0 RESET_B 1 SCD 0 SCE 0}}}}
        idle_1      {1 {{CLK rise {D 1 Q 1 RESET_B 1 SCD 0 SCE 0}} {CLK fall {D 1 Q 1 RESET_B 1 SCD 0 SCE 0}}}}
        toggle_up   {1 {{CLK rise {D 1 Q 0 RESET_B 1 SCD 0 SCE 0}} {Q rise {CLK 1 D 1 RESET_B 1 SCD 0 SCE 0}}
                        {CLK fall {D 1 Q 1 RESET_B 1 SCD 0 SCE 0}}}}
        toggle_down {1 {{CLK rise {D 0 Q 1 RESET_B 1 SCD 0 SCE 0}} {Q fall {CLK 1 D 0 RESET_B 1 SCD 0 SCE 0}}
                        {CLK fall {D 0 Q 0 RESET_B 1 SCD 0 SCE 0}}}}
        scan_toggle {1 {{CLK rise {D 0 Q 0 RESET_B 1 SCD 1 SCE 1}} {Q rise {CLK 1 D 0 RESET_B 1 SCD 1 SCE 1}}
                        {CLK fall {D 0 Q 1 RESET_B 1 SCD 1 SCE 1}}}}
        data_edge   {2 {{D rise {CLK 1 Q 0 RESET_B 1 SCD 0 SCE 0}} {D fall {CLK 1 Q 1 RESET_B 1 SCD 0 SCE 0}}}}
        scan_edge   {2 {{SCD rise {CLK 1 D 0 Q 0 RESET_B 1 SCE 0}} {SCD fall {CLK 1 D 0 Q 0 RESET_B 1 SCE 0}}}}
        gated_off   {1 {}}
    } \
    gate {
        closed      {1 {{CLK rise {GATE 0 SCE 0 GCLK 0}} {CLK fall {GATE 0 SCE 0 GCLK 0}}}}
        open        {1 {{CLK rise {GATE 1 SCE 0 GCLK 0}} {GCLK rise {CLK 1 GATE 1 SCE 0}}
                        {CLK fall {GATE 1 SCE 0 GCLK 1}} {GCLK fall {CLK 0 GATE 1 SCE 0}}}}
    } \
    buffer {
        running     {1 {{X rise {A 1}} {X fall {A 0}}}}
    }]

proc kind_of {master} {
    if {[dict exists $::internal_groups $master GCLK]} {
        return gate
    }
    if {[dict exists $::internal_groups $master Q]} {
        return register
    }
    return buffer
}

# Slew of the table lookup of one event, the related pin's for an output
proc event_lookup {name pin edge mode} {
    set master [dict get $::sample_master $name]
    if {[dict get $::pin_info $::reference $name $pin direction] ne "output"} {
        return [list "" [pin_slew $name $pin $edge $mode] 0.0]
    }
    set clock [clock_pin_of $master]
    set related_edge [expr {[kind_of $master] eq "register" ? "rise" : $edge}]
    return [list $clock [pin_slew $name $clock $related_edge $mode] [pin_load $name $pin]]
}

proc cycle_energy {name cycle mode} {
    lassign $cycle divisor events
    set master [dict get $::sample_master $name]
    set liberty 0.0
    set added 0.0
    foreach event $events {
        lassign $event pin edge state
        lassign [event_energy $master $pin $edge $state {*}[event_lookup $name $pin $edge $mode]] one two
        set liberty [expr {$liberty + $one / $divisor}]
        set added [expr {$added + $two / $divisor}]
    }
    return [list $liberty $added]
}

# ============================================================================
# Report
# ============================================================================

puts [format "Window %.3f us. Ideal: clock pins at slew 0 as in the analysis, propagated: at the timed slew." \
          [expr {$span * 1e6}]]
puts "Liberty: the group whose condition holds, else the one without. Added: both, outputs averaged."
puts ""
puts "Clocked cells of the netlist"
foreach entry $clocked {
    puts [format "CLOCKED %-16s %-6s %6d" {*}$entry]
}
puts ""
puts "Energy per clock cycle, data and scan edges per edge (fJ)"
puts [format "%-7s %-16s %-12s %10s %10s %10s %10s  %s" "" Master State "Lib ideal" "Add ideal" \
          "Lib prop" "Add prop" "Slew and load from"]
set shown [dict create]
foreach name $samples {
    set master [dict get $sample_master $name]
    if {[dict exists $shown $master]} {
        continue
    }
    dict set shown $master 1
    dict for {state cycle} [dict get $cycles [kind_of $master]] {
        lassign [cycle_energy $name $cycle ideal] ideal_liberty ideal_added
        lassign [cycle_energy $name $cycle propagated] real_liberty real_added
        puts [format "ENERGY  %-16s %-12s %10.3f %10.3f %10.3f %10.3f  %s" $master $state \
                  [expr {1000 * $ideal_liberty}] [expr {1000 * $ideal_added}] \
                  [expr {1000 * $real_liberty}] [expr {1000 * $real_added}] $name]
    }
}
puts ""

puts "Sample power in the window (uW)"
puts [format "%-7s %-22s %10s %10s %10s %10s" "" Source Internal Switching Leakage Total]
foreach name $samples {
    set master [dict get $sample_master $name]
    puts [format "SAMPLE  %s %s %s of %d" $name $master [dict get $sample_class $name] [dict get $sample_members $name]]
    if {[dict exists $unknown_states $name] || [dict exists $unknown_events $name]} {
        puts [format "UNKNOWN %s: %d transitions with a pin at X, %d transitions through X left out" $name \
                  [expr {[dict exists $unknown_states $name] ? [dict get $unknown_states $name] : 0}] \
                  [expr {[dict exists $unknown_events $name] ? [dict get $unknown_events $name] : 0}]]
    }
    lassign [sample_power $name ideal] ideal_liberty ideal_added switching leakage
    lassign [sample_power $name propagated] real_liberty
    set rows [list "Liberty, ideal" $ideal_liberty $switching $leakage \
                   "Added, ideal" $ideal_added $switching $leakage \
                   "Liberty, propagated" $real_liberty $switching $leakage]
    foreach engine $engine_names {
        if {![dict exists $engine_power $engine $name]} {
            fail "$engine reports no power for $name"
        }
        lappend rows "Engine $engine" {*}[dict get $engine_power $engine $name]
    }
    foreach {source internal switching leakage} $rows {
        puts [format "        %-22s %10.4f %10.4f %10.5f %10.4f" $source [expr {1e6 * $internal}] \
                  [expr {1e6 * $switching}] [expr {1e6 * $leakage}] \
                  [expr {1e6 * ($internal + $switching + $leakage)}]]
    }
}
puts "TABLES DONE"
