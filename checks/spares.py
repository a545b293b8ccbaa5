#!/usr/bin/env python3
# ============================================================================
# spares.py : spare cell share, flops, reach and hookup
# ============================================================================
"""Check the spare clusters of one level's layout against their goals.

Spare cells are the instances named spare_<cluster>_<index>_<kind>. The
standard-cell area counts every standard cell except fill, decap and tap
cells, the spares included.
"""

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

IGNORED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_(c\d+)_(\d+)_")
FLOP = re.compile(r"^(SDFH|DFF)")
TIE = re.compile(r"^TIE(LO|HI)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        name = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
                if not match:
                    raise SystemExit(f"FAIL  spares: unparsed component: {text[:80]}")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
                if not place:
                    raise SystemExit(f"FAIL  spares: unplaced component {name}")
                components[name.replace("\\", "")] = (
                    master, place.group(1), int(place.group(2)) / units, int(place.group(3)) / units)
            else:
                match = re.match(r"-\s+(\S+)(.*)", text)
                if not match:
                    raise SystemExit(f"FAIL  spares: unparsed net: {text[:80]}")
                name, rest = match.groups()
                rest = rest.split("+")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
                nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--area-min", type=float, default=1.0)
    parser.add_argument("--area-max", type=float, default=2.0)
    parser.add_argument("--flop-min", type=float, default=1.0)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--list", help="spare list to write, by cluster, type and place")
    parser.add_argument("--base", action="store_true",
                        help="every spare must still be unused: inputs tied, outputs open")
    parser.add_argument("--patch", help="ECO patch whose cells must be the spares used")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_file)

    # Pins of each instance
    inst_pins = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            inst_pins[inst][pin] = net

    failures = []
    cell_area = 0.0
    spare_area = 0.0
    flops = 0
    spare_flops = 0
    clusters = defaultdict(list)
    logic = []
    for name, (master, status, x, y) in components.items():
        if master not in sizes:
            failures.append(f"no size for master {master}")
            continue
        width, height = sizes[master]
        if IGNORED.match(master) or width * height > 50.0:
            continue
        area = width * height
        cell_area += area
        spare = SPARE.match(name)
        if spare:
            spare_area += area
            clusters[spare.group(1)].append((name, master, status, x, y, width, height))
            if FLOP.match(master):
                spare_flops += 1
        else:
            if FLOP.match(master):
                flops += 1
            logic.append((name, x + width / 2, y + height / 2))

    if not clusters:
        failures.append("no spare cells found")
        print_result(args.level, failures, [])
        return 1

    # Cluster boxes
    boxes = {}
    for cluster, cells in clusters.items():
        boxes[cluster] = (min(c[3] for c in cells), min(c[4] for c in cells),
                          max(c[3] + c[5] for c in cells), max(c[4] + c[6] for c in cells))

    # Reach: cells hashed on a grid of the reach, nearest cluster box
    far = []
    worst = 0.0
    worst_cell = ""
    for name, cx, cy in logic:
        best = math.inf
        for x0, y0, x1, y1 in boxes.values():
            dx = max(x0 - cx, 0.0, cx - x1)
            dy = max(y0 - cy, 0.0, cy - y1)
            best = min(best, math.hypot(dx, dy))
        if best > worst:
            worst, worst_cell = best, name
        if best > args.reach:
            far.append((best, name))

    # Hookup of every spare
    used = defaultdict(int)
    kinds = defaultdict(int)
    not_fixed = []
    for cluster, cells in clusters.items():
        for name, master, status, x, y, width, height in cells:
            kinds[master] += 1
            if status != "FIXED":
                not_fixed.append(name)
            if FLOP.match(master):
                for pin in ("CLK", "SI", "SE"):
                    if pin not in inst_pins[name]:
                        failures.append(f"{name}: {pin} not connected")
            if is_used(name, master, inst_pins):
                used[master] += 1
    if not_fixed:
        failures.append(f"{len(not_fixed)} spare cells not fixed, such as {not_fixed[0]}")
    if args.base and used:
        failures.append(f"{sum(used.values())} spares are used in a base layout")
    if args.patch:
        with open(args.patch) as patch:
            expected = sum(1 for line in patch if re.match(r"^\s*\{\w+\s+\w+\s+\{", line))
        if expected == 0:
            failures.append(f"no patch cells read from {args.patch}")
        elif sum(used.values()) != expected:
            failures.append(f"{sum(used.values())} spares are used, and the patch has {expected} cells")

    area_pct = 100.0 * spare_area / cell_area
    flop_pct = 100.0 * spare_flops / flops if flops else 0.0
    if not args.area_min <= area_pct <= args.area_max:
        failures.append(f"spare area {area_pct:.2f}% of {cell_area:.1f} um2 is outside "
                        f"{args.area_min}% to {args.area_max}%")
    if flop_pct < args.flop_min:
        failures.append(f"spare flops {spare_flops} are {flop_pct:.2f}% of {flops} flops, "
                        f"under {args.flop_min}%")
    if far:
        far.sort(reverse=True)
        failures.append(f"{len(far)} cells are over {args.reach} um from a spare cluster, "
                        f"the farthest {far[0][1]} at {far[0][0]:.1f} um")

    figures = [
        ("clusters", f"{len(clusters)}"),
        ("spare cells", f"{sum(len(c) for c in clusters.values())}"),
        ("spare area", f"{spare_area:.1f} um2, {area_pct:.2f}% of {cell_area:.1f} um2"),
        ("spare flops", f"{spare_flops}, {flop_pct:.2f}% of {flops} flops"),
        ("farthest cell", f"{worst:.1f} um ({worst_cell})"),
        ("spares used", f"{sum(used.values())}"),
    ]

    if args.list:
        with open(args.list, "w") as out:
            out.write(f"# Spare cells of {args.level} in {args.def_file}, written by checks/spares.py\n")
            out.write("cluster\tinstance\tmaster\tx_um\ty_um\tstate\n")
            for cluster in sorted(clusters):
                for name, master, status, x, y, width, height in sorted(clusters[cluster]):
                    out.write(f"{cluster}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t"
                              f"{'used' if is_used(name, master, inst_pins) else 'free'}\n")
            out.write("# by type: " + ", ".join(f"{m} {n} ({used.get(m, 0)} used)"
                                                 for m, n in sorted(kinds.items())) + "\n")

    print_result(args.level, failures, figures)
    return 1 if failures else 0


def is_tied(net):
    return net.startswith("spare_") and (net.endswith("_low") or net.endswith("_high"))


def is_used(name, master, inst_pins):
    """A spare is used once a data input leaves its tie or an output drives a net."""
    if TIE.match(master):
        return False
    pins = inst_pins.get(name, {})
    if FLOP.match(master):
        return "D" in pins and not is_tied(pins["D"])
    for pin, net in pins.items():
        if pin in ("VDD", "VSS"):
            continue
        if pin in ("Y", "Q", "QN", "CON", "SN") or not is_tied(net):
            return True
    return False


def print_result(level, failures, figures):
    for label, value in figures:
        print(f"NOTE  {level} {label}: {value}")
    for failure in failures:
        print(f"FAIL  spares {level}: {failure}")
    if not failures:
        print(f"PASS  spares {level}")


if __name__ == "__main__":
    sys.exit(main())
