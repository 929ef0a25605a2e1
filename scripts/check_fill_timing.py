#!/usr/bin/env python3
# ------------------------------------------------------------
# check_fill_timing.py: timing of the routed layout with its fill
# ------------------------------------------------------------
#
# The sign-off extracts its parasitics without the metal fill. The
# flow's final report extracts the routed database with the fill in it,
# so this check holds that report to met setup and hold in each mode it
# is given, and fails where the report holds no fill, a line is missing
# or a line cannot be read.

import argparse
import re
import sys

FIELDS = ("setup_wns_ns", "hold_wns_ns", "metal_fill_shapes")


def read_summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in FIELDS:
                if words[0] in values:
                    raise ValueError(f"{path}: {words[0]} stands twice")
                if not re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", words[1]):
                    raise ValueError(f"{path}: cannot read {line.strip()!r}")
                values[words[0]] = float(words[1])
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Hold the flow's final timing with the metal fill to met")
    parser.add_argument("summaries", nargs="+", help="final summary of the flow, one for each mode")
    arguments = parser.parse_args()

    failures = 0
    for path in arguments.summaries:
        try:
            values = read_summary(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        shapes = int(values["metal_fill_shapes"])
        setup = values["setup_wns_ns"]
        hold = values["hold_wns_ns"]
        verdict = "pass"
        if shapes <= 0:
            print(f"FAIL {path}: the extracted database holds no metal fill")
            verdict = "FAIL"
        if setup < 0:
            print(f"FAIL {path}: setup {setup:+.3f} ns at the slow corner with the fill")
            verdict = "FAIL"
        if hold < 0:
            print(f"FAIL {path}: hold {hold:+.3f} ns at the fast corner with the fill")
            verdict = "FAIL"
        if verdict != "pass":
            failures += 1
        print(f"fill timing: {path}: {shapes} fill shapes, setup {setup:+.3f} ns, hold {hold:+.3f} ns: {verdict}")

    print("fill timing check: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
