# ===========================================================================
# portofino_views.sdc  Functional mode for the timing views
# ===========================================================================

set sdc_mode        func
set sdc_input_drive 0
source [file join [file dirname [info script]] portofino.sdc]
