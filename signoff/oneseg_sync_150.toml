# ------------------------------------------------------------------
# oneseg_sync_150.toml: sign-off configuration of the oneseg_sync macro at the 150 MHz grade
# ------------------------------------------------------------------

include = "signoff/oneseg_sync_150.limits.toml"

# The design description differs from design.json only in the clock's
# period, so that the benches and the power workload run at 6.666 ns
design  = "designs/oneseg_sync_150.json"

[files]
synth = "build/flow/results/synth/oneseg_sync.v"
def   = "build/flow/results/final.def"
gds   = "build/flow/results/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oneseg_sync_150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/oneseg_sync_shift.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the platform's SRAM Liberty gives read data a capacitance limit of 6.4e-14 pF, which no wire meets; the constraints hold these pins to the datasheet's 0.064 pF"

[[timing.offset]]
name   = ["u_carrier_input.fft_ready*"]
reason = "fft_ready leaves 2.106 ns after the clock edge at 150 MHz and needs about 0.68 ns from its register's clock pin, so the clock stage clocks that register from a net further up the same tree, ahead of the other port registers' window; the input registers and every other output register stay in the window"

# ------------------------------------------------------------------
# Scan and reset
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan mode drives the internal reset straight from the pin so that the tester controls it"

# ------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------

# The top-level bench again, with every gate cell's test pin checked
# against the reset and scan pins, once from a defined start and once
# from a random one
[[extra_bench]]
top      = "gate_test_enable_tb"
files    = ["tb/oneseg_sync_tb.sv", "tb/gate_test_enable_tb.sv"]
plusargs = ["+test=workload", "+test=workload +verilator+rand+reset+2 +verilator+seed+2"]

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "reciprocal_unit"
text   = ["if (remainder < 0) begin"]
reason = "the estimate is never one too large: the unit bench's exhaustive run over every operand in the clamped range takes this arm for none"
