#!/usr/bin/env bash
# ------------------------------------------------------------
# run_timedomain.sh: build and run the time-domain unit benches
# ------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${1:-$root/build/timedomain/unit}"
seed="${SEED:-1}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$work"
cd "$work"

# Stimuli and expectations
python3 "$root/tb/unit/timedomain_vectors.py" --out vectors --seed "$seed"

build() {
    local name="$1"
    shift
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --top-module "$@" -Mdir "$name" -o sim > "$name.log" 2>&1
}

build cordic_33 angle_cordic_tb -GINPUT_WIDTH=33 \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/clock_gate_cell.sv" \
    "$root/rtl/angle_cordic.sv" "$root/tb/unit/angle_cordic_tb.sv"
build cordic_24 angle_cordic_tb -GINPUT_WIDTH=24 \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/clock_gate_cell.sv" \
    "$root/rtl/angle_cordic.sv" "$root/tb/unit/angle_cordic_tb.sv"
build pi_loop pi_loop_tb \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/clock_gate_cell.sv" \
    "$root/rtl/pi_loop.sv" "$root/tb/unit/pi_loop_tb.sv"
build correlator prefix_correlator_tb \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/clock_gate_cell.sv" \
    "$root/rtl/sram_single_port.sv" "$root/rtl/angle_cordic.sv" \
    "$root/rtl/sample_input.sv" "$root/rtl/prefix_correlator.sv" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tb/unit/prefix_correlator_tb.sv"
build slope phase_slope_tb \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/clock_gate_cell.sv" \
    "$root/rtl/angle_cordic.sv" "$root/rtl/phase_slope.sv" \
    "$root/rtl/pi_loop.sv" "$root/rtl/correction_loops.sv" \
    "$root/tb/unit/phase_slope_tb.sv"
build correction correction_loops_tb \
    "$root/rtl/clock_gate.sv" "$root/tb/unit/clock_gate_cell.sv" \
    "$root/rtl/pi_loop.sv" "$root/rtl/correction_loops.sv" \
    "$root/tb/unit/correction_loops_tb.sv"

passed=0
failed=0
run() {
    local name="$1"
    shift
    if "$@" > "$name.out" 2>&1; then
        passed=$((passed + 1))
        grep -E "passed|failures" "$name.out" || true
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -12 "$name.out"
    fi
}

run cordic_33 ./cordic_33/sim +vectors=vectors/cordic_33.hex +count=4000
run cordic_24 ./cordic_24/sim +vectors=vectors/cordic_24.hex +count=4000
run pi_loop ./pi_loop/sim +vectors=vectors/pi_loop.hex +count=3000
run correlator ./correlator/sim +prefix=vectors/correlator +seed="$seed" +expect_starts=1
run correlator_full ./correlator/sim +prefix=vectors/correlator_full +seed="$seed" +expect_starts=1
run correlator_wrap ./correlator/sim +prefix=vectors/correlator_wrap +seed="$seed" +expect_starts=1
run slope ./slope/sim +prefix=vectors/slope +seed="$seed"
run correction ./correction/sim +vectors=vectors/correction.hex +seed="$seed"

# The testbench cases, replayed through the model into unit-bench files
cases="workload m1g0 m2g1 m3g2 packets changes fullscale doppler80 reset_b"
python3 "$root/tb/unit/timedomain_cases.py" --out cases \
    $(for c in $cases; do echo "$root/tests/cases/$c"; done) > cases.log
for c in $cases; do
    run "correlator_$c" ./correlator/sim +prefix="cases/$c" +seed="$seed"
    run "slope_$c" ./slope/sim +prefix="cases/${c}_slope" +seed="$seed"
done

# The correlator bench must reject a wrong status
mkdir -p wrong
cp vectors/correlator_* wrong/
sed -i '20s/^./f/' wrong/correlator_status.hex
if ./correlator/sim +prefix=wrong/correlator +seed="$seed" > wrong.out 2>&1; then
    failed=$((failed + 1))
    echo "FAIL correlator bench accepted a wrong status"
else
    passed=$((passed + 1))
    echo "correlator bench rejects a wrong status"
fi

# The correlator bench must reject a symbol start one sample late
mkdir -p late
cp vectors/correlator_* late/
python3 - vectors/correlator_starts.hex > late/correlator_starts.hex <<'LATE'
import sys
lines = open(sys.argv[1]).read().split()
lines[4] = "%08x" % (int(lines[4], 16) + 1)
print("\n".join(lines))
LATE
if ./correlator/sim +prefix=late/correlator +seed="$seed" > late.out 2>&1; then
    failed=$((failed + 1))
    echo "FAIL correlator bench accepted a late symbol start"
else
    passed=$((passed + 1))
    echo "correlator bench rejects a late symbol start"
fi

# The phase-slope bench must catch a queue overflow on bunched slots
if ./slope/sim +prefix=vectors/slope +seed="$seed" +bunched=1 > bunched.out 2>&1; then
    failed=$((failed + 1))
    echo "FAIL phase-slope bench missed a queue overflow"
else
    passed=$((passed + 1))
    echo "phase-slope bench catches a queue overflow"
fi

# The correction bench must reject a kept spare word with frequency bit
# 10 changed, the newest of a hold that lost the words before it
python3 - vectors/correction.hex > spare.hex <<'SPARE'
import sys
lines = open(sys.argv[1]).read().split()
first = next(i for i, line in enumerate(lines) if line[0] == "3")
lines[first] = "%022x" % (int(lines[first], 16) ^ 1 << 26)
print("\n".join(lines))
SPARE
if ./correction/sim +vectors=spare.hex +seed="$seed" > spare.out 2>&1; then
    failed=$((failed + 1))
    echo "FAIL correction bench accepted a changed spare word"
else
    passed=$((passed + 1))
    echo "correction bench rejects a changed spare word"
fi

echo "timedomain: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
