# ============================================================================
# views_timing.tcl  Timing model of the routed block at one corner
# ============================================================================

# Only this corner's libraries are read. With several corners in one
# session the fast model takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name portofino_$corner $::env(VIEWS_LIB)
