# ============================================================================
# area_price.tcl  laypnr: the price of area against period
# ============================================================================
# PRE_GLOBAL_PLACE_TCL. set_opt_config is stored in the design, so it holds
# for the timing-driven placement and every repair after it (CTS, global
# route). AREA_PER_PERIOD is the percent of area that 1% of period is worth
# far from the target (laypnr's default 1.2).
if {[info exists ::env(AREA_PER_PERIOD)] && $::env(AREA_PER_PERIOD) ne ""} {
  set_opt_config -area_per_period $::env(AREA_PER_PERIOD)
}
if {[info exists ::env(SPEND_SLACK)] && $::env(SPEND_SLACK) ne ""} {
  set_opt_config -spend_slack $::env(SPEND_SLACK)
}
report_opt_config
