#!/usr/bin/env python3
# ------------------------------------------------------------
# random_start.py: workload runs from random register states
# ------------------------------------------------------------

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORKLOAD = "+test=workload"

BENCH_PASS = re.compile(r"^BENCH PASS", re.M)
BENCH_FAIL = re.compile(r"^BENCH FAIL.*$", re.M)
ASSERTION_FAIL = re.compile(r"^ASSERTION FAIL (\S+).*$", re.M)
BENCH_ERROR = re.compile(r"^\[\d+\] cycle \d+ ERROR .*$", re.M)


class Run:
    def __init__(self, label, name, seed, plusargs, expect_fail=False, messages=()):
        self.label = label
        self.name = name
        self.seed = seed
        self.plusargs = plusargs
        self.expect_fail = expect_fail
        self.messages = list(messages)
        self.log = None
        self.status = None
        self.seconds = 0.0
        self.output = ""
        self.timed_out = False


def simulate(simulator, work, design, run, timeout):
    seed = "-" if run.seed is None else str(run.seed)
    command = shlex.split(simulator) + [str(work), run.name, design, seed] + shlex.split(run.plusargs)
    run.log = work / f"{run.name}.log"
    (ROOT / run.log).unlink(missing_ok=True)
    started = time.monotonic()
    # Own session, so that a time-out ends the simulator below the hook too
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        run.output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        run.output, _ = process.communicate()
        run.timed_out = True
    run.status = process.returncode
    run.seconds = time.monotonic() - started
    return run


# Passed, failure reported by the bench or an assertion, detail, log text
def judge(run):
    if run.timed_out:
        return False, False, f"time-out after {run.seconds:.1f} s", ""
    if not (ROOT / run.log).is_file():
        last = run.output.strip().splitlines()[-1:] or ["no output"]
        return False, False, f"no log, exit {run.status}: {last[0]}", ""
    text = (ROOT / run.log).read_text(errors="replace")

    assertions = ASSERTION_FAIL.findall(text)
    bench_failed = BENCH_FAIL.search(text) is not None
    passed = run.status == 0 and BENCH_PASS.search(text) is not None and not bench_failed and not assertions
    if passed:
        return True, False, "", text

    first = BENCH_ERROR.search(text) or BENCH_FAIL.search(text)
    if first:
        detail = first.group(0)[:150]
    elif assertions:
        detail = ASSERTION_FAIL.search(text).group(0)
    elif BENCH_PASS.search(text):
        detail = "BENCH PASS, but the run did not end cleanly"
    else:
        lines = [line for line in text.splitlines() if line.strip()]
        detail = f"no BENCH PASS line, last line: {lines[-1][:150] if lines else 'the log is empty'}"
    if first and assertions:
        labels = sorted({scope.rsplit(".", 1)[-1] for scope in assertions})
        detail += f" (assertions failed: {', '.join(labels)})"
    return False, bench_failed or bool(assertions), detail, text


def run_all(simulator, work, design, runs, jobs, timeout):
    (ROOT / work).mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        list(pool.map(lambda run: simulate(simulator, work, design, run, timeout), runs))
    return time.monotonic() - started


def report(runs, total, check):
    missed = []
    for run in runs:
        passed, reported, detail, text = judge(run)
        if run.expect_fail:
            absent = [message for message in run.messages if not re.search(message, text, re.M)]
            if passed:
                good, detail = False, "passed the broken copy"
            elif not reported:
                good, detail = False, f"failed, but not in the bench or an assertion: {detail}"
            elif absent:
                good, detail = False, f"failed without {', '.join(repr(message) for message in absent)}: {detail}"
            else:
                good, detail = True, f"failed as expected: {detail}"
        else:
            good = passed
        if not good:
            missed.append(run.label)
        print(f"{run.label}  {'PASS' if good else 'FAIL'}  exit {run.status}, {run.seconds:4.1f} s  {run.log}"
              + (f"  {detail}" if detail else ""))

    if missed:
        print(f"FAIL {check}: {len(runs) - len(missed)} of {len(runs)} runs as expected, not "
              f"{', '.join(' '.join(label.split()) for label in missed)} ({total:.1f} s)")
        return 1
    print(f"PASS {check}: {len(runs)} of {len(runs)} runs as expected ({total:.1f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the workload from random start states and demand a bit-exact pass")
    parser.add_argument("--design", default="design.json", help="design file whose RTL is run")
    parser.add_argument("--work", default="build/random_start/rtl")
    parser.add_argument("--simulator", required=True, help="command that runs one testbench run")
    parser.add_argument("--seeds", type=int, nargs="+", required=True, help="random start seeds")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    parser.add_argument("--expect-fail", action="store_true", help="every seed must fail, for a broken copy")
    parser.add_argument("--expect-message", action="append", default=[], metavar="REGEX",
                        help="with --expect-fail, a message that every failing log must hold")
    arguments = parser.parse_args()

    if arguments.expect_message and not arguments.expect_fail:
        parser.error("--expect-message needs --expect-fail")
    for message in arguments.expect_message:
        try:
            re.compile(message)
        except re.error as error:
            parser.error(f"--expect-message {message!r}: {error}")
    if len(set(arguments.seeds)) != len(arguments.seeds) or min(arguments.seeds) < 1:
        parser.error("seeds must be distinct positive numbers")
    if not (ROOT / arguments.design).is_file():
        print(f"FAIL random start: no design file {arguments.design}")
        return 1

    runs = [Run(f"seed {seed:3d}", f"seed_{seed}", seed, WORKLOAD, arguments.expect_fail, arguments.expect_message)
            for seed in arguments.seeds]
    print(f"{WORKLOAD} from random starts, design {arguments.design}, seeds {' '.join(map(str, arguments.seeds))}, "
          f"{arguments.jobs} side by side")
    total = run_all(arguments.simulator, Path(arguments.work), arguments.design, runs, arguments.jobs, arguments.timeout)
    return report(runs, total, "random start")


if __name__ == "__main__":
    sys.exit(main())
