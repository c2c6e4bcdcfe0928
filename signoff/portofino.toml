# ============================================================================
# portofino.toml  Portofino-SF base revision sign-off
# ============================================================================

include = "signoff/portofino.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/syn/portofino.v"
def   = "build/flow/results/ihp-sg13g2/portofino/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/portofino/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/portofino_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/portofino_shift.sdc"]

# ----------------------------------------------------------------------------
# Clock and reset crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "bx_rst_n"]
modes  = ["shift"]
reason = "test_mode takes both reset pins past their synchronizers to every clear, so that scan controls them. The pins are held inactive while the chains shift."

[[crossing]]
scheme = "synchroniser"
from   = ["u_pix_fifo.wr_gray", "u_str_fifo.wr_gray", "u_pix_fifo.rd_gray", "u_str_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers: one bit changes per write or read. A write pointer is cleared to 0 only by the write flush, while the core holds its read side, and bx_closed, which lets the core open again, rises one bunch period after the pointers reach 0. A read pointer is cleared by the read flush or the core reset, which also flush the writes, so a full flag taken from it in flight affects only words that the flush drops"

[[crossing]]
scheme = "qualified"
from   = ["u_pix_fifo.g_word*", "u_str_fifo.g_word*"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable when the core samples them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.core_open", "u_bunch.bx_closed"]
reason = "open handshake levels, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from   = ["bx_rst_n"]
to     = ["u_control.u_flush_sync.meta", "u_bunch.u_run_sync.meta"]
reason = "the bunch reset pin is sampled as a level request: in the core to flush the data path, and on bx_clk to clear the FIFO write pointers two edges late"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "bx_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through its own two-stage reset synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the eight scan chains are stitched after the first global placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip feeds the block's TopMetal1 pins from its TopMetal2 straps, one
# VDD and one VSS strap every 200 um (make power-sources writes the list).
[power]
# Written by flow/power_sources.py from the final DEF: chip straps on
# TopMetal2 every 200 um per net, crossing the TopMetal1 pins.
sources.VDD = [
  ["TopMetal1", 61.48, 50.00],
  ["TopMetal1", 61.48, 250.00],
  ["TopMetal1", 61.48, 450.00],
  ["TopMetal1", 61.48, 650.00],
  ["TopMetal1", 61.48, 850.00],
  ["TopMetal1", 61.48, 1050.00],
  ["TopMetal1", 61.48, 1250.00],
  ["TopMetal1", 137.08, 50.00],
  ["TopMetal1", 137.08, 250.00],
  ["TopMetal1", 137.08, 450.00],
  ["TopMetal1", 137.08, 650.00],
  ["TopMetal1", 137.08, 850.00],
  ["TopMetal1", 137.08, 1050.00],
  ["TopMetal1", 137.08, 1250.00],
  ["TopMetal1", 212.68, 50.00],
  ["TopMetal1", 212.68, 250.00],
  ["TopMetal1", 212.68, 450.00],
  ["TopMetal1", 212.68, 650.00],
  ["TopMetal1", 212.68, 850.00],
  ["TopMetal1", 212.68, 1050.00],
  ["TopMetal1", 212.68, 1250.00],
  ["TopMetal1", 288.28, 50.00],
  ["TopMetal1", 288.28, 250.00],
  ["TopMetal1", 288.28, 450.00],
  ["TopMetal1", 288.28, 650.00],
  ["TopMetal1", 288.28, 850.00],
  ["TopMetal1", 288.28, 1050.00],
  ["TopMetal1", 288.28, 1250.00],
  ["TopMetal1", 363.88, 50.00],
  ["TopMetal1", 363.88, 250.00],
  ["TopMetal1", 363.88, 450.00],
  ["TopMetal1", 363.88, 650.00],
  ["TopMetal1", 363.88, 850.00],
  ["TopMetal1", 363.88, 1050.00],
  ["TopMetal1", 363.88, 1250.00],
  ["TopMetal1", 439.48, 50.00],
  ["TopMetal1", 439.48, 250.00],
  ["TopMetal1", 439.48, 450.00],
  ["TopMetal1", 439.48, 650.00],
  ["TopMetal1", 439.48, 850.00],
  ["TopMetal1", 439.48, 1050.00],
  ["TopMetal1", 439.48, 1250.00],
  ["TopMetal1", 515.08, 50.00],
  ["TopMetal1", 515.08, 250.00],
  ["TopMetal1", 515.08, 450.00],
  ["TopMetal1", 515.08, 650.00],
  ["TopMetal1", 515.08, 850.00],
  ["TopMetal1", 515.08, 1050.00],
  ["TopMetal1", 515.08, 1250.00],
  ["TopMetal1", 590.68, 50.00],
  ["TopMetal1", 590.68, 250.00],
  ["TopMetal1", 590.68, 450.00],
  ["TopMetal1", 590.68, 650.00],
  ["TopMetal1", 590.68, 850.00],
  ["TopMetal1", 590.68, 1050.00],
  ["TopMetal1", 590.68, 1250.00],
  ["TopMetal1", 666.28, 50.00],
  ["TopMetal1", 666.28, 250.00],
  ["TopMetal1", 666.28, 450.00],
  ["TopMetal1", 666.28, 650.00],
  ["TopMetal1", 666.28, 850.00],
  ["TopMetal1", 666.28, 1050.00],
  ["TopMetal1", 666.28, 1250.00],
  ["TopMetal1", 741.88, 50.00],
  ["TopMetal1", 741.88, 250.00],
  ["TopMetal1", 741.88, 450.00],
  ["TopMetal1", 741.88, 650.00],
  ["TopMetal1", 741.88, 850.00],
  ["TopMetal1", 741.88, 1050.00],
  ["TopMetal1", 741.88, 1250.00],
  ["TopMetal1", 817.48, 50.00],
  ["TopMetal1", 817.48, 250.00],
  ["TopMetal1", 817.48, 450.00],
  ["TopMetal1", 817.48, 650.00],
  ["TopMetal1", 817.48, 850.00],
  ["TopMetal1", 817.48, 1050.00],
  ["TopMetal1", 817.48, 1250.00],
  ["TopMetal1", 893.08, 50.00],
  ["TopMetal1", 893.08, 250.00],
  ["TopMetal1", 893.08, 450.00],
  ["TopMetal1", 893.08, 650.00],
  ["TopMetal1", 893.08, 850.00],
  ["TopMetal1", 893.08, 1050.00],
  ["TopMetal1", 893.08, 1250.00],
  ["TopMetal1", 968.68, 50.00],
  ["TopMetal1", 968.68, 250.00],
  ["TopMetal1", 968.68, 450.00],
  ["TopMetal1", 968.68, 650.00],
  ["TopMetal1", 968.68, 850.00],
  ["TopMetal1", 968.68, 1050.00],
  ["TopMetal1", 968.68, 1250.00],
  ["TopMetal1", 1044.28, 50.00],
  ["TopMetal1", 1044.28, 250.00],
  ["TopMetal1", 1044.28, 450.00],
  ["TopMetal1", 1044.28, 650.00],
  ["TopMetal1", 1044.28, 850.00],
  ["TopMetal1", 1044.28, 1050.00],
  ["TopMetal1", 1044.28, 1250.00],
  ["TopMetal1", 1119.88, 50.00],
  ["TopMetal1", 1119.88, 250.00],
  ["TopMetal1", 1119.88, 450.00],
  ["TopMetal1", 1119.88, 650.00],
  ["TopMetal1", 1119.88, 850.00],
  ["TopMetal1", 1119.88, 1050.00],
  ["TopMetal1", 1119.88, 1250.00],
  ["TopMetal1", 1195.48, 50.00],
  ["TopMetal1", 1195.48, 250.00],
  ["TopMetal1", 1195.48, 450.00],
  ["TopMetal1", 1195.48, 650.00],
  ["TopMetal1", 1195.48, 850.00],
  ["TopMetal1", 1195.48, 1050.00],
  ["TopMetal1", 1195.48, 1250.00],
  ["TopMetal1", 1271.08, 50.00],
  ["TopMetal1", 1271.08, 250.00],
  ["TopMetal1", 1271.08, 450.00],
  ["TopMetal1", 1271.08, 650.00],
  ["TopMetal1", 1271.08, 850.00],
  ["TopMetal1", 1271.08, 1050.00],
  ["TopMetal1", 1271.08, 1250.00],
  ["TopMetal1", 1346.68, 50.00],
  ["TopMetal1", 1346.68, 250.00],
  ["TopMetal1", 1346.68, 450.00],
  ["TopMetal1", 1346.68, 650.00],
  ["TopMetal1", 1346.68, 850.00],
  ["TopMetal1", 1346.68, 1050.00],
  ["TopMetal1", 1346.68, 1250.00],
  ["TopMetal1", 1422.28, 50.00],
  ["TopMetal1", 1422.28, 250.00],
  ["TopMetal1", 1422.28, 450.00],
  ["TopMetal1", 1422.28, 650.00],
  ["TopMetal1", 1422.28, 850.00],
  ["TopMetal1", 1422.28, 1050.00],
  ["TopMetal1", 1422.28, 1250.00],
  ["TopMetal1", 1497.88, 50.00],
  ["TopMetal1", 1497.88, 250.00],
  ["TopMetal1", 1497.88, 450.00],
  ["TopMetal1", 1497.88, 650.00],
  ["TopMetal1", 1497.88, 850.00],
  ["TopMetal1", 1497.88, 1050.00],
  ["TopMetal1", 1497.88, 1250.00],
  ["TopMetal1", 1573.48, 50.00],
  ["TopMetal1", 1573.48, 250.00],
  ["TopMetal1", 1573.48, 450.00],
  ["TopMetal1", 1573.48, 650.00],
  ["TopMetal1", 1573.48, 850.00],
  ["TopMetal1", 1573.48, 1050.00],
  ["TopMetal1", 1573.48, 1250.00],
  ["TopMetal1", 1649.08, 50.00],
  ["TopMetal1", 1649.08, 250.00],
  ["TopMetal1", 1649.08, 450.00],
  ["TopMetal1", 1649.08, 650.00],
  ["TopMetal1", 1649.08, 850.00],
  ["TopMetal1", 1649.08, 1050.00],
  ["TopMetal1", 1649.08, 1250.00],
  ["TopMetal1", 1724.68, 50.00],
  ["TopMetal1", 1724.68, 250.00],
  ["TopMetal1", 1724.68, 450.00],
  ["TopMetal1", 1724.68, 650.00],
  ["TopMetal1", 1724.68, 850.00],
  ["TopMetal1", 1724.68, 1050.00],
  ["TopMetal1", 1724.68, 1250.00],
  ["TopMetal1", 1800.28, 50.00],
  ["TopMetal1", 1800.28, 250.00],
  ["TopMetal1", 1800.28, 450.00],
  ["TopMetal1", 1800.28, 650.00],
  ["TopMetal1", 1800.28, 850.00],
  ["TopMetal1", 1800.28, 1050.00],
  ["TopMetal1", 1800.28, 1250.00],
  ["TopMetal1", 1875.88, 50.00],
  ["TopMetal1", 1875.88, 250.00],
  ["TopMetal1", 1875.88, 450.00],
  ["TopMetal1", 1875.88, 650.00],
  ["TopMetal1", 1875.88, 850.00],
  ["TopMetal1", 1875.88, 1050.00],
  ["TopMetal1", 1875.88, 1250.00],
  ["TopMetal1", 1951.48, 50.00],
  ["TopMetal1", 1951.48, 250.00],
  ["TopMetal1", 1951.48, 450.00],
  ["TopMetal1", 1951.48, 650.00],
  ["TopMetal1", 1951.48, 850.00],
  ["TopMetal1", 1951.48, 1050.00],
  ["TopMetal1", 1951.48, 1250.00],
  ["TopMetal1", 2027.08, 50.00],
  ["TopMetal1", 2027.08, 250.00],
  ["TopMetal1", 2027.08, 450.00],
  ["TopMetal1", 2027.08, 650.00],
  ["TopMetal1", 2027.08, 850.00],
  ["TopMetal1", 2027.08, 1050.00],
  ["TopMetal1", 2027.08, 1250.00],
  ["TopMetal1", 2102.68, 50.00],
  ["TopMetal1", 2102.68, 250.00],
  ["TopMetal1", 2102.68, 450.00],
  ["TopMetal1", 2102.68, 650.00],
  ["TopMetal1", 2102.68, 850.00],
  ["TopMetal1", 2102.68, 1050.00],
  ["TopMetal1", 2102.68, 1250.00],
  ["TopMetal1", 2178.28, 50.00],
  ["TopMetal1", 2178.28, 250.00],
  ["TopMetal1", 2178.28, 450.00],
  ["TopMetal1", 2178.28, 650.00],
  ["TopMetal1", 2178.28, 850.00],
  ["TopMetal1", 2178.28, 1050.00],
  ["TopMetal1", 2178.28, 1250.00],
  ["TopMetal1", 2253.88, 50.00],
  ["TopMetal1", 2253.88, 250.00],
  ["TopMetal1", 2253.88, 450.00],
  ["TopMetal1", 2253.88, 650.00],
  ["TopMetal1", 2253.88, 850.00],
  ["TopMetal1", 2253.88, 1050.00],
  ["TopMetal1", 2253.88, 1250.00],
  ["TopMetal1", 2329.48, 50.00],
  ["TopMetal1", 2329.48, 250.00],
  ["TopMetal1", 2329.48, 450.00],
  ["TopMetal1", 2329.48, 650.00],
  ["TopMetal1", 2329.48, 850.00],
  ["TopMetal1", 2329.48, 1050.00],
  ["TopMetal1", 2329.48, 1250.00],
  ["TopMetal1", 2405.08, 50.00],
  ["TopMetal1", 2405.08, 250.00],
  ["TopMetal1", 2405.08, 450.00],
  ["TopMetal1", 2405.08, 650.00],
  ["TopMetal1", 2405.08, 850.00],
  ["TopMetal1", 2405.08, 1050.00],
  ["TopMetal1", 2405.08, 1250.00],
  ["TopMetal1", 2480.68, 50.00],
  ["TopMetal1", 2480.68, 250.00],
  ["TopMetal1", 2480.68, 450.00],
  ["TopMetal1", 2480.68, 650.00],
  ["TopMetal1", 2480.68, 850.00],
  ["TopMetal1", 2480.68, 1050.00],
  ["TopMetal1", 2480.68, 1250.00],
  ["TopMetal1", 2556.28, 50.00],
  ["TopMetal1", 2556.28, 250.00],
  ["TopMetal1", 2556.28, 450.00],
  ["TopMetal1", 2556.28, 650.00],
  ["TopMetal1", 2556.28, 850.00],
  ["TopMetal1", 2556.28, 1050.00],
  ["TopMetal1", 2556.28, 1250.00],
  ["TopMetal1", 2631.88, 50.00],
  ["TopMetal1", 2631.88, 250.00],
  ["TopMetal1", 2631.88, 450.00],
  ["TopMetal1", 2631.88, 650.00],
  ["TopMetal1", 2631.88, 850.00],
  ["TopMetal1", 2631.88, 1050.00],
  ["TopMetal1", 2631.88, 1250.00],
  ["TopMetal1", 2707.48, 50.00],
  ["TopMetal1", 2707.48, 250.00],
  ["TopMetal1", 2707.48, 450.00],
  ["TopMetal1", 2707.48, 650.00],
  ["TopMetal1", 2707.48, 850.00],
  ["TopMetal1", 2707.48, 1050.00],
  ["TopMetal1", 2707.48, 1250.00],
  ["TopMetal1", 2783.08, 50.00],
  ["TopMetal1", 2783.08, 250.00],
  ["TopMetal1", 2783.08, 450.00],
  ["TopMetal1", 2783.08, 650.00],
  ["TopMetal1", 2783.08, 850.00],
  ["TopMetal1", 2783.08, 1050.00],
  ["TopMetal1", 2783.08, 1250.00],
]
sources.VSS = [
  ["TopMetal1", 23.68, 150.00],
  ["TopMetal1", 23.68, 350.00],
  ["TopMetal1", 23.68, 550.00],
  ["TopMetal1", 23.68, 750.00],
  ["TopMetal1", 23.68, 950.00],
  ["TopMetal1", 23.68, 1150.00],
  ["TopMetal1", 23.68, 1350.00],
  ["TopMetal1", 99.28, 150.00],
  ["TopMetal1", 99.28, 350.00],
  ["TopMetal1", 99.28, 550.00],
  ["TopMetal1", 99.28, 750.00],
  ["TopMetal1", 99.28, 950.00],
  ["TopMetal1", 99.28, 1150.00],
  ["TopMetal1", 99.28, 1350.00],
  ["TopMetal1", 174.88, 150.00],
  ["TopMetal1", 174.88, 350.00],
  ["TopMetal1", 174.88, 550.00],
  ["TopMetal1", 174.88, 750.00],
  ["TopMetal1", 174.88, 950.00],
  ["TopMetal1", 174.88, 1150.00],
  ["TopMetal1", 174.88, 1350.00],
  ["TopMetal1", 250.48, 150.00],
  ["TopMetal1", 250.48, 350.00],
  ["TopMetal1", 250.48, 550.00],
  ["TopMetal1", 250.48, 750.00],
  ["TopMetal1", 250.48, 950.00],
  ["TopMetal1", 250.48, 1150.00],
  ["TopMetal1", 250.48, 1350.00],
  ["TopMetal1", 326.08, 150.00],
  ["TopMetal1", 326.08, 350.00],
  ["TopMetal1", 326.08, 550.00],
  ["TopMetal1", 326.08, 750.00],
  ["TopMetal1", 326.08, 950.00],
  ["TopMetal1", 326.08, 1150.00],
  ["TopMetal1", 326.08, 1350.00],
  ["TopMetal1", 401.68, 150.00],
  ["TopMetal1", 401.68, 350.00],
  ["TopMetal1", 401.68, 550.00],
  ["TopMetal1", 401.68, 750.00],
  ["TopMetal1", 401.68, 950.00],
  ["TopMetal1", 401.68, 1150.00],
  ["TopMetal1", 401.68, 1350.00],
  ["TopMetal1", 477.28, 150.00],
  ["TopMetal1", 477.28, 350.00],
  ["TopMetal1", 477.28, 550.00],
  ["TopMetal1", 477.28, 750.00],
  ["TopMetal1", 477.28, 950.00],
  ["TopMetal1", 477.28, 1150.00],
  ["TopMetal1", 477.28, 1350.00],
  ["TopMetal1", 552.88, 150.00],
  ["TopMetal1", 552.88, 350.00],
  ["TopMetal1", 552.88, 550.00],
  ["TopMetal1", 552.88, 750.00],
  ["TopMetal1", 552.88, 950.00],
  ["TopMetal1", 552.88, 1150.00],
  ["TopMetal1", 552.88, 1350.00],
  ["TopMetal1", 628.48, 150.00],
  ["TopMetal1", 628.48, 350.00],
  ["TopMetal1", 628.48, 550.00],
  ["TopMetal1", 628.48, 750.00],
  ["TopMetal1", 628.48, 950.00],
  ["TopMetal1", 628.48, 1150.00],
  ["TopMetal1", 628.48, 1350.00],
  ["TopMetal1", 704.08, 150.00],
  ["TopMetal1", 704.08, 350.00],
  ["TopMetal1", 704.08, 550.00],
  ["TopMetal1", 704.08, 750.00],
  ["TopMetal1", 704.08, 950.00],
  ["TopMetal1", 704.08, 1150.00],
  ["TopMetal1", 704.08, 1350.00],
  ["TopMetal1", 779.68, 150.00],
  ["TopMetal1", 779.68, 350.00],
  ["TopMetal1", 779.68, 550.00],
  ["TopMetal1", 779.68, 750.00],
  ["TopMetal1", 779.68, 950.00],
  ["TopMetal1", 779.68, 1150.00],
  ["TopMetal1", 779.68, 1350.00],
  ["TopMetal1", 855.28, 150.00],
  ["TopMetal1", 855.28, 350.00],
  ["TopMetal1", 855.28, 550.00],
  ["TopMetal1", 855.28, 750.00],
  ["TopMetal1", 855.28, 950.00],
  ["TopMetal1", 855.28, 1150.00],
  ["TopMetal1", 855.28, 1350.00],
  ["TopMetal1", 930.88, 150.00],
  ["TopMetal1", 930.88, 350.00],
  ["TopMetal1", 930.88, 550.00],
  ["TopMetal1", 930.88, 750.00],
  ["TopMetal1", 930.88, 950.00],
  ["TopMetal1", 930.88, 1150.00],
  ["TopMetal1", 930.88, 1350.00],
  ["TopMetal1", 1006.48, 150.00],
  ["TopMetal1", 1006.48, 350.00],
  ["TopMetal1", 1006.48, 550.00],
  ["TopMetal1", 1006.48, 750.00],
  ["TopMetal1", 1006.48, 950.00],
  ["TopMetal1", 1006.48, 1150.00],
  ["TopMetal1", 1006.48, 1350.00],
  ["TopMetal1", 1082.08, 150.00],
  ["TopMetal1", 1082.08, 350.00],
  ["TopMetal1", 1082.08, 550.00],
  ["TopMetal1", 1082.08, 750.00],
  ["TopMetal1", 1082.08, 950.00],
  ["TopMetal1", 1082.08, 1150.00],
  ["TopMetal1", 1082.08, 1350.00],
  ["TopMetal1", 1157.68, 150.00],
  ["TopMetal1", 1157.68, 350.00],
  ["TopMetal1", 1157.68, 550.00],
  ["TopMetal1", 1157.68, 750.00],
  ["TopMetal1", 1157.68, 950.00],
  ["TopMetal1", 1157.68, 1150.00],
  ["TopMetal1", 1157.68, 1350.00],
  ["TopMetal1", 1233.28, 150.00],
  ["TopMetal1", 1233.28, 350.00],
  ["TopMetal1", 1233.28, 550.00],
  ["TopMetal1", 1233.28, 750.00],
  ["TopMetal1", 1233.28, 950.00],
  ["TopMetal1", 1233.28, 1150.00],
  ["TopMetal1", 1233.28, 1350.00],
  ["TopMetal1", 1308.88, 150.00],
  ["TopMetal1", 1308.88, 350.00],
  ["TopMetal1", 1308.88, 550.00],
  ["TopMetal1", 1308.88, 750.00],
  ["TopMetal1", 1308.88, 950.00],
  ["TopMetal1", 1308.88, 1150.00],
  ["TopMetal1", 1308.88, 1350.00],
  ["TopMetal1", 1384.48, 150.00],
  ["TopMetal1", 1384.48, 350.00],
  ["TopMetal1", 1384.48, 550.00],
  ["TopMetal1", 1384.48, 750.00],
  ["TopMetal1", 1384.48, 950.00],
  ["TopMetal1", 1384.48, 1150.00],
  ["TopMetal1", 1384.48, 1350.00],
  ["TopMetal1", 1460.08, 150.00],
  ["TopMetal1", 1460.08, 350.00],
  ["TopMetal1", 1460.08, 550.00],
  ["TopMetal1", 1460.08, 750.00],
  ["TopMetal1", 1460.08, 950.00],
  ["TopMetal1", 1460.08, 1150.00],
  ["TopMetal1", 1460.08, 1350.00],
  ["TopMetal1", 1535.68, 150.00],
  ["TopMetal1", 1535.68, 350.00],
  ["TopMetal1", 1535.68, 550.00],
  ["TopMetal1", 1535.68, 750.00],
  ["TopMetal1", 1535.68, 950.00],
  ["TopMetal1", 1535.68, 1150.00],
  ["TopMetal1", 1535.68, 1350.00],
  ["TopMetal1", 1611.28, 150.00],
  ["TopMetal1", 1611.28, 350.00],
  ["TopMetal1", 1611.28, 550.00],
  ["TopMetal1", 1611.28, 750.00],
  ["TopMetal1", 1611.28, 950.00],
  ["TopMetal1", 1611.28, 1150.00],
  ["TopMetal1", 1611.28, 1350.00],
  ["TopMetal1", 1686.88, 150.00],
  ["TopMetal1", 1686.88, 350.00],
  ["TopMetal1", 1686.88, 550.00],
  ["TopMetal1", 1686.88, 750.00],
  ["TopMetal1", 1686.88, 950.00],
  ["TopMetal1", 1686.88, 1150.00],
  ["TopMetal1", 1686.88, 1350.00],
  ["TopMetal1", 1762.48, 150.00],
  ["TopMetal1", 1762.48, 350.00],
  ["TopMetal1", 1762.48, 550.00],
  ["TopMetal1", 1762.48, 750.00],
  ["TopMetal1", 1762.48, 950.00],
  ["TopMetal1", 1762.48, 1150.00],
  ["TopMetal1", 1762.48, 1350.00],
  ["TopMetal1", 1838.08, 150.00],
  ["TopMetal1", 1838.08, 350.00],
  ["TopMetal1", 1838.08, 550.00],
  ["TopMetal1", 1838.08, 750.00],
  ["TopMetal1", 1838.08, 950.00],
  ["TopMetal1", 1838.08, 1150.00],
  ["TopMetal1", 1838.08, 1350.00],
  ["TopMetal1", 1913.68, 150.00],
  ["TopMetal1", 1913.68, 350.00],
  ["TopMetal1", 1913.68, 550.00],
  ["TopMetal1", 1913.68, 750.00],
  ["TopMetal1", 1913.68, 950.00],
  ["TopMetal1", 1913.68, 1150.00],
  ["TopMetal1", 1913.68, 1350.00],
  ["TopMetal1", 1989.28, 150.00],
  ["TopMetal1", 1989.28, 350.00],
  ["TopMetal1", 1989.28, 550.00],
  ["TopMetal1", 1989.28, 750.00],
  ["TopMetal1", 1989.28, 950.00],
  ["TopMetal1", 1989.28, 1150.00],
  ["TopMetal1", 1989.28, 1350.00],
  ["TopMetal1", 2064.88, 150.00],
  ["TopMetal1", 2064.88, 350.00],
  ["TopMetal1", 2064.88, 550.00],
  ["TopMetal1", 2064.88, 750.00],
  ["TopMetal1", 2064.88, 950.00],
  ["TopMetal1", 2064.88, 1150.00],
  ["TopMetal1", 2064.88, 1350.00],
  ["TopMetal1", 2140.48, 150.00],
  ["TopMetal1", 2140.48, 350.00],
  ["TopMetal1", 2140.48, 550.00],
  ["TopMetal1", 2140.48, 750.00],
  ["TopMetal1", 2140.48, 950.00],
  ["TopMetal1", 2140.48, 1150.00],
  ["TopMetal1", 2140.48, 1350.00],
  ["TopMetal1", 2216.08, 150.00],
  ["TopMetal1", 2216.08, 350.00],
  ["TopMetal1", 2216.08, 550.00],
  ["TopMetal1", 2216.08, 750.00],
  ["TopMetal1", 2216.08, 950.00],
  ["TopMetal1", 2216.08, 1150.00],
  ["TopMetal1", 2216.08, 1350.00],
  ["TopMetal1", 2291.68, 150.00],
  ["TopMetal1", 2291.68, 350.00],
  ["TopMetal1", 2291.68, 550.00],
  ["TopMetal1", 2291.68, 750.00],
  ["TopMetal1", 2291.68, 950.00],
  ["TopMetal1", 2291.68, 1150.00],
  ["TopMetal1", 2291.68, 1350.00],
  ["TopMetal1", 2367.28, 150.00],
  ["TopMetal1", 2367.28, 350.00],
  ["TopMetal1", 2367.28, 550.00],
  ["TopMetal1", 2367.28, 750.00],
  ["TopMetal1", 2367.28, 950.00],
  ["TopMetal1", 2367.28, 1150.00],
  ["TopMetal1", 2367.28, 1350.00],
  ["TopMetal1", 2442.88, 150.00],
  ["TopMetal1", 2442.88, 350.00],
  ["TopMetal1", 2442.88, 550.00],
  ["TopMetal1", 2442.88, 750.00],
  ["TopMetal1", 2442.88, 950.00],
  ["TopMetal1", 2442.88, 1150.00],
  ["TopMetal1", 2442.88, 1350.00],
  ["TopMetal1", 2518.48, 150.00],
  ["TopMetal1", 2518.48, 350.00],
  ["TopMetal1", 2518.48, 550.00],
  ["TopMetal1", 2518.48, 750.00],
  ["TopMetal1", 2518.48, 950.00],
  ["TopMetal1", 2518.48, 1150.00],
  ["TopMetal1", 2518.48, 1350.00],
  ["TopMetal1", 2594.08, 150.00],
  ["TopMetal1", 2594.08, 350.00],
  ["TopMetal1", 2594.08, 550.00],
  ["TopMetal1", 2594.08, 750.00],
  ["TopMetal1", 2594.08, 950.00],
  ["TopMetal1", 2594.08, 1150.00],
  ["TopMetal1", 2594.08, 1350.00],
  ["TopMetal1", 2669.68, 150.00],
  ["TopMetal1", 2669.68, 350.00],
  ["TopMetal1", 2669.68, 550.00],
  ["TopMetal1", 2669.68, 750.00],
  ["TopMetal1", 2669.68, 950.00],
  ["TopMetal1", 2669.68, 1150.00],
  ["TopMetal1", 2669.68, 1350.00],
  ["TopMetal1", 2745.28, 150.00],
  ["TopMetal1", 2745.28, 350.00],
  ["TopMetal1", 2745.28, 550.00],
  ["TopMetal1", 2745.28, 750.00],
  ["TopMetal1", 2745.28, 950.00],
  ["TopMetal1", 2745.28, 1150.00],
  ["TopMetal1", 2745.28, 1350.00],
  ["TopMetal1", 2820.88, 150.00],
  ["TopMetal1", 2820.88, 350.00],
  ["TopMetal1", 2820.88, 550.00],
  ["TopMetal1", 2820.88, 750.00],
  ["TopMetal1", 2820.88, 950.00],
  ["TopMetal1", 2820.88, 1150.00],
  ["TopMetal1", 2820.88, 1350.00],
]
