# ===========================================================================
# report_term.tcl
# Slack of the header term's paths at one corner
# ===========================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db [file join $layout_dir 6_final.odb]
read_spef [file join $layout_dir 6_final_$corner.spef]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ===========================================================================
# Paths through the term
# ===========================================================================

# Every path that ends at D of header_good passes the term's last gate,
# and the term's inputs are the data registers of header bits 31:8.
set block  [ord::get_db_block]
set header {}
foreach inst [$block getInsts] {
    if {[string first {u_config.header_good$} [$inst getName]] == 0} {
        set header [$inst getName]
    }
}
if {$header eq ""} {
    stage_fail "no header_good register"
}
set endpoint [get_pins -of_objects [get_cells $header] -filter "lib_pin_name == D"]
set header_bits {}
foreach cell [get_cells u_stream_in.data_e0*] {
    if {[regexp {data_e0\\?\[([0-9]+)\\?\]\$} [get_full_name $cell] -> bit] && $bit >= 8 && $bit <= 31 &&
        [string match sg13g2_*df* [get_property $cell ref_name]]} {
        lappend header_bits $cell
    }
}
if {[llength $header_bits] != 24} {
    stage_fail "[llength $header_bits] registers of header bits 31:8 found, not 24"
}

proc term_path {check args} {
    set path [lindex [find_timing_paths {*}$args -to $::endpoint -path_delay $check -group_path_count 1] 0]
    if {$path eq ""} {
        stage_fail "no $check path $args ends at $::header/D"
    }
    return $path
}

set stream [open [file join $layout_dir term_${corner}.txt] w]
foreach check {max min} {
    set path [term_path $check -from $header_bits]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $stream [format "%-5s %-6s %8.3f ns  from %s (header bits)" $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $start]
    puts [format "TERM %s %s slack %.3f ns from header bit %s" $corner $check $slack $start]
    set path [term_path $check]
    if {$path eq ""} {
        stage_fail "no $check path ends at $header/D"
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts $stream [format "%-5s %-6s %8.3f ns  from %s" $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $start]
    puts [format "TERM %s %s slack %.3f ns from %s" $corner $check $slack $start]
}
close $stream
report_checks -from $header_bits -to $endpoint -path_delay max -fields {slew cap fanout} -digits 3 \
    > [file join $layout_dir term_${corner}_setup.txt]
