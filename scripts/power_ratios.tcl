# ============================================================================
# power_ratios.tcl
# Standard-cell power of full load, blanking and dark scene
# ============================================================================

source flow/config.tcl
source scripts/power_groups.tcl

set blanking_limit_pct  15.0
set dark_limit_pct      55.0
set duty_tolerance      0.002
set sram_count          8
set dump_scope          power_tb/bench/dut

proc fail {message} {
    puts "POWER ERROR: $message"
    exit 2
}

proc need_file {path what} {
    if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
        fail "$what missing or empty: '$path'"
    }
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {POWER_NETLIST POWER_WINDOWS POWER_REPORT_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set netlist     $::env(POWER_NETLIST)
set windows     $::env(POWER_WINDOWS)
set report_dir  $::env(POWER_REPORT_DIR)
set spef        [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set power_sdc   [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/dms_func.sdc"}]
set typ_libs    [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

need_file $netlist "netlist"
need_file $windows "window table"
need_file $power_sdc "constraints"
foreach lib $typ_libs {
    need_file $lib "typical Liberty"
}
if {$spef ne ""} {
    need_file $spef "parasitics"
}
file mkdir $report_dir

# Windows, one line each: name, dump, first cycle, end cycle, output beats
set window_names {}
set stream [open $windows]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 5 || ![string is integer [lindex $line 2]] ||
        ![string is integer [lindex $line 3]] || ![string is integer [lindex $line 4]]} {
        fail "window table line not understood: '$line'"
    }
    lassign $line name dump first end beats
    need_file $dump "activity dump of window $name"
    if {$end <= $first} {
        fail "window $name ends before it starts"
    }
    lappend window_names $name
    set window_dump($name)   $dump
    set window_cycles($name) [expr {$end - $first}]
    set window_beats($name)  $beats
}
close $stream
foreach name {fullload blanking dark} {
    if {$name ni $window_names} {
        fail "window $name is not in $windows"
    }
}

# ============================================================================
# Design at the typical corner
# ============================================================================

foreach lib $typ_libs {
    read_liberty $lib
}

# An OpenROAD session needs the LEF views before the netlist, sta does not.
if {[info commands read_lef] ne ""} {
    foreach lef [list $tech_lef $cell_lef $sram_lef] {
        read_lef $lef
    }
}
read_verilog $netlist
link_design $design_top

# Functional mode, with scan_en and test_mode held at 0 by the constraints
unset -nocomplain ::env(DMS_SCAN_FREE)
read_sdc $power_sdc
if {$spef ne ""} {
    read_spef $spef
}

set srams [get_cells -hierarchical -filter "is_memory==1" *]
if {[llength $srams] != $sram_count} {
    fail "expected $sram_count SRAM instances, found [llength $srams]"
}
set sram_names {}
foreach cell $srams {
    lappend sram_names [get_full_name $cell]
}

# ============================================================================
# Cell groups
# ============================================================================

# Every register and clock-tree buffer is assigned to the clock gate that
# drives it, or to clk when none does. The walk goes back from the clock pin
# through buffers and inverters.
proc clock_domain {pin} {
    set passed {}
    set domain ""
    while {$domain eq ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            set domain "(unconnected)"
            break
        }
        set net_name [get_full_name $net]
        if {[dict exists $::net_domain $net_name]} {
            set domain [dict get $::net_domain $net_name]
            break
        }
        lappend passed $net_name
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$drivers eq ""} {
            set domain [expr {[get_ports -quiet -of_objects $net] ne "" ? "clk" : "(undriven)"}]
            break
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $cell is_clock_gate]} {
            set domain [get_full_name $cell]
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            dict lappend ::domain_buffers $net_name [get_full_name $cell]
            set pin [get_pins -of_objects $cell -filter "direction==input"]
        } else {
            set domain "(other driver)"
        }
    }
    foreach net_name $passed {
        dict set ::net_domain $net_name $domain
        if {[dict exists $::domain_buffers $net_name]} {
            foreach buffer [dict get $::domain_buffers $net_name] {
                dict set ::cell_group $buffer [list $domain clock]
            }
        }
    }
    return $domain
}

proc unit_of {name} {
    set parts [split $name .]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "dms_top"}]
}

set net_domain     [dict create]
set domain_buffers [dict create]
set cell_group     [dict create]
set register_unit  [dict create]
set register_count [dict create]
set gate_cells     [dict create]

foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $sram_names || [get_property $cell is_clock_gate]} {
        clock_domain $pin
        continue
    }
    set domain [clock_domain $pin]
    dict set cell_group $name [list $domain register]
    dict set register_unit $name [unit_of $name]
    dict incr register_count $domain
}
foreach cell [get_cells -hierarchical -filter "is_clock_gate==1" *] {
    set name [get_full_name $cell]
    dict set gate_cells $name 1
    dict set cell_group $name [list $name gate]
    clock_domain [get_pins -of_objects $cell -filter "is_clock==1"]
}
set domains [lsort [dict keys $register_count]]

# Other cells count with the unit of the first register, gate or SRAM found
# in their fanout, so that a unit's logic is the logic feeding it.
proc fanout_unit {cell} {
    if {[info exists ::fanout_memo($cell)]} {
        return $::fanout_memo($cell)
    }
    set ::fanout_memo($cell) "(no register)"
    set result "(no register)"
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[get_ports -quiet -of_objects $net] ne ""} {
            set result "(output port)"
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set load_cell [get_cells -of_objects $load]
            set load_name [get_full_name $load_cell]
            if {[dict exists $::cell_group $load_name] || $load_name in $::sram_names} {
                set unit [unit_of $load_name]
            } else {
                set unit [fanout_unit $load_cell]
            }
            if {![string match (* $unit]} {
                set result $unit
                break
            }
        }
        if {![string match (* $result]} {
            break
        }
    }
    set ::fanout_memo($cell) $result
    return $result
}

set logic_unit [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    if {![dict exists $cell_group $name] && $name ni $sram_names} {
        dict set logic_unit $name [fanout_unit $cell]
    }
}

# ============================================================================
# Report parsing
# ============================================================================

proc read_instances {path} {
    set powers [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+(\S+)\s*$} \
                 $line -> internal switching leakage total name]} {
            if {![string is double -strict $total]} {
                fail "$path: '$total' of $name is not a number"
            }
            dict set powers [string map {\\ {}} $name] $total
        }
    }
    close $stream
    return $powers
}

proc read_annotation {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\s*vcd\s+([0-9]+)} $text -> count]} {
        fail "$path: no count of annotated pins"
    }
    return $count
}

proc add {table key value} {
    upvar #0 $table sums
    if {![info exists sums($key)]} {
        set sums($key) 0.0
    }
    set sums($key) [expr {$sums($key) + $value}]
}

proc sum_of {table key} {
    upvar #0 $table sums
    return [expr {[info exists sums($key)] ? $sums($key) : 0.0}]
}

# First and last time stamp of a dump in ns, from its head and its tail
proc dump_span {path} {
    set stream [open $path]
    set head [read $stream 65536]
    if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $head -> count unit]} {
        close $stream
        fail "$path: no time scale"
    }
    set scale [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
    while {![regexp -indices {\$enddefinitions} $head definitions] ||
           ![regexp -line -start [lindex $definitions 1] {^#([0-9]+)\s*$} $head -> first]} {
        set more [read $stream 1048576]
        if {$more eq ""} {
            close $stream
            fail "$path: no time stamp after the definitions"
        }
        append head $more
    }
    seek $stream [expr {max(0, [file size $path] - 65536)}]
    set tail [read $stream]
    close $stream
    set stamps [regexp -all -inline -line {^#([0-9]+)\s*$} $tail]
    if {$stamps eq ""} {
        fail "$path: no time stamp at its end"
    }
    return [list [expr {$first * $scale}] [expr {[lindex $stamps end] * $scale}]]
}

proc pin_duty {pin} {
    set activity [get_property $pin activity]
    if {[llength $activity] < 2 || ![string is double -strict [lindex $activity 1]]} {
        fail "no activity on [get_full_name $pin]"
    }
    return [lindex $activity 1]
}

# ============================================================================
# Windows
# ============================================================================

set cell_count   [llength [get_cells -hierarchical *]]
set clock_period [get_property [get_clocks clk] period]

foreach name $window_names {
    set prefix [file join $report_dir $name]

    # The dump must cover the window's cycles, to within one
    lassign [dump_span $window_dump($name)] first_ns last_ns
    set dump_cycles [expr {($last_ns - $first_ns) / $clock_period}]
    if {abs($dump_cycles - $window_cycles($name)) > 1.0} {
        fail [format "window %s: dump spans %.1f cycles, the table gives %d" $name $dump_cycles $window_cycles($name)]
    }

    read_vcd -scope $dump_scope $window_dump($name)
    report_activity_annotation > $prefix.annotation.rpt
    if {[read_annotation $prefix.annotation.rpt] == 0} {
        fail "window $name: no pin of the netlist matches the dump"
    }

    # The output valid must be high for exactly the beats of the case in the
    # window, or the window is misplaced.
    set duty [pin_duty [get_ports m_axis_tvalid]]
    set expected_duty [expr {double($window_beats($name)) / $window_cycles($name)}]
    if {abs($duty - $expected_duty) > $duty_tolerance} {
        fail [format "window %s: m_axis_tvalid duty %.4f, the case gives %.4f" $name $duty $expected_duty]
    }

    report_power -digits 4 > $prefix.groups.rpt
    report_power -instances [get_cells -hierarchical *] -digits 6 > $prefix.instances.rpt
    set groups [read_groups $prefix.groups.rpt]
    set powers [read_instances $prefix.instances.rpt]
    if {[dict size $powers] != $cell_count} {
        fail "window $name: [dict size $powers] instance rows for $cell_count cells"
    }

    # Standard cells alone, without the SRAMs
    set sram_power 0.0
    foreach sram $sram_names {
        if {![dict exists $powers $sram]} {
            fail "window $name: no row for SRAM $sram"
        }
        set sram_power [expr {$sram_power + [dict get $powers $sram]}]
    }
    set total [lindex [dict get $groups Total] 3]
    set macro [lindex [dict get $groups Macro] 3]
    if {abs($sram_power - $macro) > 0.01 * $total} {
        fail [format "window %s: SRAM rows give %.4g W, the macro group %.4g W" $name $sram_power $macro]
    }
    set standard($name) [expr {1000.0 * ($total - $sram_power)}]
    if {$standard($name) <= 0.0} {
        fail "window $name: no standard-cell power"
    }

    # Groups of the breakdown
    foreach key [dict keys $powers] {
        if {$key in $sram_names} {
            continue
        }
        set milliwatts [expr {1000.0 * [dict get $powers $key]}]
        if {[dict exists $cell_group $key]} {
            lassign [dict get $cell_group $key] domain kind
        } else {
            set domain "(data path)"
            set kind logic
        }
        add domain_power $name,$domain $milliwatts
        add domain_kind_power $name,$domain,$kind $milliwatts
        add kind_power   $name,$kind   $milliwatts
        if {$kind eq "register"} {
            add unit_power $name,[dict get $register_unit $key] $milliwatts
        } elseif {$kind eq "logic"} {
            add logic_power $name,[dict get $logic_unit $key] $milliwatts
        }
    }
    foreach gate [dict keys $gate_cells] {
        set gate_pin [get_pins -quiet $gate/GATE]
        set gate_duty($name,$gate) "-"
        if {$gate_pin ne ""} {
            set gate_duty($name,$gate) [format %.2f [pin_duty $gate_pin]]
        }
    }
    set ranked($name) [lrange [lsort -stride 2 -index 1 -real -decreasing [dict remove $powers {*}$sram_names]] 0 19]
}

# ============================================================================
# Breakdown
# ============================================================================

set breakdown [open [file join $report_dir breakdown.rpt] w]

proc line {text} {
    puts $::breakdown $text
    puts $text
}

proc share {window value} {
    return [format "%7.3f %5.1f%%" $value [expr {100.0 * $value / $::standard($window)}]]
}

line [format "Netlist    %s" $netlist]
line [format "Parasitics %s" [expr {$spef eq "" ? "none" : $spef}]]
line ""
line [format "%-28s %19s %19s %19s" "Cell kind (mW, share)" fullload blanking dark]
foreach kind {register gate clock logic} {
    set row [format "%-28s" $kind]
    foreach window {fullload blanking dark} {
        append row " " [share $window [sum_of kind_power $window,$kind]]
    }
    line $row
}
line ""

# Clock domains, registers with their gate and tree buffers
line [format "%-40s %5s %17s %19s %19s %19s" "Clock domain" regs "enable duty F/B/D" fullload blanking dark]
foreach domain [concat $domains [list "(data path)"]] {
    set duties {}
    foreach window {fullload blanking dark} {
        if {[info exists gate_duty($window,$domain)]} {
            lappend duties $gate_duty($window,$domain)
        } else {
            lappend duties -
        }
    }
    set registers [expr {[dict exists $register_count $domain] ? [dict get $register_count $domain] : ""}]
    set row [format "%-40s %5s %17s" $domain $registers [join $duties /]]
    foreach window {fullload blanking dark} {
        append row " " [share $window [sum_of domain_power $window,$domain]]
    }
    line $row
}
line ""

# Each domain split into registers, tree buffers, its gate and logic
line [format "%-40s %-9s %19s %19s %19s" "Clock domain by cell kind" kind fullload blanking dark]
foreach domain [concat $domains [list "(data path)"]] {
    foreach kind {register clock gate logic} {
        set present 0
        foreach window {fullload blanking dark} {
            if {[info exists domain_kind_power($window,$domain,$kind)]} {
                set present 1
            }
        }
        if {!$present} {
            continue
        }
        set row [format "%-40s %-9s" $domain $kind]
        foreach window {fullload blanking dark} {
            append row " " [share $window [sum_of domain_kind_power $window,$domain,$kind]]
        }
        line $row
    }
}
line ""

# Registers alone, by unit
line [format "%-40s %19s %19s %19s" "Registers by unit" fullload blanking dark]
foreach unit [lsort -unique [dict values $register_unit]] {
    set row [format "%-40s" $unit]
    foreach window {fullload blanking dark} {
        append row " " [share $window [sum_of unit_power $window,$unit]]
    }
    line $row
}
line ""

# Logic by the unit that it feeds
line [format "%-40s %19s %19s %19s" "Logic by unit fed" fullload blanking dark]
foreach unit [lsort -unique [dict values $logic_unit]] {
    set row [format "%-40s" $unit]
    foreach window {fullload blanking dark} {
        append row " " [share $window [sum_of logic_power $window,$unit]]
    }
    line $row
}
line ""

# Highest standard cells of each window
foreach window {fullload blanking dark} {
    line [format "Highest cells in %s (mW)" $window]
    foreach {key watts} $ranked($window) {
        line [format "  %8.4f  %s" [expr {1000.0 * $watts}] $key]
    }
    line ""
}
close $breakdown

# ============================================================================
# Figures and limits
# ============================================================================

set blanking_pct [expr {100.0 * $standard(blanking) / $standard(fullload)}]
set dark_pct     [expr {100.0 * $standard(dark) / $standard(fullload)}]

puts [format "FIGURE power_fullload_mw %.3f" $standard(fullload)]
puts [format "FIGURE power_blanking_mw %.3f" $standard(blanking)]
puts [format "FIGURE power_dark_mw %.3f" $standard(dark)]
puts [format "FIGURE blanking_ratio_pct %.2f" $blanking_pct]
puts [format "FIGURE dark_ratio_pct %.2f" $dark_pct]

# Further scenes are reported against full load, with no limit
foreach name $window_names {
    if {$name ni {fullload blanking dark}} {
        puts [format "FIGURE power_%s_mw %.3f" $name $standard($name)]
        puts [format "FIGURE %s_ratio_pct %.2f" $name [expr {100.0 * $standard($name) / $standard(fullload)}]]
    }
}

set failed 0
foreach {label value limit} [list blanking $blanking_pct $blanking_limit_pct dark $dark_pct $dark_limit_pct] {
    if {$value <= $limit} {
        puts [format "PASS %-8s %6.2f %% of full load, limit %.0f %%" $label $value $limit]
    } else {
        puts [format "FAIL %-8s %6.2f %% of full load, limit %.0f %%" $label $value $limit]
        set failed 1
    }
}
puts [expr {$failed ? "POWER FAIL" : "POWER PASS"}]
exit $failed
