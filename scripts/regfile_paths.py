#!/usr/bin/env python3
# ------------------------------------------------------------------
# regfile_paths.py: register-file slack table and its checks
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": ("setup", "slow_1p08V_125C"), "fast": ("hold", "fast_1p32V_m40C")}
CLASSES = ["read", "read_address", "bypass", "write", "operand", "result"]
# Classes whose every endpoint pin has a path from the class's starts;
# only some write registers take unit results
COMPLETE = {"read", "read_address", "bypass", "write", "operand"}
INSIDE = ("u_doppler_tracker.u_register_file.", "u_doppler_tracker.u_mac_unit_",
          "u_doppler_tracker.u_complex_multiplier.", "u_doppler_tracker.u_reciprocal_unit.")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "group_path", "set_disable_timing", "set_clock_groups")
COLUMNS = ["record", "class", "check", "endpoint", "slack_ns", "startpoint", "group",
           "required_edge_ns", "path_delay", "unconstrained"]


class Problems:
    def __init__(self):
        self.lines = []

    def check(self, condition, message):
        if not condition:
            self.lines.append(message)
        return condition


# ==================================================================
# Readers
# ==================================================================

def read_paths(path, problems):
    paths, endpoints, facts = [], [], {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if words[0] in ("path", "endpoint") and len(words) == len(COLUMNS):
                row = dict(zip(COLUMNS, words))
                row["slack_ns"] = float(row["slack_ns"])
                row["required_edge_ns"] = float(row["required_edge_ns"])
                (paths if words[0] == "path" else endpoints).append(row)
            elif words[0] == "period" and len(words) == 5:
                facts["clock"], facts["period_ns"] = words[1], float(words[4])
            elif words[0] == "annotation" and len(words) == 5:
                facts[f"unannotated_{words[1]}"] = int(words[4])
            elif words[0] == "pins" and len(words) == 5:
                facts[f"pins_{words[1]}"] = int(words[4])
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
    for key in ("clock", "period_ns", "unannotated_all", "unannotated_units"):
        problems.check(key in facts, f"{path}: no {key} record")
    return paths, endpoints, facts


def read_exceptions(path):
    """Path exceptions of an SDC written by the timer, continuations joined."""
    text = Path(path).read_text().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in EXCEPTIONS:
            names = re.findall(r"get_\w+\s+\{([^}]*)\}", line) + re.findall(r"get_\w+\s+([^\s{}\[\]]+)", line)
            found.append((words[0], " ".join(words), names))
    return found


def read_signoff(path, side):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and len(words) >= 6 and words[1] == side:
                slacks[words[5]] = min(float(words[4]), slacks.get(words[5], float("inf")))
    return slacks


# ==================================================================
# Table and checks
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the timing sessions")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of the functional mode")
    args = parser.parse_args()

    problems = Problems()
    rows = []
    agreement = {}
    exception_lines = []
    for corner, (check, signoff_corner) in CORNERS.items():
        side = "max" if check == "setup" else "min"
        try:
            paths, endpoints, facts = read_paths(Path(args.work) / f"paths_{corner}.tsv", problems)
            exceptions = read_exceptions(Path(args.work) / f"constraints_{corner}.sdc")
            signoff = read_signoff(Path(args.signoff) / signoff_corner / "sta.tsv", side)
        except (OSError, ValueError) as error:
            problems.check(False, str(error))
            continue
        if not problems.check("period_ns" in facts and "clock" in facts, f"{corner}: no clock record"):
            continue

        # Exceptions that the timer holds
        for command, line, names in exceptions:
            shown = line if len(line) <= 100 else f"{line[:100]} ... ({len(names)} objects)"
            exception_lines.append(f"{corner:5s} {shown}")
            problems.check(any(flag in line.split() for flag in ("-from", "-to", "-through"))
                           or command == "set_disable_timing",
                           f"{corner}: blanket exception: {line}")
            touching = [name for name in names if name.startswith(INSIDE)]
            problems.check(not touching, f"{corner}: exception names {touching[0] if touching else ''}: {line}")
        problems.check(facts.get("unannotated_units", 1) == 0,
                       f"{corner}: {facts.get('unannotated_units')} unannotated drivers in the register file or units")

        # A path keeps its exception-free form only in the clock's own group,
        # one period apart for setup and on the same edge for hold.
        edge = facts["period_ns"] if check == "setup" else 0.0
        for name in CLASSES:
            found = [row for row in paths if row["class"] == name]
            ends = [row for row in endpoints if row["class"] == name]
            if not problems.check(found, f"{name}: no path at the {corner} corner"):
                rows.append((name, check, corner, None, 0, "n/a", None, None))
                continue
            odd = [row for row in found if row["group"] != facts["clock"] or row["check"] != check
                   or abs(row["required_edge_ns"] - edge) > 1e-4 or row["path_delay"] != "0"
                   or row["unconstrained"] != "0"]
            pins = facts.get(f"pins_{name}", 0)
            problems.check(name not in COMPLETE or len(found) == pins,
                           f"{name}: {len(found)} of {pins} endpoints timed at the {corner} corner")
            worst = min(row["slack_ns"] for row in found)
            problems.check(worst >= 0.0, f"{name}: {check} slack {worst:+.3f} ns at the {corner} corner")
            problems.check(not odd, f"{name}: {len(odd)} paths with an exception, such as {odd[0]['endpoint'] if odd else ''}")

            # The same endpoints, every start, against sign-off
            unknown = [row["endpoint"] for row in ends if row["endpoint"] not in signoff]
            problems.check(ends and not unknown,
                           f"{name}: {len(unknown)} endpoints missing from sign-off's {corner} timing")
            for row in ends:
                if row["endpoint"] in signoff:
                    difference = row["slack_ns"] - signoff[row["endpoint"]]
                    if abs(difference) >= abs(agreement.get(corner, (0.0, ""))[0]):
                        agreement[corner] = (difference, row["endpoint"])
            ends_worst = min((row["slack_ns"] for row in ends), default=None)
            signoff_worst = min((signoff[row["endpoint"]] for row in ends if row["endpoint"] in signoff),
                                default=None)
            problems.check(signoff_worst is None or signoff_worst >= 0.0,
                           f"{name}: sign-off's {check} slack {signoff_worst} ns at these endpoints")
            rows.append((name, check, corner, worst, len(found), "none" if not odd else "FOUND",
                         ends_worst, signoff_worst))

    def ns(value):
        return "n/a" if value is None else f"{value:+.3f}"

    print("Register-file paths, functional mode, sign-off parasitics")
    print()
    print(f"{'class':13s} {'check':6s} {'corner':7s} {'worst_ns':>9s} {'endpoints':>9s}  {'exception':10s}"
          f"{'at_ends_ns':>10s} {'signoff_ns':>11s}")
    for name, check, corner, worst, count, exception, ends_worst, signoff_worst in rows:
        print(f"{name:13s} {check:6s} {corner:7s} {ns(worst):>9s} {count:9d}  {exception:10s}"
              f"{ns(ends_worst):>10s} {ns(signoff_worst):>11s}")
    print()
    print("at_ends_ns and signoff_ns are the worst slack at the same endpoints from every start")
    for corner, (difference, endpoint) in agreement.items():
        print(f"largest difference from sign-off, {corner}: {difference * 1000:+.1f} ps at {endpoint}")
    print("path exceptions held by the timer:")
    for line in exception_lines:
        print(f"  {line}")
    for line in problems.lines:
        print(f"FAIL {line}")
    print("register-file paths: " + ("failed" if problems.lines else "passed"))
    sys.exit(1 if problems.lines else 0)


if __name__ == "__main__":
    main()
