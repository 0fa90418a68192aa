# ============================================================================
# power_netlist.tcl
# Netlist and estimated parasitics of a placed stage
# ============================================================================

source flow/config.tcl

# ----------------------------------------------------------------------------
# Placed stage
# ----------------------------------------------------------------------------
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(POWER_DB)
source $rc_script

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
# Antenna diodes stay in, so that every net of the estimate has its pins in
# the netlist. The scan ports stay too, because the bench connects them.
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap*} $::env(POWER_NETLIST)
