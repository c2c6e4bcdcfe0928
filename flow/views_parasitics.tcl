# ============================================================================
# views_parasitics.tcl  Parasitics of the routed block
# ============================================================================

read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's rules hold one model, the nominal one, so this single
# extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
