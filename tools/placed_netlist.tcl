# ============================================================================
# placed_netlist.tcl
# Netlist of a placed stage for the equivalence check
# ============================================================================

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# The scan outputs are compared in the scan simulation, not here.
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}

write_verilog -remove_cells {sg13g2_fill* sg13g2_decap* sg13g2_antennanp} $::env(PLACED_NETLIST)
