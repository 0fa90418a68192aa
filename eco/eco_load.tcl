# ===========================================================================
# eco_load.tcl
# Spliced ECO layout into the stage database, with its checks
# ===========================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

read_corner_libraries
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(ECO_SPLICED_DEF)

open_report 7_eco.rpt

# ===========================================================================
# Checks
# ===========================================================================

# The router counts the violations of the whole layout as it stands, and
# the wiring check looks for opens and dead ends by metal alone. A branch
# that joins the start's wire beside a pin's via, rather than at a point of
# its path, is read as a tie by both, although the metal is joined. Such
# ties are listed and allowed on the nets with a branch alone. Sign-off's
# routing check traces the metal itself.
set branch_nets {}
set stream [open [file join $layout_dir eco_nets.txt]]
while {[gets $stream line] >= 0} {
    if {[lindex [split $line " "] 0] eq "branch"} {
        lappend branch_nets [lindex [split $line " "] 1]
    }
}
close $stream

set drc_report [file join $layout_dir 7_eco_drc.rpt]
detailed_route -check_only -output_drc $drc_report -verbose 0
set violations [detailed_route_num_drvs]
set faults     [check_wiring -verbose]
set antennas   [check_antennas -report_file [file join $layout_dir 7_eco_antenna.rpt]]

set ties  0
set other 0
set kind  ""
set stream [open $drc_report]
while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        continue
    }
    if {[regexp {srcs: net:(\S+)} $line -> net]} {
        if {$kind eq "Tie" && [lsearch -exact $branch_nets $net] >= 0} {
            incr ties
            note "eco      tie at a branch join on $net"
        } else {
            incr other
            note "eco      $kind on $net"
        }
    }
}
close $stream

note "eco      router violations $violations ($ties ties at branch joins), wiring faults $faults, antenna violations $antennas"
close_report

save_stage 7_eco
if {$other > 0 || $violations != $ties || $faults != $ties || $antennas > 0} {
    stage_fail "the spliced layout has $violations router violations ($ties ties at branch joins), $faults wiring faults and $antennas antenna violations"
}
