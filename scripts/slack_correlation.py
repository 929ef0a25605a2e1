#!/usr/bin/env python3
# ------------------------------------------------------------------
# slack_correlation.py: flow slack against sign-off, by endpoint
# ------------------------------------------------------------------

import argparse
import math
import re
import sys
from pathlib import Path

# Setup at the slow corner, hold at the fast and the slow corner, where
# the SRAMs' hold times are the longest
SIDES = [("max", "slow", "slow_1p08V_125C"), ("min", "fast", "fast_1p32V_m40C"),
         ("min", "slow", "slow_1p08V_125C")]
FLOW_COLUMNS = ["side", "corner", "check", "endpoint", "slack_ns", "startpoint"]
RECORD_KIND = re.compile(r"^[a-z_]+$")


class ReportError(Exception):
    pass


# ==================================================================
# Readers
# ==================================================================

def read_flow(path):
    """Endpoint slack of the flow's report, by side: {endpoint: (check, slack)}."""
    sections, counts = {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FLOW_COLUMNS:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "count" and len(words) == 4:
                    counts[(words[2], words[1])] = int(words[3])
                    continue
                if len(words) != len(FLOW_COLUMNS) or words[0] not in ("max", "min"):
                    raise ValueError
                slack = float(words[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line {line.strip()[:120]!r}") from None
            if not math.isfinite(slack):
                raise ReportError(f"{path}:{number}: slack {words[4]} is not a number")
            section = sections.setdefault((words[0], words[1]), {})
            if words[3] in section:
                raise ReportError(f"{path}:{number}: endpoint {words[3]} is listed twice")
            section[words[3]] = (words[2], slack)
    for side, corner, _ in SIDES:
        if (side, corner) not in sections:
            raise ReportError(f"{path}: no {side} section at the {corner} corner")
        if (side, corner) not in counts:
            raise ReportError(f"{path}: the {side} section at the {corner} corner has no count row")
        if counts[(side, corner)] != len(sections[(side, corner)]):
            raise ReportError(f"{path}: the {side} section at the {corner} corner has "
                              f"{len(sections[(side, corner)])} endpoints, its count row says "
                              f"{counts[(side, corner)]}")
    return sections


def read_signoff(path, side):
    """Endpoint slack of one sign-off corner: ({endpoint: (check, slack)}, worst)."""
    slacks, worst = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if not RECORD_KIND.match(words[0]):
                raise ReportError(f"{path}:{number}: unparsed line {line.strip()[:120]!r}")
            try:
                if words[0] == "slack":
                    if len(words) < 7 or words[1] not in ("max", "min"):
                        raise ValueError
                    int(words[3])
                    slack = float(words[4])
                    if words[1] == side:
                        check, previous = slacks.get(words[5], (words[2], math.inf))
                        slacks[words[5]] = (check, min(slack, previous))
                elif words[0] == "worst":
                    if len(words) != 3:
                        raise ValueError
                    if words[1] == side:
                        worst = float(words[2])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed {words[0]} line {line.strip()[:120]!r}") from None
    if not slacks:
        raise ReportError(f"{path}: no {side} slack rows")
    if worst is None:
        raise ReportError(f"{path}: no worst {side} row")
    # The worst row is rounded apart from the endpoint rows
    least = min(slack for _, slack in slacks.values())
    if abs(least - worst) > 0.001:
        raise ReportError(f"{path}: worst {side} slack {worst} but the least endpoint slack is {least}")
    return slacks, worst


# ==================================================================
# Table and summary
# ==================================================================

def statistics(values):
    mean = sum(values) / len(values)
    spread = math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))
    return mean, spread, min(values), max(values)


def correlate(flow, signoff, signoff_worst, count, label, flow_only_allowed):
    problems = []
    flow_only = [name for name in flow if name not in signoff]
    if flow_only_allowed:
        flow = {name: value for name, value in flow.items() if name in signoff}
    worst_flow = sorted(flow, key=lambda name: flow[name][1])[:count]
    worst_signoff = sorted(signoff, key=lambda name: signoff[name][1])[:count]
    chosen = sorted(set(worst_flow) | set(worst_signoff), key=lambda name: signoff.get(name, ("", -math.inf))[1])

    missing = [name for name in chosen if name not in flow or name not in signoff]
    if missing:
        problems.append(f"{label}: {len(missing)} of the worst endpoints are missing from one report, "
                        f"such as {missing[0]}")
    rows = [(name, flow[name], signoff[name]) for name in chosen if name in flow and name in signoff]
    unlike = [name for name, (flow_check, _), (signoff_check, _) in rows if flow_check != signoff_check]
    if unlike:
        problems.append(f"{label}: {len(unlike)} endpoints have another check in each report, such as {unlike[0]}")

    print(f"{label}: worst {count} endpoints of either report, {len(rows)} in all")
    if flow_only_allowed:
        print(f"  {len(flow_only)} endpoints timed by the flow alone are left out")
    print()
    print(f"  {'endpoint':72s} {'check':12s} {'flow_ns':>9s} {'signoff_ns':>10s} {'diff_ps':>8s}")
    for name, (check, flow_slack), (_, signoff_slack) in rows:
        shown = name if len(name) <= 72 else "..." + name[-69:]
        print(f"  {shown:72s} {check:12s} {flow_slack:+9.3f} {signoff_slack:+10.3f} "
              f"{(flow_slack - signoff_slack) * 1000:+8.1f}")
    print()

    summary = {}
    if rows:
        differences = [flow_slack - signoff_slack for _, (_, flow_slack), (_, signoff_slack) in rows]
        summary["worst"] = statistics(differences)
    common = [name for name in flow if name in signoff]
    if common:
        summary["all"] = statistics([flow[name][1] - signoff[name][1] for name in common])
    for key, title in (("worst", f"these {len(rows)} endpoints"), ("all", f"all {len(common)} common endpoints")):
        if key in summary:
            mean, spread, low, high = summary[key]
            print(f"  flow - sign-off over {title}: mean {mean * 1000:+.1f} ps, sd {spread * 1000:.1f} ps, "
                  f"min {low * 1000:+.1f} ps, max {high * 1000:+.1f} ps")
    flow_worst_name = min(flow, key=lambda name: flow[name][1])
    signoff_worst_name = min(signoff, key=lambda name: signoff[name][1])
    flow_worst = flow[flow_worst_name][1]
    print(f"  worst slack: flow {flow_worst:+.3f} ns at {flow_worst_name}")
    print(f"               sign-off {signoff_worst:+.3f} ns at {signoff_worst_name}")
    print(f"               flow - sign-off {(flow_worst - signoff_worst) * 1000:+.1f} ps")
    print()
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's endpoint table of one mode")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of the same mode")
    parser.add_argument("--count", type=int, default=50, help="worst endpoints taken from each report")
    parser.add_argument("--flow-only-allowed", action="store_true",
                        help="leave out endpoints that only the flow times, such as scan enables left free")
    args = parser.parse_args()

    problems = []
    try:
        flow = read_flow(args.flow)
        for side, corner, signoff_corner in SIDES:
            signoff, signoff_worst = read_signoff(Path(args.signoff) / signoff_corner / "sta.tsv", side)
            check = "setup" if side == "max" else "hold"
            problems += correlate(flow[(side, corner)], signoff, signoff_worst, args.count,
                                  f"{check} at the {corner} corner", args.flow_only_allowed)
    except (OSError, ReportError) as error:
        problems.append(str(error))

    for line in problems:
        print(f"FAIL {line}")
    print("slack correlation: " + ("failed" if problems else "done"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
