#!/usr/bin/env python3
# ============================================================================
# lockstep.py : sources and verdict of the bank lockstep check
# ============================================================================
"""Build the lockstep sources of two bank trees, and judge the runs.

sources: the bank modules of the ECO 1 tree and of the wide tree are copied
with a suffix on every module name (_reference and _wide), beside one copy
of the files that both trees share and the lockstep bank, which stands in
as sf_bank. files.txt lists them in compile order. The shared files must be
byte for byte the same in both trees, both trees must declare the same
modules, and the lockstep bank must carry the port list of sf_bank of both
trees and compare every output.

verdict: every run must have exited 0, passed the testbench, and printed one
LOCKSTEP line a bank with no mismatch. Over all runs, every kind of
directory update must have been seen.
"""

import argparse
import filecmp
import re
import shutil
import subprocess
import sys
from pathlib import Path

SHARED = ("sf_pkg.sv", "sf_clock_gate.sv")
FOLDERS = ("bank", "common")
SUFFIXES = {"reference": "_reference", "wide": "_wide"}
UPDATES = ("fills", "shares", "drops", "disables", "clears")
SHOWN = 10

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
HEADER = re.compile(r"^\s*module\s+sf_bank\b(.*?)^\);", re.MULTILINE | re.DOTALL)
OUTPUT = re.compile(r"\boutput\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)")
COMPARE = re.compile(r"\bcompare\(\s*\"(\w+)\"\s*,\s*\$sampled\(\s*reference_(\w+)\s*\)\s*,"
                     r"\s*\$sampled\(\s*(\w+)\s*\)\s*\)")
BANK_LINE = re.compile(r"^LOCKSTEP (\S+) cycles (\d+) mismatches (\d+) reset (\d+) responses (\d+) "
                       r"snoops (\d+) writebacks (\d+) registers (\d+) fills (\d+) shares (\d+) "
                       r"drops (\d+) disables (\d+) clears (\d+)$")
MISMATCH = re.compile(r"^LOCKSTEP MISMATCH (\S+) (\w+) cycle (\d+) time (\S+) reference (\S+) wide (\S+)$")
TEST_START = re.compile(r"^test (\w+) seed (\d+) clk ")
TEST_END = re.compile(r"^test (\w+) ended at cycle (\d+)$")


def fail(message):
    print(f"FAIL  lockstep: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def bank_files(rtl):
    files = {}
    for folder in FOLDERS:
        for path in sorted((rtl / folder).glob("*.sv")):
            if path.name in files:
                fail(f"{path.name} twice in {rtl}")
            files[path.name] = path
    if not files:
        fail(f"no bank sources in {rtl}")
    return files


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def bank_header(text, where):
    match = HEADER.search(strip_comments(text))
    if not match:
        fail(f"no sf_bank port list in {where}")
    return " ".join(match[1].split())


def damage(texts, script):
    changed = []
    for name, text in texts.items():
        result = subprocess.run(["sed", "-f", str(script)], input=text, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"damage script {script}: {result.stderr.strip()}")
        if result.stdout != text:
            texts[name] = result.stdout
            changed.append(name)
    if not changed:
        fail(f"damage script {script} changed none of the wide bank sources")
    return changed


def rename(text, modules, suffix):
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: match[1] + suffix, text)


def sources(args):
    trees = {"reference": Path(args.reference), "wide": Path(args.wide)}
    files = {tree: bank_files(rtl) for tree, rtl in trees.items()}
    if set(files["reference"]) != set(files["wide"]):
        fail(f"the trees hold different files: {sorted(set(files['reference']) ^ set(files['wide']))}")

    # Shared files
    for name in SHARED:
        if name not in files["reference"]:
            fail(f"{name} missing from {trees['reference']}")
        if not filecmp.cmp(files["reference"][name], files["wide"][name], shallow=False):
            fail(f"{name} differs between {trees['reference']} and {trees['wide']}")

    # Modules to rename
    texts = {tree: {name: path.read_text() for name, path in files[tree].items() if name not in SHARED}
             for tree in trees}
    modules = {tree: sorted(m for text in texts[tree].values() for m in MODULE.findall(text)) for tree in trees}
    if modules["reference"] != modules["wide"]:
        fail(f"the trees declare different modules: {modules['reference']} and {modules['wide']}")
    modules = modules["reference"]
    if len(set(modules)) != len(modules) or "sf_bank" not in modules:
        fail(f"bank modules {modules}: sf_bank missing or a module declared twice")
    for name in SHARED:
        declared = MODULE.findall(files["reference"][name].read_text())
        if set(declared) & set(modules):
            fail(f"shared file {name} declares a bank module")

    # Ports of sf_bank in both trees and of the lockstep bank
    wrapper = Path(args.wrapper)
    wrapper_text = wrapper.read_text()
    headers = {tree: bank_header(texts[tree]["sf_bank.sv"], files[tree]["sf_bank.sv"]) for tree in trees}
    headers["lockstep"] = bank_header(wrapper_text, wrapper)
    if len(set(headers.values())) != 1:
        differing = [tree for tree in headers if headers[tree] != headers["reference"]]
        fail(f"the sf_bank parameters and ports of {', '.join(differing)} differ from the ECO 1 tree's")
    outputs = OUTPUT.findall(headers["reference"])
    compared = []
    for port, reference, wide in COMPARE.findall(strip_comments(wrapper_text)):
        if not port == reference == wide:
            fail(f"{wrapper}: comparison {port} reads reference_{reference} and {wide}")
        compared.append(port)
    if sorted(compared) != sorted(outputs):
        missing = sorted(set(outputs) - set(compared))
        extra = sorted(set(compared) - set(outputs))
        fail(f"{wrapper} compares {len(compared)} ports against {len(outputs)} outputs"
             f" (not compared: {missing or 'none'}, not outputs or twice: {extra or 'none'})")

    # Damage to the wide copy
    if args.damage:
        changed = damage(texts["wide"], Path(args.damage))
        print(f"NOTE  damage                 {args.damage} changed {', '.join(changed)} of the wide tree")

    # Output tree
    output = Path(args.output)
    shutil.rmtree(output, ignore_errors=True)
    (output / "shared").mkdir(parents=True)
    for name in SHARED:
        shutil.copyfile(files["reference"][name], output / "shared" / name)
    for tree, suffix in SUFFIXES.items():
        (output / tree).mkdir()
        for name, text in texts[tree].items():
            renamed = rename(text, modules, suffix)
            declared = MODULE.findall(renamed)
            if any(not module.endswith(suffix) for module in declared):
                fail(f"{tree} {name}: module left without its suffix: {declared}")
            (output / tree / (Path(name).stem + suffix + ".sv")).write_text(renamed)
    shutil.copyfile(wrapper, output / "lockstep_bank.sv")

    # Compile order: the package first
    order = [output / "shared" / name for name in SHARED]
    for tree, suffix in SUFFIXES.items():
        order += sorted((output / tree).glob("*.sv"))
    order.append(output / "lockstep_bank.sv")
    (output / "files.txt").write_text("".join(f"{path.resolve()}\n" for path in order))

    print(f"NOTE  reference              {trees['reference']}, {len(modules)} modules with _reference")
    print(f"NOTE  wide                   {trees['wide']}, {len(modules)} modules with _wide")
    print(f"NOTE  shared                 {', '.join(SHARED)} identical in both trees")
    print(f"NOTE  ports                  {len(outputs)} outputs compared: {' '.join(outputs)}")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def judge_run(folder, name, plusargs, banks):
    """Return the faults of one run, its bank lines and its mismatch lines."""
    log = folder / f"{name}.log"
    status = folder / f"{name}.status"
    if not log.exists() or not status.exists():
        return [f"did not run ({log} or {status} missing)"], {}, [], None
    exit_code, seconds = status.read_text().split()
    seconds = float(seconds)
    faults = []
    # 124 is the exit code of timeout
    if exit_code == "124":
        faults.append(f"timed out after {seconds:.0f} s")
    elif exit_code != "0":
        faults.append(f"the simulator exited with {exit_code}")

    expected = re.search(r"\+test=(\w+)", plusargs)
    if not expected:
        faults.append(f"no +test= in the plusargs '{plusargs}'")
    started = ended = bench = None
    bank_lines = {}
    mismatches = []
    for line in log.read_text(errors="replace").splitlines():
        if match := TEST_START.match(line):
            started = match[1]
        elif match := TEST_END.match(line):
            ended = int(match[2])
        elif line.startswith("BENCH "):
            bench = line
        elif match := BANK_LINE.match(line):
            if match[1] in bank_lines:
                faults.append(f"{match[1]} reported twice")
            bank_lines[match[1]] = [int(value) for value in match.groups()[1:]]
        elif match := MISMATCH.match(line):
            mismatches.append(match)
        elif line.startswith("LOCKSTEP"):
            faults.append(f"unparsed line: {line}")

    if expected and started != expected[1]:
        faults.append(f"the testbench ran test {started}, expected {expected[1]}")
    if bench != "BENCH PASS":
        faults.append(f"testbench verdict: {bench or 'none'}")
    if ended is None:
        faults.append("the test did not end")
    if len(bank_lines) != banks:
        faults.append(f"{len(bank_lines)} banks reported, expected {banks}")
    cycles = {values[0] for values in bank_lines.values()}
    if len(cycles) > 1:
        faults.append(f"the banks compared different numbers of cycles: {sorted(cycles)}")
    if bank_lines and ended is not None and min(cycles) < ended:
        faults.append(f"{min(cycles)} cycles compared, the test ended at cycle {ended}")
    return faults, bank_lines, mismatches, seconds


def verdict(args):
    folder = Path(args.folder)
    failed = []
    updates = [0] * len(UPDATES)
    for name, plusargs in args.run:
        faults, bank_lines, mismatches, seconds = judge_run(folder, name, plusargs, args.banks)
        sums = [sum(values[index] for values in bank_lines.values()) for index in range(12)]
        cycles = max((values[0] for values in bank_lines.values()), default=0)
        reset = max((values[2] for values in bank_lines.values()), default=0)
        timing = f", {seconds:.1f} s" if seconds is not None else ""
        figures = (f"{cycles:6d} cycles x {len(bank_lines)} banks, {sums[1]} "
                   f"{'mismatch' if sums[1] == 1 else 'mismatches'}{timing}")
        if faults or sums[1]:
            failed.append(name)
            print(f"FAIL  run {name:<11} {figures}{': ' if faults else ''}{'; '.join(faults)}")
        else:
            print(f"PASS  run {name:<11} {figures}")
        if bank_lines:
            print(f"NOTE  run {name:<11} {reset} cycles in reset, {sums[3]} responses, {sums[4]} snoops,"
                  f" {sums[5]} writebacks, {sums[6]} register accesses, updates "
                  + ", ".join(f"{count} {kind}" for kind, count in zip(UPDATES, sums[7:])))
        for match in mismatches[:SHOWN]:
            print(f"      {match[1]} {match[2]} at cycle {match[3]} ({match[4]} ns): "
                  f"ECO 1 {match[5]}, wide {match[6]}")
        updates = [total + count for total, count in zip(updates, sums[7:])]

    unseen = [kind for kind, count in zip(UPDATES, updates) if count == 0]
    if unseen:
        print(f"FAIL  updates                no directory {', '.join(unseen)} in any run")
    if failed or unseen:
        reasons = []
        if failed:
            reasons.append(f"{len(failed)} of {len(args.run)} runs ({' '.join(failed)})")
        if unseen:
            reasons.append(f"no {', '.join(unseen)}")
        fail(", ".join(reasons))
    print("PASS  lockstep")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    make = steps.add_parser("sources")
    make.add_argument("--reference", required=True, help="rtl folder of the ECO 1 tree")
    make.add_argument("--wide", required=True, help="rtl folder of the wide tree")
    make.add_argument("--wrapper", required=True, help="the lockstep bank")
    make.add_argument("--damage", help="sed script applied to the wide bank sources")
    make.add_argument("--output", required=True)
    judge = steps.add_parser("verdict")
    judge.add_argument("--folder", required=True)
    judge.add_argument("--banks", type=int, default=8)
    judge.add_argument("--run", nargs=2, action="append", required=True, metavar=("NAME", "PLUSARGS"))
    args = parser.parse_args()
    if args.step == "sources":
        sources(args)
    else:
        verdict(args)


if __name__ == "__main__":
    main()
