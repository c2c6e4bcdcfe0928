# ============================================================================
# trunc_base.tcl  Release 1.4 edit of the base revision
# ============================================================================

# STATUS bit 1 on the spare cells of the base layout of release 1.3
source [file join [file dirname [info script]] trunc_flag.tcl]
