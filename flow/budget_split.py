#!/usr/bin/env python3
# ============================================================================
# budget_split.py : bank func budgets derived from a flat design
# ============================================================================
# Reads the func sessions of make budgets (the bank alone at its budgets and
# both levels flat, eight placements) and splits each pin group's cycle
# again. A maximum delay moves halfway between the latest arrival or
# earliest requirement that the top shows and the delay at which the bank's
# own worst path of the group has no slack, rounded down to 5 ps. A
# minimum input delay falls to the least that the top delivers at FF in any
# placement, less 10 ps and rounded down to 5 ps, where the top delivers
# less than it plus 10 ps, and is never raised: a raised minimum moves hold
# padding from the bank into the top, which took the top's hold buffers
# from 2.03% to 3.03% of its cell area at the tree (runs G-T3, G-T4). With
# --bank-floor a minimum input delay may also fall to the least at which the
# bank alone keeps HOLD_MARGIN of hold slack, rounded up to 5 ps, so that
# the top pads each input only as far as the bank needs: on W-T1 the wide
# top held 685 hold cells on mrsp_data, whose bank paths had 71.6 ps of hold
# slack at their 95 ps minimum. With --top-minimum a minimum input delay
# is the least that the top delivers less 10 ps, even where that raises it,
# for an input that the bank pads while the top delivers well over its
# minimum. With --groups only the named groups are split again and every
# other group keeps its budgets. The figures replace the blocks between the marker
# lines of the bank's SDC of each mode and of its sign-off configuration.
# The shift mode keeps its maximum delays and takes the same minimum ones,
# because the top's paths into the bank are the same in both modes.

import argparse
import math
import re
import sys
from pathlib import Path

SHIFT_MAXIMUM = {"scan_in": 6000.0, "scan_out": 6000.0}
SHIFT_DEFAULT = 5000.0
STEP = 5.0
HOLD_MARGIN = 10.0


def fail(message):
    print(f"FAIL  {message}")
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
        try:
            rows.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
        except ValueError:
            fail(f"{path}: unparsed figure in '{line}'")
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def groups_at(folder, corner):
    alone = {port: (direction, slack, delay)
             for _, port, direction, slack, delay in read_slacks(folder / f"bank_func_{corner}.tsv")}
    flat = {}
    for _, port, _, slack, _ in read_slacks(folder / f"flat_func_{corner}.tsv"):
        flat[port] = min(flat.get(port, math.inf), slack)
    groups = {}
    for port, (direction, slack, delay) in alone.items():
        if port not in flat:
            continue
        entry = groups.setdefault(group_of(port), {"direction": direction, "bank": math.inf,
                                                    "left": math.inf, "delays": set(), "bus": "[" in port})
        entry["bank"] = min(entry["bank"], slack)
        entry["left"] = min(entry["left"], flat[port] - slack)
        entry["delays"].add(delay)
    for name, entry in groups.items():
        if len(entry["delays"]) != 1:
            fail(f"group {name} has more than one budget: {sorted(entry['delays'])}")
        entry["delay"] = entry["delays"].pop()
    return groups


def floor_step(value):
    return STEP * math.floor(value / STEP + 1e-9)


def replace_block(path, mode, lines):
    begin, end = f"budget_split.py {mode} begin", f"budget_split.py {mode} end"
    text = path.read_text().splitlines()
    starts = [index for index, line in enumerate(text) if begin in line]
    ends = [index for index, line in enumerate(text) if end in line]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path}: one '{begin}' line and one '{end}' line after it are needed")
    text[starts[0] + 1:ends[0]] = lines
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Bank func budgets derived from a flat design")
    parser.add_argument("--folder", required=True, type=Path, help="sessions of make budgets")
    parser.add_argument("--source", required=True, help="the layouts the sessions read, for the notes")
    parser.add_argument("--sdc", type=Path, help="bank func SDC to rewrite")
    parser.add_argument("--shift-sdc", type=Path, help="bank shift SDC to rewrite")
    parser.add_argument("--config", type=Path, help="bank sign-off configuration to rewrite")
    parser.add_argument("--bank-floor", action="store_true",
                        help="lower each minimum input delay to the bank's own hold floor")
    parser.add_argument("--top-minimum", action="store_true",
                        help="set each minimum input delay to what the top delivers less 10 ps, raised if need be")
    parser.add_argument("--groups", nargs="+", help="split only these groups again")
    arguments = parser.parse_args()

    slow = groups_at(arguments.folder, "slow")
    fast = groups_at(arguments.folder, "fast")
    if set(slow) != set(fast):
        fail(f"groups differ between the corners: {sorted(set(slow) ^ set(fast))}")
    unknown = set(arguments.groups or []) - set(slow)
    if unknown:
        fail(f"no such groups: {sorted(unknown)}")

    table = []
    for name in sorted(slow, key=lambda group: (slow[group]["direction"], group)):
        setup, hold = slow[name], fast[name]
        maximum = floor_step(setup["delay"] + (setup["bank"] - setup["left"]) / 2)
        minimum = hold["delay"]
        if arguments.groups and name not in arguments.groups:
            maximum = setup["delay"]
        elif setup["direction"] == "input" and arguments.top_minimum:
            minimum = max(0.0, floor_step(hold["delay"] + hold["left"] - HOLD_MARGIN))
        elif setup["direction"] == "input":
            minimum = min(hold["delay"], max(0.0, floor_step(hold["delay"] + hold["left"] - HOLD_MARGIN)))
            if arguments.bank_floor:
                floor = max(0.0, STEP * math.ceil((hold["delay"] - hold["bank"] + HOLD_MARGIN) / STEP - 1e-9))
                minimum = min(minimum, floor)
        table.append((name, setup["direction"], setup["delay"], setup["left"], setup["bank"], maximum,
                      hold["delay"], hold["left"], minimum))
    buses = {name for name in slow if slow[name]["bus"]}

    print(f"{'Group':<12} {'Dir':<6} {'Max':>6} {'Top':>8} {'Bank':>8} {'New max':>8} "
          f"{'Min':>5} {'Hold':>7} {'New min':>7}")
    for name, direction, old_max, left, bank, maximum, old_min, hold_left, minimum in table:
        print(f"{name:<12} {direction:<6} {old_max:6.0f} {left:+8.1f} {bank:+8.1f} {maximum:8.0f} "
              f"{old_min:5.0f} {hold_left:+7.1f} {minimum:7.0f}")

    note = f"Written by flow/budget_split.py from make budgets on {arguments.source}"
    if arguments.sdc:
        lines = [f"# {note}"]
        for name, direction, *_, maximum, _, _, minimum in table:
            command = "set_input_delay " if direction == "input" else "set_output_delay"
            lines.append(f"{command} {{*}}$core_clock -max {maximum:4.0f} [get_ports {name}]")
            lines.append(f"{command} {{*}}$core_clock -min {minimum:4.0f} [get_ports {name}]")
        replace_block(arguments.sdc, "func", lines)
    if arguments.shift_sdc:
        lines = [f"# {note}"]
        for name, direction, *_, minimum in table:
            command = "set_input_delay " if direction == "input" else "set_output_delay"
            lines.append(f"{command} {{*}}$core_clock -min {minimum:4.0f} [get_ports {name}]")
        replace_block(arguments.shift_sdc, "shift", lines)
    if arguments.config:
        # The first entry that names a port binds it, so single ports come
        # ahead of the buses, and a bus ahead of a shorter one that its
        # pattern would also take (mrsp_data* before mrsp*).
        order = sorted(table, key=lambda row: (row[0] in buses, -len(row[0]), row[0]))
        for mode in ("func", "shift"):
            lines = [f"# {note}"]
            for name, direction, *_, maximum, _, _, minimum in order:
                key = "input_ns " if direction == "input" else "output_ns"
                pattern = f"{name}*" if name in buses else name
                if mode == "shift":
                    maximum = SHIFT_MAXIMUM.get(name, SHIFT_DEFAULT)
                lines += ["", "[[timing.port]]", f'name      = ["{pattern}"]', f'modes     = ["{mode}"]',
                          f"{key} = [{minimum / 1000:.3f}, {maximum / 1000:.3f}]"]
            replace_block(arguments.config, mode, lines)
    print("PASS  budget split")


if __name__ == "__main__":
    main()
