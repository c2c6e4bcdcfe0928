# ============================================================================
# sram_hold.tcl  More hold margin at the SRAM inputs while repairs run
# ============================================================================

# Hold into the SRAM inputs loses about 0.06 ns between the repair's
# estimates after the clock tree and at global route and the extracted
# layout (run release-3 and the runs of runs/spares.rst), more than other
# ends, so repair pads these ends further: the SRAM clock pins get a hold
# uncertainty of SRAM_HOLD_UNCERTAINTY in place of the SDC's, for the repairs
# only. It is taken off again before the stage writes its SDC, so the
# constraints that later stages and reports read are the SDC's own.

proc ::sram_hold_pins {} {
  set pins {}
  set cells [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
  foreach pin [get_pins -of_objects $cells] {
    if {[string match */?_CLK [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 945 "No clock pins of $::env(SRAM_MASTER) found."
  }
  return $pins
}

proc ::sram_hold_margin {on} {
  set pins [::sram_hold_pins]
  if {$on} {
    set_clock_uncertainty -hold $::env(SRAM_HOLD_UNCERTAINTY) $pins
    utl::info FLW 944 "Hold uncertainty $::env(SRAM_HOLD_UNCERTAINTY) ns on [llength $pins] SRAM clock pins for repair"
  } else {
    unset_clock_uncertainty -hold $pins
    utl::info FLW 944 "Hold uncertainty of the SDC again on [llength $pins] SRAM clock pins"
  }
}
