# ===========================================================================
# handoff_sdc.tcl
# Hand-off constraints of one mode, both corners loaded
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]

set mode [expr {[info exists ::env(LAYOUT_MODE)] ? $::env(LAYOUT_MODE) : "func"}]
set infix_of [dict create func "" func_125mhz _125mhz shift _shift]
if {![dict exists $infix_of $mode] || ![info exists ::env(LAYOUT_MODEL_SDC)]} {
    stage_fail "no constraints for mode $mode"
}
set sdc_file $::env(LAYOUT_MODEL_SDC)

# The port budgets take as their reference the register nearest the mean
# clock arrival at every corner that the session loads. A session of the
# slow corner alone picked one 0.029 ns off the fast corner's mean (run
# make_signoff_release_2_3_rehearsal), so both corners are loaded here.
load_corner_stage 6_final
dict for {corner libs} $corner_libs {
    read_spef -corner $corner [file join $layout_dir 6_final_$corner.spef]
}
read_tree_constraints func

# With two libraries loaded the driving cells name the slow one, which a
# parent's session of the fast corner does not hold, so the name goes.
file mkdir $handoff_dir
set sdc_out [file join $handoff_dir ${design_top}[dict get $infix_of $mode].sdc]
write_sdc $sdc_out
set stream [open $sdc_out]
set text   [read $stream]
close $stream
set count  [regsub -all { -library \S+} $text {} text]
set stream [open $sdc_out w]
puts -nonewline $stream $text
close $stream
puts "Hand-off constraints: $count library names taken out of $sdc_out"
