# ============================================================================
# write_netlist.tcl  Netlist of a placed database for equivalence
# ============================================================================

read_db $::env(NETLIST_ODB)

# Physical cells carry no logic, so they stay out of the comparison.
write_verilog -remove_cells {sg13g2_fill* sg13g2_decap* sg13g2_antennanp} $::env(NETLIST_OUT)

# With the pins and placement of the same database, where asked
if {[info exists ::env(NETLIST_DEF)] && $::env(NETLIST_DEF) ne ""} {
  write_def $::env(NETLIST_DEF)
}
