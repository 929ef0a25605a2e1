#!/usr/bin/env python3
# ------------------------------------------------------------
# check_port_clock.py: port-flop clock window and insertion delay
# ------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

WINDOW_NS = 0.5


def main():
    parser = argparse.ArgumentParser(description="Hold the port flops' clock arrivals to their window")
    parser.add_argument("report", help="port_clock report of the flow: corner, arrival in ns, register")
    parser.add_argument("--window", type=float, default=WINDOW_NS, help="largest distance from the mean, ns")
    parser.add_argument("--latency", type=float, default=None,
                        help="largest insertion delay at the slow corner, ns")
    parser.add_argument("--config", action="append", default=[],
                        help="sign-off configuration whose listed timing offsets the window does not bind")
    arguments = parser.parse_args()

    # Listed offsets
    offsets = None
    for config in arguments.config:
        with open(config, "rb") as handle:
            entries = tomllib.load(handle).get("timing", {}).get("offset", [])
        names = {name for entry in entries for name in entry["name"]}
        if offsets is not None and names != offsets:
            print(f"FAIL {config} lists other timing offsets than {arguments.config[0]}")
            return 1
        offsets = names
    offsets = offsets or set()

    arrivals = defaultdict(list)
    with open(arguments.report) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\S+)\s+(-?\d+(?:\.\d+)?)\s+(\S+)", line.strip())
            if not match:
                print(f"FAIL {arguments.report}:{number}: line not understood: {line.rstrip()}")
                return 1
            arrivals[match.group(1)].append((float(match.group(2)), match.group(3)))

    failures = 0
    for corner in ("slow", "fast"):
        if not arrivals[corner]:
            print(f"FAIL no port-flop arrivals for the {corner} corner")
            failures += 1
            continue
        values = [value for value, _ in arrivals[corner]]
        mean = sum(values) / len(values)
        early = min(arrivals[corner])
        late = max(arrivals[corner])
        print(f"{corner:5s} registers {len(values):4d}  mean {mean:.3f}  "
              f"min {early[0]:.3f} ({early[1]})  max {late[0]:.3f} ({late[1]})")
        for value, register in arrivals[corner]:
            if any(fnmatch.fnmatchcase(register, pattern) for pattern in offsets):
                print(f"{corner:5s} listed offset {register} arrives {value - mean:+.3f} ns from the mean")
                continue
            if abs(value - mean) > arguments.window:
                print(f"FAIL {corner}: {register} arrives {value - mean:+.3f} ns from the mean")
                failures += 1
        if corner == "slow" and arguments.latency is not None and late[0] > arguments.latency:
            print(f"FAIL slow: insertion delay {late[0]:.3f} ns above {arguments.latency:.3f} ns")
            failures += 1

    print("port clock check: " + ("passed" if failures == 0 else f"{failures} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
