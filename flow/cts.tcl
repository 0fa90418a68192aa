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
# Spare flop clock pins
# ===========================================================================

# The spare flops leave the clock net too. Built into the tree, they got
# balanced branches of their own, which raised the blanking power by a
# third (run spare_r3). Each is hung on a net of the finished tree below.
set spare_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[string match $spare_prefix* [[$iterm getInst] getName]]} {
        lappend spare_clocks $iterm
    }
}
foreach iterm $spare_clocks {
    $iterm disconnect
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
# Configuration sets
# ===========================================================================

# The staging, shadow and active sets pass each value on with no logic
# between them, and each set has a clock gate of its own. The tree builder
# balances the three gates coarsely, and a capture set that landed after
# the set that feeds it took 309 hold buffers (run hold_r3). The shadow
# gate and then the active gate are therefore moved to tree nets that clock
# their set a step ahead of the set that feeds it at the fast corner, where
# hold is closed, so that every transfer launches after it captures.
proc set_mean {name corner} {
    set values {}
    foreach pin [get_pins "u_config.${name}\\\[*\\\]*/CLK"] {
        set arrival [clock_arrival [get_full_name $pin] $corner]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        stage_fail "no register of the $name set"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Tree nets above the clock gates with room for one more load, each with
# the fast arrival and the place of the pin that drives it
proc gate_candidates {} {
    set candidates {}
    foreach candidate [tap_candidates] {
        lassign $candidate net driver arrival x y
        set fast [expr {$driver eq "clk" ? 0.0 : [clock_arrival $driver fast]}]
        lappend candidates [list $net $driver $fast $x $y]
    }
    return $candidates
}

set feeding   staging
set set_means [dict create staging [set_mean staging fast]]
foreach name {shadow active} {
    set gate  [$block findInst [format $config_gate_pattern $name]]
    if {$gate eq "NULL"} {
        stage_fail "no clock gate of the $name set"
    }
    set clock_pin [$gate findITerm CLK]
    set gate_box  [$gate getBBox]
    set target    [expr {[dict get $set_means $feeding] - $config_clock_step}]
    set now       [set_mean $name fast]
    set pin_now   [clock_arrival [sta_pin $clock_pin] fast]

    # Candidates by the set's predicted mean, the wire to the gate aside
    set ranked {}
    foreach candidate [gate_candidates] {
        lassign $candidate net driver arrival x y
        set length [micron [expr {abs($x - [$gate_box xCenter]) + abs($y - [$gate_box yCenter])}]]
        if {$length > $config_gate_reach} {
            continue
        }
        set predicted [expr {$now - $pin_now + $arrival}]
        lappend ranked [list [expr {abs($predicted - $target)}] $net $driver]
    }
    set best [list [expr {abs($now - $target)}] [$clock_pin getNet] tree $now]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$config_gate_tries - 1}]] {
        lassign $entry cost net driver
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set reached [set_mean $name fast]
        if {abs($reached - $target) < [lindex $best 0]} {
            set best [list [expr {abs($reached - $target)}] $net $driver $reached]
        }
    }
    lassign $best miss net driver reached
    if {[$clock_pin getNet] ne $net} {
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
    }
    dict set set_means $name [set_mean $name fast]
    note [format "config   fast  %-7s set from %-24s mean %.3f ns, target %.3f ns" \
        $name $driver [dict get $set_means $name] $target]
    set feeding $name
}

# ===========================================================================
# Spare flops on the tree
# ===========================================================================

# Nets of the ungated tree below its root buffer. A leaf net has a
# register or clock gate among its loads and takes the spare regions of
# those sinks. The SRAM branches are dont_touch and are not entered.
proc spare_region_of {name} {
    set name [string map {\\ {}} $name]
    foreach {region patterns} $::spare_regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $region
            }
        }
    }
    return ""
}

set net_loads   [dict create]
set net_regions [dict create]
set net_pins    [dict create]
set pending     [list $clock_net]
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads   0
    set regions {}
    set pins    {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_centre [list $iterm]]
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            if {![$inst isDoNotTouch]} {
                lappend pending [output_net $inst]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend regions [spare_region_of [$inst getName]]
        }
    }
    if {$net ne $clock_net} {
        dict set net_loads   $net $loads
        dict set net_regions $net [lsort -unique $regions]
        dict set net_pins    $net $pins
    }
}

# Each spare flop takes the nearest leaf net that keeps the fanout limit.
# Where the leaf nets with room all lie beyond the flop reach, because the
# sink beside the flop has a full leaf, the nearest branch net of the tree
# serves instead, which shifts its subtree by a few picoseconds. The
# distance is to the nearest pin of the net, where the new wire starts.
set spare_pattern "^${spare_prefix}(.+)_\[0-9\]+_\[a-z0-9\]+\$"
set flop_reach    [expr {$spare_flop_reach * $dbu}]
set spare_far     0.0
set spare_count   [dict create own 0 other 0 branch 0]
set spare_nets    [dict create]
foreach iterm $spare_clocks {
    set inst [$iterm getInst]
    regexp $spare_pattern [$inst getName] -> region
    lassign [pin_centre [list $iterm]] x y
    set leaf   {}
    set branch {}
    dict for {net loads} $net_loads {
        if {$loads >= $cts_cluster_size} {
            continue
        }
        set distance 1e12
        foreach pin [dict get $net_pins $net] {
            set distance [expr {min($distance, abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y))}]
        }
        set kind [expr {[llength [dict get $net_regions $net]] == 0 ? "branch"
                        : ($region in [dict get $net_regions $net] ? "own" : "other")}]
        if {$kind ne "branch" && ($leaf eq "" || $distance < [lindex $leaf 1])} {
            set leaf [list $net $distance $kind]
        }
        if {$branch eq "" || $distance < [lindex $branch 1]} {
            set branch [list $net $distance $kind]
        }
    }
    set best [expr {$leaf ne "" && [lindex $leaf 1] <= $flop_reach ? $leaf : $branch}]
    if {$best eq ""} {
        stage_fail "no net of the tree has room for the clock of [$inst getName]"
    }
    lassign $best net distance kind
    $iterm connect $net
    dict incr net_loads $net
    dict lappend net_pins $net [list $x $y]
    dict incr spare_nets $net
    dict incr spare_count $kind
    set spare_far [expr {max($spare_far, [micron $distance])}]
}
note [format "spare    %d spare flops on %d nets: %d on a leaf of their region, %d on a leaf of another,\
    %d on a branch net, farthest %.1f um from its net" [llength $spare_clocks] [dict size $spare_nets] \
    [dict get $spare_count own] [dict get $spare_count other] [dict get $spare_count branch] $spare_far]

# ===========================================================================
# Repair
# ===========================================================================

# Both corners are loaded, so hold is repaired at the fast corner as well.
# The placement's estimate of hold slack parts from sign-off's by up to
# 0.17 ns either way, so this repair takes the real misses alone and the
# margin is kept on the routed extraction (specification, section 16).
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin {*}[hold_repair_options]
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
