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

# Options of the repairs that only the installed router takes, and its
# routing of nets that the read-back found split, come from the tool hooks.
set hold_repair_options {}
set repair_hook [file join [file dirname [info script]] .. tools hooks repair.tcl]
if {[file exists $repair_hook]} {
    source $repair_hook
}

proc hold_repair_options {} {
    return $::hold_repair_options
}

# ---------------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------------

proc sta_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_repeater {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Capture registers
# ---------------------------------------------------------------------------

# Mean clock arrival of the registers that an SRAM's read data reach,
# through buffers alone. The branch's target is measured from it, because
# these registers close the read path.
proc capture_mean {sram corner} {
    set pins    {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend pending [output_net $inst]
            } elseif {[set clock [$inst findITerm CLK]] ne "NULL"} {
                lappend pins [sta_pin $clock]
            }
        }
    }
    set values {}
    foreach pin [lsort -unique $pins] {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        stage_fail "no capture register found behind [$sram getName]"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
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

# Clock pins of the registers, without SRAMs, clock gates and spare flops
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]
                || [string match $::spare_prefix* [get_full_name $cell]]} {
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

# SRAM clock lead on the mean of each SRAM's capture registers, and the
# worst hold slack into the SRAM data, address and control inputs. The scene
# is left empty in a session with one corner.
proc note_srams {stage corner {scene ""}} {
    set leads  {}
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clocks {}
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
        set capture [capture_mean $inst $scene]
        foreach pin $clocks {
            set arrival [clock_arrival $pin $scene]
            if {$arrival ne ""} {
                lappend leads [expr {$capture - $arrival}]
            }
        }
    }
    set only  [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set paths [find_timing_paths -path_delay min -to $inputs {*}$only -group_path_count 1]
    note [format "%-8s %-5s SRAM clock lead on the capture registers %.3f to %.3f ns, hold slack at SRAM inputs %.3f ns" \
        $stage $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] \
        [get_property [lindex $paths 0] slack]]
    return [tcl::mathfunc::min {*}$leads]
}

# Worst setup and hold slack at the SRAMs' BIST inputs, worst slack of the
# one-period bound on the BIST enables, and the SRAMs whose four clock pins
# (A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK) share one net. Tied inputs have no
# path. The scene is left empty in a session with one corner.
proc note_bist {stage corner {scene ""}} {
    set inputs  {}
    set enables {}
    set joined  0
    set srams   0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr srams
        set clock_nets {}
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$pin in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
                lappend clock_nets [$iterm getNet]
            } elseif {[$iterm getNet] eq "NULL"} {
                continue
            } elseif {[string match ?_BIST_EN $pin]} {
                lappend enables [get_pins [sta_pin $iterm]]
            } elseif {[string match ?_BIST_* $pin]} {
                lappend inputs [get_pins [sta_pin $iterm]]
            }
        }
        if {[llength $clock_nets] == 4 && [llength [lsort -unique $clock_nets]] == 1 && [lindex $clock_nets 0] ne "NULL"} {
            incr joined
        }
    }
    set only  [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set worst {}
    foreach {delay pins} [list max $inputs min $inputs max $enables] {
        set paths [find_timing_paths -path_delay $delay -to $pins {*}$only -group_path_count 1]
        if {[llength $paths] > 0} {
            lappend worst [format "%.3f ns" [get_property [lindex $paths 0] slack]]
        } else {
            lappend worst none
        }
    }
    note [format "%-8s %-5s BIST inputs setup %s hold %s, BIST enables bound %s, %d of %d SRAMs with one clock net" \
        $stage $corner {*}$worst $joined $srams]
}

# Worst setup slack of each SRAM's read, from its clock pin to the
# capture registers
proc sram_read_slacks {{scene ""}} {
    set only   [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set slacks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set paths [find_timing_paths -path_delay max -from [get_cells [$inst getName]] {*}$only -group_path_count 1]
        if {[llength $paths] == 0} {
            stage_fail "no read path from [$inst getName]"
        }
        dict set slacks [$inst getName] [get_property [lindex $paths 0] slack]
    }
    return $slacks
}

proc note_sram_reads {stage {scene ""}} {
    set slacks [sram_read_slacks $scene]
    dict for {name slack} $slacks {
        note [format "%-8s slow  %-44s read slack %.3f ns" $stage $name $slack]
    }
    return [tcl::mathfunc::min {*}[dict values $slacks]]
}
