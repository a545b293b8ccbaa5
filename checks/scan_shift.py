#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains of a netlist and their shift bench
# ============================================================================

import argparse
import re
import sys

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(CK)?INV")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_PORTS = ("clk", "axi_clk")
PATTERN_BITS = 96


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.parent = {}

    def net(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        self.parent[self.net(first)] = self.net(second)


def split_items(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def clean_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1))
        statements = body.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            declared = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if declared:
                high = int(declared.group(3)) if declared.group(2) else None
                module.ports[clean_name(declared.group(5))] = (declared.group(1), high)
                continue
            assigned = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assigned:
                module.join(clean_name(assigned.group(1)), clean_name(assigned.group(2)))
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) not in ("wire", "reg", "supply0", "supply1"):
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", instance.group(3)):
                    items = split_items(value)
                    if len(items) == 1:
                        pins[pin] = clean_name(items[0])
                    else:
                        for index, item in enumerate(items):
                            pins[f"{pin}[{len(items) - 1 - index}]"] = clean_name(item)
                module.instances.append((instance.group(1), clean_name(instance.group(2)), pins))
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def loads_of(module):
    loads = {}
    for index, (cell, _, pins) in enumerate(module.instances):
        for pin, net in pins.items():
            loads.setdefault(module.net(net), []).append((index, pin))
    return loads


def trace_module(module, modules, cache):
    """Return {scan_in bit: (scan_out bit, flops, inversions, flop names) or fault text}."""
    if module.name in cache:
        return cache[module.name]
    loads = loads_of(module)
    port_of_net = {}
    for name, (direction, high) in module.ports.items():
        if direction != "output" or not name.startswith("scan_out"):
            continue
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(high + 1)]
        for bit in bits:
            port_of_net.setdefault(module.net(bit), []).append(bit)

    def step(net):
        """Scan continuations reached from a net through repeaters."""
        found = []
        pending = [(module.net(net), 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of_net.get(current, []):
                found.append(("port", port, inversions))
            for index, pin in loads.get(current, []):
                cell, name, pins = module.instances[index]
                if REPEATER.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((module.net(pins["Y"]), inversions + bool(INVERTER.match(cell))))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif cell in modules and pin.startswith("scan_in"):
                    found.append(("block", (index, pin), inversions))
        return found

    results = {}
    high = module.ports.get("scan_in", ("input", None))[1]
    inputs = ["scan_in"] if high is None else [f"scan_in[{bit}]" for bit in range(high + 1)]
    for scan_in in inputs:
        net = scan_in
        flops = 0
        inversions = 0
        names = []
        visited = set()
        result = None
        while result is None:
            found = step(net)
            if len(found) != 1:
                kinds = ", ".join(f"{kind}" for kind, _, _ in found) or "nothing"
                result = f"after {flops} flops the chain reaches {kinds}"
                break
            kind, target, extra = found[0]
            inversions += extra
            if kind == "port":
                result = (target, flops, inversions, names)
            elif kind == "flop":
                if target in visited:
                    result = f"loops back after {flops} flops"
                    break
                visited.add(target)
                names.append(module.instances[target][1])
                flops += 1
                inversions += 1
                net = module.instances[target][2].get("QN")
                if net is None:
                    result = f"flop {module.instances[target][1]} has no QN"
            else:
                index, pin = target
                cell, name, pins = module.instances[index]
                inner = trace_module(modules[cell], modules, cache).get(pin)
                if not isinstance(inner, tuple):
                    result = f"block {name} {pin}: {inner}"
                    break
                out_pin, inner_flops, inner_inversions, inner_names = inner
                names += [f"{name}/{inner_name}" for inner_name in inner_names]
                flops += inner_flops
                inversions += inner_inversions
                net = pins.get(out_pin)
                if net is None:
                    result = f"block {name} {out_pin} is open"
        results[scan_in] = result
    cache[module.name] = results
    return results


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def port_bits(high):
    return "" if high is None else f"[{high}:0]"


def write_bench(path, module, chains, period_ns):
    width = module.ports["scan_in"][1] + 1
    lines = [
        f"// {'=' * 76}",
        "// scan_shift_tb.sv : generated shift bench of one netlist",
        f"// {'=' * 76}",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS  = {width};",
        f"  localparam int PATTERN = {PATTERN_BITS};",
        f"  localparam int CYCLES  = {max([c[2] for c in chains] + [0]) + PATTERN_BITS + 4};",
        "  localparam string NAMES [CHAINS] = '{" + ", ".join(f'"{c[0]}"' for c in chains) + "};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c[2]) for c in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c[3] % 2) for c in chains) + "};",
        "",
        "  logic shift_clock;",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire  [{width - 1}:0] scan_out;",
        "  bit   driven [CHAINS][CYCLES + 2];",
        "  int   first_known [CHAINS];",
        "  int   mismatches [CHAINS];",
        "  int   cycle;",
        "",
    ]
    tied = []
    for name, (direction, high) in module.ports.items():
        if name in ("scan_in", "scan_out") or name in CLOCK_PORTS:
            continue
        if direction == "input":
            tied.append(name)
            lines.append(f"  logic {port_bits(high)} {name};")
        else:
            lines.append(f"  wire  {port_bits(high)} {name};")
    lines.append("")
    connections = []
    for name in module.ports:
        signal = "shift_clock" if name in CLOCK_PORTS else name
        connections.append(f"    .{name} ({signal})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  // Shift clock, the same on every clock port",
        "  initial begin",
        "    shift_clock = 1'b0;",
        f"    forever #{period_ns / 2} shift_clock = ~shift_clock;",
        "  end",
        "",
        "  initial begin",
    ]
    for name in tied:
        value = "1'b1" if name == "scan_en" else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    scan_in = '0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      logic [31:0] state;",
        "      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));",
        "      for (int n = 0; n <= CYCLES + 1; n++) begin",
        "        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "        driven[c][n] = state[0];",
        "      end",
        "      first_known[c] = -1;",
        "      mismatches[c]  = 0;",
        "    end",
        "",
        "    // The bit for edge n is set up half a cycle before it, and the",
        "    // output is sampled half a cycle after it.",
        "    for (cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        scan_in[c] = driven[c][cycle];",
        "      end",
        "      @(posedge shift_clock);",
        "      @(negedge shift_clock);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin",
        "          first_known[c] = cycle;",
        "        end",
        "        if (LENGTH[c] > 0 && cycle >= LENGTH[c] && cycle < LENGTH[c] + PATTERN) begin",
        "          if (scan_out[c] !== (driven[c][cycle - LENGTH[c] + 1] ^ INVERT[c])) begin",
        "            mismatches[c]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "    report();",
        "    $finish;",
        "  end",
        "",
        "  task automatic report();",
        "    int failed;",
        "    failed = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (LENGTH[c] <= 0 || mismatches[c] > 0 || first_known[c] != LENGTH[c]) begin",
        "        failed++;",
        '        $display("FAIL  chain %s length %0d, first known after %0d, %0d of %0d bits wrong",',
        "                 NAMES[c], LENGTH[c], first_known[c], mismatches[c], PATTERN);",
        "      end else begin",
        '        $display("      chain %s %0d flops, pattern seen after %0d shifts", NAMES[c],',
        "                 LENGTH[c], first_known[c]);",
        "      end",
        "    end",
        "    if (failed > 0) begin",
        '      $display("FAIL  scan shift: %0d of %0d chains", failed, CHAINS);',
        '      $error("scan shift failed");',
        "    end else begin",
        '      $display("PASS  chains                   %0d shifted %0d bits each", CHAINS, PATTERN);',
        '      $display("PASS  scan shift");',
        "    end",
        "  endtask",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--period-ns", type=float, default=10.0)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules or "scan_in" not in modules[args.top].ports:
        print(f"FAIL  scan trace: no module {args.top} with scan ports in {args.netlist}")
        return 1
    module = modules[args.top]
    traced = trace_module(module, modules, {})

    chains = []
    for scan_in, result in traced.items():
        index = re.search(r"\[(\d+)\]", scan_in).group(1)
        wanted = f"scan_out[{index}]"
        if isinstance(result, tuple) and result[0] == wanted:
            chains.append((scan_in, wanted, result[1], result[2]))
            print(f"      trace {scan_in} {result[1]} flops, {result[2]} inversions")
        else:
            text = result if not isinstance(result, tuple) else f"ends at {result[0]}"
            chains.append((scan_in, wanted, 0, 0))
            print(f"FAIL  trace {scan_in} {text}")
    chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain[0]).group(1)))
    write_bench(args.bench, module, chains, args.period_ns)
    print(f"Bench written to {args.bench} for {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
