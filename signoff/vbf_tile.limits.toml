# ----------------------------------------------------------------------------
# vbf_tile.limits.toml  Tile sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]
