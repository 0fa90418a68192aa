# ===========================================================================
# extract.tcl
# Routed parasitics of a stage, one SPEF per corner
# ===========================================================================

source [file join [file dirname [info script]] stage.tcl]

set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_route"}]

load_stage $stage

# ===========================================================================
# Extraction
# ===========================================================================

set nominal [file join $layout_dir ${stage}_nominal.spef]
extract_parasitics -ext_model_file $rcx_rules
write_spef $nominal

# ===========================================================================
# Corners
# ===========================================================================

# Each corner's file scales every capacitance through the unit line of the
# header, which leaves the nets themselves as extracted. The nominal file
# stays for the power measurement at the typical corner.
dict for {corner scale} $corner_capacitance {
    set input  [open $nominal]
    set output [open [file join $layout_dir ${stage}_$corner.spef] w]
    set found  0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            set line  "*C_UNIT [expr {$value * $scale}] $unit"
            set found 1
        }
        puts $output $line
        if {$found} {
            break
        }
    }
    fcopy $input $output
    close $input
    close $output
    if {!$found} {
        stage_fail "no capacitance unit in the header of $nominal"
    }
}
