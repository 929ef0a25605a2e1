#!/usr/bin/env bash
# ------------------------------------------------------------
# run_tracker.sh: build and run the tracker unit benches
# ------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${1:-$root/build/tracker/unit}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"
cd "$work"

python3 "$root/tb/unit/tracker_cases.py" --out cases --seed "${SEED:-1}"

sources=(
    "$root/rtl/clock_gate.sv" "$root/tb/unit/clock_gate_cell.sv"
    "$root/rtl/sram_single_port.sv"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$root/rtl/register_file.sv" "$root/rtl/mac_unit.sv"
    "$root/rtl/complex_multiplier.sv" "$root/rtl/reciprocal_unit.sv"
    "$root/rtl/tracker_sequencer.sv" "$root/rtl/doppler_tracker.sv"
)

status=0
for entries in ${ENTRIES:-16 24 32}; do
    verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module doppler_tracker_tb -GREGFILE_ENTRIES="$entries" \
        -Mdir "tracker_$entries" -o sim "${sources[@]}" "$root/tb/unit/doppler_tracker_tb.sv" \
        > "tracker_$entries.log" 2>&1
    "./tracker_$entries/sim" +cases=cases | tee "tracker_$entries.run" | grep -E "^(PASS|FAIL|ERROR)"
    grep -q '^PASS' "tracker_$entries.run" || status=1
done

verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module reciprocal_unit_tb -Mdir reciprocal -o sim \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/clock_gate_cell.sv" \
    "$root/rtl/reciprocal_unit.sv" "$root/tb/unit/reciprocal_unit_tb.sv" > reciprocal.log 2>&1
./reciprocal/sim | tee reciprocal.run | grep -E "^(PASS|FAIL)"
grep -q '^PASS' reciprocal.run || status=1

exit $status
