# ===========================================================================
# global_route.tcl
# Global route, antenna repair and timing on routed estimates
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

load_corner_stage 5_cts
read_tree_constraints

open_report 6_grt.rpt

# ===========================================================================
# Layers
# ===========================================================================

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ===========================================================================
# Route
# ===========================================================================

# Any overflow fails the stage. The router writes the congestion report
# only when some edge is full.
set congestion [file join $layout_dir 6_grt_congestion.rpt]
file delete $congestion

proc check_overflow {when} {
    set edges    0
    set overflow 0
    if {[file exists $::congestion]} {
        set stream [open $::congestion]
        while {[gets $stream line] >= 0} {
            if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
                incr edges
                incr overflow [expr {max(0, $usage - $capacity)}]
            }
        }
        close $stream
    }
    note "grt      $when: $edges gcell edges at capacity, overflow $overflow tracks"
    if {$overflow > 0} {
        stage_fail "global route left an overflow of $overflow tracks"
    }
}

if {[catch {global_route -congestion_report_file $congestion} message]} {
    stage_fail "global route: $message"
}
check_overflow route

estimate_parasitics -global_routing
note_timing route
note_clock route

# ===========================================================================
# SRAM clock branches
# ===========================================================================

# A long trunk routed on the upper layers is faster than the placement
# estimated. Each branch whose lead misses the target by more than the
# limit is tuned again on global routes.
proc move_on_routes {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

set branch_trials {}
foreach entry [sram_branches] {
    lassign $entry name sram pins tap
    set pin     [sta_pin [lindex $pins 0]]
    set reached [clock_arrival $pin slow]
    set target  [expr {[capture_mean $sram slow] - $sram_clock_lead}]
    if {abs($reached - $target) <= $sram_lead_retune} {
        continue
    }
    set buffer [[[lindex $pins 0] getNet] getFirstOutput]
    set place  [[$buffer getInst] getLocation]
    set result [tune_branch $tap $pin $place $target {global_route -start_incremental} move_on_routes]
    note [format "branch   slow  %-44s from %.3f ns to %.3f ns, target %.3f ns" \
        $name $reached [lindex $result 1] $target]
}
check_overflow branches

# ===========================================================================
# Antennas
# ===========================================================================

set before [check_antennas]
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set after [check_antennas -report_file [file join $layout_dir 6_grt_antenna.rpt]]
note "grt      antenna violations $before before repair, $after after"

# ===========================================================================
# Timing repair
# ===========================================================================

# Wires on their routes read later than the placement's estimates, so
# setup is repaired again where that costs slack, and the touched nets are
# routed anew. Hold is left to the routed extraction, because the global
# routes' estimate of the clock tree reads up to 0.13 ns more skew at the
# fast corner than the extraction, and a repair here took 611 buffers that
# sign-off does not need (run hold_r1).
estimate_parasitics -global_routing
if {[worst_slack -max] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental
    check_overflow repair
}
check_placement

read_tree_constraints
estimate_parasitics -global_routing
note_timing grt
note_clock grt
foreach corner [dict keys $corner_libs] {
    dict set leads $corner [note_srams grt $corner $corner]
}

# The read at the fast grade needs a lead of 0.68 ns at the slow corner
# (specification, section 12.3).
if {[dict get $leads slow] < $sram_lead_floor} {
    stage_fail [format "an SRAM clock leads its capture registers by %.3f ns, under %.2f ns" \
        [dict get $leads slow] $sram_lead_floor]
}

# The read has no later repair, so a branch that left its target far
# enough to miss the read stops the flow here.
if {[note_sram_reads grt slow] < 0} {
    stage_fail "an SRAM read misses setup after global routing"
}

close_report
save_stage 6_grt
