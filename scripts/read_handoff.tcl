# ===========================================================================
# read_handoff.tcl
# Hand-off views read back by a parent netlist
# ===========================================================================

# Run from the repository root by OpenSTA, once for each corner (CORNER is
# slow or fast), with HANDOFF_DIR naming the views. A parent netlist holds
# one instance of the block with every port brought out, and is timed from
# the block's Liberty view alone with the specification's port budgets at
# the block's clock pin. Any view that cannot be read, a port that the LEF
# and Liberty views disagree on, and any negative slack end the run with
# exit code 1.

set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    [file join $handoff_dir readback_$corner]
set top         dms_top
set failures    0

proc check {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "HANDOFF READBACK FAIL ($::failures)"
        exit 1
    }
    puts "HANDOFF READBACK PASS"
    exit 0
}

# ---------------------------------------------------------------------------
# Ports of the netlist view
# ---------------------------------------------------------------------------
set netlist_file [file join $handoff_dir $top.v]
set lef_file     [file join $handoff_dir $top.lef]
set lib_file     [file join $handoff_dir ${top}_$corner.lib]
foreach file [list $netlist_file $lef_file $lib_file] {
    if {![file readable $file]} {
        check readable($file) 0 "missing"
        finish
    }
}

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

# ---------------------------------------------------------------------------
# LEF view
# ---------------------------------------------------------------------------
set handle [open $lef_file]
set lef_text [read $handle]
close $handle
set lef_pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef_text]
set lef_bits {}
foreach {match name} $lef_pins {
    if {$name ni {VDD VSS}} {
        lappend lef_bits $name
    }
}
set lef_bits [lsort $lef_bits]
check lef_pins [expr {$lef_bits eq $port_bits}] "[llength $lef_bits] signal pins against the netlist's [llength $port_bits]"
check lef_size [regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $lef_text -> width height] \
    "macro [expr {[info exists width] ? "$width x $height um" : "without SIZE"}]"

# ---------------------------------------------------------------------------
# Parent netlist
# ---------------------------------------------------------------------------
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
check liberty_pins [expr {$lib_bits eq $port_bits}] "[llength $lib_bits] pins of the $corner view against the netlist's [llength $port_bits]"

# ---------------------------------------------------------------------------
# Port budgets at the block's clock pin
# ---------------------------------------------------------------------------
create_clock -name clk -period 9.62 [get_ports clk]
set_clock_uncertainty -setup 0.29 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set stream_inputs [get_ports {s_axis_* rst_n}]
set_input_delay -clock clk -max 4.80 $stream_inputs
set_input_delay -clock clk -min 0.00 $stream_inputs
set stream_outputs [get_ports {m_axis_* sts_*}]
set_output_delay -clock clk -max 3.40 $stream_outputs
set_output_delay -clock clk -min 0.00 $stream_outputs

# The views are written in functional mode, where scan_en and test_mode are
# held at 0, so only those two and the clock itself have no arc from clk.
set untimed {}
foreach pin [get_pins u_block/*] {
    if {[llength [get_timing_edges -from [get_pins u_block/clk] -to $pin]] == 0} {
        lappend untimed [lindex [split [get_full_name $pin] /] end]
    }
}
set untimed [lsort $untimed]
check timing_arcs [expr {$untimed eq {scan_en test_mode}}] \
    "[expr {[llength $port_bits] - [llength $untimed]}] pins with an arc from clk, none on: $untimed"

foreach {kind delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    check ${kind}_slack [expr {$slack ne "" && $slack >= 0.0}] \
        [format "%s worst slack %s ns at the %s corner" $kind \
             [expr {$slack eq "" ? "none" : [format %.3f $slack]}] $corner]
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

finish
