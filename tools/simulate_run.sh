#!/usr/bin/env bash
# ------------------------------------------------------------
# simulate_run.sh: one testbench run in poppy, any start
# ------------------------------------------------------------
set -euo pipefail

# Arguments: work folder, run name, design file, seed or "-", plusargs
work=$1
name=$2
design=$3
seed=$4
shift 4
threads=${CHECK_THREADS:-3}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
log=$work/$name.log

mkdir -p "$work"
rm -f "$log"
{
    echo "+define+FUNCTIONAL"
    for bits in 64 48 32; do
        echo "$srams/RM_IHPSG13_1P_256x${bits}_c2_bm_bist.v"
    done
    echo "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "tb/unit/clock_gate_cell.sv"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design"
} > "$work/$name.f"

read -r top bench_top timescale period < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]));
print(d["top"], d["bench"]["top"], d["bench"]["timescale"], d["clocks"][0]["period_ns"])' "$design")

# A seed starts every register of the design at a random value, in two
# states; without one every register starts at X
start=(--seed 1)
if [[ $seed != - ]]; then
    start=(--seed "$seed" "--two-state=random:$seed" --two-state-module "$top")
fi

status=0
poppy sim -f "$work/$name.f" --top "$bench_top" "${start[@]}" --timescale "$timescale" --threads "$threads" \
    "$@" "+period_ns=$period" > "$log" 2>&1 || status=$?

# Failed concurrent assertions, one line per label after the output,
# since poppy names the label only on the line below its message
awk '/\[ProcAssertFail\]/ { failed = 1; next }
     failed && /Scope:/ {
         scope = $NF; label = scope; sub(/.*\./, "", label)
         if (!(label in count)) { order[++labels] = label; first[label] = scope; time[label] = $2 }
         count[label]++; scopes[label, scope] = 1
     }
     { failed = 0 }
     END {
         for (scope_key in scopes) { split(scope_key, part, SUBSEP); spread[part[1]]++ }
         for (k = 1; k <= labels; k++) {
             label = order[k]
             printf "ASSERTION FAIL %s at %s, %d failures in %d scopes\n", first[label], time[label], count[label], spread[label]
         }
     }' "$log" > "$work/$name.assertions"
cat "$work/$name.assertions" >> "$log"
rm "$work/$name.assertions"

exit $status
