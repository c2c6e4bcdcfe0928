# ============================================================================
# write_netlist.tcl  Netlist of a placed database for equivalence
# ============================================================================

read_db $::env(NETLIST_ODB)

# Physical cells carry no logic, so they stay out of the comparison.
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap* sg13g2_antennanp} $::env(NETLIST_OUT)
