#!/usr/bin/env python3
# ============================================================
# scan_shift.py  Scan chain trace and shift simulation
# ============================================================
"""Traces every scan chain of a flat netlist and shifts a pattern through it."""

import argparse
import fnmatch
import glob
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

THREADS = 4
SHIFT_PERIOD_NS = 10
VT_SUFFIXES = ("R", "L", "SL")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATES = re.compile(r"^ICG")
EXTRA_CYCLES = 128


class CheckError(Exception):
    pass


# ------------------------------------------------------------
# Verilog netlist reader
# ------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise CheckError(f"unexpected character {match.group()!r} in netlist")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, token_list, source):
        self.tokens = token_list
        self.position = 0
        self.source = source

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.source}: unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.source}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                found.append(self.module())
            else:
                raise CheckError(f"{self.source}: text outside a module: {value!r}")
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout", "wire"):
                    raise CheckError(f"{self.source}: ANSI port lists are not read ({module.name})")
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                self.instance(module, value)
            else:
                raise CheckError(f"{self.source}: unexpected {value!r} in module {module.name}")

    def declaration(self, module, keyword):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if keyword != "wire":
                module.directions[name] = keyword
            if bounds is not None:
                module.ranges[name] = bounds
            kind, value = self.take()
            if value == ";":
                return
            if value != ",":
                raise CheckError(f"{self.source}: unexpected {value!r} in declaration of {name}")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise CheckError(f"{self.source}: parameters on instance of {master} are not read")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self):
        kind, value = self.take()
        if value == "{":
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            return ("const", value)
        if kind in ("name", "escaped"):
            if self.peek()[1] == "[":
                self.take("[")
                msb = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = int(self.take()[1])
                    self.take("]")
                    return ("range", value, msb, lsb)
                self.take("]")
                return ("bit", value, msb)
            return ("net", value)
        raise CheckError(f"{self.source}: unexpected {value!r} in an expression")


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", text)
    if not match:
        value, width, base = int(text), 32, "d"
        digits = None
    else:
        width = int(match.group(1) or 32)
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
    if digits is not None and any(c in "xz?" for c in digits):
        return ["x"] * width
    if digits is not None:
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [str((value >> i) & 1) for i in reversed(range(width))]


def bit_names(module, expression):
    """Bits of an expression, most significant first, as local bit names or constants."""
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(bit_names(module, part))
        return bits
    if kind == "const":
        return [("const", bit) for bit in constant_bits(expression[1])]
    if kind == "bit":
        return [("net", f"{expression[1]}[{expression[2]}]")]
    if kind == "range":
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [("net", f"{name}[{i}]") for i in range(msb, lsb + step, step)]
    name = expression[1]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [("net", f"{name}[{i}]") for i in range(msb, lsb + step, step)]
    return [("net", name)]


def port_bits(module, port):
    return [bit for kind, bit in bit_names(module, ("net", port))]


# ------------------------------------------------------------
# Cell library
# ------------------------------------------------------------
def kit_liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in VT_SUFFIXES:
        for group in ("SEQ", "INVBUF", "AO", "OA", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_*.lib*")))
            found = [path for path in found if not path.endswith("250407.lib.gz")]
            if not found:
                raise CheckError(f"no {group} {VT_NAMES[vt]} Liberty in {folder}")
            files.append(found[0])
    return files


def write_cell_models(out, masters):
    """Writes functional models of the kit's cells from Liberty, and of the cells Liberty leaves out."""
    models = os.path.join(out, "cells_liberty.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in kit_liberty_files())
    run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], os.path.join(out, "cells_liberty.log"))

    # Clock gates latch the enable while the clock is low; physical cells are empty
    extra = os.path.join(out, "cells_extra.v")
    with open(extra, "w") as handle:
        for master in sorted(masters):
            if CLOCK_GATES.match(master):
                handle.write(f"module {master} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n"
                             "  logic enable_latched;\n"
                             "  always_latch if (!CLK) enable_latched = ENA | SE;\n"
                             "  assign GCLK = CLK & enable_latched;\n"
                             "endmodule\n")
            elif PHYSICAL_CELLS.match(master):
                handle.write(f"module {master} ();\nendmodule\n")
    return models, extra


def output_function(body, output_pin, values):
    """Value of a combinational cell model's output for the given input values, or None."""
    assigns = dict(re.findall(r"^\s*assign (\w+) = ([^;]+);", body, re.M))

    def evaluate(name, depth):
        if name in values:
            return values[name]
        if name not in assigns or depth > 50:
            return None
        text = assigns[name]
        result = {}
        for operand in set(re.findall(r"\w+", text)):
            result[operand] = evaluate(operand, depth + 1)
            if result[operand] is None:
                return None
        expression = re.sub(r"~\s*(\w+)", r"(1 ^ \1)", text)
        if "~" in expression:
            return None
        try:
            return eval(expression, {"__builtins__": {}}, result) & 1
        except SyntaxError:
            return None

    return evaluate(output_pin, 0)


def read_cell_kinds(models, extra):
    """Pin directions of each cell, and how the chain passes through it."""
    cells = {}
    for path in (models, extra):
        text = open(path).read()
        for match in re.finditer(r"^module (\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            directions = {}
            for direction, pin in re.findall(r"^\s*(input|output)\s+(?:logic\s+)?(\w+);", body, re.M):
                directions[pin] = direction
            for direction, pin in re.findall(r"(input|output) logic (\w+)", match.group(2)):
                directions[pin] = direction
            inputs = [pin for pin, d in directions.items() if d == "input"]
            outputs = [pin for pin, d in directions.items() if d == "output"]
            kind = "logic"
            if "SI" in directions and "SE" in directions and "posedge" in body:
                kind = "scan_flop"
            elif "CLK" in directions and re.search(r"always @\((pos|neg)edge", body):
                kind = "flop"
            elif len(inputs) == 1 and len(outputs) == 1 and "always" not in body:
                values = [output_function(body, outputs[0], {inputs[0]: value}) for value in (0, 1)]
                if values == [0, 1]:
                    kind = "buffer"
                elif values == [1, 0]:
                    kind = "inverter"
            elif set(directions) == {"CLK", "D", "Q"} and "always @*" in body:
                kind = "latch"
            cells[name] = {"directions": directions, "kind": kind, "body": body}
    return cells


# ------------------------------------------------------------
# Flat connectivity
# ------------------------------------------------------------
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = self.parent.setdefault(bit, bit)
        while self.parent[root] != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top, cells):
    """Flat cells with their pins on global net names."""
    nets = Nets()
    flat_cells = []

    def global_bit(path, bit):
        kind, name = bit
        if kind == "const":
            return f"1'b{name}"
        return f"{path}{name}"

    def walk(module, path):
        for left, right in module.assigns:
            left_bits = bit_names(module, left)
            right_bits = bit_names(module, right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for first, second in zip(left_bits, right_bits):
                nets.join(global_bit(path, first), global_bit(path, second))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_path = f"{path}{name}/"
                for port, expression in pins.items():
                    if expression is None:
                        continue
                    if port not in child.directions:
                        raise CheckError(f"{master} has no port {port} (instance {path}{name})")
                    inner = port_bits(child, port)
                    outer = bit_names(module, expression)
                    if len(inner) != len(outer):
                        raise CheckError(f"{path}{name}.{port}: {len(outer)} bits on a {len(inner)}-bit port")
                    for first, second in zip(inner, outer):
                        nets.join(f"{child_path}{first}", global_bit(path, second))
                walk(child, child_path)
            else:
                connections = {}
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    bits = bit_names(module, expression)
                    if len(bits) == 1:
                        connections[pin] = global_bit(path, bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = global_bit(path, bit)
                flat_cells.append((f"{path}{name}", master, connections))

    walk(modules[top], "")
    return nets, flat_cells


# ------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------
SPARE_FLOPS = "spare_*"
SPARE_TIES = "spare_*_TIELOx1*"

def trace_chains(modules, top, cells, nets, flat_cells, exceptions):
    module = modules[top]
    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        raise CheckError(f"{top} has no scan_in or scan_out port")
    chain_count = len(scan_in)
    if len(scan_out) != chain_count:
        raise CheckError(f"{top} has {chain_count} scan inputs and {len(scan_out)} scan outputs")

    # Loads and drivers of every net
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for index, (name, master, connections) in enumerate(flat_cells):
        if master not in cells:
            raise CheckError(f"no model of cell {master} ({name})")
        directions = cells[master]["directions"]
        for pin, bit in connections.items():
            net = nets.find(bit)
            if directions.get(pin) == "output":
                drivers[net].append((index, pin))
            else:
                loads[net].append((index, pin))

    def bit_index(bit):
        match = re.search(r"\[(\d+)\]$", bit)
        return int(match.group(1)) if match else 0

    out_ports = {}
    for bit in scan_out:
        out_ports.setdefault(nets.find(bit), []).append(bit_index(bit))
    in_bits = {bit_index(bit): bit for bit in scan_in}

    def cell_output(index):
        name, master, connections = flat_cells[index]
        outputs = [pin for pin, d in cells[master]["directions"].items() if d == "output"]
        return outputs[0], connections.get(outputs[0])

    # Nets of the scan_en tree, with the inversions from the port
    scan_enable = nets.find(port_bits(module, "scan_en")[0]) if "scan_en" in module.directions else None
    enable_tree = {}
    pending = [(scan_enable, 0)] if scan_enable is not None else []
    while pending:
        net, parity = pending.pop()
        if net in enable_tree:
            continue
        enable_tree[net] = parity
        for index, pin in loads[net]:
            kind = cells[flat_cells[index][1]]["kind"]
            if kind in ("buffer", "inverter"):
                output_bit = cell_output(index)[1]
                if output_bit is not None:
                    pending.append((nets.find(output_bit), parity ^ (kind == "inverter")))

    # A scan mux is a gate with a select from the scan_en tree that passes the
    # chain's pin whatever its other inputs while scan_en is 1, and whose
    # output reaches the D pin of exactly one flop through buffers
    def scan_mux_flop(index, pin):
        name, master, connections = flat_cells[index]
        cell = cells[master]
        inputs = [p for p, d in cell["directions"].items() if d == "input"]
        outputs = [p for p, d in cell["directions"].items() if d == "output"]
        selects = {p: 1 ^ enable_tree[nets.find(connections[p])] for p in inputs
                   if p != pin and p in connections and nets.find(connections[p]) in enable_tree}
        others = [p for p in inputs if p != pin and p not in selects]
        if not selects or len(outputs) != 1 or outputs[0] not in connections or len(others) > 4:
            return None
        passed = set()
        for value in (0, 1):
            for combination in range(1 << len(others)):
                values = dict(selects)
                values[pin] = value
                values.update({p: (combination >> i) & 1 for i, p in enumerate(others)})
                result = output_function(cell["body"], outputs[0], values)
                if result is None:
                    return None
                passed.add(result ^ value)
        if len(passed) != 1:
            return None
        targets = []
        frontier = [nets.find(connections[outputs[0]])]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_pin in loads[net]:
                kind = cells[flat_cells[load][1]]["kind"]
                if kind == "flop" and load_pin == "D":
                    targets.append(load)
                elif kind == "buffer":
                    frontier.append(nets.find(cell_output(load)[1]))
        return (targets[0], passed.pop()) if len(targets) == 1 else None

    # Forward through buffers, inverters, lockup latches and scan muxes to the next scan input or scan output
    def next_stops(net, parity):
        stops = []
        frontier = [(net, parity)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in out_ports.get(net, []):
                stops.append(("port", port, parity))
            for index, pin in loads[net]:
                kind = cells[flat_cells[index][1]]["kind"]
                if kind == "scan_flop" and pin == "SI":
                    stops.append(("flop", index, parity))
                elif kind in ("buffer", "inverter") or (kind == "latch" and pin == "D"):
                    output_pin, output_bit = cell_output(index)
                    if output_bit is not None:
                        frontier.append((nets.find(output_bit), parity ^ (kind == "inverter")))
                elif kind == "logic" and net not in enable_tree:
                    target = scan_mux_flop(index, pin)
                    if target is not None:
                        stops.append(("flop", target[0], parity ^ target[1]))
        return stops

    # Back from an SE pin through buffers to scan_en

    def enable_reaches_port(net):
        parity = 0
        for _ in range(200):
            if net == scan_enable:
                return parity == 0
            found = drivers.get(net, [])
            if len(found) != 1:
                return False
            index, pin = found[0]
            name, master, connections = flat_cells[index]
            kind = cells[master]["kind"]
            if kind not in ("buffer", "inverter"):
                return False
            input_pin = [p for p, d in cells[master]["directions"].items() if d == "input"][0]
            parity ^= kind == "inverter"
            net = nets.find(connections[input_pin])
        return False

    chains = []
    problems = []
    chained = set()
    for chain in range(chain_count):
        flops = []
        unenabled = []
        parity = 0
        net = nets.find(in_bits[chain])
        while True:
            stops = next_stops(net, parity)
            flop_stops = [stop for stop in stops if stop[0] == "flop"]
            port_stops = [stop for stop in stops if stop[0] == "port"]
            last = flat_cells[flops[-1]][0] if flops else f"scan_in[{chain}]"
            if len(flop_stops) > 1:
                names = ", ".join(flat_cells[stop[1]][0] for stop in flop_stops[:3])
                problems.append(f"chain {chain}: forks after {last} into {names}")
                break
            if flop_stops and port_stops:
                problems.append(f"chain {chain}: {last} drives scan_out[{port_stops[0][1]}] and the next SI")
                break
            if flop_stops:
                _, index, parity = flop_stops[0]
                if index in chained:
                    problems.append(f"chain {chain}: {flat_cells[index][0]} is reached twice")
                    break
                chained.add(index)
                flops.append(index)
                name, master, connections = flat_cells[index]
                if cells[master]["kind"] == "scan_flop" and (
                        "SE" not in connections or not enable_reaches_port(nets.find(connections["SE"]))):
                    unenabled.append(name)
                output_pin = "QN" if "QN" in connections else "Q"
                if output_pin not in connections:
                    problems.append(f"chain {chain}: {name} has no output connected")
                    break
                parity ^= output_pin == "QN"
                net = nets.find(connections[output_pin])
                continue
            if port_stops:
                port = port_stops[0][1]
                if port != chain:
                    problems.append(f"chain {chain}: ends on scan_out[{port}] after {len(flops)} flops")
                    break
                chains.append({"index": chain, "flops": flops, "inverted": parity})
                break
            problems.append(f"chain {chain}: stops at {last} after {len(flops)} flops, no SI or scan_out follows")
            break
        if unenabled:
            problems.append(f"chain {chain}: {len(unenabled)} flops have SE not driven from scan_en, "
                            f"first {unenabled[0]}")

    # Every flop is on a chain, but for the exceptions of scan_exclude
    def excepted(index):
        local = flat_cells[index][0].rsplit("/", 1)[-1]
        return any(fnmatch.fnmatchcase(local, pattern) for pattern in exceptions)

    # An unused spare flip-flop has D, SI and SE all on its cluster's tie
    # cell. With a constant D it tests nothing, so it stays off the chains.
    # A spare that a change has wired is held to the chains like any flop.
    def unused_spare(index):
        name, _, connections = flat_cells[index]
        if not fnmatch.fnmatchcase(name.rsplit("/", 1)[-1], SPARE_FLOPS):
            return False
        for pin in ("D", "SI", "SE"):
            bit = connections.get(pin)
            sources = drivers.get(nets.find(bit), []) if bit is not None else []
            if len(sources) != 1:
                return False
            source = flat_cells[sources[0][0]][0].rsplit("/", 1)[-1]
            if not fnmatch.fnmatchcase(source, SPARE_TIES):
                return False
        return True

    flops = [index for index, (_, master, _) in enumerate(flat_cells) if cells[master]["kind"] in ("scan_flop", "flop")]
    spares = {index for index in flops if index not in chained and unused_spare(index)}
    unchained = [flat_cells[index][0] for index in flops
                 if index not in chained and index not in spares and not excepted(index)]
    if unchained:
        problems.append(f"{len(unchained)} flops on no chain, first {unchained[0]}")
    scanned_exceptions = [flat_cells[index][0] for index in chained if excepted(index)]
    if scanned_exceptions:
        problems.append(f"{len(scanned_exceptions)} flops of scan_exclude on a chain, first {scanned_exceptions[0]}")
    counts = {"flops": len(flops), "chained": len(chained), "spares": len(spares),
              "excepted": sum(1 for index in flops if index not in chained and excepted(index))}
    return chains, problems, counts, chain_count


# ------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------
def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed ({log}):\n  " + "\n  ".join(tail))


def design_ports(design_path):
    design = json.load(open(design_path))
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for reset in [design.get("reset")] + list(design.get("more_resets") or []):
        if reset:
            resets[reset["port"]] = 1 if reset["active"] == "low" else 0
    return clocks, resets


def write_harness(path, module, top, chains, chain_count, clocks, resets):
    lengths = [0] * chain_count
    inverted = [0] * chain_count
    for chain in chains:
        lengths[chain["index"]] = len(chain["flops"])
        inverted[chain["index"]] = chain["inverted"]
    cycles = max(lengths) + EXTRA_CYCLES

    # A flush of eight zeros and eight ones, then a random pattern for each chain
    generator = random.Random(1)
    patterns = []
    for chain in range(chain_count):
        bits = [0] * 8 + [1] * 8 + [generator.randint(0, 1) for _ in range(cycles - 16)]
        patterns.append("".join(str(bit) for bit in reversed(bits)))

    connections = []
    for port in module.ports:
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port in resets:
            connections.append(f".{port}(1'b{resets[port]})")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif module.directions[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")

    lines = [
        "// Generated by scripts/scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_harness;",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(n) for n in inverted) + "};",
        "  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{"
        + ", ".join(f"{cycles}'b{pattern}" for pattern in patterns) + "};",
        "  logic clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire  [CHAINS-1:0] scan_out;",
        "  int mismatches [CHAINS];",
        "  int first_miss [CHAINS];",
        f"  {top} dut (" + ",\n    ".join(connections) + ");",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      mismatches[chain] = 0;",
        "      first_miss[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++)",
        "        scan_in[chain] = PATTERN[chain][cycle];",
        f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b1;",
        f"      #{SHIFT_PERIOD_NS / 2 - 1};",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1 && LENGTH[chain] > 0 &&",
        "            scan_out[chain] !== (PATTERN[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain])) begin",
        "          if (mismatches[chain] == 0)",
        "            first_miss[chain] = cycle;",
        "          mismatches[chain]++;",
        "        end",
        "      end",
        "      #1 clk = 1'b0;",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++)",
        "      $display(\"CHAIN %0d LENGTH %0d CHECKED %0d MISMATCHES %0d FIRST %0d\", chain, LENGTH[chain],",
        "               CYCLES - LENGTH[chain] + 1, mismatches[chain], first_miss[chain]);",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def simulate(out, netlists, models, macro_models, harness):
    folder = os.path.join(out, "verilator")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS),
               "--top-module", "scan_shift_harness", "--Mdir", folder, "-o", "scan_shift_harness",
               *models, *macro_models, *netlists, harness]
    run(command, os.path.join(out, "verilator_build.log"))
    log = os.path.join(out, "shift.log")
    run([os.path.join(folder, "scan_shift_harness")], log)
    results = {}
    for line in open(log):
        match = re.match(r"CHAIN (\d+) LENGTH (\d+) CHECKED (-?\d+) MISMATCHES (\d+) FIRST (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if "SHIFT DONE" not in open(log).read():
        raise CheckError(f"the shift run did not finish ({log})")
    return results


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------
def scan_exceptions(flow):
    """Patterns of scan_exclude over every level's settings: the flops the flow leaves off the chains."""
    paths = sorted(glob.glob(os.path.join(flow, "settings_*.tcl")))
    if not paths:
        raise CheckError(f"no settings in {flow}")
    patterns = []
    for path in paths:
        for value in re.findall(r"^\s*set\s+scan_exclude\s+\{([^}]*)\}", open(path).read(), re.M):
            patterns.extend(value.split())
    return patterns


def find_design(top):
    for path in ["design.json"] + sorted(glob.glob("designs/*.json")):
        if os.path.exists(path) and json.load(open(path)).get("top") == top:
            return path
    raise CheckError(f"no design description with top {top}")


def main():
    parser = argparse.ArgumentParser(description="Traces and shifts every scan chain of a flat netlist.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", help="top module; default the module no other instantiates")
    parser.add_argument("--design", help="design description giving the clocks and resets")
    parser.add_argument("--out", help="folder of the generated harness and logs")
    parser.add_argument("--flow", help="folder of the flow's settings, which give scan_exclude; default flow")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    arguments = parser.parse_args()
    arguments.netlists = [os.path.abspath(path) for path in arguments.netlists]
    for name in ("design", "out", "flow"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    try:
        modules = {}
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise CheckError(f"cannot read {path}")
            for module in Parser(tokens(open(path).read()), path).modules():
                modules[module.name] = module
        instantiated = {master for module in modules.values() for master, _, _ in module.instances}
        top = arguments.top or next((name for name in modules if name not in instantiated), None)
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        design = arguments.design or find_design(top)
        clocks, resets = design_ports(design)

        out = arguments.out or os.path.join("build", "scan_shift", top)
        os.makedirs(out, exist_ok=True)
        masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
        models, extra = write_cell_models(out, masters)
        cells = read_cell_kinds(models, extra)

        macro_models = sorted(glob.glob("rtl/macros/*.v"))
        for path in macro_models:
            for name in re.findall(r"^module\s+(\w+)", open(path).read(), re.M):
                cells[name] = {"directions": {}, "kind": "macro"}

        exceptions = scan_exceptions(arguments.flow or "flow")
        nets, flat_cells = flatten(modules, top, cells)
        chains, problems, counts, chain_count = trace_chains(modules, top, cells, nets, flat_cells, exceptions)
        print(f"{top}: {len(flat_cells)} cells, {counts['flops']} flops, {chain_count} chains")
        print(f"{counts['chained']} flops on chains, {counts['flops'] - counts['chained']} off chains, "
              f"{counts['excepted']} of them under scan_exclude {{{' '.join(exceptions)}}}, "
              f"{counts['spares']} unused spares ({SPARE_FLOPS} with D, SI and SE on {SPARE_TIES}, "
              f"which test nothing)")
        for chain in chains:
            print(f"chain {chain['index']:2d}: {len(chain['flops']):5d} flops, "
                  f"{'inverted' if chain['inverted'] else 'not inverted'} at scan_out")
        if problems:
            for problem in problems:
                print(f"FAIL {problem}")
            print("scan_shift: FAIL")
            return 1
        if arguments.trace_only:
            print("scan_shift: chains traced, shift not run")
            return 1

        harness = os.path.join(out, "scan_shift_harness.sv")
        cycles = write_harness(harness, modules[top], top, chains, chain_count, clocks, resets)
        results = simulate(out, arguments.netlists, [models, extra], macro_models, harness)
        failed = False
        for chain in range(chain_count):
            if chain not in results:
                print(f"FAIL chain {chain}: no result from the shift run")
                failed = True
                continue
            length, checked, mismatches, first = results[chain]
            if mismatches or checked <= 0:
                print(f"FAIL chain {chain}: {mismatches} of {checked} bits wrong at scan_out, first at cycle {first}")
                failed = True
            else:
                print(f"chain {chain:2d}: {checked} bits shifted through and matched")
        print(f"scan_shift: {'FAIL' if failed else 'pass'} ({cycles} shift cycles, {os.path.relpath(out)})")
        return 1 if failed else 0
    except CheckError as error:
        print(f"FAIL {error}")
        print("scan_shift: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
