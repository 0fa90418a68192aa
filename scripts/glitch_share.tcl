# ============================================================================
# glitch_share.tcl
# Power of timed and untimed dumps of the same rows
# ============================================================================

source flow/config.tcl
source scripts/power_groups.tcl

set dump_scope power_tb/bench/dut

proc fail {message} {
    puts "GLITCH ERROR: $message"
    exit 2
}

foreach name {GLITCH_NETLIST GLITCH_SPEF GLITCH_DIR GLITCH_WINDOWS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set work $::env(GLITCH_DIR)

foreach lib [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] {
    read_liberty $lib
}
foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}
read_verilog $::env(GLITCH_NETLIST)
link_design $design_top
unset -nocomplain ::env(DMS_SCAN_FREE)
read_sdc constraints/dms_func.sdc
read_spef $::env(GLITCH_SPEF)

set stream [open $::env(GLITCH_WINDOWS)]
set scenes {}
while {[gets $stream line] >= 0} {
    lassign $line scene first end beats
    lappend scenes $scene
}
close $stream
if {[llength $scenes] == 0} {
    fail "no window in $::env(GLITCH_WINDOWS)"
}

foreach scene $scenes {
    foreach timing {zero timed} {
        set dump [file join $work $scene.$timing.vcd]
        if {![file readable $dump] || [file size $dump] == 0} {
            fail "$dump missing or empty"
        }
        read_vcd -scope $dump_scope $dump
        set report [file join $work $scene.$timing.power.rpt]
        report_power -digits 4 > $report
        set groups [read_groups $report]
        set logic($timing) [expr {1000.0 * [lindex [dict get $groups Combinational] 3]}]
        set cells($timing) [expr {1000.0 * ([lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3])}]
        puts [format "GLITCH %-8s %-5s standard cells %8.3f mW, logic %8.3f mW" $scene $timing $cells($timing) $logic($timing)]
    }
    if {$logic(timed) <= 0.0 || $cells(timed) <= 0.0} {
        fail "$scene: no power in the timed dump"
    }
    puts [format "GLITCH %-8s share of logic power %5.1f %%, of standard-cell power %5.1f %%" $scene \
        [expr {100.0 * ($logic(timed) - $logic(zero)) / $logic(timed)}] \
        [expr {100.0 * ($cells(timed) - $cells(zero)) / $cells(timed)}]]
}
puts "GLITCH DONE"
