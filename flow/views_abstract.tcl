# ============================================================================
# views_abstract.tcl  Abstract LEF of the routed block
# ============================================================================

read_db $::env(VIEWS_ODB)

# Each layer in use is closed over the whole block, so the parent routes
# across it on TopMetal2 only and reaches the supply pins from there.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
