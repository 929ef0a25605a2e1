#!/usr/bin/env python3
# ------------------------------------------------------------
# four_state.py: unknown control outputs after a minimum reset
# ------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ("idle", "traffic")

# Mutant: the sticky error flags lose their reset
MUTANT_FILE = "rtl/carrier_input.sv"
MUTANT_LINE = "            sync_error <= '0;\n"
MUTANT_SIGNAL = "sync_error"


def sources(design, replaced):
    files = ["tb/unit/clock_gate_cell.sv"]
    files += [replaced.get(name, name) for name in design["files"]]
    files.append("tb/four_state_tb.sv")
    return [str(path) for path in files]


def make_mutant(work, design):
    listed = [name for name in design["files"] if name.endswith(MUTANT_FILE)]
    if len(listed) != 1:
        raise SystemExit(f"{MUTANT_FILE} is not listed exactly once in the design")
    text = (ROOT / listed[0]).read_text()
    if text.count(MUTANT_LINE) != 1:
        raise SystemExit(f"{MUTANT_FILE}: the reset line of {MUTANT_SIGNAL} is not there exactly once")
    mutant = work / Path(MUTANT_FILE).name
    mutant.write_text(text.replace(MUTANT_LINE, ""))
    print(f"mutant: {MUTANT_FILE} without the reset of {MUTANT_SIGNAL}, in {mutant}")
    return {listed[0]: str(mutant)}


def run(simulator, work, name, files):
    command = shlex.split(simulator) + [str(work), name] + files + [f"+{name}"]
    started = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    seconds = time.monotonic() - started
    output = result.stdout + result.stderr
    (work / f"{name}.log").write_text(output)
    unknown = re.findall(r"^UNKNOWN (\w+): (.*)$", output, re.M)
    passed = result.returncode == 0 and re.search(rf"^FOURSTATE PASS {name}:", output, re.M) is not None
    errors = re.findall(r"^ERROR: .*$", output, re.M)
    for signal, detail in unknown:
        print(f"{name:8s} unknown {signal}: {detail}")
    for error in errors:
        print(f"{name:8s} {error}")
    if not passed and not unknown and not errors:
        print(output[-2000:])
    print(f"{name:8s} {'PASS' if passed else 'FAIL'}  exit {result.returncode}, {seconds:.1f} s, "
          f"log {work / (name + '.log')}")
    return passed, {signal for signal, _ in unknown}


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the RTL from X through a minimum reset")
    parser.add_argument("--work", default="build/fourstate")
    parser.add_argument("--design", default="design.json", help="design file whose RTL is run")
    parser.add_argument("--simulator", required=True, help="command that runs the four-state bench")
    parser.add_argument("--mutant", action="store_true", help="run a copy with one reset removed and expect failures")
    arguments = parser.parse_args()

    work = ROOT / arguments.work / ("mutant" if arguments.mutant else "rtl")
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / arguments.design).read_text())
    replaced = make_mutant(work, design) if arguments.mutant else {}
    files = sources(design, replaced)

    results = {name: run(arguments.simulator, work, name, files) for name in RUNS}

    if arguments.mutant:
        caught = [name for name, (passed, unknown) in results.items() if not passed and MUTANT_SIGNAL in unknown]
        if len(caught) != len(RUNS):
            print(f"FAIL the mutant was caught in {caught or 'no run'}, expected {list(RUNS)}")
            return 1
        print(f"PASS the mutant left {MUTANT_SIGNAL} unknown in every run and failed it")
        return 0

    if all(passed for passed, _ in results.values()):
        print("PASS four-state")
        return 0
    print("FAIL four-state")
    return 1


if __name__ == "__main__":
    sys.exit(main())
