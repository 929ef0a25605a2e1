# ------------------------------------------------------------------
# oneseg_sync_150.limits.toml: limits of the 150 MHz speed grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                     # twice the planned 32,000: synthesis settings move the count by half

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"       # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# 150 MHz, the period rounded down to 1 ps

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ------------------------------------------------------------------
# Ports, functional mode; every budget counts from the clock pin and
# keeps its link's share of the period at 137.5 MHz, rounded up to 10 ps
# ------------------------------------------------------------------

# FFT carrier link, west: 65% of the period
[[timing.port]]
name      = ["fft_*"]
modes     = ["func"]
input_ns  = [0.0, 4.34]
output_ns = [0.0, 4.34]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 25.0

# time-domain sample link, west
[[timing.port]]
name      = ["sample_*"]
modes     = ["func"]
input_ns  = [0.0, 2.66]
output_ns = [0.0, 2.66]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 25.0

# estimate and carrier link, east
[[timing.port]]
name      = ["est_*"]
modes     = ["func"]
input_ns  = [0.0, 3.03]
output_ns = [0.0, 3.03]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 25.0

# correction words and sync status, north
[[timing.port]]
name      = ["corr_*", "sync_*"]
modes     = ["func"]
input_ns  = [0.0, 3.31]
output_ns = [0.0, 3.31]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 25.0

# every other port in the functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.31]
output_ns = [0.0, 3.31]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 25.0

# ------------------------------------------------------------------
# Ports, scan shift mode: 40% of the 40 ns shift period
# ------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
against   = "pin"
driver    = "sg13g2_buf_4"
load_ff   = 25.0

# ------------------------------------------------------------------
# Goals measured by the testbench
# ------------------------------------------------------------------

# a mode-3 symbol's 432 carriers accepted in 432 consecutive cycles
[[goal]]
figure = "bench_symbol_accept_cycles"
max    = 432

# every carrier's estimate within 20 cycles of its acceptance, over all runs
[[goal]]
figure = "bench_max_estimate_latency_cycles"
max    = 20

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# die 1,892.16 x 1,183.14 um: a 1.6:1 core at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 2238640
max    = 2238740

# ------------------------------------------------------------------
# Power on the workload, the same bar as at 137.5 MHz
# ------------------------------------------------------------------

# the whole workload run of the frozen testbench, functional mode
[power]
workload = "test=workload"
mode     = "func"

[[goal]]
figure = "power_mw"
max    = 50.0

# the workload is not stretched to lower its average power
[[goal]]
figure = "bench_cycles"
max    = 12600
