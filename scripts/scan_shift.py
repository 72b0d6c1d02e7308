#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: chain trace, bench and verdict."""

import argparse
import json
import os
import re
import sys

# Cells by function, as far as a chain or a clock passes through them
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens_of(text):
    for match in TOKEN.finditer(strip_comments(text)):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        yield word


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise SyntaxError("netlist ends early")
        if expected is not None and word != expected:
            raise SyntaxError(f"expected {expected!r}, found {word!r} at token {self.position}")
        self.position += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def parse(self):
        modules = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def bit_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.bit_range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    module.ranges[name] = span
                    if word != "wire":
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("supply0", "supply1", "tri", "reg"):
                self.skip_to(";")
            else:
                name = self.take()
                if name == "#":
                    raise SyntaxError(f"parameters on instance of {word} are not read")
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else None
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((word, name, pins))

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == "}":
                    return ("concat", parts)
        word = self.take()
        if "'" in word:
            return ("const", word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return ("slice", word, high, low)
            self.take("]")
            return ("bit", word, high)
        return ("net", word)


def constant_bits(word):
    width, value = word.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    count = int(width) if width else 32
    if base == "b":
        text = digits.replace("_", "")
    else:
        text = format(int(digits.replace("_", ""), {"h": 16, "o": 8, "d": 10}[base]), "b")
    text = text.rjust(count, "0")[-count:]
    return [f"1'b{bit}" for bit in text]


def bits_of(module, expression):
    """Bits of an expression, most significant first, as net bit names."""
    kind = expression[0]
    if kind == "concat":
        result = []
        for part in expression[1]:
            result.extend(bits_of(module, part))
        return result
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    span = module.ranges.get(name)
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def port_bits(module, port):
    return bits_of(module, ("net", port))


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.index(module)

    def index(self, module):
        drivers = {}
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                drivers[target] = ("assign", source)
        for cell, name, pins in module.instances:
            child = self.modules.get(cell)
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = bits_of(module, expression)
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    for net, inner in zip(bits, port_bits(child, pin)):
                        drivers[net] = ("child", cell, name, inner)
                elif pin in OUTPUT_PINS and len(bits) == 1:
                    drivers[bits[0]] = ("cell", cell, name, pin, pins)
        return drivers

    def connection(self, module_name, instance, pin_bit):
        """The parent's net bit on a child's port bit."""
        module = self.modules[module_name]
        for cell, name, pins in module.instances:
            if name != instance:
                continue
            child = self.modules[cell]
            port = pin_bit.split("[")[0]
            if port not in pins or pins[port] is None:
                return None
            for net, inner in zip(bits_of(module, pins[port]), port_bits(child, port)):
                if inner == pin_bit:
                    return net
        return None

    def trace_chain(self, output_bit):
        """Walk from a scan output back to its scan input, flop by flop."""
        stack = []
        module = self.top
        net = output_bit
        flops = []
        inversions = 0
        while True:
            if "'" in net:
                return {"broken": f"reaches the constant {net}", "flops": flops}
            entry = self.drivers[module].get(net)
            if entry is None:
                port = net.split("[")[0]
                if self.modules[module].direction.get(port) == "input":
                    if not stack:
                        return {"input": net, "flops": flops, "inversions": inversions}
                    module, instance = stack.pop()
                    parent_net = self.connection(module, instance, net)
                    if parent_net is None:
                        return {"broken": f"port {net} of {instance} is open", "flops": flops}
                    net = parent_net
                    continue
                where = "/".join(name for _, name in stack) or self.top
                return {"broken": f"net {net} in {where} has no driver", "flops": flops}
            if entry[0] == "assign":
                net = entry[1]
            elif entry[0] == "child":
                _, cell, instance, inner = entry
                stack.append((module, instance))
                module = cell
                net = inner
            else:
                _, cell, instance, pin, pins = entry
                if BUFFER.match(cell):
                    net = bits_of(self.modules[module], pins["A"])[0]
                elif INVERTER.match(cell):
                    inversions += 1
                    net = bits_of(self.modules[module], pins["A"])[0]
                elif SCAN_FLOP.match(cell) and pin == "QN":
                    inversions += 1
                    path = [name for _, name in stack] + [instance]
                    flops.append({"path": path, "clock": bits_of(self.modules[module], pins["CLK"])[0],
                                  "module": module})
                    if "SI" not in pins or pins["SI"] is None:
                        return {"broken": f"scan input of {instance} is open", "flops": flops}
                    net = bits_of(self.modules[module], pins["SI"])[0]
                else:
                    return {"broken": f"{cell} {instance} drives the chain", "flops": flops}
            if len(flops) > 200000:
                return {"broken": "loop in the chain", "flops": flops}

    def clock_root(self, path, module, net):
        """Root of a flop's clock through buffers, inverters, clock gates and ports."""
        stack = []
        names = path[:-1]
        current = self.top
        for name in names:
            for cell, instance, _ in self.modules[current].instances:
                if instance == name:
                    stack.append((current, instance))
                    current = cell
                    break
        inversions = 0
        while True:
            entry = self.drivers[module].get(net)
            if entry is None:
                port = net.split("[")[0]
                if self.modules[module].direction.get(port) == "input" and stack:
                    module, instance = stack.pop()
                    net = self.connection(module, instance, net)
                    if net is None:
                        return {"kind": "open"}
                    continue
                if self.modules[module].direction.get(port) == "input":
                    return {"kind": "port", "net": net, "inversions": inversions}
                return {"kind": "open"}
            if entry[0] == "assign":
                net = entry[1]
            elif entry[0] == "child":
                _, cell, instance, inner = entry
                stack.append((module, instance))
                module = cell
                net = inner
            else:
                _, cell, instance, pin, pins = entry
                if BUFFER.match(cell):
                    net = bits_of(self.modules[module], pins["A"])[0]
                elif INVERTER.match(cell):
                    inversions += 1
                    net = bits_of(self.modules[module], pins["A"])[0]
                elif CLOCK_GATE.match(cell):
                    net = bits_of(self.modules[module], pins["CLK"])[0]
                else:
                    return {"kind": "logic", "cell": cell, "instance": instance,
                            "scopes": [name for _, name in stack], "net": net}


def read_design(netlists, top):
    modules = {}
    for path in netlists:
        with open(path) as handle:
            parsed = Parser(handle.read()).parse()
        for name, module in parsed.items():
            if name in modules:
                raise SystemExit(f"scan: module {name} is defined twice")
            modules[name] = module
    if top not in modules:
        raise SystemExit(f"scan: no module {top} in the netlists")
    return modules


def scan_ports(module):
    span = module.ranges.get("scan_out")
    if span is None or "scan_in" not in module.ranges:
        raise SystemExit(f"scan: {module.name} has no scan_in and scan_out")
    return list(range(min(span), max(span) + 1))


# Cell models

def cell_library(kit_folder, used, replaced, output):
    """The kit's models for every threshold flavour that the netlist uses."""
    flavours = sorted({KIT_SUFFIX.search(cell).group(1) for cell in used if KIT_SUFFIX.search(cell)})
    sources = sorted(name for name in os.listdir(kit_folder) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        raise SystemExit(f"scan: no cell models in {kit_folder}")
    defined = set()
    with open(output, "w") as out:
        for flavour in flavours:
            for source in sources:
                with open(os.path.join(kit_folder, source)) as handle:
                    text = handle.read()
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
                # drop the modules that a project model replaces
                for cell in replaced:
                    text = re.sub(rf"`celldefine\s*module {cell}\b.*?endmodule\s*`endcelldefine", "", text, flags=re.S)
                    text = re.sub(rf"\bmodule {cell}\b.*?endmodule", "", text, flags=re.S)
                defined.update(re.findall(r"\bmodule\s+(\w+)", text))
                out.write(text)
                out.write("\n")
        # physical cells without pins
        for cell in sorted(used):
            if cell not in defined and cell not in replaced and (cell.startswith("TAPCELL") or cell.startswith("FILLER")
                                                                 or cell.startswith("DECAP")):
                out.write(f"module {cell} ();\nendmodule\n")
                defined.add(cell)
    missing = sorted(cell for cell in used if cell not in defined and cell not in replaced)
    return missing


# Bench

def write_bench(path, module, chains, shifts, seed):
    """A bench that shifts random bits in and prints what every chain shows."""
    ports = module.ports
    lines = ["module scan_shift_tb;", "", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    for port in ports:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  logic{width} {escape(port)};")
    lines += ["", f"  {module.name} dut (.*);", ""]
    lines[lines.index("  logic clk;")] = "  logic clk = 1'b0;"
    count = max(scan_ports(module)) + 1
    lines += [
        "  int cycle = 0;",
        f"  logic [{count - 1}:0] shifted;",
        f"  logic [{count - 1}:0] clock_before = '0;",
        f"  logic [{count - 1}:0] clock_now;",
        "",
        "  // 100 MHz shift clock",
        "  initial begin",
        "    forever begin",
        "      #5 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "    end",
        "  end",
        "",
        "  bit shifting = 1'b0;",
        "",
        "  initial begin",
    ]
    for port in ports:
        if module.direction.get(port) == "input" and port != "clk":
            lines.append(f"    {escape(port)} = '0;")
    lines += [
        f"    void'($urandom({seed}));",
        "",
        "    // No reset assertion reaches the clock divider, only the release of",
        "    // the AXI4-Lite reset does, and only with test_mode low (interface",
        "    // specification). Release it once so, then hold both resets and",
        "    // raise test_mode through the shift, so that the divider runs freely.",
    ]
    if "axil_rst_n" in ports:
        lines += [
            "    test_mode = 1'b0;",
            "    repeat (8) @(negedge clk);",
            "    axil_rst_n = 1'b1;",
            "    repeat (8) @(negedge clk);",
            "    axil_rst_n = 1'b0;",
        ]
    lines += [
        "    test_mode = 1'b1;",
        "    repeat (4) @(negedge clk);",
        "    #1;",
        "    scan_en = 1'b1;",
        "    shifting = 1'b1;",
        "  end",
        "",
        "  // Each chain takes a new bit right after each edge of its own clock",
        "  always @(negedge clk iff shifting) begin",
        "    cycle = cycle + 1;",
    ]
    for index, chain in chains.items():
        watch = chain.get("watch")
        expression = "1'b1" if watch is None else f"dut.{watch}"
        lines.append(f"    clock_now[{index}] = {expression};")
    lines += [
        "    for (int i = 0; i < $bits(shifted); i++) begin",
        "      shifted[i] = (clock_now[i] === 1'b1) && (clock_before[i] !== 1'b1 || cycle == 1);",
        "    end",
    ]
    for index, chain in chains.items():
        if chain.get("watch") is None:
            lines.append(f"    shifted[{index}] = 1'b1;")
    lines += [
        "    $display(\"SHIFT %0d %b %b %b\", cycle, shifted, scan_in, scan_out);",
        "    for (int i = 0; i < $bits(shifted); i++) begin",
        "      if (shifted[i]) begin",
        "        scan_in[i] = 1'($urandom);",
        "      end",
        "    end",
        "    clock_before = clock_now;",
        f"    if (cycle >= {shifts}) begin",
        "      $display(\"SHIFT END %0d\", cycle);",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def hierarchical(scopes, net):
    parts = [escape(scope) for scope in scopes]
    base = net.split("[")[0]
    index = net[len(base):]
    parts.append(escape(base) + index)
    return ".".join(parts)


# Commands

def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    modules = read_design(arguments.netlist, arguments.top)
    design = Design(modules, arguments.top)
    top = modules[arguments.top]
    chains = {}
    for index in scan_ports(top):
        result = design.trace_chain(f"scan_out[{index}]")
        chain = {"length": len(result["flops"])}
        if "broken" in result:
            chain["broken"] = result["broken"]
            chain["watch"] = None
        else:
            if result["input"] != f"scan_in[{index}]":
                chain["broken"] = f"starts at {result['input']}"
            chain["inversions"] = result["inversions"]
            first = result["flops"][-1]
            root = design.clock_root(first["path"], first["module"], first["clock"])
            if root["kind"] == "port" and root["net"] == "clk":
                chain["clock"] = "clk"
                chain["watch"] = None
            elif root["kind"] == "logic":
                chain["clock"] = f"{root['cell']} {root['instance']}"
                scopes = first["path"][:-1]
                chain["watch"] = hierarchical(scopes, first["clock"])
            else:
                chain["clock"] = "none"
                chain["broken"] = chain.get("broken", "clock has no root")
                chain["watch"] = None
        chains[index] = chain
        if "broken" in chain:
            state = f"broken, {chain['broken']}"
        else:
            state = f"{chain['length']} flops, {chain['inversions']} inversions, clock {chain['clock']}"
        print(f"scan: chain {index}: {state}")

    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                used.add(cell)
    replaced = set()
    macro_files = []
    for path in arguments.model:
        with open(path) as handle:
            names = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
        if names & used:
            replaced |= names
            macro_files.append(os.path.abspath(path))
    library = os.path.join(arguments.out, "cells.v")
    missing = cell_library(arguments.cells, used, replaced, library)
    if missing:
        raise SystemExit(f"scan: no model for {', '.join(missing)}")

    longest = 0
    for chain in chains.values():
        period = 1 if chain.get("watch") is None else 2
        length = chain["length"] if "broken" not in chain else max(c["length"] for c in chains.values())
        longest = max(longest, period * (length + arguments.extra))
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    write_bench(bench, top, chains, longest + 4, arguments.seed)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in macro_files + [os.path.abspath(library)] + [os.path.abspath(p) for p in arguments.netlist] + [
                os.path.abspath(bench)]:
            handle.write(path + "\n")
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({str(k): v for k, v in chains.items()}, handle, indent=1)


def judge(arguments):
    with open(arguments.chains or os.path.join(arguments.out, "chains.json")) as handle:
        chains = {int(k): v for k, v in json.load(handle).items()}
    samples = {index: [] for index in chains}
    cycles = {index: [] for index in chains}
    ended = False
    with open(arguments.log) as handle:
        for line in handle:
            if line.startswith("SHIFT END"):
                ended = True
                continue
            if not line.startswith("SHIFT "):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"scan: unreadable line: {line.strip()}")
            cycle = int(fields[1])
            shifted, driven, seen = (field[::-1] for field in fields[2:5])
            for index in chains:
                if shifted[index] == "1":
                    samples[index].append((driven[index], seen[index]))
                    cycles[index].append(cycle)
    if not ended:
        print("scan: FAIL: the simulation did not reach its end")
        return 1
    failures = 0
    for index, chain in sorted(chains.items()):
        verdict = check_chain(index, chain, samples[index], cycles[index], arguments.extra)
        if verdict:
            failures += 1
            print(f"scan: chain {index}: FAIL: {verdict}")
    if failures:
        print(f"scan: FAIL: {failures} of {len(chains)} chains")
        return 1
    print(f"scan: PASS: {len(chains)} chains shifted")
    return 0


def check_chain(index, chain, samples, cycles, extra):
    # A bit goes in before shift n and shows at scan_out after shift n + length - 1
    if chain.get("watch") is not None:
        gaps = {b - a for a, b in zip(cycles[1:], cycles[2:])}
        if gaps != {2}:
            return f"its clock ({chain['clock']}) does not rise every second clk cycle in shift mode: gaps {sorted(gaps)[:6]}"
    driven = [bit for bit, _ in samples]
    seen = [bit for _, bit in samples]
    measured = measure(driven, seen)
    if "broken" in chain:
        found = f"the pattern came out after {measured[0]} shifts" if measured else "the pattern never came out"
        return f"{chain['broken']}; {found}"
    length = chain["length"]
    invert = chain["inversions"] % 2
    checked = 0
    for n in range(length - 1, len(samples)):
        expected = driven[n - length + 1]
        if expected not in "01":
            return f"bit {n - length + 1} was driven as {expected}"
        want = str(int(expected) ^ invert)
        if seen[n] != want:
            found = f"came out after {measured[0]} shifts, inverted {measured[1]}" if measured else "never came out"
            return (f"after shift {n + 1} scan_out is {seen[n]}, expected {want} for a chain of {length} flops "
                    f"with {chain['inversions']} inversions; the pattern {found}")
        checked += 1
    if checked < extra:
        return f"only {checked} bits came out"
    return None


def measure(driven, seen):
    """Shifts after which the driven pattern shows at scan_out, if it does."""
    known = [i for i, bit in enumerate(seen) if bit in "01"]
    if not known:
        return None
    first = known[0]
    for lag in range(0, first + 1):
        for invert in (0, 1):
            window = range(first, len(seen))
            if all(seen[n] == str(int(driven[n - lag]) ^ invert) for n in window if driven[n - lag] in "01"):
                return lag + 1, bool(invert)
    return None


def cut(arguments):
    """A copy of a netlist with one link of one chain opened."""
    modules = read_design([arguments.netlist], arguments.top)
    design = Design(modules, arguments.top)
    result = design.trace_chain(f"scan_out[{arguments.chain}]")
    flops = result["flops"]
    if len(flops) <= arguments.position:
        raise SystemExit(f"scan: chain {arguments.chain} has only {len(flops)} flops")
    # flops are listed from scan_out backwards
    victim = flops[len(flops) - 1 - arguments.position]["path"][-1]
    with open(arguments.netlist) as handle:
        text = handle.read()
    name = escape(victim)
    start = text.index(f" {name} (") if f" {name} (" in text else text.index(f" {name}(")
    end = text.index(";", start)
    block = re.sub(r"\.SI\([^)]*\)", ".SI(scan_link_opened)", text[start:end])
    header = text.index(";", text.index(f"module {arguments.top}"))
    text = text[:header + 1] + "\n wire scan_link_opened;" + text[header + 1:start] + block + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"scan: chain {arguments.chain} opened at the scan input of {victim}, flop {arguments.position + 1} from scan_in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--netlist", action="append", required=True, help="the top's netlist first")
    step.add_argument("--top", required=True)
    step.add_argument("--cells", required=True, help="folder of the kit's cell models")
    step.add_argument("--model", action="append", default=[], help="macro and cell models of the project")
    step.add_argument("--out", required=True)
    step.add_argument("--extra", type=int, default=256, help="bits checked beyond each chain's length")
    step.add_argument("--seed", type=int, default=1)
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--extra", type=int, default=256)
    step.add_argument("--chains", help="the chains as traced in another netlist")
    step = commands.add_parser("cut")
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--chain", type=int, required=True)
    step.add_argument("--position", type=int, required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    elif arguments.command == "judge":
        sys.exit(judge(arguments))
    else:
        cut(arguments)


if __name__ == "__main__":
    main()
