# ===========================================================================
# scan_insert.tcl
# Swap of every register for its scan twin
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# The swap is done here, before the power grid exists, and by odb alone: the
# twins have two more pins, so each register is rebuilt under its own name.
set scan_twin [dict create {*}$scan_cell_map]
set scan_cells [dict values $scan_twin]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
    stage_fail "port $scan_enable_port has no net"
}

# ===========================================================================
# Swap
# ===========================================================================

set swapped 0
set kept    0
foreach cell [all_registers -cells -edge_triggered] {
    set inst   [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {$master in $scan_cells} {
        incr kept
        continue
    }
    if {![dict exists $scan_twin $master]} {
        stage_fail "register [$inst getName] of $master has no scan twin"
    }

    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set twin [$db findMaster [dict get $scan_twin $master]]
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
}

puts "Scan: $swapped registers swapped, $kept already scan registers"
if {$swapped + $kept == 0} {
    stage_fail "no register found"
}

save_stage 1_scan
