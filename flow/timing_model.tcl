# ===========================================================================
# timing_model.tcl
# Liberty view and final timing at one corner
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
if {![dict exists $corner_libs $corner]} {
    stage_fail "unknown corner $corner"
}

# One corner a session: with several loaded, the view of the fast corner
# takes the slow corner's clock-to-output delays.
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db [file join $layout_dir 6_final.odb]
read_spef [file join $layout_dir 6_final_$corner.spef]
set ::clock_tree_built 1

# ===========================================================================
# Liberty view
# ===========================================================================

# The view is written without the port driving cells, which would otherwise
# add the driver's delay to every arc of the model.
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints func
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

file mkdir $handoff_dir
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    [file join $handoff_dir ${design_top}_$corner.lib]

# ===========================================================================
# Final timing
# ===========================================================================

read_constraints func
set_propagated_clock [all_clocks]

open_report 6_final_$corner.rpt
note [format "final    %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
note [format "final    %-5s electrical: %d slew, %d capacitance, %d fanout violations" $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
lassign [register_arrivals] first mean last
note [format "final    %-5s registers: insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $corner $first $last $mean [expr {$last - $first}]]
note_srams final $corner
close_report
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $layout_dir 6_final_${corner}_setup.txt]
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $layout_dir 6_final_${corner}_hold.txt]

# The hand-off constraints come from the slow session, with the port
# budgets already counted from this layout's mean clock arrival.
if {$corner eq "slow"} {
    write_sdc [file join $handoff_dir $design_top.sdc]
}
