#!/usr/bin/env python3
# ============================================================================
# extraction_correlation.py : the flow's final timing against sign-off's
# ============================================================================
# Reads the sessions of checks/extraction_timing.tcl: each level timed on
# the flow's final netlist and SPEF in each mode, setup at the slow corner
# and hold at the fast one, and the top's port registers timed on the flow's
# SPEF and on sign-off's. Fails where the flow's worst slack lies more than
# the tolerance from sign-off's figure of that mode and corner in its
# report, or a port register's clock arrival on the flow's SPEF lies more
# than the tolerance from its arrival on sign-off's, or an input is missing.

import argparse
import json
import sys
from pathlib import Path

LEVELS = ("sf_bank", "sf_top")
MODES = ("func", "shift")
CORNERS = (("slow", "setup", "SS"), ("fast", "hold", "FF"))


def fail(message):
    print(f"FAIL  input                    {message}")
    print("FAIL  extraction correlation")
    sys.exit(1)


def read_session(path):
    if not path.exists():
        fail(f"{path} is missing")
    worst, inside, arrivals = None, None, {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 4:
                worst = (float(fields[2]), fields[3])
            elif fields[0] == "inside" and len(fields) == 4:
                inside = (float(fields[2]), fields[3])
            elif fields[0] == "arrival" and len(fields) == 3:
                arrivals[fields[1]] = float(fields[2])
            else:
                fail(f"{path}: unparsed line '{line}'")
        except ValueError:
            fail(f"{path}: unparsed figure in '{line}'")
    if worst is None:
        fail(f"{path} holds no worst slack")
    return (worst, inside), arrivals


def main():
    parser = argparse.ArgumentParser(description="The flow's final timing against sign-off's")
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--report", nargs=2, action="append", metavar=("LEVEL", "REPORT"), required=True)
    parser.add_argument("--tolerance", required=True, type=float, help="ps")
    arguments = parser.parse_args()
    reports = dict(arguments.report)

    failures = 0
    for level in LEVELS:
        if level not in reports or not Path(reports[level]).exists():
            fail(f"sign-off's report of {level} is missing")
        figures = json.loads(Path(reports[level]).read_text()).get("figures", {})
        for mode in MODES:
            for corner, check, name in CORNERS:
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    fail(f"{reports[level]} has no {key}")
                signoff = figures[key] * 1000.0
                ((flow, end), inside), _ = read_session(arguments.folder / f"{level}_{mode}_{corner}_flow.tsv")
                difference = flow - signoff
                verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
                failures += verdict == "FAIL"
                print(f"{verdict}  {level:<7} {mode:<5} {check:<5} {name}  flow {flow:+7.1f} ps, sign-off "
                      f"{signoff:+7.1f} ps, difference {difference:+5.1f} ps, flow's worst end {end}")
                if inside is not None and inside[1] != end:
                    print(f"NOTE  {level:<7} {mode:<5} {check:<5} {name}  flow's worst end inside the level "
                          f"{inside[0]:+7.1f} ps, difference {inside[0] - signoff:+5.1f} ps, at {inside[1]}")

    for corner, check, name in CORNERS:
        _, flow = read_session(arguments.folder / f"sf_top_func_{corner}_flow.tsv")
        _, signoff = read_session(arguments.folder / f"sf_top_func_{corner}_signoff.tsv")
        if not flow or set(flow) != set(signoff):
            fail(f"the port registers of the two {corner} sessions differ or are none")
        differences = sorted(((flow[pin] - signoff[pin], pin) for pin in flow), key=lambda one: -abs(one[0]))
        worst, pin = differences[0]
        outside = sum(abs(one) > arguments.tolerance for one, _ in differences)
        verdict = "PASS" if outside == 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  sf_top  port registers {name}  {outside} of {len(flow)} more than "
              f"{arguments.tolerance:g} ps from sign-off's extraction, worst {worst:+.2f} ps at {pin}")

    if failures:
        print(f"FAIL  extraction correlation: {failures} items")
        sys.exit(1)
    print("PASS  extraction correlation")


if __name__ == "__main__":
    main()
