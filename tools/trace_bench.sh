#!/usr/bin/env bash
# ------------------------------------------------------------
# trace_bench.sh: one testbench run in poppy with a VCD trace
# ------------------------------------------------------------
set -euo pipefail

# Arguments: trace file, then the run's plusargs
trace=$1
shift
threads=${CHECK_THREADS:-3}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=$(dirname "$trace")
name=$(basename "$trace" .vcd)

mkdir -p "$work"
{
    echo "+define+FUNCTIONAL"
    for bits in 64 48 32; do
        echo "$srams/RM_IHPSG13_1P_256x${bits}_c2_bm_bist.v"
    done
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "tb/unit/clock_gate_cell.sv"
    python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$work/$name.f"

# Unpacked arrays are dumped too, since some register groups are arrays
rm -f "$trace"
poppy sim -f "$work/$name.f" --top oneseg_sync_tb --seed 1 --timescale 1ns/1ps --threads "$threads" \
    -vcd "$trace" +vcd_arrays "$@" +period_ns=7.27 > "$work/$name.log" 2>&1 \
    || { tail -20 "$work/$name.log"; exit 1; }
if ! grep -q "^BENCH PASS" "$work/$name.log" || grep -q "^BENCH FAIL" "$work/$name.log"; then
    tail -20 "$work/$name.log"
    echo "the traced run $* did not pass"
    exit 1
fi
grep "^FIGURE cycles" "$work/$name.log"
