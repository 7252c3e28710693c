#!/usr/bin/env python3
# ============================================================
# power_breakdown.py  Sign-off power of a level, grouped
# ============================================================
"""Groups the power of a level's sign-off run for power recovery."""

import argparse
import glob
import gzip
import json
import math
import os
import re
import sys
import textwrap

KIT_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
STANDARD_LIBERTY = "asap7sc7p5t_*_*VT_TT_nldm_*.lib*"
MACRO_LIBERTY = ["fakeram_256x128.lib", "fakeram_256x64.lib", "fakeregfile_64x64.lib"]

# fixed SRAM estimate per instance, mW
SRAM_ESTIMATE_MW = {"fakeram_256x128": 3.0, "fakeram_256x64": 2.0, "fakeregfile_64x64": 1.5}

# enable of each macro clock pin
MACRO_ENABLES = {
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeregfile_64x64": {"rclk": "ren_in", "wclk": "wen_in"},
}

COMPONENTS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# ------------------------------------------------------------
# Groups, first match wins
# ------------------------------------------------------------
# Matched on the instance name, the master or the net that the cell drives.
GROUP_RULES = [
    ("taps and fill",      "master", r"^(TAPCELL|FILLER|DECAP)"),
    ("spare cells",        "name",   r"^spare_"),
    ("clock tree buffers", "name",   r"^(clkbuf_|clkload|memory_clock_buffer|memory_gate_buffer|clock_balance_buffer)"),
    ("clock gates",        "master", r"^ICG"),
    ("flip-flops",         "master", r"^(DFF|SDF|DHL|DLL)"),
    ("macros",             "master", r"^fake(ram|regfile)_"),
    ("partitions",         "master", r"^genet_(slice|setup)$"),
    ("hold buffers",       "name",   r"^hold\d+$"),
    ("repair buffers",     "name",   r"^(rebuffer|load_slew|split|remap|fanout|wire|max_length)\d+$"),
    ("port buffers",       "name",   r"^(input|output|port_buffer)\d+$"),
    ("tie cells",          "master", r"^TIE(HI|LO)x"),
    ("clock tree buffers", "net",    r"^(clknet_|memory_clock\d)"),
    ("combinational",      "name",   r"^_\d+_$|__scan_mux$|^scan_mux_"),
]
GROUP_RULES = [(group, kind, re.compile(pattern)) for group, kind, pattern in GROUP_RULES]

GROUP_ORDER = ["macros", "partitions", "clock tree buffers", "clock gates", "flip-flops", "combinational",
               "hold buffers", "repair buffers", "port buffers", "tie cells", "spare cells", "taps and fill", "other"]

LOW_ACTIVITY = 0.05


class BreakdownError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def paragraph(text):
    return textwrap.wrap(text, width=100) + [""]


def table(headers, rows, lead=1):
    """Aligned text table: the first `lead` columns left, the rest right."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [headers] + rows) for index in range(len(headers))]
    lines = []
    for number, row in enumerate([headers] + rows):
        cells = [cell.ljust(width) if index < lead else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^{]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
LIBERTY_NUMBER = re.compile(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?")


def energy_unit(text, path):
    """Internal power tables are in capacitive_load_unit times voltage_unit squared."""
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(m?V)\"?", text)
    if not load or not volt:
        raise BreakdownError(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(load.group(2).lower())
    if farads is None:
        raise BreakdownError(f"{path}: capacitive_load_unit {load.group(2)} not known")
    volts = float(volt.group(1)) * (1e-3 if volt.group(2) == "mV" else 1.0)
    return float(load.group(1)) * farads * volts * volts


def middle_value(text):
    numbers = [float(number) for number in LIBERTY_NUMBER.findall(" ".join(re.findall(r"\"([^\"]*)\"", text)))]
    return numbers[len(numbers) // 2] if numbers else 0.0


def parse_cell(chunk, unit, path):
    """Pin directions, whether the cell stores state, and the clock pins' energy per transition (J)."""
    cell = {"pins": {}, "clocks": {}, "sequential": False}
    stack = []
    clock_pins = set()
    powers = {}
    values = None
    for line in chunk.splitlines():
        if values is not None:
            values += " " + line
            if ")" in line:
                stack[-2][2][stack[-1][0]] = middle_value(values)
                values = None
            continue
        opened, closed = line.count("{"), line.count("}")
        if opened:
            group = LIBERTY_GROUP.match(line)
            if not group or opened > 1:
                raise BreakdownError(f"{path}: Liberty group not read: {line.strip()[:80]!r}")
            kind, name = group.group(1), group.group(2).strip().strip('"')
            parent = stack[-1][0] if stack else None
            data = {}
            if kind in ("pin", "bus") and parent in ("cell", "bus"):
                data = {"pin": name}
                cell["pins"].setdefault(name, None)
            elif kind in ("ff", "latch", "ff_bank", "latch_bank") and parent == "cell":
                cell["sequential"] = True
            elif kind == "internal_power" and parent in ("pin", "bus") and "pin" in stack[-1][2]:
                data = {"pg": "VDD", "rise_power": 0.0, "fall_power": 0.0}
                powers.setdefault(stack[-1][2]["pin"], []).append(data)
            stack.append((kind, name, data))
            if closed:
                stack.pop()
            continue
        if closed:
            for _ in range(closed):
                stack.pop()
                if not stack:
                    break
            if not stack:
                break
            continue
        if not stack:
            continue
        kind, name, data = stack[-1]
        attribute = LIBERTY_ATTRIBUTE.match(line)
        if attribute and "pin" in data:
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "direction":
                cell["pins"][data["pin"]] = value
            elif key == "clock" and value == "true":
                clock_pins.add(data["pin"])
        elif attribute and kind == "internal_power" and attribute.group(1) == "related_pg_pin":
            data["pg"] = attribute.group(2).strip()
        elif kind in ("rise_power", "fall_power") and re.match(r"^\s*values\s*\(", line):
            values = line
            if ")" in line:
                stack[-2][2][kind] = middle_value(values)
                values = None

    # bus bits take the direction of their bus
    for pin, direction in cell["pins"].items():
        if direction is None:
            cell["pins"][pin] = cell["pins"].get(pin.split("[")[0])

    # per supply pin, mean over the when conditions of (rise + fall) / 2; supplies add up
    for pin in clock_pins:
        supplies = {}
        for data in powers.get(pin, []):
            supplies.setdefault(data["pg"], []).append((data["rise_power"] + data["fall_power"]) / 2)
        cell["clocks"][pin] = unit * sum(sum(items) / len(items) for items in supplies.values())
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        unit = energy_unit(text, path)
        starts = list(LIBERTY_CELL.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(text[start.start():end], unit, path)
            undirected = [pin for pin, direction in cells[name]["pins"].items() if direction is None]
            if undirected:
                raise BreakdownError(f"{path}: cell {name} pins without direction: {' '.join(undirected[:5])}")
    return cells


# ------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------
def read_instances(path):
    text = read_text(path)
    lines = text.splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise BreakdownError(f"{path}: header is not '{header}'")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path} line {number}: {len(fields)} fields, 6 expected: {line[:80]!r}")
        try:
            powers = [float(field) for field in fields[2:]]
        except ValueError:
            powers = []
        if len(powers) != 4 or not all(math.isfinite(power) for power in powers):
            raise BreakdownError(f"{path} line {number}: power is not a number: {line[:80]!r}")
        if fields[0] in rows:
            raise BreakdownError(f"{path} line {number}: instance {fields[0]} listed twice")
        rows[fields[0]] = {"cell": fields[1], "power": powers}
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second and duty of each pin; the file ends with the loop that applies them."""
    activity = {}
    lines = read_text(path).splitlines()
    number = 0
    for number, line in enumerate(lines, start=1):
        match = ACTIVITY_LINE.match(line)
        if not match:
            break
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            rate = duty = math.nan
        if not (math.isfinite(rate) and math.isfinite(duty)):
            raise BreakdownError(f"{path} line {number}: activity is not a number: {line[:100]!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    else:
        number += 1

    # The loop that applies them must close exactly at the end of the file.
    rest = lines[number - 1:]
    if rest and not rest[0].startswith("foreach "):
        raise BreakdownError(f"{path} line {number}: not an activity line: {rest[0][:100]!r}")
    depth = 0
    for offset, line in enumerate(rest):
        depth += line.count("{") - line.count("}")
        if depth <= 0 and offset != len(rest) - 1:
            raise BreakdownError(f"{path} line {number + offset + 1}: not an activity line: "
                                 f"{rest[offset + 1][:100]!r}")
    if depth != 0:
        raise BreakdownError(f"{path}: the closing loop does not close")
    if not activity:
        raise BreakdownError(f"{path}: no activity lines")
    return activity


def read_report(path):
    report = json.loads(read_text(path))
    figures = report.get("figures", {})
    missing = [name for name in COMPONENTS if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: no figures {' '.join(missing)}")
    return report


def partition_power(signoff, report, master):
    """A partition counts with the power of its own run, next to this run's folder."""
    path = os.path.join(os.path.dirname(os.path.normpath(signoff)), master, "report.json")
    own = read_report(path)["figures"]["power_mw"]
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    stated = [re.search(rf"each {master} counts with the ([\d.]+) mW", note) for note in notes]
    stated = [match.group(1) for match in stated if match]
    if not stated:
        raise BreakdownError(f"report.json states no power for {master}")
    places = len(stated[0].split(".")[1]) if "." in stated[0] else 0
    if abs(own - float(stated[0])) > 0.5 * 10 ** -places + 1e-9:
        raise BreakdownError(f"{path} gives {own:.3f} mW for {master}, the run counted {stated[0]} mW")
    return own, path


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Tokens:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
        self.path = path
        self.items = [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(text)]
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            raise BreakdownError(f"{self.path}: ends early")
        return self.items[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            near = " ".join(self.items[max(0, self.position - 5):self.position + 5])
            raise BreakdownError(f"{self.path}: '{expected}' expected near '{near}'")
        self.position += 1
        return token

    def bits(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return range(min(high, low), max(high, low) + 1)

    def nets(self):
        if self.peek() == "{":
            self.take("{")
            nets = self.nets()
            while self.peek() == ",":
                self.take(",")
                nets += self.nets()
            self.take("}")
            return nets
        token = self.take()
        if "'" in token:
            return []
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{token}[{index}]"]
        return [token]


def read_netlist(path):
    """Ports and the instances of a flat netlist, with the nets on each pin."""
    tokens = Tokens(path)
    tokens.take("module")
    module = tokens.take()
    while tokens.take() != ";":
        pass
    ports = {}
    instances = {}
    while True:
        keyword = tokens.take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = tokens.bits()
            names = [tokens.take()]
            while tokens.take() == ",":
                names.append(tokens.take())
            if keyword != "wire":
                for name in names:
                    for net in ([f"{name}[{bit}]" for bit in width] if width else [name]):
                        ports[net] = keyword
            continue
        if keyword == "assign":
            raise BreakdownError(f"{path}: assign statements are not read")

        # instance
        name = tokens.take()
        tokens.take("(")
        pins = {}
        while tokens.peek() != ")":
            tokens.take(".")
            pin = tokens.take()
            tokens.take("(")
            pins[pin] = tokens.nets() if tokens.peek() != ")" else []
            tokens.take(")")
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        if name in instances:
            raise BreakdownError(f"{path}: instance {name} declared twice")
        instances[name] = {"cell": keyword, "pins": pins}
    if tokens.position != len(tokens.items):
        raise BreakdownError(f"{path}: text after endmodule")
    return module, ports, instances


# ------------------------------------------------------------
# Grouping
# ------------------------------------------------------------
def classify(name, master, driven_nets):
    for group, kind, pattern in GROUP_RULES:
        if kind == "name" and pattern.search(name):
            return group
        if kind == "master" and pattern.search(master):
            return group
        if kind == "net" and any(pattern.search(net) for net in driven_nets):
            return group
    return "other"


def module_of(instance):
    return instance.split(".")[0] if "." in instance else "(top)"


def attribute_logic(instances, groups, directions, port_directions):
    """Module of each combinational cell: the one owning most of the endpoints that its output reaches."""
    endpoint_groups = {"flip-flops", "clock gates", "macros", "partitions"}
    loads = {}
    for name, instance in instances.items():
        for pin, nets in instance["pins"].items():
            if directions[name][pin] == "input":
                for net in nets:
                    loads.setdefault(net, []).append(name)
    outputs = {name: [net for pin, nets in instance["pins"].items() if directions[name][pin] == "output"
                      for net in nets] for name, instance in instances.items()}

    # endpoint bits, one a sequential cell, plus one for the output ports
    modules = {}
    bit = {}
    for name in sorted(instances):
        if groups[name] in endpoint_groups:
            bit[name] = len(bit)
            modules.setdefault(module_of(name) if groups[name] != "partitions" else name, []).append(bit[name])
    port_bit = len(bit)
    masks = {module: sum(1 << index for index in members) for module, members in modules.items()}

    # reverse topological order over the transparent cells
    transparent = [name for name in instances if groups[name] not in endpoint_groups]
    successors = {name: set() for name in transparent}
    waiting = {name: 0 for name in transparent}
    for name in transparent:
        for net in outputs[name]:
            for load in loads.get(net, []):
                if load in successors and load not in successors[name]:
                    successors[name].add(load)
                    waiting[load] += 1
    order = [name for name in transparent if waiting[name] == 0]
    for name in order:
        for load in successors[name]:
            waiting[load] -= 1
            if waiting[load] == 0:
                order.append(load)
    if len(order) != len(transparent):
        looped = sorted(name for name in transparent if waiting[name] > 0)
        raise BreakdownError(f"combinational loop through {len(looped)} cells, e.g. {' '.join(looped[:4])}")

    reach = {}
    for name in reversed(order):
        mask = 0
        for net in outputs[name]:
            if port_directions.get(net) == "output":
                mask |= 1 << port_bit
            for load in loads.get(net, []):
                mask |= (1 << bit[load]) if load in bit else reach[load]
        reach[name] = mask

    owners = {}
    shared = 0
    for name in transparent:
        if groups[name] != "combinational":
            continue
        counts = {module: (reach[name] & mask).bit_count() for module, mask in masks.items()}
        counts = {module: count for module, count in counts.items() if count}
        if counts:
            owners[name] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
            shared += len(counts) > 1
        elif reach[name] >> port_bit & 1:
            owners[name] = "ports"
        else:
            owners[name] = "(no load)"
    return owners, shared


def clock_fanout(instances, groups, directions, cells):
    """Flops and macro clock pins behind each clock gate, through the clock buffers."""
    loads = {}
    for name, instance in instances.items():
        for pin, nets in instance["pins"].items():
            if directions[name][pin] == "input":
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    gated = {}
    for gate in instances:
        if groups[gate] != "clock gates":
            continue
        nets = list(instances[gate]["pins"].get("GCLK", []))
        seen = set(nets)
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, []):
                if groups[load] in ("flip-flops", "clock gates", "macros", "partitions"):
                    if pin in cells[instances[load]["cell"]]["clocks"]:
                        gated.setdefault(load, gate)
                    continue
                for output_pin, output_nets in instances[load]["pins"].items():
                    if directions[load][output_pin] == "output":
                        for output in output_nets:
                            if output not in seen:
                                seen.add(output)
                                nets.append(output)
    return gated


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
def breakdown(arguments):
    signoff = arguments.signoff
    rows = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    report = read_report(os.path.join(signoff, "report.json"))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    module, port_directions, instances = read_netlist(arguments.netlist)

    # every powered row must be in the netlist, and every netlist cell in the power table
    masters = {row["cell"] for row in rows.values()}
    unplaced = [name for name, row in rows.items()
                if name not in instances and classify(name, row["cell"], []) != "taps and fill"]
    if unplaced:
        raise BreakdownError(f"{len(unplaced)} instances of instances.tsv are not in {arguments.netlist}, "
                             f"e.g. {' '.join(sorted(unplaced)[:4])}")
    unpowered = [name for name in instances if name not in rows]
    if unpowered:
        raise BreakdownError(f"{len(unpowered)} netlist instances are not in instances.tsv, "
                             f"e.g. {' '.join(sorted(unpowered)[:4])}")
    for name, instance in instances.items():
        if instance["cell"] != rows[name]["cell"]:
            raise BreakdownError(f"{name} is {instance['cell']} in the netlist, "
                                 f"{rows[name]['cell']} in instances.tsv")

    # Liberty: kit cells and SRAMs, then partitions from the libraries this run read
    paths = sorted(glob.glob(os.path.join(KIT_LIBERTY, STANDARD_LIBERTY)))
    paths += [os.path.join(KIT_LIBERTY, name) for name in MACRO_LIBERTY]
    if len(paths) <= len(MACRO_LIBERTY):
        raise BreakdownError(f"no TT Liberty under {KIT_LIBERTY}")
    cells = read_liberty(paths, masters)
    partition_masters = {master for master in masters if master not in cells and
                         classify("", master, []) == "partitions"}
    if partition_masters:
        cells.update(read_liberty(sorted(glob.glob(os.path.join(signoff, "power", "macro*.lib"))), partition_masters))
    physical = {master for master in masters if classify("", master, []) == "taps and fill"}
    unknown = sorted(masters - set(cells) - physical)
    if unknown:
        raise BreakdownError(f"no Liberty for {' '.join(unknown)}")

    directions = {}
    for name, instance in instances.items():
        if instance["cell"] in physical and not instance["pins"]:
            directions[name] = {}
            continue
        if instance["cell"] not in cells:
            raise BreakdownError(f"{name}: no Liberty for {instance['cell']}")
        pins = cells[instance["cell"]]["pins"]
        for pin in instance["pins"]:
            if pin not in pins:
                raise BreakdownError(f"{name}: pin {pin} is not in the Liberty of {instance['cell']}")
        directions[name] = {pin: pins[pin] for pin in instance["pins"]}

    def rate(pin):
        if pin not in activity:
            raise BreakdownError(f"no activity for pin {pin}")
        return activity[pin][0]

    # groups
    groups = {}
    for name, row in rows.items():
        driven = []
        if name in instances:
            driven = [net for pin, nets in instances[name]["pins"].items() if directions[name][pin] == "output"
                      for net in nets]
        groups[name] = classify(name, row["cell"], driven)
    for name, group in groups.items():
        if cells.get(rows[name]["cell"], {}).get("sequential") and \
                group not in ("flip-flops", "clock gates", "spare cells"):
            raise BreakdownError(f"{name} ({rows[name]['cell']}) is sequential in Liberty but grouped as {group}")
    owners, shared = attribute_logic(instances, groups, directions, port_directions)

    lines = [f"Power breakdown of {module} ({arguments.level}), read from {signoff} and {arguments.netlist}", ""]

    # 1. components
    figures = report["figures"]
    lines += ["1. Components of report.json", ""]
    lines += table(["Figure", "mW"], [[name, f"{figures[name]:.3f}"] for name in COMPONENTS])
    lines.append("")

    # flop clock pins
    flops = sorted(name for name, group in groups.items() if group == "flip-flops")
    clock_estimate = {}
    clock_pin = {}
    for name in flops:
        clocks = cells[rows[name]["cell"]]["clocks"]
        if len(clocks) != 1:
            raise BreakdownError(f"{name}: {len(clocks)} clock pins in the Liberty of {rows[name]['cell']}")
        pin, energy = next(iter(clocks.items()))
        clock_pin[name] = pin
        clock_estimate[name] = energy * rate(f"{name}.{pin}")

    # 2. groups
    totals = {}

    def add(label, power):
        entry = totals.setdefault(label, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[index]

    for name, row in rows.items():
        group = groups[name]
        if group == "flip-flops":
            estimate = clock_estimate[name]
            add("flip-flops, clock pin (estimate)", [estimate, 0.0, 0.0, estimate])
            power = row["power"]
            add("flip-flops, data and rest", [power[0] - estimate, power[1], power[2], power[3] - estimate])
        elif group == "combinational":
            add(f"combinational, {owners[name]}", row["power"])
        elif group == "macros":
            add("macros, Liberty", row["power"])
        else:
            add(group, row["power"])

    def rank(label):
        group = label.split(",")[0]
        return GROUP_ORDER.index(group), -totals[label][4] if group == "combinational" else 0, label

    table_rows = []
    for label in sorted(totals, key=rank):
        count, internal, switching, leakage, total = totals[label]
        if label == "flip-flops, data and rest":
            count = ""
        table_rows.append([label, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                           milliwatts(total)])
    table_total = sum(totals[label][4] for label in totals)
    instance_total = sum(row["power"][3] for row in rows.values())
    table_rows.append(["sum of groups", len(rows), "", "", "", milliwatts(table_total)])

    macros = sorted(name for name, group in groups.items() if group == "macros")
    fixed = sum(SRAM_ESTIMATE_MW[rows[name]["cell"]] for name in macros) / 1e3
    partitions = sorted(name for name, group in groups.items() if group == "partitions")
    if (arguments.level == "top") != bool(partitions):
        raise BreakdownError(f"{len(partitions)} partitions in {arguments.netlist}, which does not fit level "
                             f"{arguments.level}")
    partition_rows = []
    partition_total = 0.0
    for name in partitions:
        power, source = partition_power(signoff, report, rows[name]["cell"])
        partition_total += power / 1e3
        partition_rows.append([name, rows[name]["cell"], f"{power:.3f}", source])
    check = instance_total + fixed + partition_total
    difference = (check * 1e3 - figures["power_mw"]) / figures["power_mw"]

    lines += ["2. Groups", ""]
    lines += table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], table_rows)
    lines.append("")
    outside = [["instances.tsv total", milliwatts(instance_total)]]
    if macros:
        outside.append([f"fixed SRAM estimate, {len(macros)} macros (not in instances.tsv)", milliwatts(fixed)])
    if partitions:
        outside.append([f"partitions, {len(partitions)} own runs (not in instances.tsv)",
                        milliwatts(partition_total)])
    outside += [["check sum", milliwatts(check)], ["report power_mw", f"{figures['power_mw']:.3f}"],
                ["difference", f"{100 * difference:+.3f} %"]]
    lines += table(["Total", "mW"], outside)
    lines.append("")
    if partition_rows:
        lines += paragraph("Each partition counts with the power of its own sign-off run:")
        lines += table(["Partition", "Cell", "mW", "Run report"], partition_rows, lead=2)
        lines.append("")
    if macros:
        present = sorted({rows[name]["cell"] for name in macros})
        lines += paragraph("The fixed SRAM estimate is added by the sign-off on top of the macros' Liberty power, "
                           "and is not in instances.tsv: "
                           + ", ".join(f"{SRAM_ESTIMATE_MW[master]:g} mW per {master}" for master in present) + ".")
    lines += paragraph("The clock-pin estimate of a flop is the Liberty internal energy of its clock pin times the "
                       "pin's toggle rate. The energy is the middle entry of each rise_power and fall_power table "
                       "(40 ps input slew in the kit), the mean of rise and fall, averaged over the when conditions "
                       "of each supply pin and summed over VDD and VSS. The data part is the rest of the flops' "
                       "power in instances.tsv.")
    lines += paragraph("A combinational cell goes to the module that owns most of the flops, clock gates, macros or "
                       "partitions its output reaches through combinational cells. An even count goes to the module first "
                       "in alphabetical order. "
                       f"{shared} cells reached more than one module. Cells that reach only output ports go to "
                       "'ports'.")
    other = sorted(name for name, group in groups.items() if group == "other")
    if other:
        lines += paragraph(f"{len(other)} instances matched no rule and are counted under 'other': "
                           + " ".join(other[:10]) + (" ..." if len(other) > 10 else ""))
    else:
        lines += paragraph("Every instance matched a rule, so 'other' is empty.")

    # 3. clock gates
    gated = clock_fanout(instances, groups, directions, cells)
    gates = sorted(name for name, group in groups.items() if group == "clock gates")
    gate_rows = []
    for gate in gates:
        source, output = rate(f"{gate}.CLK"), rate(f"{gate}.GCLK")
        driven = [name for name in flops if gated.get(name) == gate]
        gate_rows.append([gate, f"{source / 1e6:.1f}", f"{output / 1e6:.1f}",
                          f"{output / source:.3f}" if source else "n/a", len(driven),
                          milliwatts(sum(rows[name]["power"][3] for name in driven)),
                          milliwatts(rows[gate]["power"][3])])
    lines += ["3. Clock gates", ""]
    if gate_rows:
        lines += paragraph("Enable duty is the GCLK toggle rate over the CLK toggle rate of the same gate. The "
                           "flops are those whose clock pin the GCLK net reaches through clock buffers.")
        lines += table(["Clock gate", "CLK M/s", "GCLK M/s", "Duty", "Flops", "Flops mW", "Gate mW"], gate_rows)
    else:
        lines.append("No clock gates at this level.")
    lines.append("")

    # 4. registers clocked while they hold
    def register_rows(selected):
        by_module = {}
        for name in selected:
            by_module.setdefault(module_of(name), []).append(name)
        result = []
        for owner in sorted(by_module):
            activities = []
            stopped = 0
            low_power = 0.0
            low = 0
            for name in by_module[owner]:
                clock = rate(f"{name}.{clock_pin[name]}")
                outputs = [pin for pin, nets in instances[name]["pins"].items()
                           if directions[name][pin] == "output" and nets]
                if not outputs:
                    raise BreakdownError(f"{name}: no output connected")
                if clock == 0:
                    stopped += 1
                    continue
                per_cycle = rate(f"{name}.{sorted(outputs)[0]}") / (clock / 2)
                activities.append(per_cycle)
                if per_cycle < LOW_ACTIVITY:
                    low += 1
                    low_power += rows[name]["power"][3]
            mean = f"{sum(activities) / len(activities):.3f}" if activities else "n/a"
            result.append([owner, len(by_module[owner]), mean, low, milliwatts(low_power), stopped,
                           milliwatts(sum(rows[name]["power"][3] for name in by_module[owner]))])
        return result

    headers = ["Module", "Flops", "Q per cycle", f"Q < {LOW_ACTIVITY}", "Of these mW", "Never clocked",
               "Total mW"]
    lines += ["4. Registers clocked while their value holds", ""]
    lines += paragraph("Q (or QN) toggles per cycle of the flop's own clock pin, the mean over a module's flops. "
                       "Ungated flops:")
    lines += table(headers, register_rows([name for name in flops if name not in gated]))
    lines += ["", "Gated flops, per cycle of the gated clock:", ""]
    gated_flops = [name for name in flops if name in gated]
    lines += table(headers, register_rows(gated_flops)) if gated_flops else ["No gated flops at this level."]
    lines.append("")

    # 5. macros
    lines += ["5. Macros", ""]
    if macros:
        macro_rows = []
        saving = 0.0
        for name in macros:
            master = rows[name]["cell"]
            for pin, enable in MACRO_ENABLES[master].items():
                energy = cells[master]["clocks"].get(pin)
                if energy is None:
                    raise BreakdownError(f"{master}: {pin} is not a clock pin in Liberty")
                toggles = rate(f"{name}.{pin}")
                duty = activity.get(f"{name}.{enable}")
                if duty is None:
                    raise BreakdownError(f"no activity for pin {name}.{enable}")
                clock_power = energy * toggles
                saving += clock_power * (1 - duty[1])
                macro_rows.append([name, master, pin, enable, f"{toggles / 1e6:.1f}", f"{duty[1]:.3f}",
                                   milliwatts(clock_power), milliwatts(clock_power * (1 - duty[1])),
                                   milliwatts(rows[name]["power"][3])])
        liberty = sum(rows[name]["power"][3] for name in macros)
        lines += paragraph("The saving assumes each clock pin toggles only in the cycles its enable is high: "
                           "Liberty clock-pin power times (1 - enable duty).")
        lines += table(["Macro", "Cell", "Clock", "Enable", "Clock M/s", "Enable duty", "Clock mW", "Saving mW",
                        "Liberty mW"], macro_rows, lead=4)
        lines += [""] + paragraph(f"Estimated saving {milliwatts(saving)} mW of the macros' {milliwatts(liberty)} "
                                  f"mW Liberty power. The fixed SRAM estimate of {milliwatts(fixed)} mW does not "
                                  "change with it.")
    else:
        lines += paragraph("No SRAM macros at this level. The partitions' macros are in their own runs.")

    if abs(difference) > 0.005:
        raise BreakdownError(f"check sum {milliwatts(check)} mW differs from power_mw {figures['power_mw']:.3f} "
                             f"by {100 * difference:+.2f} % (at most 0.5 %)", lines)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="the level's sign-off run, e.g. build/signoff/genet_slice")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--level", required=True, choices=["slice", "setup", "top"])
    parser.add_argument("--out", help="write the report here as well")
    arguments = parser.parse_args()

    try:
        lines = breakdown(arguments)
        status = 0
    except BreakdownError as error:
        lines = error.args[1] if len(error.args) > 1 else []
        lines.append(f"FAIL {error.args[0]}")
        status = 1
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        lines = [f"FAIL {error}"]
        status = 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
