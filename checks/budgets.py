#!/usr/bin/env python3
# ============================================================================
# hold_budgets.py : bank minimum port budgets from the flat context
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")


def fail(message):
    print(f"FAIL  input                    {message}")
    print("FAIL  hold budgets")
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
        instance, port, direction, slack, minimum, start, end = fields
        try:
            rows.append((instance, port, direction, float(slack), float(minimum), start, end))
        except ValueError:
            fail(f"{path}: unparsed figure in '{line}'")
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser(description="Bank minimum port budgets from the flat context")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--margin", required=True, type=float)
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--table", required=True, type=Path)
    arguments = parser.parse_args()

    lines = []
    failures = 0
    for mode in MODES:
        alone = {}
        for instance, port, direction, slack, minimum, start, end in read_slacks(arguments.folder / f"bank_{mode}.tsv"):
            alone[port] = (direction, slack, minimum)
        flat = {}
        for instance, port, direction, slack, minimum, start, end in read_slacks(arguments.folder / f"flat_{mode}.tsv"):
            if port not in flat or slack < flat[port][0]:
                flat[port] = (slack, instance, start)

        # What the top delivers at each pin, in the bank's own reckoning:
        # the flat slack less the bank's slack at a budget of 0
        groups = {}
        for port, (direction, slack, minimum) in alone.items():
            if port not in flat:
                print(f"NOTE  {mode:<5} {port:<18} no hold path through it in the flat design")
                continue
            flat_slack, instance, start = flat[port]
            delivered = flat_slack - (slack - minimum)
            entry = groups.setdefault(group_of(port), {
                "direction": direction, "ports": 0, "delivered": math.inf, "where": "", "minimum": -math.inf,
                "flat": math.inf})
            entry["ports"] += 1
            entry["flat"] = min(entry["flat"], flat_slack)
            entry["minimum"] = max(entry["minimum"], minimum)
            if delivered < entry["delivered"]:
                entry["delivered"] = delivered
                entry["where"] = f"{instance}/{port} from {start}"
        missing = sorted(set(group_of(port) for port in flat) - set(groups))
        for group in missing:
            print(f"FAIL  {mode:<5} {group:<18} timed flat but not in the bank alone")
            failures += 1

        lines.append(f"{mode} mode, margin {arguments.margin:g} ps, budgets in steps of {arguments.step:g} ps")
        lines.append("")
        header = f"{'Pin group':<14}  {'Dir':<6}  {'Pins':>4}  {'Delivered':>9}  {'Budget':>6}  {'In SDC':>6}  Least at"
        lines.append(header)
        for group in sorted(groups, key=lambda name: (groups[name]["direction"], name)):
            entry = groups[group]
            budget = math.floor((entry["delivered"] - arguments.margin) / arguments.step) * arguments.step
            verdict = "PASS" if entry["minimum"] <= entry["delivered"] - arguments.margin else "FAIL"
            # An output held at 0 ps, whose top capture register lies later
            # than the bank's mean, is repaired by the top against the bank's
            # timing view, so its flat hold slack must be met instead.
            held_by_top = (verdict == "FAIL" and entry["direction"] == "output" and entry["minimum"] == 0)
            if held_by_top:
                verdict = "PASS" if entry["flat"] >= 0 else "FAIL"
            if verdict == "FAIL":
                failures += 1
            print(f"{verdict}  {mode:<5} {group:<18} delivered {entry['delivered']:7.1f} ps, "
                  f"minimum in the constraints {entry['minimum']:6.1f} ps, budget {budget:5.0f} ps"
                  + (f", held by the top's repair, flat slack {entry['flat']:.1f} ps" if held_by_top else ""))
            lines.append(f"{group:<14}  {entry['direction'][:6]:<6}  {entry['ports']:>4}  {entry['delivered']:>9.1f}"
                         f"  {budget:>6.0f}  {entry['minimum']:>6.1f}  {entry['where']}")
        lines.append("")

    arguments.table.write_text("# Written by checks/hold_budgets.py from the sessions of checks/hold_budgets.tcl\n\n"
                               + "\n".join(lines))
    if failures:
        print(f"FAIL  hold budgets: {failures} pin groups assume more than the top delivers less the margin")
        sys.exit(1)
    print("PASS  hold budgets")


if __name__ == "__main__":
    main()
