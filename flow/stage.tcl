# ===========================================================================
# stage.tcl
# Loading and saving of layout stages
# ===========================================================================

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count
file mkdir $layout_dir

# ---------------------------------------------------------------------------
# Libraries and databases
# ---------------------------------------------------------------------------

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# The functional constraints leave scan_en and test_mode free when
# DMS_SCAN_FREE is set, so that placement and repair see the shift paths too.
# Reports read them in functional mode.
proc read_constraints {{mode free}} {
    if {$mode eq "free"} {
        set ::env(DMS_SCAN_FREE) 1
    } else {
        unset -nocomplain ::env(DMS_SCAN_FREE)
    }
    read_sdc $::sdc_file
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc load_stage {name} {
    read_libraries
    read_db [file join $::layout_dir $name.odb]
}

proc save_stage {name} {
    write_db  [file join $::layout_dir $name.odb]
    write_def [file join $::layout_dir $name.def]
}

proc stage_fail {message} {
    puts stderr "Error: $message"
    exit 1
}
