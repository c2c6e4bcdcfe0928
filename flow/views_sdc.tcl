# ============================================================================
# views_sdc.tcl  Constraints of one mode as written for integration
# ============================================================================

# Every corner is loaded, so that each port budget counts from the register
# nearest the mean clock arrival at all of them.
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_sdc $::env(VIEWS_SDC_OUT)

# write_sdc ties the input drive to the slow library. The tie is taken out,
# so that a session of any single corner can read the file.
set channel [open $::env(VIEWS_SDC_OUT)]
set text    [read $channel]
close $channel
set channel [open $::env(VIEWS_SDC_OUT) w]
puts -nonewline $channel [regsub -all -- {-library \S+ } $text {}]
close $channel
