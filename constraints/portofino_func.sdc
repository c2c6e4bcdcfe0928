# ===========================================================================
# portofino_func.sdc  Functional mode, scan held idle
# ===========================================================================

set sdc_mode func
source [file join [file dirname [info script]] portofino.sdc]
