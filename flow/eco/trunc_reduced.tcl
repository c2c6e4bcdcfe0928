# ============================================================================
# trunc_reduced.tcl  Release 1.4 edit of the reduced-outline revision
# ============================================================================

# STATUS bit 1 on the spare cells of the reduced layout of release 1.3
source [file join [file dirname [info script]] trunc_flag.tcl]
