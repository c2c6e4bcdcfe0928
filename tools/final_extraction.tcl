# ============================================================================
# final_extraction.tcl  laypnr: extraction engine of the final report
# ============================================================================
# PRE_FINAL_REPORT_TCL. The sign-off extracts with OpenRCX and the platform's
# rules. laypnr's own engine (main) read 2.5% more capacitance over all nets
# of a base layout (median net 6.4% more) than the sign-off's SPEF of the
# same layout, and its final setup read 71 ps worse; the engine of commit
# 79f63564 read 0.7% (median 2.9%) and setup within 19 ps of the sign-off's
# (base) and 24 ps (reduced), hold within 1 ps (runs/spares.rst, runs s-n).
# Only the final extraction follows it: the estimates of the repairs go by
# set_wire_rc and set_layer_rc alone.
set_extraction_version $::env(FINAL_EXTRACTION_VERSION)
