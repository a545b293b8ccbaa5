#!/usr/bin/env python3
# ============================================================================
# scan_order.py : scan chain order of a level for hand-off
# ============================================================================

import argparse
import os
import re
import sys

# Keep the imported check from leaving a byte-code folder in the checkout.
sys.dont_write_bytecode = True
from scan_shift import REPEATER, SCAN_FLOP, read_netlist, trace_module

CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
DRIVER_PINS = ("Y", "GCLK")


def report(verdict, item, detail):
    print(f"{verdict:<4}  {item:<24} {detail}")


def chain_number(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------
class ClockTrace:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.instances = {}
        self.inputs = {}
        self.roots = {}

    def index(self, module):
        if module.name not in self.drivers:
            drivers = {}
            instances = {}
            for cell, name, pins in module.instances:
                instances[name] = (cell, pins)
                for pin in DRIVER_PINS:
                    if pin in pins:
                        drivers[module.net(pins[pin])] = (cell, pins)
            self.drivers[module.name] = drivers
            self.instances[module.name] = instances
            self.inputs[module.name] = {module.net(name): name for name, (direction, high)
                                        in module.ports.items() if direction == "input" and high is None}
        return self.drivers[module.name], self.instances[module.name]

    def port_of(self, module, net):
        """Input port of the module behind net through buffers and clock gates."""
        key = (module.name, module.net(net))
        if key in self.roots:
            return self.roots[key]
        drivers, _ = self.index(module)
        inputs = self.inputs[module.name]
        current = module.net(net)
        root = None
        for _ in range(64):
            if current in inputs:
                root = inputs[current]
                break
            cell, pins = drivers.get(current, (None, {}))
            if cell and REPEATER.match(cell) and "A" in pins:
                current = module.net(pins["A"])
            elif cell and CLOCK_GATE.match(cell) and "CLK" in pins:
                current = module.net(pins["CLK"])
            else:
                break
        self.roots[key] = root
        return root

    def clock_of(self, module, path):
        """Clock port of the top module that reaches the flop named by path."""
        _, instances = self.index(module)
        if "/" not in path:
            cell, pins = instances[path]
            return self.port_of(module, pins["CLK"]) if "CLK" in pins else None
        block, rest = path.split("/", 1)
        cell, pins = instances[block]
        inner_port = self.clock_of(self.modules[cell], rest)
        if inner_port is None or inner_port not in pins:
            return None
        return self.port_of(module, pins[inner_port])


# ----------------------------------------------------------------------------
# Stitched order
# ----------------------------------------------------------------------------
def read_stitched(path, chains):
    """Flop order of each stitched chain by scan_in port, from the stitcher's report."""
    # The stitcher numbers the chains of each clock from 0, in the order of
    # the level's chain setting, and writes names with DEF escapes.
    by_clock = {}
    for scan_in, (clock, _) in chains.items():
        by_clock.setdefault(clock, []).append(scan_in)
    order = {scan_in: [] for scan_in in chains}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "position", "instance"]:
            raise ValueError(f"{path}: header {' '.join(header)!r} is not a stitch report")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}")
            chain, clock, position, instance = fields
            ports = by_clock.get(clock, [])
            if int(chain) >= len(ports):
                raise ValueError(f"{path} line {number}: chain {chain} of {clock} is not in the settings")
            flops = order[ports[int(chain)]]
            if int(position) != len(flops):
                raise ValueError(f"{path} line {number}: position {position} out of order")
            flops.append(instance.replace("\\", ""))
    return order


# ----------------------------------------------------------------------------
# Order file
# ----------------------------------------------------------------------------
def write_order(path, top, netlists, chains):
    lines = [
        f"# {os.path.basename(path)} : scan chain order of {top}",
        f"# Written by checks/scan_order.py from {' '.join(netlists)}",
        "#",
        "# Position 1 is the flop whose scan input is driven from scan_in. Every",
        "# stage inverts, and the inversions count every inverting cell between",
        "# the two ports, so scan_out gives the scan_in data inverted when the",
        "# count is odd.",
        "",
        f"{'Chain':<10} {'Scan in':<14} {'Scan out':<14} {'Clock':<9} {'Length':>7} {'Inversions':>11}",
    ]
    for chain in chains:
        lines.append(f"{chain['name']:<10} {chain['scan_in']:<14} {chain['scan_out']:<14} "
                     f"{chain['clock']:<9} {len(chain['flops']):>7} {chain['inversions']:>11}")
    for chain in chains:
        lines += ["", f"{chain['name']} {chain['scan_in']} {chain['scan_out']} {chain['clock']} "
                      f"{len(chain['flops'])}"]
        lines += [f"{position:>6} {name}" for position, name in enumerate(chain["flops"], start=1)]
    lines.append("")
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(path + ".new", path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the scan chain order of a level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True,
                        help="the level's stitched chains as clock:scan_in:scan_out, space separated")
    parser.add_argument("--stitched", required=True, help="the stitcher's report of the level")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    item = f"scan order {args.top}"
    if os.path.exists(args.output):
        os.remove(args.output)

    # Inputs
    modules = {}
    try:
        for path in args.netlist:
            read_netlist(path, modules)
        stitched_chains = {}
        for entry in args.chains.split():
            clock, scan_in, scan_out = entry.split(":")
            stitched_chains[scan_in] = (clock, scan_out)
        stitched = read_stitched(args.stitched, stitched_chains)
    except (OSError, ValueError) as error:
        report("FAIL", "input", str(error))
        print(f"FAIL  {item}")
        return 1
    module = modules.get(args.top)
    if module is None or "scan_in" not in module.ports:
        report("FAIL", "input", f"no module {args.top} with scan ports in {' '.join(args.netlist)}")
        print(f"FAIL  {item}")
        return 1

    # Chains
    traced = trace_module(module, modules, {})
    clocks = ClockTrace(modules)
    chains = []
    failed = 0
    for scan_in in sorted(traced, key=chain_number):
        result = traced[scan_in]
        number = chain_number(scan_in)
        wanted = f"scan_out[{number}]"
        name = f"chain_{number}"
        if not isinstance(result, tuple):
            report("FAIL", name, f"{scan_in} {result}")
            failed += 1
            continue
        scan_out, length, inversions, flops = result
        if scan_out != wanted:
            report("FAIL", name, f"{scan_in} ends at {scan_out}, not {wanted}")
            failed += 1
            continue

        own = [flop for flop in flops if "/" not in flop]
        if scan_in in stitched_chains:
            clock, _ = stitched_chains[scan_in]
            expected = stitched[scan_in]
            if own != expected:
                first = next((position for position, (found, planned) in
                              enumerate(zip(own, expected), start=1) if found != planned),
                             min(len(own), len(expected)) + 1)
                report("FAIL", name, f"{length} flops in the netlist, {len(expected)} stitched, "
                                     f"order differs from position {first}")
                failed += 1
                continue
        elif own:
            report("FAIL", name, f"{len(own)} flops of {args.top} on a chain that the level does not stitch")
            failed += 1
            continue

        found = {clocks.clock_of(module, flop) for flop in flops}
        if len(found) != 1 or None in found:
            shown = ", ".join(sorted(str(clock) for clock in found))
            report("FAIL", name, f"flops clocked from {shown}")
            failed += 1
            continue
        clock = found.pop()
        if scan_in in stitched_chains and clock != stitched_chains[scan_in][0]:
            report("FAIL", name, f"clocked from {clock}, stitched on {stitched_chains[scan_in][0]}")
            failed += 1
            continue
        chains.append({"name": name, "scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                       "inversions": inversions, "flops": flops})
        print(f"      {name:<10} {scan_in} to {scan_out}, {clock}, {length} flops")

    # Coverage
    missing = [scan_in for scan_in in stitched_chains if scan_in not in traced]
    if missing:
        report("FAIL", "stitched chains", f"no port {' '.join(missing)} in the netlist")
        failed += 1
    scan_flops = {name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)}
    on_chains = {flop for chain in chains for flop in chain["flops"] if "/" not in flop}
    if not failed and scan_flops != on_chains:
        report("FAIL", "flops on chains", f"{len(on_chains)} of {len(scan_flops)} scan flops of {args.top}")
        failed += 1

    if failed:
        print(f"FAIL  {item}: {failed} {'fault' if failed == 1 else 'faults'}, no order written")
        return 1
    write_order(args.output, args.top, args.netlist, chains)
    lengths = sorted({len(chain["flops"]) for chain in chains})
    report("PASS", "chains", f"{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, "
                             f"{len(scan_flops)} scan flops of {args.top} on them")
    print(f"Order written to {args.output}")
    print(f"PASS  {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
