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
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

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
