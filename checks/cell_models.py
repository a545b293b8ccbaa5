#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 cell models in all three flavours
# ============================================================================
"""Write one Verilog file with the kit's cell models for RVT, LVT and SLVT.

The platform ships behavioural models of the RVT cells only. The LVT and SLVT
cells have the same function, so each RVT module is written again under the
_L and _SL names. The user-defined primitives, which every kit file repeats,
are written once.
"""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b[^\n]*\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.exists()]
    if missing or len(sources) < 6:
        print(f"FAIL  cell models: kit files missing in {kit}: {missing}")
        return 1

    primitives = {}
    modules = {}
    for path in sources:
        for match in BLOCK.finditer(path.read_text()):
            kind, name, text = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                modules.setdefault(name, text)

    lines = ["`timescale 1ns/1ps\n"]
    lines.extend(primitives.values())
    count = 0
    for name, text in modules.items():
        base = re.sub(r"_ASAP7_75t_R$", "", name)
        if base == name:
            lines.append(text)
            count += 1
            continue
        for flavour in FLAVOURS:
            renamed = f"{base}_ASAP7_75t_{flavour}"
            lines.append(re.sub(rf"\b{name}\b", renamed, text, count=1))
            count += 1

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(lines))
    print(f"{count} cell modules and {len(primitives)} primitives written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
