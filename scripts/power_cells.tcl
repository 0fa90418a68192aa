# ============================================================================
# power_cells.tcl
# Pin activity, slew, load and power of sample cells
# ============================================================================

source flow/config.tcl

set dump_scope  power_tb/bench/dut
set power_sdc   constraints/dms_func.sdc
set typ_libs    [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

proc fail {message} {
    puts "CELLS ERROR: $message"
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

foreach name {POWER_NETLIST POWER_SPEF POWER_DUMP POWER_CELL_LIST} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set netlist    $::env(POWER_NETLIST)
set spef       $::env(POWER_SPEF)
set dump       $::env(POWER_DUMP)
set cell_list  $::env(POWER_CELL_LIST)

need_file $netlist "netlist"
need_file $spef "parasitics"
need_file $dump "activity dump"
need_file $power_sdc "constraints"
foreach lib $typ_libs {
    need_file $lib "typical Liberty"
}

# ============================================================================
# Design at the typical corner, as the ratios read it
# ============================================================================

foreach lib $typ_libs {
    read_liberty $lib
}
if {[info commands read_lef] ne ""} {
    foreach lef [list $tech_lef $cell_lef $sram_lef] {
        read_lef $lef
    }
}
read_verilog $netlist
link_design $design_top
unset -nocomplain ::env(DMS_SCAN_FREE)
read_sdc $power_sdc
read_spef $spef
read_vcd -scope $dump_scope $dump

set clock_period  [get_property [get_clocks clk] period]
set clock_density [expr {2.0e9 / $clock_period}]

proc density {pin} {
    set activity [get_property $pin activity]
    if {[llength $activity] < 3 || ![string is double -strict [lindex $activity 0]]} {
        fail "no activity on [get_full_name $pin]"
    }
    return [lindex $activity 0]
}

proc pin_of {cell name} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin eq ""} {
        fail "[get_full_name $cell] has no pin $name"
    }
    return $pin
}

# ============================================================================
# Sample cells
# ============================================================================

# The first run picks the samples from the activity and writes them to the
# list, a later run reads the same list. Each sample is the median of its
# class by output activity, so that it stands for the class.
proc median_of {candidates} {
    if {$candidates eq ""} {
        return ""
    }
    set sorted [lsort -real -index 1 [lsort -index 0 $candidates]]
    return [lindex $sorted [expr {[llength $sorted] / 2}] 0]
}

proc pick_registers {master} {
    set classes [dict create idle {} toggling {} partly_gated {} gated_off {}]
    foreach cell [get_cells -hierarchical -filter "ref_name==$master" *] {
        set clock [density [pin_of $cell CLK]]
        set output [density [pin_of $cell Q]]
        set data [density [pin_of $cell D]]
        set name [get_full_name $cell]
        if {$clock == 0.0} {
            dict lappend classes gated_off [list $name $output]
        } elseif {abs($clock - $::clock_density) > 1e-3 * $::clock_density} {
            dict lappend classes partly_gated [list $name $output]
        } elseif {$output == 0.0 && $data == 0.0} {
            dict lappend classes idle [list $name $output]
        } elseif {$output > 0.0} {
            dict lappend classes toggling [list $name $output]
        }
    }
    set picks {}
    dict for {class candidates} $classes {
        set name [median_of $candidates]
        if {$name ne ""} {
            lappend picks [list $name $master $class [llength $candidates]]
        }
    }

    # The busiest register on the full clock shows the toggle energy best
    set toggling [dict get $classes toggling]
    if {[llength $toggling] > 1} {
        set busiest [lindex [lsort -real -decreasing -index 1 [lsort -index 0 $toggling]] 0 0]
        lappend picks [list $busiest $master busiest [llength $toggling]]
    }
    return $picks
}

proc pick_gates {master} {
    set classes [dict create open {} partly_open {} closed {}]
    foreach cell [get_cells -hierarchical -filter "ref_name==$master" *] {
        set output [density [pin_of $cell GCLK]]
        set name [get_full_name $cell]
        if {$output == 0.0} {
            dict lappend classes closed [list $name $output]
        } elseif {abs($output - $::clock_density) > 1e-3 * $::clock_density} {
            dict lappend classes partly_open [list $name $output]
        } else {
            dict lappend classes open [list $name $output]
        }
    }
    set picks {}
    dict for {class candidates} $classes {
        set name [median_of $candidates]
        if {$name ne ""} {
            lappend picks [list $name $master $class [llength $candidates]]
        }
    }
    return $picks
}

# Tree buffers are those whose input carries the clock at its full rate
proc pick_tree_buffer {master} {
    set candidates {}
    foreach cell [get_cells -hierarchical -filter "ref_name==$master" *] {
        set input [pin_of $cell A]
        if {[lindex [get_property $input activity] 2] eq "clock"} {
            lappend candidates [list [get_full_name $cell] [density [pin_of $cell X]]]
        }
    }
    set name [median_of $candidates]
    if {$name eq ""} {
        return {}
    }
    return [list [list $name $master clock_tree [llength $candidates]]]
}

if {[file exists $cell_list]} {
    set picks {}
    set stream [open $cell_list]
    while {[gets $stream line] >= 0} {
        if {![regexp {^\s*(#|$)} $line]} {
            lappend picks $line
        }
    }
    close $stream
} else {
    set register_masters [dict create]
    foreach cell [all_registers -cells -edge_triggered] {
        if {![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
            dict incr register_masters [get_property $cell ref_name]
        }
    }
    set gate_masters [dict create]
    foreach cell [get_cells -hierarchical -filter "is_clock_gate==1" *] {
        dict incr gate_masters [get_property $cell ref_name]
    }
    set picks {}
    foreach master [lsort [dict keys $register_masters]] {
        set picks [concat $picks [pick_registers $master]]
    }
    foreach master [lsort [dict keys $gate_masters]] {
        set picks [concat $picks [pick_gates $master]]
    }
    foreach master {sg13g2_buf_8 sg13g2_buf_16} {
        set picks [concat $picks [pick_tree_buffer $master]]
    }
    set stream [open $cell_list w]
    puts $stream "# Sample cells of [file tail $dump]: instance, master, class, cells in the class"
    foreach pick $picks {
        puts $stream $pick
    }
    close $stream
}

# ============================================================================
# Report
# ============================================================================

puts [format "CLOCK %.6f" $clock_period]
set scratch $cell_list.report

# Clocked cells by master, latches apart
set clocked [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
        dict incr clocked "[get_property $cell ref_name] flop"
    }
}
foreach cell [all_registers -cells -level_sensitive] {
    if {![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
        dict incr clocked "[get_property $cell ref_name] latch"
    }
}
foreach cell [get_cells -hierarchical -filter "is_clock_gate==1" *] {
    dict incr clocked "[get_property $cell ref_name] gate"
}
dict for {key count} $clocked {
    puts "CLOCKED $key $count"
}

set cells {}
foreach pick $picks {
    lassign $pick name master class members
    set cell [get_cells -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {$cell eq ""} {
        fail "sample $name is not in the netlist"
    }
    if {[get_property $cell ref_name] ne $master} {
        fail "sample $name is a [get_property $cell ref_name], the list says $master"
    }
    lappend cells $cell
    puts "SAMPLE $name $master $class $members"

    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            continue
        }
        set activity [get_property $pin activity]
        set load "- -"
        if {$direction eq "output"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                fail "[get_full_name $pin] drives no net"
            }
            report_net -digits 6 [string map {\[ \\\[ \] \\\]} [get_full_name $net]] > $scratch
            set stream [open $scratch]
            set text [read $stream]
            close $stream
            if {![regexp {Total capacitance:\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)(?:-([0-9.]+(?:[eE][-+]?[0-9]+)?))?} $text -> low high]} {
                fail "no total capacitance for net [get_full_name $net]"
            }
            set load [list $low [expr {$high eq "" ? $low : $high}]]
        }
        puts [format "PIN %s %s %s %s %s %s %.6f %.6f %s" $name [get_property $pin lib_pin_name] \
                  $direction {*}[lrange $activity 0 2] \
                  [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $load]
    }
}

report_power -instances $cells -digits 6 > $scratch
set stream [open $scratch]
set text [read $stream]
close $stream
file delete $scratch
set rows 0
foreach line [split $text \n] {
    if {[regexp {^\s*([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+(\S+)\s*$} \
             $line -> internal switching leakage total name]} {
        puts "POWER [string map {\\ {}} $name] $internal $switching $leakage $total"
        incr rows
    }
}
if {$rows != [llength $cells]} {
    fail "$rows power rows for [llength $cells] samples"
}
puts "CELLS DONE"
