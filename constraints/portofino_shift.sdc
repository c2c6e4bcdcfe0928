# ===========================================================================
# portofino_shift.sdc  Scan shift mode at 25 MHz on both clocks
# ===========================================================================

set sdc_mode shift
source [file join [file dirname [info script]] portofino.sdc]
