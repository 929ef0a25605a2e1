#!/usr/bin/env python3
# ------------------------------------------------------------
# check_clock_gates.py: gated flops' arrivals and gating checks
# ------------------------------------------------------------

import argparse
import re
import sys

# Below a gate's own delay at the slow corner (about 0.24 ns)
OFFSET_NS = 0.2

NUMBER = re.compile(r"-?\d+\.\d+")
SLACK_NAMES = ("setup slow", "setup fast", "hold fast", "hold slow")
FIELDS = 20


def main():
    parser = argparse.ArgumentParser(description="Hold each gate's flops to the ungated tree and its enable to timing")
    parser.add_argument("report", help="clock_tree report of the flow")
    parser.add_argument("--offset", type=float, default=OFFSET_NS,
                        help="largest distance of a gate's mean flop arrival from the ungated mean, ns")
    parser.add_argument("--mode", choices=("func", "shift"), required=True,
                        help="func: every test enable is timed and met; shift: every test enable is held at 1")
    arguments = parser.parse_args()

    ungated = None
    gates = []
    with open(arguments.report) as handle:
        in_table = False
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("gate "):
                in_table = True
                continue
            if not in_table or not text or text.startswith("macro "):
                continue
            fields = text.split()
            if fields[0] == "(ungated)" and len(fields) == 12 and all(NUMBER.fullmatch(f) for f in fields[5:8] + fields[9:12]):
                ungated = (float(fields[6]), float(fields[10]))
                continue
            if len(fields) != FIELDS or not fields[1].isdigit():
                print(f"FAIL {arguments.report}:{number}: line not understood: {text}")
                return 1
            gates.append(fields)

    if ungated is None:
        print(f"FAIL {arguments.report}: no ungated row")
        return 1
    if not gates:
        print(f"FAIL {arguments.report}: no clock gates listed")
        return 1

    failures = 0
    worst = {"slow": (0.0, ""), "fast": (0.0, "")}
    test_enables = []
    for fields in gates:
        name = fields[0]
        flops = int(fields[1])
        if flops == 0:
            print(f"FAIL {name} clocks no flop")
            failures += 1
            continue
        for corner, mean, reference in (("slow", fields[6], ungated[0]), ("fast", fields[10], ungated[1])):
            if not NUMBER.fullmatch(mean):
                print(f"FAIL {name}: no {corner} arrival")
                failures += 1
                continue
            offset = float(mean) - reference
            if abs(offset) > abs(worst[corner][0]):
                worst[corner] = (offset, name)
            if abs(offset) > arguments.offset:
                print(f"FAIL {corner}: the {flops} flops of {name} arrive {offset:+.3f} ns from the ungated mean")
                failures += 1
        for label, value in zip(SLACK_NAMES, fields[12:16]):
            if value == "untimed":
                print(f"FAIL {name}: enable not timed for {label}")
                failures += 1
            elif not NUMBER.fullmatch(value):
                print(f"FAIL {name}: {label} slack not understood: {value}")
                failures += 1
            elif float(value) < 0:
                print(f"FAIL {name}: gating {label} slack {float(value):+.3f} ns")
                failures += 1

        # The test enable opens the gate during reset in the functional
        # mode, and scan_en holds it open in the shift mode
        for label, value in zip(SLACK_NAMES, fields[16:20]):
            if arguments.mode == "shift":
                if value != "const1":
                    print(f"FAIL {name}: test enable not held at 1 in the shift mode ({label}: {value})")
                    failures += 1
            elif value in ("untimed", "const0", "const1"):
                print(f"FAIL {name}: test enable not timed for {label} ({value})")
                failures += 1
            elif not NUMBER.fullmatch(value):
                print(f"FAIL {name}: test enable {label} slack not understood: {value}")
                failures += 1
            else:
                test_enables.append(float(value))
                if float(value) < 0:
                    print(f"FAIL {name}: test enable {label} slack {float(value):+.3f} ns")
                    failures += 1

    for corner in ("slow", "fast"):
        offset, name = worst[corner]
        print(f"{corner:5s} gates {len(gates):4d}  ungated mean {ungated[0 if corner == 'slow' else 1]:.3f}  "
              f"farthest gate mean {offset:+.3f} ({name})")
    if arguments.mode == "func":
        timed = f"worst slack {min(test_enables):+.3f} ns" if test_enables else "none timed"
        print(f"test enables {len(gates):4d}  {arguments.mode} mode, {timed}")
    else:
        print(f"test enables {len(gates):4d}  {arguments.mode} mode, held at 1")
    print("clock gate check: " + ("passed" if failures == 0 else f"{failures} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
