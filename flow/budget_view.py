#!/usr/bin/env python3
# ============================================================================
# budget_view.py : the bank's timing view held to its budgets
# ============================================================================
# An extracted view asks the top, at each bank input, only for what the
# bank's own paths need. At FF that is the minimum input delay less the
# bank's hold slack at that pin; at SS it is the maximum input delay plus
# the bank's setup slack there. The budget view raises every check of the
# one kind (hold in the fast view, setup in the slow one) of an input pin by
# that slack plus the margin, so that a top repaired against it delivers at
# least the minimum input delay plus the margin at every pin (the clocking
# document, section 4.4), or at most the maximum input delay less the
# margin. Checks of the other kind, delays and the clock tree are left as
# extracted. An input pin with such a check and no slack, or a slack with no
# such check, stops the script, so no pin is left at its extracted
# requirement unseen. Inputs with neither are counted.

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"budget_view.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path, skipped):
    slacks = {}
    untimed = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line '{line}'")
        port, slack = fields
        if port in skipped:
            continue
        if slack == "untimed":
            untimed.add(port)
            continue
        try:
            slacks[port] = float(slack)
        except ValueError:
            fail(f"{path}:{number}: unparsed slack '{slack}'")
    if not slacks:
        fail(f"{path} holds no pin")
    return slacks, untimed


def shift_values(line, delta):
    """Adds delta to every number inside the quotes of a values line."""
    def shifted(match):
        numbers = match.group(1).split(",")
        try:
            return '"' + ",".join(f"{float(value) + delta:.3f}" for value in numbers) + '"'
        except ValueError:
            fail(f"unparsed values '{match.group(1)}'")
    return re.sub(r'"([^"]*)"', shifted, line)


def main():
    parser = argparse.ArgumentParser(description="Budget timing view of a block for the top's implementation")
    parser.add_argument("--lib", required=True, type=Path, help="extracted fast view")
    parser.add_argument("--check", required=True, choices=("hold", "setup"), help="the kind of check raised")
    parser.add_argument("--slacks", required=True, type=Path, help="slack of each input at its budget, in ps")
    parser.add_argument("--margin", required=True, type=float, help="margin over each budget, in ps")
    parser.add_argument("--skip", nargs="*", default=[], help="inputs that keep their extracted checks")
    parser.add_argument("--library-name", required=True)
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    slacks, untimed = read_slacks(arguments.slacks, set(arguments.skip))
    lines = arguments.lib.read_text().splitlines()
    if not any(re.match(r"\s*time_unit\s*:\s*\"1ps\"", line) for line in lines):
        fail(f"{arguments.lib} is not in ps")

    check = arguments.check
    out = [f"/* Written by flow/budget_view.py from {arguments.lib.name}: every {check} check of an input",
           f"   pin raised by the bank's {check} slack there plus {arguments.margin:g} ps. For the top's",
           "   implementation only; sign-off reads the extracted view. */"]
    pin = None
    group = None       # lines of the timing() group being read
    depth = 0          # braces open inside that group
    shifted = {}
    for line in lines:
        if group is None:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*library\s*\(\s*\S+?\s*\)\s*\{", line)
            if match:
                line = re.sub(r"library\s*\(\s*\S+?\s*\)", f"library ({arguments.library_name})", line, count=1)
            if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group = [line]
                depth = line.count("{") - line.count("}")
                continue
            out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue
        text = "\n".join(group)
        if re.search(rf"timing_type\s*:\s*{check}_(rising|falling)\s*;", text) and pin not in arguments.skip:
            if pin not in slacks:
                fail(f"{pin} has a {check} check in {arguments.lib} and no {check} slack in {arguments.slacks}")
            delta = slacks[pin] + arguments.margin
            group = [shift_values(one, delta) if "values" in one or one.lstrip().startswith('"') else one
                     for one in group]
            shifted[pin] = delta
        out.extend(group)
        group = None
    if group is not None:
        fail(f"{arguments.lib} ends inside a timing group")

    unmatched = sorted(set(slacks) - set(shifted))
    if unmatched:
        fail(f"{len(unmatched)} inputs have a slack and no {check} check, first {unmatched[0]}")
    arguments.output.write_text("\n".join(out) + "\n")
    values = sorted(shifted.values())
    print(f"budget_view.py: {len(shifted)} input pins raised by {values[0]:.1f} to {values[-1]:.1f} ps, "
          f"{len(untimed)} inputs with no {check} path and no {check} check")


if __name__ == "__main__":
    main()
