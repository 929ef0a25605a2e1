#!/usr/bin/env python3
# ------------------------------------------------------------
# bench_runs.py: every bench run of a design file
# ------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

from random_start import ROOT, Run, report, run_all


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of a design file from the four-state start")
    parser.add_argument("--design", default="design.json", help="design file whose RTL and runs are used")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs one testbench run")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    parser.add_argument("--expect-fail", nargs=2, action="append", default=[], metavar=("PLUSARGS", "REGEX"),
                        help="this run must fail with a message that matches REGEX")
    arguments = parser.parse_args()

    try:
        plusargs = json.loads((ROOT / arguments.design).read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL bench runs: cannot read the runs of {arguments.design}: {error}")
        return 1
    expected = dict(arguments.expect_fail)
    for name, message in expected.items():
        if name not in plusargs:
            print(f"FAIL bench runs: {arguments.design} has no run {name!r}")
            return 1
        try:
            re.compile(message)
        except re.error as error:
            print(f"FAIL bench runs: {message!r}: {error}")
            return 1

    # Names as in the bench folder, e.g. test-stalls_seed-1
    width = max(len(run) for run in plusargs)
    runs = []
    for run in plusargs:
        name = run.replace("+", "").replace(" ", "_").replace("=", "-")
        messages = [expected[run]] if run in expected else []
        runs.append(Run(f"{run:{width}s}", name, None, run, run in expected, messages))
    print(f"{len(runs)} bench runs of {arguments.design}, {len(expected)} of them expected to fail, "
          f"{arguments.jobs} side by side")
    total = run_all(arguments.simulator, Path(arguments.work), arguments.design, runs, arguments.jobs, arguments.timeout)
    return report(runs, total, "bench runs")


if __name__ == "__main__":
    sys.exit(main())
