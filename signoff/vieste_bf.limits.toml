# ----------------------------------------------------------------------------
# vieste_bf.limits.toml  Top-level sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128    = 2.5
macro_mw.fakeregfile_128x64 = 1.2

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

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# boundary drive and load
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# samples from the FFT block
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# beams to the equalizer
[[timing.port]]
name      = "bm_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# weights from the channel estimator
[[timing.port]]
name      = "wt_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register port
[[timing.port]]
name      = "ctl_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_subcarrier_msps"
min    = 44.7

[[goal]]
figure = "bench_latency_cycles"
max    = 44
