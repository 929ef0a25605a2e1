# ------------------------------------------------------------------
# tools.mk: commands of the installed tools, with pinned threads
# ------------------------------------------------------------------

TOOL_THREADS   ?= 6
LAYOUT_THREADS ?= 8

# Synthesis: script, output folder, top, SDC, threads, RTL files
SYNTHESIZE   = gatesyn tools/synthesize.tcl

# Place and route: runs one OpenROAD Tcl script and exits
LAYOUT       = laypnr -no_splash -threads $(LAYOUT_THREADS) -exit

# Equivalence: netlist, synthesis stages, work folder, RTL files
EQUIVALENCE  = env TOOL_THREADS=$(TOOL_THREADS) bash tools/equivalence.sh

# Versions for the record
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Simulation hooks of the scan and four-state checks, at three threads
CHECK_THREADS      ?= 3
SIMULATE_SCAN       = env CHECK_THREADS=$(CHECK_THREADS) bash tools/simulate_scan.sh
SIMULATE_FOUR_STATE = env CHECK_THREADS=$(CHECK_THREADS) bash tools/simulate_four_state.sh

# Testbench runs in the four-state simulator: work folder
SIMULATE_BENCH      = env CHECK_THREADS=$(CHECK_THREADS) bash tools/simulate_bench.sh

# One testbench run, four-state or from a random start: work folder,
# run name, design file, seed or "-" for none, then plusargs
SIMULATE_RUN        = env CHECK_THREADS=$(CHECK_THREADS) bash tools/simulate_run.sh

# Testbench run with a VCD trace: trace file, then plusargs
SIMULATE_TRACE      = env CHECK_THREADS=$(CHECK_THREADS) bash tools/trace_bench.sh
