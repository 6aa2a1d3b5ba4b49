#!/usr/bin/env python3
"""Scan shift simulation of one level's gate netlist in Icarus Verilog.

usage: scripts/scan_shift_sim.py LEVEL NETLIST [--out DIR] [--seed N] [--timeout S]
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from bisect import bisect_right
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL_MODELS = os.path.join(ROOT, "scripts", "scan_cells.v")
MACRO_MODELS = [os.path.join(ROOT, "models", name) for name in
                ("fakeram7_128x64.v", "fakeregfile_128x64.v", "fakeregfile_64x64.v")]

# shift mode
PERIOD_NS = 10.0
LEVELS = {
    "line_slice": {
        "clocks": ["core_clk"],
        "high": ["rst_n", "scan_en"],
        "chains": {0: "core_clk", 1: "core_clk"},
        "blocks": [],
    },
    "epoch_engine": {
        "clocks": ["core_clk"],
        "high": ["rst_n", "scan_en"],
        "chains": {0: "core_clk", 1: "core_clk"},
        "blocks": [],
    },
    "fence_tracker": {
        "clocks": ["core_clk", "hclk"],
        "high": ["core_rst_n", "hresetn", "scan_en", "test_mode"],
        "chains": {0: "core_clk", 1: "hclk"},
        "blocks": ["line_slice", "epoch_engine"],
    },
}

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# netlist reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]|\S")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.line_starts = [0] + [m.end() for m in re.finditer(r"\n", text)]
        self.tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(text)]
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            self.read_module()

    def line(self, offset):
        return bisect_right(self.line_starts, offset)

    def peek(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: unexpected end of file")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        token, offset = self.tokens[self.position] if self.position < len(self.tokens) else (None, -1)
        if token is None:
            fail(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            fail(f"{self.path}:{self.line(offset)}: unparsed netlist text at '{token}', expected '{expected}'")
        self.position += 1
        return token

    def here(self):
        return self.line(self.tokens[min(self.position, len(self.tokens) - 1)][1])

    @staticmethod
    def name(token):
        if token.startswith("\\"):
            plain = token[1:]
            return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else token
        return token

    def read_range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def read_module(self):
        self.take("module")
        module = {"name": self.name(self.take()), "ports": [], "directions": {}, "widths": {},
                  "instances": [], "assigns": []}
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module["ports"].append(self.name(token))
            self.take(")")
        self.take(";")
        while True:
            line = self.here()
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    width = self.read_range()
                while True:
                    name = self.name(self.take())
                    module["widths"][name] = width
                    if token != "wire":
                        module["directions"][name] = token
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif token == "assign":
                left = self.read_expression(module)
                self.take("=")
                right = self.read_expression(module)
                self.take(";")
                if len(left) != len(right):
                    fail(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
                module["assigns"].append((left, right))
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token):
                cell = token
                instance = self.name(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.read_expression(module)
                    self.take(")")
                    pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module["instances"].append({"cell": cell, "name": instance, "pins": pins, "line": line})
            else:
                fail(f"{self.path}:{line}: unparsed netlist text at '{token}'")
        self.modules[module["name"]] = module

    def read_expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.read_expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        token = self.take()
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if constant:
            digits = constant.group(2).replace("_", "").lower()
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return [f"'{digit}" for digit in digits]
        if re.fullmatch(r"\d+'.*", token):
            fail(f"{self.path}:{self.here()}: unsupported constant {token}")
        name = self.name(token)
        if self.peek() == "[":
            msb, lsb = self.read_range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        width = module["widths"].get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# cell models
def module_texts(paths):
    modules = {}
    primitives = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def output_pins(text):
    outputs = set()
    for match in re.finditer(r"\boutput\b(.*?)(?=\binput\b|\binout\b|\boutput\b|;|$)", text, flags=re.S):
        span = re.sub(r"\[[^\]]*\]", " ", match.group(1))
        for name in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", span):
            if name not in ("reg", "wire", "logic", "endmodule", "module"):
                outputs.add(name)
    return outputs


def build_models(netlist, level, out):
    kit_paths = [os.path.join(KIT_MODELS, name) for name in KIT_FILES]
    for path in kit_paths + [SEQUENTIAL_MODELS] + MACRO_MODELS:
        if not os.path.isfile(path):
            fail(f"cell model {path} not found")
    kit, primitives = module_texts(kit_paths)
    sequential, _ = module_texts([SEQUENTIAL_MODELS])
    macros, _ = module_texts(MACRO_MODELS)

    top = netlist.modules[level]
    used = sorted({instance["cell"] for instance in top["instances"]} - set(netlist.modules))
    blocks = LEVELS[level]["blocks"]
    texts = {}
    generated = []
    missing = []
    macro_files = set()
    for cell in used:
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if cell in blocks:
            continue
        if cell in macros:
            texts[cell] = macros[cell]
            macro_files.update(path for path in MACRO_MODELS if re.search(rf"^module\s+{cell}\b",
                                                                         open(path).read(), re.M))
            continue
        source = sequential.get(base) or kit.get(base)
        if source is None:
            missing.append(cell)
            continue
        text = re.sub(rf"\bmodule\s+{re.escape(base)}\b", f"module {cell}", source, count=1)
        texts[cell] = text
        generated.append(text)
    if missing:
        fail(f"no model for cells: {' '.join(missing)}")

    # blocks of the level below are empty, with every port an inout of the width it is tied to
    for block in blocks:
        widths = {}
        for instance in top["instances"]:
            if instance["cell"] == block:
                for pin, bits in instance["pins"].items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))
        if not widths:
            continue
        ports = ", ".join(widths)
        declarations = "".join(f"  inout [{width - 1}:0] {pin};\n" for pin, width in widths.items())
        text = f"module {block} ({ports});\n{declarations}endmodule"
        texts[block] = text
        generated.append(text)

    body = "\n".join(generated)
    needed = [text for name, text in primitives.items() if re.search(rf"\b{name}\b", body)]
    path = os.path.join(out, "scan_cell_models.v")
    with open(path, "w") as handle:
        handle.write(f"// generated by scripts/scan_shift_sim.py for {os.path.abspath(netlist.path)}\n")
        handle.write(f"// combinational cells from {KIT_MODELS}, sequential cells from scripts/scan_cells.v,\n")
        handle.write("// each renamed to the threshold voltage that the netlist uses\n")
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(needed + generated))
        handle.write("\n")

    directions = {cell: output_pins(text) for cell, text in texts.items()}
    for block in blocks:
        directions[block] = None
    return path, sorted(macro_files), directions


# chains
class Connectivity:
    def __init__(self, module, directions, blocks):
        self.blocks = blocks
        self.parent = {}
        for left, right in module["assigns"]:
            for a, b in zip(left, right):
                self.union(a, b)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.instances = module["instances"]
        for index, instance in enumerate(self.instances):
            outputs = directions.get(instance["cell"], set())
            for pin, bits in instance["pins"].items():
                for bit in bits:
                    net = self.find(bit)
                    if outputs is not None and pin in outputs:
                        self.drivers[net].append((index, pin))
                    else:
                        self.loads[net].append((index, pin))
        self.port_bits = defaultdict(list)
        for name, direction in module["directions"].items():
            width = module["widths"].get(name)
            if width is None:
                bits = [name]
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            for bit in bits:
                self.port_bits[self.find(bit)].append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def net_of(self, index, pin):
        bits = self.instances[index]["pins"].get(pin, [])
        if len(bits) != 1:
            return None
        return self.find(bits[0])

    def successors(self, net, limit=64):
        """scan flops, scan_out bits and blocks reached from a net through buffers and inverters"""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inversions, depth = stack.pop()
            if current in seen or depth > limit:
                continue
            seen.add(current)
            for bit in self.port_bits.get(current, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inversions))
            for index, pin in self.loads.get(current, []):
                cell = self.instances[index]["cell"]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.net_of(index, "Y")
                    if output is not None:
                        stack.append((output, inversions + (1 if INVERTER.match(cell) else 0), depth + 1))
                elif cell in self.blocks:
                    found.append(("block", f"{self.instances[index]['name']}.{pin}", inversions))
        return found

    def clock_root(self, net, limit=64):
        for _ in range(limit):
            ports = self.port_bits.get(net)
            if ports:
                return ports[0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            index, pin = drivers[0]
            cell = self.instances[index]["cell"]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.net_of(index, "A")
            elif CLOCK_GATE.match(cell):
                net = self.net_of(index, "CLK")
            else:
                return None
            if net is None:
                return None
        return None


def trace_chains(level, netlist, directions):
    module = netlist.modules[level]
    blocks = set(LEVELS[level]["blocks"])
    blocks.update(cell for cell in directions if cell.startswith(("fakeram", "fakeregfile")))
    graph = Connectivity(module, directions, blocks)
    if "scan_in" not in module["directions"] or "scan_out" not in module["directions"]:
        fail(f"{level} has no scan_in or scan_out port")
    msb, lsb = module["widths"]["scan_in"] or (0, 0)
    chains = {}
    outside = []
    problems = []
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        start = graph.find(f"scan_in[{chain}]")
        net = start
        flops = []
        inverters = 0
        visited = set()
        while True:
            reached = graph.successors(net)
            blocks = [item for item in reached if item[0] == "block"]
            ends = [item for item in reached if item[0] != "block"]
            if not flops and blocks and not ends:
                outside.append((chain, blocks[0][1]))
                break
            if len(ends) != 1:
                where = f"after {module['instances'][flops[-1]]['name']}" if flops else "at scan_in"
                what = "nothing" if not ends else ", ".join(
                    module["instances"][item[1]]["name"] if item[0] == "flop" else item[1] for item in ends)
                fail(f"chain {chain} {where} reaches {what}")
            kind, target, inversions = ends[0]
            inverters += inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {target}")
                drivers = graph.drivers.get(graph.find(target), [])
                if len(drivers) > 1:
                    names = ", ".join(f"{module['instances'][index]['name']} "
                                      f"({module['instances'][index]['cell']}.{pin})" for index, pin in drivers)
                    problems.append(f"FAIL: {target} has {len(drivers)} drivers in the netlist: {names}")
                chains[chain] = {"flops": flops, "inverters": inverters}
                break
            if target in visited:
                fail(f"chain {chain} loops at {module['instances'][target]['name']}")
            visited.add(target)
            flops.append(target)
            net = graph.net_of(target, "QN")
            if net is None:
                fail(f"chain {chain}: {module['instances'][target]['name']} has no QN net")

    expected = LEVELS[level]["chains"]
    for chain in expected:
        if chain not in chains:
            fail(f"chain {chain} of {level} not found in the netlist")
    for chain, clock in expected.items():
        roots = defaultdict(int)
        for index in chains[chain]["flops"]:
            roots[graph.clock_root(graph.net_of(index, "CLK"))] += 1
        if set(roots) != {clock}:
            summary = ", ".join(f"{root or 'untraced'} {count}" for root, count in roots.items())
            fail(f"chain {chain} should be clocked by {clock}, found {summary}")
        chains[chain]["clock"] = clock
    extra = sorted(set(chains) - set(expected))
    if extra:
        fail(f"unexpected chains {extra} in {level}")

    on_chain = {index for chain in chains.values() for index in chain["flops"]}
    loose = [instance["name"] for index, instance in enumerate(module["instances"])
             if SCAN_FLOP.match(instance["cell"]) and index not in on_chain]
    if loose:
        fail(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    return chains, outside, problems


# bench
def write_bench(level, module, chains, patterns, out):
    settings = LEVELS[level]
    lines = ["// generated by scripts/scan_shift_sim.py", "`timescale 1ns/10ps", "",
             "module scan_shift_tb;"]
    connections = []
    for port in module["ports"]:
        direction = module["directions"].get(port)
        width = module["widths"].get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"  wire {vector}{port};")
        else:
            lines.append(f"  reg {vector}{port};")
        connections.append(f"    .{port}({port})")
    for name in settings["clocks"] + settings["high"]:
        if module["directions"].get(name) != "input":
            fail(f"{level} has no input {name}")
    lines += ["", f"  {level} dut (", ",\n".join(connections), "  );", ""]

    lines.append("  integer log;")
    for position, clock in enumerate(settings["clocks"]):
        offset = PERIOD_NS / 4 * position
        lines += [
            "  initial begin",
            f"    {clock} = 1'b0;",
            f"    #{offset + PERIOD_NS / 2};",
            f"    forever #{PERIOD_NS / 2} {clock} = ~{clock};",
            "  end",
        ]
    lines += ["", "  initial begin"]
    for port in module["ports"]:
        if module["directions"].get(port) == "input" and port not in settings["clocks"]:
            value = "'1" if port in settings["high"] else "'x"
            lines.append(f"    {port} = {value};")
    lines.append("  end")

    longest = 0
    for chain, info in sorted(chains.items()):
        count = len(patterns[chain])
        longest = max(longest, count)
        clock = info["clock"]
        lines += [
            "",
            f"  reg pattern_{chain} [0:{count - 1}];",
            f"  integer edges_{chain} = 0;",
            f"  initial $readmemb(\"pattern_{chain}.mem\", pattern_{chain});",
            f"  initial #0.1 scan_in[{chain}] = pattern_{chain}[0];",
            f"  always @(posedge {clock}) edges_{chain} = edges_{chain} + 1;",
            f"  always @(negedge {clock}) if (edges_{chain} >= 1 && edges_{chain} <= {count}) begin",
            f"    $fdisplay(log, \"{chain} %0d %b\", edges_{chain}, scan_out[{chain}]);",
            f"    scan_in[{chain}] = edges_{chain} < {count} ? pattern_{chain}[edges_{chain}] : 1'bx;",
            "  end",
        ]
    lines += [
        "",
        "  initial begin",
        "    log = $fopen(\"scan_out.log\", \"w\");",
        f"    #{(longest + 2) * PERIOD_NS + PERIOD_NS};",
        "    $fclose(log);",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    for chain, pattern in patterns.items():
        with open(os.path.join(out, f"pattern_{chain}.mem"), "w") as handle:
            handle.write("// generated by scripts/scan_shift_sim.py\n")
            handle.write("\n".join(str(bit) for bit in pattern) + "\n")
    return path


def check_log(path, chains, patterns):
    samples = defaultdict(dict)
    if not os.path.isfile(path):
        fail("the simulation wrote no scan_out log")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\d+) (\d+) ([01xzXZ])\n?", line)
            if not match:
                fail(f"scan_out log line {number} unparsed: {line.rstrip()}")
            samples[int(match.group(1))][int(match.group(2))] = match.group(3).lower()
    failures = []
    for chain, info in sorted(chains.items()):
        length = len(info["flops"])
        parity = (length + info["inverters"]) % 2
        pattern = patterns[chain]
        for edge in range(length, len(pattern) + 1):
            bit = edge - length
            seen = samples[chain].get(edge)
            if seen is None:
                failures.append(f"FAIL: chain {chain} bit {bit}: no sample after shift {edge}")
                continue
            expected = str(pattern[bit] ^ parity)
            if seen != expected:
                failures.append(f"FAIL: chain {chain} bit {bit}: scan_out[{chain}] is {seen} after shift "
                                f"{edge}, expected {expected}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of one level's gate netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--out", default=None, help="work folder, emptied first (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for the simulation")
    args = parser.parse_args()

    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "scan_shift", args.level))
    started = time.time()
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                fail(f"{tool} not found")
        if not os.path.isfile(args.netlist):
            fail(f"netlist {args.netlist} not found")
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)

        netlist = Netlist(args.netlist)
        if args.level not in netlist.modules:
            fail(f"{args.netlist} has no module {args.level}")
        module = netlist.modules[args.level]
        models, macro_files, directions = build_models(netlist, args.level, out)
        chains, outside, problems = trace_chains(args.level, netlist, directions)
        for line in problems:
            print(line)

        for chain, target in outside:
            print(f"chain {chain}: enters {target}, shifted at that level")
        generator = random.Random(args.seed)
        patterns = {}
        for chain, info in sorted(chains.items()):
            length = len(info["flops"])
            patterns[chain] = [generator.randint(0, 1) for _ in range(2 * length + 20)]
            print(f"chain {chain}: {length} flops, {info['inverters']} inverters between them, "
                  f"clock {info['clock']}, parity {'inverting' if (length + info['inverters']) % 2 else 'true'}")

        bench = write_bench(args.level, module, chains, patterns, out)
        compile_log = os.path.join(out, "iverilog.log")
        with open(compile_log, "w") as handle:
            result = subprocess.run(["iverilog", "-g2012", "-o", os.path.join(out, "sim.vvp"), "-s", "scan_shift_tb",
                                     bench, os.path.abspath(args.netlist), models] + macro_files,
                                    stdout=handle, stderr=subprocess.STDOUT, cwd=out)
        if result.returncode != 0:
            with open(compile_log) as handle:
                print("".join(handle.readlines()[:20]), end="")
            fail(f"Icarus could not compile the netlist (see {compile_log})")
        print(f"compiled in {time.time() - started:.0f} s")

        sim_log = os.path.join(out, "sim.log")
        try:
            with open(sim_log, "w") as handle:
                result = subprocess.run(["vvp", "-n", "sim.vvp"], stdout=handle, stderr=subprocess.STDOUT,
                                        cwd=out, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation timed out after {args.timeout} s")
        with open(sim_log) as handle:
            sim_text = handle.read()
        if result.returncode != 0 or "shift done" not in sim_text:
            print(sim_text[-2000:], end="")
            fail(f"simulation ended with status {result.returncode} before the shift was done")

        failures = check_log(os.path.join(out, "scan_out.log"), chains, patterns)
        elapsed = time.time() - started
        if problems and not failures:
            fail(f"the shift passed but the netlist has {len(problems)} scan link problems ({elapsed:.0f} s)")
        if failures:
            for line in failures[:20]:
                print(line)
            if len(failures) > 20:
                print(f"... {len(failures) - 20} more")
            fail(f"{len(failures)} scan_out mismatches in {args.level} ({elapsed:.0f} s)")
        checked = sum(len(patterns[chain]) - len(info["flops"]) + 1 for chain, info in chains.items())
        print(f"PASS: {args.level} shifts {len(chains)} chains, {checked} bits checked ({elapsed:.0f} s)")
        return 0
    except Failure as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
