#!/usr/bin/env python3
# ------------------------------------------------------------
# check_grade_design.py: a grade's design description against the main one
# ------------------------------------------------------------

import argparse
import copy
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare a speed grade's design description with the main one")
    parser.add_argument("main", help="main design description (design.json)")
    parser.add_argument("grade", help="the grade's design description")
    parser.add_argument("--period", type=float, required=True, help="the grade's clock period, ns")
    arguments = parser.parse_args()

    with open(arguments.main) as handle:
        main_design = json.load(handle)
    with open(arguments.grade) as handle:
        grade_design = json.load(handle)

    # Only the clock's period and target may differ
    failures = 0
    for clock in grade_design.get("clocks", []):
        for key in ("period_ns", "target_ns"):
            if clock.get(key) != arguments.period:
                print(f"FAIL {arguments.grade}: clock {clock.get('port')} has {key} {clock.get(key)}, "
                      f"not {arguments.period}")
                failures += 1
    expected = copy.deepcopy(main_design)
    for clock, grade_clock in zip(expected.get("clocks", []), grade_design.get("clocks", [])):
        for key in ("period_ns", "target_ns"):
            clock[key] = grade_clock.get(key)
    for key in sorted(set(expected) | set(grade_design)):
        if expected.get(key) != grade_design.get(key):
            print(f"FAIL {arguments.grade}: '{key}' differs from {arguments.main}")
            failures += 1

    print("grade design check: " + ("passed" if failures == 0 else f"{failures} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
