# ============================================================================
# portofino_s160.limits.toml  Portofino-SF 160 MHz grade sign-off limits
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000, a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25                # longest bound on a crossing or asynchronous input: one core period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name           = ["bx_clk"]
modes          = ["func"]
period_ns      = 24.95
uncertainty_ns = [0.05, 0.749]

[[timing.clock]]
name           = ["clk", "bx_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["pix_*", "str_*"]
modes     = ["func"]
input_ns  = [0.0, 11.0]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["stub_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_lookups_per_cycle"   # FIGURE lookups_per_cycle, sustained workload: six strip clusters a crossing at 6.25 ns
min    = 1.5

[[goal]]
figure = "bench_dropped"             # FIGURE dropped, clusters and stubs lost
max    = 0

[[goal]]
figure = "die_area_um2"              # the base outline of release 1.3, 2863.20 x 1443.96 um
max    = 4150000
