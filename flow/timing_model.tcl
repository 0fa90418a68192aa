# ===========================================================================
# timing_model.tcl
# Liberty view and final timing at one corner and mode
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
if {![dict exists $corner_libs $corner]} {
    stage_fail "unknown corner $corner"
}
set mode [expr {[info exists ::env(LAYOUT_MODE)] ? $::env(LAYOUT_MODE) : "func"}]

# Views of each mode and grade, with the constraints that a run by hand
# takes. The 103.95 MHz functional views keep the names of release 1.2.
#               infix      constraints
set model_modes {
    func        {""        constraints/dms_func.sdc}
    func_125mhz {_125mhz   constraints/dms_fast_func.sdc}
    shift       {_shift    constraints/dms_shift.sdc}
}
if {![dict exists $model_modes $mode]} {
    stage_fail "unknown mode $mode"
}
lassign [dict get $model_modes $mode] infix sdc_file
if {[info exists ::env(LAYOUT_MODEL_SDC)]} {
    set sdc_file $::env(LAYOUT_MODEL_SDC)
}
set functional [expr {$mode ne "shift"}]
set view     ${design_top}${infix}_$corner
set tag      [string trimleft ${infix}_$corner _]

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
# add the driver's delay to every arc of the model. Both modes read their
# file with its case analysis in place.
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints func
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# A pin held by case analysis gets no arc in the model. The shift
# constraints leave scan_en free, and the shift view also frees test_mode
# to give the parent its checks. Freed, it adds only arcs that are real in
# test: the reset release through the synchronizer. The functional view
# keeps both pins held, because a free test_mode would give rst_n the
# bypass arcs to every clear, which a parent's case analysis cannot take
# out of the model.
if {!$functional} {
    unset_case_analysis [get_ports test_mode]
}

file mkdir $handoff_dir
write_timing_model -library_name $view -cell_name $design_top \
    [file join $handoff_dir $view.lib]

# ===========================================================================
# Final timing
# ===========================================================================

read_constraints func
set_propagated_clock [all_clocks]

open_report 6_final_$tag.rpt
note [format "final    %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $tag \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
note [format "final    %-5s electrical: %d slew, %d capacitance, %d fanout violations" $tag \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
lassign [register_arrivals] first mean last
note [format "final    %-5s registers: insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $tag $first $last $mean [expr {$last - $first}]]
note_srams final $tag
note_bist final $tag
close_report
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $layout_dir 6_final_${tag}_setup.txt]
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > [file join $layout_dir 6_final_${tag}_hold.txt]

