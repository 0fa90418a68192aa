# ===========================================================================
# sram_clock.tcl
# Early clock branches of the SRAMs
# ===========================================================================

# Each SRAM's clock pins hang on a branch of two buffers: a tap beside the
# driver of a tree net, and a buffer in the channel in front of the pins.
# The tap adds one load and no long wire to the tree. The branch arrives at
# the slow corner a set lead ahead of the registers' mean arrival.

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Tree nets
# ---------------------------------------------------------------------------

# Nets of the tree above the clock gates that have room for one more load,
# each with the slow arrival and the place of the pin that drives it.
# Branches already built are not entered.
proc tap_candidates {} {
    set block      [ord::get_db_block]
    set candidates {}
    set pending    [list [[$block findBTerm clk] getNet]]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver  clk
        set loads   0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [sta_pin $iterm]
                set box    [$iterm getBBox]
            } elseif {[$iterm isInputSignal]} {
                incr loads
                set inst [$iterm getInst]
                if {![$inst isDoNotTouch] && [is_repeater $inst]} {
                    lappend pending [output_net $inst]
                }
            }
        }
        if {$loads >= $::cts_cluster_size} {
            continue
        }
        if {$driver eq "clk"} {
            set arrival 0.0
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        } else {
            set arrival [clock_arrival $driver slow]
        }
        lappend candidates [list $net $driver $arrival [$box xCenter] [$box yCenter]]
    }
    return $candidates
}

# Delay of a branch as a + b * length, fitted to the trials so far
proc branch_delay {length} {
    set trials $::branch_trials
    set count  [llength $trials]
    if {[llength [lsort -unique -real [lmap trial $trials {lindex $trial 0}]]] < 2} {
        return [expr {0.25 + 0.0003 * $length}]
    }
    set sx  0.0
    set sy  0.0
    set sxx 0.0
    set sxy 0.0
    foreach trial $trials {
        lassign $trial x y
        set sx  [expr {$sx + $x}]
        set sy  [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]
        set sxy [expr {$sxy + $x * $y}]
    }
    set slope [expr {($count * $sxy - $sx * $sy) / ($count * $sxx - $sx * $sx)}]
    set base  [expr {($sy - $slope * $sx) / $count}]
    return [expr {$base + $slope * $length}]
}

# ---------------------------------------------------------------------------
# Tap choice
# ---------------------------------------------------------------------------

# The branch is marked dont_touch, which also bars edits of its pins, so
# the mark is lifted while the tap moves.
proc move_tap {tap net x y} {
    set input [input_iterm $tap]
    $tap setDoNotTouch 0
    $input disconnect
    $input connect $net
    $tap setLocation [expr {round($x)}] [expr {round($y)}]
    $tap setDoNotTouch 1
}

# A late branch costs the read setup of the fast grade, which binds, and an
# early one takes from the setup of the SRAM inputs, which have about 5.9 ns
# to spare, and from the capture registers' fast hold, which allows a fast
# lead of 2.45 ns (specification, section 12.3). The lead has 0.22 ns over
# its floor, so a late miss counts ten times an early one. At twice, a
# branch stayed 0.163 ns late where a trial had come 0.54 ns early, and the
# global-route stage stopped on a lead of 0.634 ns (run
# layout_release_2_4_r3).
proc branch_miss {reached target} {
    set miss [expr {$reached - $target}]
    return [expr {$miss > 0 ? $miss * $::sram_late_weight : -$miss}]
}

# The tap's input goes to the tree net whose arrival, with the branch's own
# delay, lands nearest the target. The trunk runs from the tap to the place
# of the buffer in front of the SRAM. Each trial moves the tap, brings the
# parasitics up to date (open before the move, close after it) and measures
# the SRAM's arrival. The delay model learns from every trial. A tap that
# is already wired counts as the first trial.
proc tune_branch {tap sram_pin place target open close} {
    lassign $place place_x place_y
    set tried {}
    set best  {}
    set input [input_iterm $tap]
    set net   [$input getNet]
    if {$net ne "NULL"} {
        set driver clk
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [sta_pin $iterm]
            }
        }
        lappend tried $driver
        set best [list $net [clock_arrival $sram_pin slow] $driver {*}[$tap getLocation]]
    }
    for {set trial 0} {$trial < $::sram_clock_tries} {incr trial} {
        set ranked {}
        foreach candidate [tap_candidates] {
            lassign $candidate net driver arrival x y
            if {$driver in $tried} {
                continue
            }
            set length [micron [expr {abs($x - $place_x) + abs($y - $place_y)}]]
            set miss   [branch_miss [expr {$arrival + [branch_delay $length]}] $target]
            lappend ranked [list [expr {$miss + $length / 4000.0}] $net $driver $arrival $x $y $length]
        }
        if {[llength $ranked] == 0} {
            break
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] cost net driver arrival x y length
        lappend tried $driver

        {*}$open
        move_tap $tap $net $x $y
        {*}$close
        set reached [clock_arrival $sram_pin slow]
        lappend ::branch_trials [list $length [expr {$reached - $arrival}]]
        puts [format "Trial %d: %s at %.3f ns, %.0f um away, reaches the SRAM at %.3f ns" \
            $trial $driver $arrival $length $reached]
        if {$best eq "" || [branch_miss $reached $target] < [branch_miss [lindex $best 1] $target]} {
            set best [list $net $reached $driver $x $y]
        }
        if {abs($reached - $target) < $::sram_lead_tolerance} {
            break
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best net reached driver x y
    if {[$input getNet] ne $net} {
        {*}$open
        move_tap $tap $net $x $y
        {*}$close
    }
    return [list $driver [clock_arrival $sram_pin slow]]
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

# Each SRAM with its clock pin names and the tap of its branch, found from
# the pins through the buffer in front of them
proc sram_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pins {}
        set tap  NULL
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"
                    || ![get_property [get_pins [sta_pin $iterm]] is_clock]} {
                continue
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[$driver getInst] isDoNotTouch]} {
                    set trunk [[input_iterm [$driver getInst]] getNet]
                    foreach source [$trunk getITerms] {
                        if {[$source isOutputSignal]} {
                            set tap [$source getInst]
                        }
                    }
                    lappend pins $iterm
                }
            }
        }
        if {[llength $pins] > 0} {
            lappend branches [list [$inst getName] $inst $pins $tap]
        }
    }
    return [lsort -index 0 $branches]
}

# Centre of a list of pins, in database units
proc pin_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
