#!/usr/bin/env python3
# ============================================================================
# port_windows.py : timing window of each top input group
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

COLUMNS = ("group clock check slack data driver padding wire input_delay reference_arrival capture_arrival "
           "offset check_time uncertainty crpr cycle period capture_clock start end reference").split()
TEXT_COLUMNS = {"group", "clock", "check", "capture_clock", "start", "end", "reference"}
GROUPS = ("tp_*", "mesh_*", "ha_*", "rst_n,slice_id", "scan_in", "axi_*", "rst_axi_n")

# Periods and maximum input delays of each grade
GRADES = {
    "800mhz": {"clk": 1250, "axi_clk": 2500,
               "tp_*": 810, "mesh_*": 680, "ha_*": 560, "rst_n,slice_id": 625, "scan_in": 625,
               "axi_*": 1000, "rst_axi_n": 1250},
    "1ghz": {"clk": 1000, "axi_clk": 2000,
             "tp_*": 648, "mesh_*": 544, "ha_*": 448, "rst_n,slice_id": 500, "scan_in": 500,
             "axi_*": 800, "rst_axi_n": 1000},
}

EARLY = 0.95
LATE = 1.05
GOAL = 50.0
HOLD_UNCERTAINTY = 10.0

# Padding cells and the point of their tables that is read
PADDING_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2")
FLAVOURS = (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL"))
SLEW = 20.0
LOAD = 1.44


def fail(message, name="port windows"):
    print(f"FAIL  input                    {message}")
    print(f"FAIL  {name}")
    sys.exit(1)


def read_paths(path):
    if not path.exists():
        fail(f"{path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}: unparsed line '{line}'")
        row = dict(zip(COLUMNS, fields))
        for key in COLUMNS:
            if key not in TEXT_COLUMNS:
                try:
                    row[key] = float(row[key])
                except ValueError:
                    fail(f"{path}: unparsed {key} in '{line}'")
        rows[(row["group"], row["check"])] = row
    for group in GROUPS:
        if not any(key[0] == group for key in rows):
            fail(f"{path} has no path of {group}")
    return rows


def needed(rows, group, check, path):
    if (group, check) not in rows:
        fail(f"{path} has no {check} path of {group}")
    return rows[(group, check)]


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------
def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"\\]+", text) if value]


def interpolate(axis, values, point):
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    return values[0]


def cell_delay(text, path, cell):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not start:
        fail(f"{path} has no cell {cell}")
    following = re.search(r"\n\s*cell\s*\(", text[start.end():])
    body = text[start.end():start.end() + following.start()] if following else text[start.end():]
    delays = []
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(kind + r"\s*\((\w+)\)\s*\{\s*index_1\s*\(([^)]*)\);\s*index_2\s*\(([^)]*)\);"
                          r"\s*values\s*\(([^)]*)\);", body)
        if not match:
            fail(f"{path}: no {kind} table of {cell}")
        template = re.search(r"lu_table_template\s*\(\s*%s\s*\)\s*\{([^}]*)\}" % match.group(1), text)
        if not template or not re.search(r"variable_1\s*:\s*input_net_transition", template.group(1)):
            fail(f"{path}: template {match.group(1)} of {cell} is not indexed by input slew first")
        slews, loads, values = numbers(match.group(2)), numbers(match.group(3)), numbers(match.group(4))
        if len(values) != len(slews) * len(loads):
            fail(f"{path}: damaged {kind} table of {cell}")
        rows = [interpolate(loads, values[row * len(loads):(row + 1) * len(loads)], LOAD) for row in range(len(slews))]
        delays.append(interpolate(slews, rows, SLEW))
    return sum(delays) / 2


def padding_ratios(files):
    texts = {}
    for path in files:
        match = re.search(r"_INVBUF_(RVT|LVT|SLVT)_(SS|FF)_", path.name)
        if match:
            if not path.exists():
                fail(f"{path} is missing")
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                texts[match.groups()] = (handle.read(), path)
    cells = []
    for library, suffix in FLAVOURS:
        for corner in ("SS", "FF"):
            if (library, corner) not in texts:
                fail(f"no {library} {corner} library of buffers among {[str(path) for path in files]}")
        for cell in PADDING_CELLS:
            name = f"{cell}_ASAP7_75t_{suffix}"
            slow = cell_delay(*texts[(library, "SS")], name)
            fast = cell_delay(*texts[(library, "FF")], name)
            cells.append((name, slow, fast, slow / fast))
    return cells


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def windows(slow, fast, grade, best_ratio, slow_path, fast_path):
    found = []
    for group in GROUPS:
        setup = needed(slow, group, "setup", slow_path)
        hold = needed(fast, group, "hold", fast_path)
        pair = needed(slow, group, "pair", slow_path)
        if (pair["start"], pair["end"]) != (hold["start"], hold["end"]):
            fail(f"{slow_path}: the {group} path at SS is not the hold path at FF")

        cycle = setup["cycle"] * GRADES[grade][setup["clock"]] / setup["period"]
        budget = GRADES[grade][group]
        inside = cycle - budget - setup["uncertainty"]
        position = setup["capture_arrival"] / EARLY - setup["reference_arrival"] / LATE
        ocv = setup["offset"] - position
        ceiling = inside - setup["check_time"] + setup["offset"] + setup["crpr"]

        floor = hold["offset"] + hold["check_time"] + hold["uncertainty"] - hold["crpr"] - hold["input_delay"]
        hold_position = hold["capture_arrival"] / LATE - hold["reference_arrival"] / EARLY
        ratio = pair["data"] / hold["data"]
        rest_fast = hold["data"] - hold["padding"]
        rest_slow = pair["data"] - pair["padding"]
        now = floor * ratio * LATE / EARLY
        best = (rest_slow + max(floor - rest_fast, 0.0) * best_ratio) * LATE / EARLY
        if floor < rest_fast:
            best = now
        aligned_floor = floor - max(hold_position, 0.0)
        aligned = (rest_slow + max(aligned_floor - rest_fast, 0.0) * best_ratio) * LATE / EARLY
        # Today's worst setup path with its padding cut to the floor and
        # made of the best cell, where it is the same path at both corners
        trimmed = None
        setup_fast = needed(fast, group, "setup", fast_path)
        if (setup_fast["start"], setup_fast["end"]) == (setup["start"], setup["end"]):
            rest = (setup_fast["data"] - setup_fast["padding"]) * EARLY / LATE
            trimmed = ceiling - (setup["data"] - setup["padding"]
                                 + min(max(floor - rest, 0.0) * best_ratio * LATE / EARLY, setup["padding"]))
        found.append({"trimmed": trimmed,
            "group": group, "clock": setup["clock"], "budget": budget, "inside": inside,
            "setup_time": setup["check_time"], "position": position, "ocv": ocv, "ceiling": ceiling,
            "worst": setup["data"], "worst_padding": setup["padding"], "worst_slack": ceiling - setup["data"], "floor": floor,
            "hold_position": hold_position, "hold_ocv": hold["offset"] - hold_position,
            "hold_time": hold["check_time"], "ratio": ratio, "now": now, "margin_now": ceiling - now,
            "best": best, "margin_best": ceiling - best, "aligned_floor": aligned_floor,
            "margin_aligned": ceiling - aligned, "where": hold["end"]})
    return found


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def ps(value):
    return f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="Timing window of each input group of the top")
    parser.add_argument("--slow", required=True, type=Path, help="paths of checks/port_windows.tcl at SS")
    parser.add_argument("--fast", required=True, type=Path, help="paths of checks/port_windows.tcl at FF")
    parser.add_argument("--grade", required=True, choices=sorted(GRADES))
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--table", required=True, type=Path)
    arguments = parser.parse_args()
    name = f"port windows {arguments.grade}"

    slow = read_paths(arguments.slow)
    fast = read_paths(arguments.fast)
    cells = padding_ratios(arguments.liberty)
    best_name, _, _, best_ratio = min(cells, key=lambda cell: cell[3])
    found = windows(slow, fast, arguments.grade, best_ratio, arguments.slow, arguments.fast)

    grade = GRADES[arguments.grade]
    lines = [f"Setup side at SS, {arguments.grade} ({grade['clk']} ps and {grade['axi_clk']} ps), in ps. "
             "The ceiling is the longest data path from the port, derated late, that keeps 0 ps of slack.", ""]
    lines += table(["Group", "Clock", "Budget", "Inside", "Setup", "Capture", "OCV", "Ceiling", "Worst path",
                    "Slack", "Padding", "Trimmed"],
                   [[f"``{row['group']}``", row["clock"], f"{row['budget']:.0f}", f"{row['inside']:.0f}",
                     f"{row['setup_time']:.1f}", ps(row["position"]), ps(row["ocv"]), f"{row['ceiling']:.1f}",
                     f"{row['worst']:.1f}", ps(row["worst_slack"]), f"{row['worst_padding']:.1f}",
                     "--" if row["trimmed"] is None else ps(row["trimmed"])] for row in found])
    lines += ["", "Padding is the delay of the worst path's hold cells, and trimmed its slack with them cut to "
              "the floor in the best padding cell.", ""]
    lines += ["", f"Hold floor at FF and the setup margin it leaves at SS, {arguments.grade}, in ps. "
              f"Best padding is {best_name} (SS/FF {best_ratio:.3f}), and aligned also takes the port "
              "register's late FF arrival back to the reference.", ""]
    lines += table(["Group", "Capture", "OCV", "Hold", "Floor", "SS/FF", "At SS", "Margin", "Best", "Aligned"],
                   [[f"``{row['group']}``", ps(row["hold_position"]), ps(row["hold_ocv"]),
                     f"{row['hold_time']:.1f}", f"{row['floor']:.1f}", f"{row['ratio']:.3f}",
                     f"{row['now']:.1f}", ps(row["margin_now"]), ps(row["margin_best"]),
                     ps(row["margin_aligned"])] for row in found])
    lines += ["", f"Padding cells at {SLEW:g} ps input slew and {LOAD:g} fF load, mean of rise and fall, in ps.", ""]
    lines += table(["Cell", "SS", "FF", "SS/FF"],
                   [[cell, f"{slow_delay:.1f}", f"{fast_delay:.1f}", f"{ratio:.3f}"]
                    for cell, slow_delay, fast_delay, ratio in cells])
    arguments.table.write_text(f"Written by checks/port_windows.py from {arguments.slow} and {arguments.fast}\n\n"
                               + "\n".join(lines) + "\n")

    short = 0
    for row in found:
        verdict = "PASS" if row["margin_now"] >= GOAL else "FAIL"
        short += verdict == "FAIL"
        path = "PASS" if row["worst_slack"] >= GOAL else "NOTE"
        print(f"{path}  {row['group']:<16} worst path {row['worst']:6.1f} ps at SS against a ceiling of "
              f"{row['ceiling']:6.1f} ps, slack {row['worst_slack']:+6.1f} ps"
              + ("" if row["trimmed"] is None else f", {row['trimmed']:+.1f} ps with its padding trimmed"))
        print(f"{verdict}  {row['group']:<16} floor {row['floor']:5.1f} ps at FF is {row['now']:6.1f} ps at SS, "
              f"margin {row['margin_now']:+6.1f} ps against {GOAL:g} ps ({row['margin_best']:+.1f} ps with "
              f"{best_name}, {row['margin_aligned']:+.1f} ps aligned too)")
    if short:
        print(f"FAIL  {name}: {short} groups short of the {GOAL:g} ps goal at the hold floor")
        sys.exit(1)
    print(f"PASS  {name}")


if __name__ == "__main__":
    main()
