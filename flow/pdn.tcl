# ============================================================================
# pdn.tcl  Supply grid of rails, straps and bank grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. The chip joins them from
# TopMetal2, which the block leaves free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Each Metal5 strap lies mid-row, between two rails, every twenty rows.
# Over or next to a rail it blocks the rail's stacks to TopMetal1, and
# pdngen then stops on channels that it cannot repair (PDN-0179).
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.60 -pitch 75.6 -offset 9.45 -spacing 32.42
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# Each bank has VDD! and VDDARRAY! on Metal4 in two bands, one near its pin
# edge and one over the array, and VSS! full height. A 25 um pitch puts at
# least two straps of each net on every band in R0 and in MX.
define_pdn_grid -name bank -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE

add_pdn_stripe -grid bank -layer Metal5 -width 2.00 -pitch 25.0 -offset 5.0

add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
