# ===========================================================================
# read_back.tcl
# Routed DEF read back in OpenROAD: antennas and extraction
# ===========================================================================

# The router's own antenna check passed a net into an SRAM pin that
# OpenROAD, reading the routed DEF as sign-off does, finds at a ratio of
# 257 against 200, and the router's extraction joined a spare tie net that
# OpenROAD's extraction of the DEF cuts in two (run
# make_signoff_release_2_3_rehearsal). This stage reads a routed DEF the
# same way and writes both findings for the repair stage.
source [file join [file dirname [info script]] config.tcl]

set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "6_route"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_def [file join $layout_dir $stage.def]

check_antennas -report_file [file join $layout_dir ${stage}_read_back_antenna.rpt]
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $layout_dir ${stage}_read_back.spef]
