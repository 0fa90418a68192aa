# ===========================================================================
# corners.tcl
# Two-corner loading and reports of the later stages
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

# ---------------------------------------------------------------------------
# Libraries and databases
# ---------------------------------------------------------------------------

proc read_corner_libraries {} {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db [file join $::layout_dir $name.odb]
}

# The constraints count port budgets from the registers' mean clock arrival
# once the tree is marked as built, so they are read again after every edit
# of the tree.
proc read_tree_constraints {{mode free}} {
    set ::clock_tree_built 1
    read_constraints $mode
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc open_report {name} {
    set ::report [open [file join $::layout_dir $name] w]
}

proc note {line} {
    puts $::report $line
    puts $line
}

proc close_report {} {
    close $::report
}

# Midpoint of the early and late arrival of the rising clock at a pin. A
# session with one corner names none.
proc clock_arrival {pin {corner ""}} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    with_output_to_variable text [list report_arrival {*}$scene -digits 4 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the registers, without SRAMs and clock gates
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        lappend pins [get_full_name $pin]
    }
    return $pins
}

# Earliest, mean and latest register arrival at a corner
proc register_arrivals {{corner ""}} {
    set values {}
    foreach pin [register_clock_pins] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc note_timing {stage} {
    foreach corner [dict keys $::corner_libs] {
        note [format "%-8s %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" \
            $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    note [format "%-8s electrical: %d slew, %d capacitance, %d fanout violations" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc note_clock {stage} {
    foreach corner [dict keys $::corner_libs] {
        lassign [register_arrivals $corner] first mean last
        note [format "%-8s %-5s registers: insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
            $stage $corner $first $last $mean [expr {$last - $first}]]
    }
}

# SRAM clock lead on the register mean, and the worst hold slack into the
# SRAM data, address and control inputs. The BIST clocks are tied off and
# have no arrival. The scene is left empty in a session with one corner.
proc note_srams {stage corner {scene ""}} {
    set clocks {}
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[get_property [get_pins $name] is_clock]} {
                lappend clocks $name
            } else {
                lappend inputs [get_pins $name]
            }
        }
    }
    set mean  [lindex [register_arrivals $scene] 1]
    set leads {}
    foreach pin $clocks {
        set arrival [clock_arrival $pin $scene]
        if {$arrival ne ""} {
            lappend leads [expr {$mean - $arrival}]
        }
    }
    set only  [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set paths [find_timing_paths -path_delay min -to $inputs {*}$only -group_path_count 1]
    note [format "%-8s %-5s SRAM clock lead on the register mean %.3f to %.3f ns, hold slack at SRAM inputs %.3f ns" \
        $stage $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
        [get_property [lindex $paths 0] slack]]
}
