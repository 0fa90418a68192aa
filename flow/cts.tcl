# ===========================================================================
# cts.tcl
# Clock tree, early SRAM branch and timing repair
# ===========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

load_corner_stage 4_dpl
read_constraints
estimate_parasitics -placement

set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

open_report 5_cts.rpt
note_timing placed

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# The SRAM clock pins leave the clock net before the tree is built, so that
# the tree balances the registers alone. They are hung on an early branch of
# the finished tree below.
set sram_pins [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend sram_pins $inst $iterm
    }
}
if {[dict size $sram_pins] != 8} {
    stage_fail "clock reaches [dict size $sram_pins] SRAMs, expected 8"
}
dict for {sram iterms} $sram_pins {
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# ===========================================================================
# Tree
# ===========================================================================

# Options that only the installed tree builder takes, such as its bound on
# skew, come from the tool hooks.
set cts_options {}
set hook [file join [file dirname [info script]] .. tools hooks cts.tcl]
if {[file exists $hook]} {
    source $hook
}

# The kit's fanout limit of 8 holds at every level, the leaves included.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size {*}$cts_options

read_tree_constraints
estimate_parasitics -placement
note_clock tree

# ===========================================================================
# Early SRAM branch
# ===========================================================================

note [format "branch   slow  SRAM clock %.2f ns ahead of the mean of its capture registers" $sram_clock_lead]

set tap_master    [$db findMaster $sram_clock_tap]
set buffer_master [$db findMaster $sram_clock_buffer]
set row_height    [micron [[[lindex [$block getRows] 0] getSite] getHeight]]
set branch_trials {}

set sram_order [lsort -index 0 [lmap sram [dict keys $sram_pins] {list [$sram getName] $sram}]]
foreach entry $sram_order {
    set sram   [lindex $entry 1]
    set iterms [dict get $sram_pins $sram]
    set name   [string trim [regsub -all {[^A-Za-z0-9]+} [$sram getName] _] _]

    # The buffer stands in the channel just outside the halo, in front of
    # the middle of the clock pins.
    lassign [pin_centre $iterms] pin_x pin_y
    set box  [$sram getBBox]
    set step [expr {round(($halo_long_edge + $row_height) * $dbu)}]
    if {$pin_y > [$box yCenter]} {
        set place_y [expr {[$box yMax] + $step}]
    } else {
        set place_y [expr {[$box yMin] - $step - round($row_height * $dbu)}]
    }

    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set branch [odb::dbNet_create $block ${name}_clock]
    $buffer setLocation [expr {round($pin_x)}] $place_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $branch
    foreach iterm $iterms {
        $iterm connect $branch
    }

    set tap   [odb::dbInst_create $block $tap_master ${name}_clock_tap]
    set trunk [odb::dbNet_create $block ${name}_clock_trunk]
    $tap setPlacementStatus PLACED
    [$tap findITerm X] connect $trunk
    [$buffer findITerm A] connect $trunk

    # Repair leaves the branch as it is, and the search for tree nets does
    # not enter it.
    foreach object [list $tap $trunk $buffer $branch] {
        $object setDoNotTouch 1
    }

    set target [expr {[capture_mean $sram slow] - $sram_clock_lead}]
    set result [tune_branch $tap [sta_pin [lindex $iterms 0]] [list [expr {round($pin_x)}] $place_y] \
        $target {} {estimate_parasitics -placement}]
    if {$result eq ""} {
        stage_fail "no tree net can take the clock branch of [$sram getName]"
    }
    note [format "branch   slow  %-44s from %-24s at %.3f ns, target %.3f ns" [$sram getName] {*}$result $target]
}
global_connect
detailed_placement

# ===========================================================================
# Repair
# ===========================================================================

# Both corners are loaded, so hold is repaired at the fast corner as well.
# The hold margin covers the SRAM data and mask inputs, whose hold time is
# the longest in the design.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# The repair moves cells, so the port budgets are measured again.
read_tree_constraints
estimate_parasitics -placement

# ===========================================================================
# Checks and report
# ===========================================================================

note_timing cts
note_clock cts

foreach corner [dict keys $corner_libs] {
    note_srams cts $corner $corner
}

# The scan enable reaches every register through a buffer tree that keeps
# the fanout limit.
set pending  [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers  0
set widest   0
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads   0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {[is_repeater [$iterm getInst]]} {
            incr buffers
            lappend pending [output_net [$iterm getInst]]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
note "cts      $scan_enable_port: $buffers buffers and inverters, largest fanout $widest"
if {$widest > $cts_cluster_size} {
    stage_fail "$scan_enable_port drives $widest loads from one net"
}

close_report
save_stage 5_cts
