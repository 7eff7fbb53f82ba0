#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
SCAN_FLOPS = ("SDF",)
FLOPS = ("DFF", "SDF", "DHL", "DLL")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        return [(name, None)]

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("constant", constant)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    width, value = text.split("'")
    radix = value[0].lower()
    digits = value[1:].replace("_", "")
    if radix == "s":
        radix, digits = digits[0].lower(), digits[1:]
    if radix == "b":
        bits = digits
    elif radix == "h":
        bits = "".join(char if char in "xXzZ" else format(int(char, 16), "04b") for char in digits)
    else:
        bits = format(int(digits, 8 if radix == "o" else 10), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("'" + char, None) for char in bits]


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def peek(offset=0):
        return stream[position + offset] if position + offset < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token[1] != expected:
            fail(f"{path}: expected '{expected}', found '{token[1]}'")
        return token

    def number():
        return int(take()[1])

    def expression(module):
        kind, text = take()
        if text == "{":
            bits = []
            while True:
                bits += expression(module)
                if take()[1] == "}":
                    return bits
        if kind == "constant":
            return constant_bits(text)
        if kind == "number":
            return constant_bits(f"32'd{text}")
        if peek()[1] == "[":
            take()
            high = number()
            if peek()[1] == ":":
                take()
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return [(text, index) for index in range(high, low + step, step)]
            take("]")
            return [(text, high)]
        return module.bits(text)

    while position < len(stream):
        if take()[1] != "module":
            continue
        module = Module(take()[1])
        while take()[1] != ";":
            pass
        while True:
            keyword = take()[1]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                bounds = None
                if peek()[1] == "[":
                    take()
                    high = number()
                    take(":")
                    bounds = (high, number())
                    take("]")
                while True:
                    name = take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword in ("input", "output", "inout"):
                        module.ports.append(name)
                        module.directions[name] = keyword
                    if take()[1] == ";":
                        break
            elif keyword == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                module.assigns.append((target, source))
            else:
                instance_name = take()[1]
                if instance_name == "#":
                    fail(f"{path}: parameterized instance of {keyword}")
                take("(")
                pins = {}
                while peek()[1] == ".":
                    take()
                    pin = take()[1]
                    take("(")
                    pins[pin] = [] if peek()[1] == ")" else expression(module)
                    take(")")
                    if peek()[1] == ",":
                        take()
                take(")")
                take(";")
                module.instances.append((keyword, instance_name, pins))
        for target, source in module.assigns:
            for left, right in zip(target, source):
                module.join(left, right)
        modules[module.name] = module
    return modules


class Netlist:

    def __init__(self, module, directions, blocks):
        self.module = module
        self.directions = directions
        self.blocks = blocks
        self.driver = {}
        self.instances = {}
        for name in module.ports:
            if module.directions[name] == "input":
                for bit in module.bits(name):
                    self.driver[module.root(bit)] = ("port", bit)
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            cell_ports = directions.get(cell)
            if cell_ports is None:
                fail(f"no model or block netlist for {cell} (instance {name})")
            for pin, bits in pins.items():
                if cell_ports.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[module.root(bit)] = ("pin", name, pin, index)
        self.clock_cache = {}

    def pin_bit(self, name, pin, index=0):
        bits = self.instances[name][1].get(pin, [])
        if index >= len(bits):
            fail(f"{name} has no connection on {pin}")
        return self.module.root(bits[index])

    def clock_of(self, bit):
        # clock port of a pin
        start = bit
        if start in self.clock_cache:
            return self.clock_cache[start]
        while True:
            source = self.driver.get(bit)
            if source is None:
                fail(f"clock net {bit} has no driver")
            if source[0] == "port":
                port = f"{source[1][0]}" if source[1][1] is None else f"{source[1][0]}[{source[1][1]}]"
                self.clock_cache[start] = port
                return port
            _, name, pin, _ = source
            base = base_name(self.instances[name][0])
            if base.startswith(BUFFERS + INVERTERS):
                bit = self.pin_bit(name, "A")
            elif base.startswith(CLOCK_GATES):
                bit = self.pin_bit(name, "CLK")
            else:
                fail(f"clock net {bit} is driven by {self.instances[name][0]} {name}")

    def chain(self, index):
        # chain that ends at scan_out[index], traced back
        bit = self.module.root(("scan_out", index))
        length = 0
        parity = 0
        clocks = set()
        flops = []
        seen = set()
        while True:
            source = self.driver.get(bit)
            if source is None:
                raise ChainError(f"tied to {bit[0][1:]}" if bit[0].startswith("'") else f"net {bit[0]} is undriven")
            if source[0] == "port":
                if source[1][0] != "scan_in":
                    raise ChainError(f"chain starts at input {source[1][0]}")
                return {"start": source[1][1], "length": length, "parity": parity,
                        "clocks": clocks, "flops": flops}
            _, name, pin, pin_index = source
            if name in seen:
                raise ChainError(f"loop through {name}")
            seen.add(name)
            cell = self.instances[name][0]
            base = base_name(cell)
            if cell in self.blocks and pin == "scan_out":
                block = self.blocks[cell]
                width = len(self.instances[name][1][pin])
                in_width = len(self.instances[name][1].get("scan_in", []))
                if width != len(block) or in_width != len(block):
                    raise ChainError(f"{name} connects {in_width} scan inputs and {width} scan outputs "
                                     f"of a {cell} with {len(block)} chains")
                inner = block[width - 1 - pin_index]
                length += inner["length"]
                parity ^= inner["parity"]
                for clock in inner["clocks"]:
                    clocks.add(self.clock_of(self.pin_bit(name, clock)))
                flops.append(f"{name}/chain{width - 1 - pin_index}")
                bit = self.pin_bit(name, "scan_in", in_width - 1 - inner["start"])
            elif base.startswith(SCAN_FLOPS) and pin == "QN":
                length += 1
                parity ^= 1
                clocks.add(self.clock_of(self.pin_bit(name, "CLK")))
                flops.append(name)
                bit = self.pin_bit(name, "SI")
            elif base.startswith(BUFFERS) and pin == "Y":
                bit = self.pin_bit(name, "A")
            elif base.startswith(INVERTERS) and pin == "Y":
                parity ^= 1
                bit = self.pin_bit(name, "A")
            else:
                raise ChainError(f"chain meets {cell} {name} pin {pin}")


class ChainError(Exception):
    pass


def trace(netlist, limit):
    width = len(netlist.module.bits("scan_out"))
    chains = []
    problems = []
    for index in range(width):
        try:
            chain = netlist.chain(index)
        except ChainError as error:
            problems.append(f"scan_out[{index}]: {error}")
            chains.append(None)
            continue
        if chain["start"] != index:
            problems.append(f"scan_out[{index}] is fed from scan_in[{chain['start']}]")
        if len(chain["clocks"]) != 1:
            problems.append(f"scan_out[{index}] chain has clocks {sorted(chain['clocks'])}")
        if chain["length"] == 0:
            problems.append(f"scan_out[{index}] chain holds no flop")
        if chain["length"] > limit:
            problems.append(f"scan_out[{index}] chain holds {chain['length']} flops, above {limit}")
        chains.append(chain)

    on_chain = {flop for chain in chains if chain for flop in chain["flops"]}
    off_chain = []
    kept = 0
    for cell, name, _ in netlist.module.instances:
        base = base_name(cell)
        if base.startswith(SCAN_FLOPS) and name not in on_chain:
            off_chain.append(name)
        elif base.startswith(FLOPS) and not base.startswith(SCAN_FLOPS):
            kept += 1
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    return chains, problems, kept


def setup_chains(path):
    # chain clocks named in the flow setup
    with open(path) as handle:
        text = handle.read()
    return {int(index): clock for index, clock in
            re.findall(r"\{scan_in\[(\d+)\]\s+scan_out\[\d+\]\s+(\w+)\}", text)}


def block_model(module, chains):
    # stand-in block, its chains as shift registers
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for name in module.ports:
        bounds = module.ranges.get(name)
        lines.append(f"    {module.directions[name]} {'[%d:%d] ' % bounds if bounds else ''}{name};")
    for index, chain in enumerate(chains):
        clock = next(iter(chain["clocks"]))
        lines += [f"    reg [{chain['length'] - 1}:0] chain{index};",
                  f"    always @(posedge {clock})",
                  f"        if (scan_en)",
                  f"            chain{index} <= #0.01 (chain{index} << 1) | scan_in[{chain['start']}];",
                  f"    assign scan_out[{index}] = chain{index}[{chain['length'] - 1}] ^ 1'b{chain['parity']};"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def port_value(name, clocks):
    if name in clocks:
        return "clk"
    if name in ("scan_en", "scan_mode") or name.endswith("rst_n"):
        return "1'b1"
    if name == "scan_in":
        return "scan_in"
    return None


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and shift a pattern through them")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--block-netlists", action="store_true",
                        help="simulate the blocks' own netlists, not shift registers of their chain lengths")
    parser.add_argument("--setup", help="the level's flow setup, whose scan_chains list gives each chain's clock")
    parser.add_argument("--models", nargs="+", default=[], help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=1500)
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # netlists and port directions
    sources = [args.netlist]
    block_sources = []
    block_modules = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        modules = parse(path)
        if name not in modules:
            fail(f"{path} has no module {name}")
        block_modules[name] = modules[name]
        block_sources.append(path)
    top_modules = parse(args.netlist)
    if args.top not in top_modules:
        fail(f"{args.netlist} has no module {args.top}")
    cells_path = os.path.join(args.out, "cells.v")
    cell_models.write_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), sources + block_sources,
                             cells_path, "0.01")
    directions = cell_models.port_directions([cells_path] + args.models)
    for name, module in block_modules.items():
        directions[name] = module.directions

    # chains from the netlist
    problems = []
    block_chains = {}
    for name, module in block_modules.items():
        chains, found, _ = trace(Netlist(module, directions, {}), args.limit)
        problems += [f"{name}: {problem}" for problem in found]
        if any(chain is None for chain in chains):
            fail(f"block {name} has broken chains: {'; '.join(found)}")
        block_chains[name] = chains
        if args.block_netlists:
            sources.append(next(path for entry, path in (b.split("=", 1) for b in args.block) if entry == name))
        else:
            model_path = os.path.join(args.out, f"{name}_chains.v")
            with open(model_path, "w") as handle:
                handle.write("`timescale 1ns/1ps\n" + block_model(module, chains))
            sources.append(model_path)
        for index, chain in enumerate(chains):
            print(f"scan_shift: {name} scan_in[{chain['start']}] to scan_out[{index}]: "
                  f"{chain['length']} flops, {'inverting' if chain['parity'] else 'not inverting'}")
    top = top_modules[args.top]
    netlist = Netlist(top, directions, block_chains)
    chains, found, kept = trace(netlist, args.limit)
    problems += found
    if args.setup:
        for index, clock in setup_chains(args.setup).items():
            if index < len(chains) and chains[index] and chains[index]["clocks"] != {clock}:
                problems.append(f"scan_out[{index}] chain is on {sorted(chains[index]['clocks'])}, "
                                f"the setup names {clock}")
    for index, chain in enumerate(chains):
        if chain:
            print(f"scan_shift: scan_in[{chain['start']}] to scan_out[{index}]: {chain['length']} flops on "
                  f"{','.join(sorted(chain['clocks']))}, {'inverting' if chain['parity'] else 'not inverting'}")
    print(f"scan_shift: {kept} flops of {args.top} kept off the chains")

    # bench set-up: expectations, then the instance with every input driven
    shiftable = [chain for chain in chains if chain]
    if not shiftable:
        for problem in problems:
            print(f"scan_shift: {problem}")
        fail(f"{args.top}, none of {len(chains)} chains can be traced, {len(problems)} netlist problems")
    longest = max(chain["length"] for chain in shiftable)
    clocks = set().union(*(chain["clocks"] for chain in shiftable))
    with open(os.path.join(args.out, "scan_shift_chains.vh"), "w") as handle:
        handle.write(f"localparam CHAINS = {len(chains)};\n")
        handle.write(f"localparam CYCLES = {longest + 100};\n")
        handle.write(f"localparam real PERIOD = {args.period};\n")
        handle.write("integer length [0:CHAINS-1];\nreg parity [0:CHAINS-1];\n")
        handle.write("initial begin\n")
        for index, chain in enumerate(chains):
            # a broken chain is shifted all the same, expecting nothing back
            length, parity = (chain["length"], chain["parity"]) if chain else (-1, 0)
            handle.write(f"    length[{index}] = {length};\n    parity[{index}] = {parity};\n")
        handle.write("end\n")
    with open(os.path.join(args.out, "scan_shift_dut.vh"), "w") as handle:
        connections = []
        for name in top.ports:
            if top.directions[name] == "output":
                value = "scan_out" if name == "scan_out" else ""
            else:
                value = port_value(name, clocks) or "'0"
            connections.append(f"    .{name}({value})")
        handle.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")

    # simulation
    binary = os.path.join(args.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-I", args.out, "-s", "scan_shift_tb",
                       args.bench, cells_path] + args.models + sources
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail("the bench did not compile")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(args.out, "scan_shift.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("SHIFT", "chain"))]
    for line in lines:
        print(f"scan_shift: {line}")
    passed = result.returncode == 0 and lines and lines[-1].startswith("SHIFT PASS")
    blocks = "" if not block_modules else (" with block netlists" if args.block_netlists
                                           else " with blocks as chain models")
    summary = (f"{len(chains)} chains, lengths {min(c['length'] for c in shiftable)} to {longest}, "
               f"{longest + 100} shift cycles{blocks}")
    if problems or not passed:
        for problem in problems:
            print(f"scan_shift: {problem}")
        reason = lines[-1] if lines else "no output from the simulation"
        print(f"SCAN SHIFT FAIL: {args.top}, {summary}, {len(problems)} netlist problems, simulation: {reason}")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {args.top}, {summary}, every chain as long and as inverting as the netlist implies")


if __name__ == "__main__":
    main()
