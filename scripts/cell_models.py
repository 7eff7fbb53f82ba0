#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
CELL = re.compile(r"\b(\w+?)_ASAP7_75t_(R|L|SL)\b")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_blocks(flow_home):
    modules = {}
    primitives = {}
    paths = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS)))
    if not paths:
        sys.exit(f"cell_models: no cell models under {flow_home}/platforms/asap7")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def used_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            cells.update(CELL.findall(handle.read()))
    return cells


def write_models(flow_home, sources, output, clock_to_output):
    modules, primitives = kit_blocks(flow_home)
    cells = used_cells(sources)
    missing = sorted(f"{base}_ASAP7_75t_{flavor}" for base, flavor in cells
                     if base not in modules and not PHYSICAL.match(base))
    if missing:
        sys.exit(f"cell_models: no kit model for {' '.join(missing)}")

    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for base, flavor in sorted(cells):
            # taps and fillers have no pins and no function
            if PHYSICAL.match(base):
                handle.write(f"module {base}_ASAP7_75t_{flavor};\nendmodule\n\n")
                continue
            text = modules[base].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}", 1)
            # Flops and latches get a small clock-to-output delay, because the
            # kit's zero-delay clock gates and buffers otherwise race the flops
            # behind them and a bit can pass two flops in one edge.
            if SEQUENTIAL.match(base):
                text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({clock_to_output}) (\1,", text)
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return sorted(cells)


def port_directions(paths):
    # port directions by module
    found = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for statement in match.group(2).split(";"):
                direction = None
                for token in re.findall(r"\[[^\]]*\]|\w+", statement):
                    if token in ("input", "output", "inout"):
                        direction = token
                    elif direction and token[0] != "[" and token not in ("wire", "reg", "logic", "signed"):
                        ports[token] = direction
            found[match.group(1)] = ports
    return found


def main():
    parser = argparse.ArgumentParser(description="write the kit's cell models for the cells that the sources use")
    parser.add_argument("output")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--clock-to-output", default="0.01", help="ns")
    args = parser.parse_args()
    cells = write_models(args.flow_home, args.sources, args.output, args.clock_to_output)
    print(f"cell_models: {len(cells)} cells written to {args.output}")


if __name__ == "__main__":
    main()
