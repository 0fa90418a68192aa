# ===========================================================================
# check_hold_clear.tcl
# Self-test hold paths to the output ports
# ===========================================================================

# Run by OpenSTA from the repository root on the final layout, with MODE
# (func or func_125mhz) and CORNER (slow or fast) set. The timer leaves
# preset and clear arcs out by default, and sign-off keeps that default, so
# a port that the hold reached through an asynchronous clear would be timed
# by nothing. This check turns those arcs on and fails on any such path.
# It then gives the slack of the paths that carry the hold to the ports
# instead: from the controller into the port registers, and from those
# registers to the ports. Every missing file or object fails.

source [file join [file dirname [info script]] .. flow config.tcl]

set mode     $::env(MODE)
set corner   $::env(CORNER)
set failures 0

set mode_sdc {
    func        constraints/dms_func.sdc
    func_125mhz constraints/dms_fast_func.sdc
}
if {![dict exists $mode_sdc $mode] || ![dict exists $corner_libs $corner]} {
    puts "FAIL  unknown mode $mode or corner $corner"
    exit 1
}

proc check {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "HOLD CLEAR FAIL ($::failures) $::mode $::corner"
        exit 1
    }
    puts "HOLD CLEAR PASS $::mode $::corner"
    exit 0
}

proc listed {items} {
    if {![llength $items]} {
        return none
    }
    set shown [join [lrange $items 0 7] {, }]
    if {[llength $items] > 8} {
        append shown ", ... ([llength $items] in all)"
    }
    return $shown
}

proc names {objects} {
    lsort [lmap object $objects {get_full_name $object}]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set netlist_file [file join $layout_dir 6_final.v]
set spef_file    [file join $layout_dir 6_final_$corner.spef]
set sdc          [dict get $mode_sdc $mode]
foreach file [list $netlist_file $spef_file $sdc] {
    if {![file readable $file] || [file size $file] == 0} {
        check readable 0 "$file is missing or empty"
        finish
    }
}

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top
read_spef $spef_file

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find only with the tree propagated
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The hold register of the self-test controller
set registers [all_registers -cells]
proc registers_named {pattern} {
    set found {}
    foreach cell $::registers {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
set hold_cells [registers_named {u_mbist.hold*}]
check hold_register [expr {[llength $hold_cells] == 1}] "[listed [names $hold_cells]]"
if {[llength $hold_cells] != 1} {
    finish
}

# Output and status ports, and the scan outputs, which carry no function
# outside scan test but have the output budget in every mode
set stream_ports [get_ports {m_axis_tvalid m_axis_tuser m_axis_tlast m_axis_tdata[*]}]
set status_ports [get_ports {sts_cfg_rejected sts_cfg_applied sts_format_error}]
set other_ports  [get_ports {mbist_done mbist_fail[*] scan_out[*]}]
set ports        [concat $stream_ports $status_ports]
check ports [expr {[llength $stream_ports] == 99 && [llength $status_ports] == 3 && [llength $other_ports] == 17}] \
    "[llength $stream_ports] stream, [llength $status_ports] status and [llength $other_ports] other output bits"

# ---------------------------------------------------------------------------
# Paths through clear arcs
# ---------------------------------------------------------------------------

set sta_preset_clear_arcs_enabled 1

# The arcs must be seen in use: the hold reaches the functional registers
# through their clears.
set cleared [find_timing_paths -from $hold_cells -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
check clear_arcs_traced [expr {[llength $cleared] > 0}] \
    "[llength $cleared] endpoints reached from the hold with clear arcs on"

set reached {}
foreach path [find_timing_paths -from $hold_cells -to [concat $ports $other_ports] -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend reached [get_full_name [get_property $path endpoint]]
}
set reached [lsort -unique $reached]
set reached_stream [lsearch -all -inline $reached m_axis_*]
set reached_other  [lsearch -all -inline -not $reached m_axis_*]
check no_clear_path [expr {![llength $reached]}] \
    "reached by the hold through a clear arc: [llength $reached_stream] stream bits, and [listed $reached_other]"

set sta_preset_clear_arcs_enabled 0

# ---------------------------------------------------------------------------
# Timed paths of the hold to the ports
# ---------------------------------------------------------------------------

# Registers that drive the output and status ports
set register_names [names $registers]
set port_registers {}
foreach port $ports {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
        if {[lsearch -exact $register_names [get_full_name $cell]] >= 0} {
            lappend port_registers $cell
        }
    }
}
set port_registers [get_cells [lsort -unique [names $port_registers]]]
check port_registers [expr {[llength $port_registers] == 102}] \
    "[llength $port_registers] registers drive the [llength $ports] output and status bits"

set controller [registers_named {u_mbist.*}]

proc worst {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 100000 \
                   -endpoint_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set slacks [lmap path $paths {get_property $path slack}]
    list [tcl::mathfunc::min {*}$slacks] [llength $paths]
}

foreach {name from to} [list hold_to_registers $controller $port_registers \
                             registers_to_ports $port_registers $ports] {
    foreach delay {max min} {
        set result [worst $from $to $delay]
        set label [expr {$delay eq "max" ? "setup" : "hold"}]
        if {![llength $result]} {
            check ${name}_$label 0 "no $label path"
            continue
        }
        lassign $result slack count
        check ${name}_$label [expr {$slack >= 0.0}] \
            [format "worst %s slack %+.3f ns over %d endpoints" $label $slack $count]
    }
}

finish
