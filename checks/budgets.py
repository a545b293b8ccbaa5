#!/usr/bin/env python3
# ============================================================================
# budgets.py : the bank's port budgets held against the flat design
# ============================================================================
# For each bank pin, the flat slack less the bank's own slack at its budget
# is what the top leaves the bank beyond that budget, in the bank's own
# reckoning: at FF on the worst hold path, at SS on the worst setup path,
# the worst of the eight placements. An input must keep the margin over its
# minimum delay, and every pin must keep 0 or more over its maximum delay.
# An output whose minimum delay is 0 ps is held by the top's own repair, and
# must then meet a flat hold slack of 0 or more (the clocking document,
# section 4.3).

import argparse
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = (("fast", "min", "hold"), ("slow", "max", "setup"))


def fail(message):
    print(f"FAIL  input                    {message}")
    print("FAIL  budgets")
    sys.exit(1)


def read_slacks(path):
    if not path.exists():
        fail(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}: unparsed line '{line}'")
        instance, port, direction, slack, delay, start, end = fields
        try:
            rows.append((instance, port, direction, float(slack), float(delay), start, end))
        except ValueError:
            fail(f"{path}: unparsed figure in '{line}'")
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="Bank port budgets against the flat design")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--margin", required=True, type=float, help="hold margin over each minimum input delay, ps")
    parser.add_argument("--table", required=True, type=Path)
    arguments = parser.parse_args()

    lines = []
    failures = 0
    for mode in MODES:
        for corner, kind, check in CORNERS:
            alone = {}
            for instance, port, direction, slack, delay, start, end in read_slacks(
                    arguments.folder / f"bank_{mode}_{corner}.tsv"):
                alone[port] = (direction, slack, delay)
            flat = {}
            for instance, port, direction, slack, delay, start, end in read_slacks(
                    arguments.folder / f"flat_{mode}_{corner}.tsv"):
                if port not in flat or slack < flat[port][0]:
                    flat[port] = (slack, instance, start)

            groups = {}
            for port, (direction, slack, delay) in alone.items():
                if port not in flat:
                    print(f"NOTE  {mode:<5} {corner:<4} {port:<18} no {kind} path through it in the flat design")
                    continue
                flat_slack, instance, start = flat[port]
                left = flat_slack - slack
                entry = groups.setdefault(group_of(port), {
                    "direction": direction, "ports": 0, "left": math.inf, "where": "", "delay": delay,
                    "flat": math.inf, "delays": set()})
                entry["ports"] += 1
                entry["flat"] = min(entry["flat"], flat_slack)
                entry["delays"].add(delay)
                if left < entry["left"]:
                    entry["left"] = left
                    entry["where"] = f"{instance}/{port}"
                    entry["delay"] = delay
            for group in sorted(set(group_of(port) for port in flat) - set(groups)):
                print(f"FAIL  {mode:<5} {corner:<4} {group:<18} timed flat but not in the bank alone")
                failures += 1

            need = arguments.margin if check == "hold" else 0.0
            lines.append(f"{mode} mode, {check} at {'FF' if corner == 'fast' else 'SS'}: "
                         f"margin over the {'minimum' if kind == 'min' else 'maximum'} delay"
                         + (f", {arguments.margin:g} ps asked of inputs" if check == "hold" else ", 0 ps asked"))
            lines.append("")
            lines.append(f"{'Pin group':<14}  {'Dir':<6}  {'Pins':>4}  {'Delay':>6}  {'Margin':>7}  Worst pin")
            for group in sorted(groups, key=lambda name: (groups[name]["direction"], name)):
                entry = groups[group]
                asked = need if entry["direction"] == "input" else 0.0
                verdict = "PASS" if entry["left"] >= asked else "FAIL"
                held_by_top = (check == "hold" and entry["direction"] == "output" and entry["delay"] == 0
                               and verdict == "FAIL")
                if held_by_top:
                    verdict = "PASS" if entry["flat"] >= 0 else "FAIL"
                if verdict == "FAIL":
                    failures += 1
                delays = "/".join(f"{one:g}" for one in sorted(entry["delays"]))
                print(f"{verdict}  {mode:<5} {check:<5} {group:<18} {entry['left']:+7.1f} ps over the "
                      f"{'minimum' if kind == 'min' else 'maximum'} of {delays} ps, asked {asked:g} ps, at "
                      f"{entry['where']}"
                      + (f"; held by the top's repair, flat slack {entry['flat']:+.1f} ps" if held_by_top else ""))
                lines.append(f"{group:<14}  {entry['direction'][:6]:<6}  {entry['ports']:>4}  {delays:>6}  "
                             f"{entry['left']:>+7.1f}  {entry['where']}"
                             + ("  (held by the top, flat %+.1f)" % entry["flat"] if held_by_top else ""))
            lines.append("")

    arguments.table.write_text("# Written by checks/budgets.py from the sessions of checks/budgets.tcl\n\n"
                               + "\n".join(lines))
    if failures:
        print(f"FAIL  budgets: {failures} pin groups get less than their budgets from the top")
        sys.exit(1)
    print("PASS  budgets")


if __name__ == "__main__":
    main()
