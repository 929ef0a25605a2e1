# ------------------------------------------------------------------
# oneseg_sync_eco.toml: sign-off of the release 1.3 ECO
# ------------------------------------------------------------------

include = "signoff/oneseg_sync.limits.toml"
design  = "$eco_design"

# The patched copy's design file; another names the copy with release
# 1.2's correction loops, on which the stalls run must fail
[vars]
eco_design = "build/eco/design.json"

# The patched copy of the sources, its synthesis with release 1.2's
# settings, and the rewired layout
[files]
synth = "build/eco/flow/results/synth/oneseg_sync.v"
def   = "build/eco/flow/results/final.def"
gds   = "build/eco/flow/results/final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# Release 1.2's routed layout as make rebuilds it. The ECO moves one
# input pin between two nets, so every cell, the clock tree, the pins
# and the base layers stay, and only the two nets' wires change. They
# may change Metal1 to Metal3 and their vias, and the layers listed
# stay as they are.
[frozen]
start  = "build/flow/results/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of the correction buffer on release 1.2's signed-off layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/oneseg_sync_func.sdc"]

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
# Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "reciprocal_unit"
text   = ["if (remainder < 0) begin"]
reason = "the estimate is never one too large: the unit bench's exhaustive run over every operand in the clamped range takes this arm for none"
