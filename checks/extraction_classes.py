#!/usr/bin/env python3
# ============================================================================
# extraction_classes.py : two extractions of one layout compared by net class
# ============================================================================
# Reads the level's final DEF for each net's use, wire length by layer and
# cuts, and two SPEF files of it (the flow's and sign-off's). Each net falls
# in one class: clock trunk (a clock net that drives no register or macro
# clock pin), clock leaf, signal nets by their longest layer and their
# length, and nets whose cuts make half or more of their resistance in
# sign-off's file. For each class it prints the median ratio (flow over
# sign-off) of total, ground and coupling capacitance and of resistance, and
# the ratio of the sums of total capacitance. Nets in one file only are
# counted. A file that is missing or holds no net fails.

import argparse
import re
import statistics
import sys
from pathlib import Path

CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}
LENGTHS = ((10.0, "under 10 um"), (100.0, "10 to 100 um"), (float("inf"), "100 um and over"))


def fail(message):
    print(f"FAIL  input                    {message}")
    print("FAIL  extraction classes")
    sys.exit(1)


def read_spef(path):
    if not path.exists():
        fail(f"{path} is missing")
    names, nets = {}, {}
    net, section, in_map = None, None, False
    with path.open() as text:
        for line in text:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
                else:
                    continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0, "ohms": 0.0}
                nets[names.get(fields[1], fields[1]).replace("\\", "")] = net
                continue
            if line.startswith(("*CAP", "*RES", "*CONN")):
                section = line[1:4]
                continue
            if line.startswith("*END"):
                net, section = None, None
                continue
            if net is None:
                continue
            fields = line.split()
            if section == "CAP" and len(fields) == 3:
                net["ground"] += float(fields[2])
            elif section == "CAP" and len(fields) == 4:
                net["coupling"] += float(fields[3])
            elif section == "RES" and len(fields) == 4:
                net["ohms"] += float(fields[3])
    if not nets:
        fail(f"{path} holds no net")
    return nets


def read_def(path):
    """Use, wire length by layer (um) and cut resistance of every routed net."""
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets_at = text.find("\nNETS ")
    if not units or nets_at < 0:
        fail(f"{path}: no units or no NETS section")
    dbu = float(units.group(1))
    found = {}
    for entry in text[nets_at:text.find("\nEND NETS", nets_at)].split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        lengths, cuts = {}, 0.0
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)(?:\s+TAPER)?((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)",
                                         entry):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            x, y = None, None
            for px, py in coordinates:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / dbu
                x, y = nx, ny
        for lower, upper in re.findall(r"VIA(\d)(\d)", entry):
            cuts += CUT_OHMS.get(f"V{lower}", 0.0)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        found[name] = {"clock": "+ USE CLOCK" in entry, "lengths": lengths, "cuts": cuts,
                       "sinks": any(pin.lower().endswith("clk") and not inst.startswith(("clkbuf", "clkload"))
                                    and inst != "PIN" for inst, pin in pins)}
    if not found:
        fail(f"{path} holds no net")
    return found


def class_of(name, layout, signoff):
    if layout["clock"]:
        return "clock leaves" if layout["sinks"] else "clock trunk"
    if signoff["ohms"] > 0 and layout["cuts"] >= 0.5 * signoff["ohms"]:
        return "cut-bound nets"
    if not layout["lengths"]:
        return "unrouted"
    layer = max(layout["lengths"], key=layout["lengths"].get)
    length = sum(layout["lengths"].values())
    band = next(label for limit, label in LENGTHS if length < limit)
    return f"{layer}, {band}"


def main():
    parser = argparse.ArgumentParser(description="Two extractions of one layout by net class")
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--flow", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.layout)
    flow = read_spef(arguments.flow)
    signoff = read_spef(arguments.signoff)
    common = sorted(set(flow) & set(signoff) & set(layout))
    if not common:
        fail("no net lies in the DEF and both SPEF files")
    classes = {}
    for name in common:
        classes.setdefault(class_of(name, layout[name], signoff[name]), []).append(name)

    def median(names, key):
        ratios = [flow[n][key] / signoff[n][key] for n in names if signoff[n][key] > 1e-9]
        return f"{statistics.median(ratios):.3f}" if ratios else "-"

    print(f"NOTE  {arguments.level}: {len(common)} nets compared, {len(set(flow) - set(signoff))} in the flow's "
          f"file only, {len(set(signoff) - set(flow))} in sign-off's only")
    print(f"NOTE  {'Class':<28} {'Nets':>6}  {'C total':>7}  {'C sum':>7}  {'C ground':>8}  {'C coupl':>7}  {'R':>6}")
    for name in sorted(classes, key=lambda one: (not one.startswith("clock"), one)):
        names = classes[name]
        total = sum(signoff[n]["total"] for n in names)
        sums = f"{sum(flow[n]['total'] for n in names) / total:.3f}" if total > 0 else "-"
        print(f"NOTE  {name:<28} {len(names):>6}  {median(names, 'total'):>7}  {sums:>7}  "
              f"{median(names, 'ground'):>8}  {median(names, 'coupling'):>7}  {median(names, 'ohms'):>6}")
    print("PASS  extraction classes")


if __name__ == "__main__":
    main()
