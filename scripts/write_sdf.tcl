# ============================================================================
# write_sdf.tcl
# Typical-corner delays of the routed netlist
# ============================================================================

source flow/config.tcl

foreach name {SDF_NETLIST SDF_SPEF SDF_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "SDF ERROR: $name is not set"
        exit 2
    }
}

foreach lib [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] {
    read_liberty $lib
}
foreach lef [list $tech_lef $cell_lef $sram_lef] {
    read_lef $lef
}
read_verilog $::env(SDF_NETLIST)
link_design $design_top

unset -nocomplain ::env(DMS_SCAN_FREE)
read_sdc constraints/dms_func.sdc
read_spef $::env(SDF_SPEF)
set_propagated_clock [all_clocks]

write_sdf -divider . -compute_unused_arcs $::env(SDF_OUTPUT)
if {![file exists $::env(SDF_OUTPUT)] || [file size $::env(SDF_OUTPUT)] == 0} {
    puts "SDF ERROR: no delays written"
    exit 2
}
puts "SDF written: $::env(SDF_OUTPUT)"
