#!/usr/bin/env python3
# ============================================================
# check_floorplan.py  Floorplan check of a placed level
# ============================================================
"""Checks a placed DEF against the flow's floorplan settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------
def tcl_words(text):
    """Splits Tcl text into words, keeping braced and quoted groups whole."""
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 0
            start = i
            while i < len(text):
                if text[i] == "{":
                    depth += 1
                elif text[i] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                i += 1
            words.append(text[start + 1:i])
            i += 1
        elif text[i] == '"':
            end = text.index('"', i + 1)
            words.append(text[i + 1:end])
            i = end + 1
        else:
            start = i
            while i < len(text) and not text[i].isspace():
                i += 1
            words.append(text[start:i])
    return words


def tcl_commands(text):
    """Splits a Tcl file into top-level commands."""
    commands = []
    current = []
    depth = 0
    for line in text.splitlines():
        if depth == 0 and line.strip().startswith("#"):
            continue
        current.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0 and not line.rstrip().endswith("\\"):
            command = "\n".join(current).replace("\\\n", " ").strip()
            if command:
                commands.append(command)
            current = []
    return commands


def read_settings(paths):
    """Literal values of the top-level 'set' commands of settings files."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for command in tcl_commands(text):
            words = tcl_words(command)
            if len(words) != 3 or words[0] != "set":
                continue
            # A braced value is literal; any other is taken only without substitutions
            braced = command.split(None, 2)[2].startswith("{")
            if braced or ("$" not in words[2] and "[" not in words[2]):
                settings[words[1]] = words[2]
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} not found")
    return settings[name]


def setting_list(settings, name):
    return tcl_words(setting(settings, name))


# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------
def read_lefs(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# ------------------------------------------------------------
# DEF
# ------------------------------------------------------------
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def def_statements(lines):
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "regions": {},
              "groups": {}, "special_layers": set(), "net_layers": set()}
    section = None
    body = []
    sections = {}
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                section = words[0]
                body = []
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            sections[section] = body
            section = None
        else:
            body.append(line)

    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in sections:
            raise CheckError(f"DEF has no {required} section")
    if "dbu" not in design or "die" not in design:
        raise CheckError("DEF has no UNITS or DIEAREA")

    for statement in def_statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "placed": place is not None,
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    for statement in def_statements(sections["PINS"]):
        name = re.match(r"- (\S+)", statement).group(1).replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INOUT",
            "layers": [layer[0] for layer in layers],
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "special": "+ SPECIAL" in statement,
        }

    for statement in def_statements(sections["NETS"]):
        name = re.match(r"- (\S+)", statement).group(1)
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = [(inst, pin.replace("\\", "")) for inst, pin in connections]
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    for statement in def_statements(sections.get("SPECIALNETS", [])):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+)", statement))

    for statement in def_statements(sections.get("REGIONS", [])):
        name = re.match(r"- (\S+)", statement).group(1)
        numbers = [int(value) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in pair]
        boxes = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]
        design["regions"][name] = boxes

    for statement in def_statements(sections.get("GROUPS", [])):
        words = statement.rstrip(" ;").split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = []
        for word in words[2:]:
            if word == "+":
                break
            members.append(word)
        design["groups"][words[1]] = {"members": members, "region": region.group(1) if region else None}
    return design


# ------------------------------------------------------------
# Geometry
# ------------------------------------------------------------
def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if ORIENTATIONS[component["orient"]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu),
            component["y"] + round(height * dbu))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def row_boxes(design, site_size):
    dbu = design["dbu"]
    height = round(site_size[1] * dbu)
    return [(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height)
            for row in design["rows"]]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
class Report:
    """An item that fails and has a row in the pending list is printed as
    OPEN with the row's reason, and counted apart from the failures."""

    def __init__(self, pending=None):
        self.failures = 0
        self.open = 0
        self.pending = pending or {}

    def item(self, passed, name, detail):
        if not passed and name in self.pending:
            print(f"OPEN  {name:<22} {detail}; pending: {self.pending[name]}")
            self.open += 1
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failures += 1


def read_pending(path, design):
    """Rows floorplan:DESIGN:ITEM of the pending list, by item."""
    rows = {}
    if path is None:
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words:
                continue
            parts = words[0].split(":")
            if len(parts) == 3 and parts[0] == "floorplan" and parts[1] == design:
                rows[parts[2]] = words[1].strip() if len(words) > 1 else ""
    return rows


def is_standard_cell(master):
    return master["class"].startswith("CORE")


def is_fill(name, master):
    return "SPACER" in master["class"] or name.startswith("DECAP") or name.startswith("FILLER")


def check_utilization(design, masters, settings, report, site_size, stage):
    dbu = design["dbu"]
    cell_area = 0.0
    spare_area = 0.0
    spare_count = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if is_standard_cell(master) and not is_fill(component["master"], master):
            width, height = master["size"]
            cell_area += width * height
            if name.startswith("spare_"):
                spare_area += width * height
                spare_count += 1
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes(design, site_size)) / dbu / dbu
    if row_area == 0:
        raise CheckError("DEF has no rows")
    utilization = cell_area / row_area

    # Sign-off's utilisation_pct counts the macros as well, over the whole core
    rows = row_boxes(design, site_size)
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    macro_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                     for component in design["components"].values()
                     if masters[component["master"]]["class"].startswith("BLOCK"))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    print(f"INFO  utilisation_pct        {100 * (cell_area + macro_area) / core_area:.1f}% "
          f"(cells, taps and macros over the {core_area:.0f} um2 core, as sign-off counts it)")
    target = settings.get("utilization_target", "")
    print(f"INFO  spare cells            {spare_count} cells, {spare_area:.1f} um2; utilization without them "
          f"{100 * (cell_area - spare_area) / row_area:.1f}%")
    detail = f"{100 * utilization:.1f}% ({cell_area:.0f} um2 of cells, spares included, over {row_area:.0f} um2 of rows)"
    if target == "":
        report.item(True, "utilization", detail + ", no target at this level")
        return
    target = float(target)
    if stage == "final":
        tolerance = float(setting(settings, "utilization_tolerance"))
        passed = abs(utilization - target) <= tolerance
        report.item(passed, "utilization", detail + f", target {100 * target:.0f}% +/- {100 * tolerance:.0f}")
        return
    # The placement lacks the tree, the hold buffers and the later repair
    offset = float(setting(settings, "utilization_place_offset"))
    tolerance = float(setting(settings, "utilization_place_tolerance"))
    expected = target - offset
    passed = abs(utilization - expected) <= tolerance
    report.item(passed, "utilization", detail + f", target {100 * target:.0f}% at the final layout, "
                f"{100 * expected:.1f}% +/- {100 * tolerance:.1f} at placement")


def check_regions(design, masters, settings, level, report, site_size):
    limit = float(settings.get("region_density_limit", "0.60"))
    expected = tcl_words(settings.get("region_units", ""))[0::2] if level == "slice" else []
    dbu = design["dbu"]
    rows = row_boxes(design, site_size)
    for name in expected:
        if name not in design["regions"]:
            report.item(False, f"region {name}", "missing from the DEF")
    for name, boxes in design["regions"].items():
        row_area = sum(overlap(row, box) for row in rows for box in boxes) / dbu / dbu
        cell_area = 0.0
        for component in design["components"].values():
            master = masters[component["master"]]
            if not is_standard_cell(master) or is_fill(component["master"], master):
                continue
            width, height = master["size"]
            center_x = component["x"] + width * dbu / 2
            center_y = component["y"] + height * dbu / 2
            if any(box[0] <= center_x < box[2] and box[1] <= center_y < box[3] for box in boxes):
                cell_area += width * height
        if row_area == 0:
            report.item(False, f"region {name}", "has no rows")
            continue
        density = cell_area / row_area
        report.item(density <= limit, f"region {name}",
                    f"density {100 * density:.1f}% ({cell_area:.0f} of {row_area:.0f} um2), limit {100 * limit:.0f}%")


def check_halos(design, masters, settings, level, report, site_size):
    dbu = design["dbu"]
    needed = float(setting(settings, "partition_halo" if level == "top" else "macro_halo"))
    rows = row_boxes(design, site_size)
    blocks = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    if not blocks:
        report.item(False, "halos", "no macro or partition found")
        return
    for name, component in sorted(blocks.items()):
        halo = component["halo"]
        if halo is None or min(halo) < round(needed * dbu):
            report.item(False, f"halo {name}", f"{halo} against {needed} um on every side")
            continue
        box = component_box(component, masters, dbu)
        keep_out = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        crossing = sum(1 for row in rows if overlap(row, keep_out) > 0)
        report.item(crossing == 0, f"halo {name}",
                    f"{needed} um, {crossing} rows inside the keep-out")


def check_orientation(design, masters, settings, level, report):
    def expect(master, plan):
        names = sorted((name for name, component in design["components"].items()
                        if component["master"] == master), key=natural_key)
        if not names:
            report.item(False, f"orientation {master}", "none found")
            return
        for name in names:
            planned = None
            for pattern, orient in plan:
                if fnmatch.fnmatchcase(name.replace("\\", ""), pattern):
                    planned = orient
                    break
            actual = ORIENTATIONS[design["components"][name]["orient"]]
            report.item(actual == planned, f"orientation {name}", f"{actual}, planned {planned}")

    def pairs(name):
        words = setting_list(settings, name)
        return list(zip(words[0::2], words[1::2]))

    if level == "slice":
        expect("fakeram_256x128", pairs("depth_macros"))
        expect("fakeram_256x64", pairs("score_macros"))
    elif level == "setup":
        expect("fakeregfile_64x64", [("*", setting(settings, "macro_orient"))])
    else:
        for master in setting_list(settings, "partition_masters"):
            expect(master, [("*", "R0")])


def check_partition_row(design, masters, settings, report):
    """Setup at its planned x, then the slices in the order of their names,
    each one channel east of the partition before it."""
    dbu = design["dbu"]
    grid = round(float(setting(settings, "partition_grid")) * dbu)
    channel = float(setting(settings, "partition_channel")) * dbu
    components = design["components"]
    setup = [name for name, component in components.items() if component["master"] == "genet_setup"]
    slices = sorted((name for name, component in components.items() if component["master"] == "genet_slice"),
                    key=natural_key)
    if len(setup) != 1 or not slices:
        report.item(False, "partition row", f"{len(setup)} setup and {len(slices)} slice partitions found")
        return
    setup_x = round(float(setting(settings, "setup_x")) * dbu)
    actual = components[setup[0]]["x"]
    report.item(abs(actual - setup_x) <= grid, f"place {setup[0]}",
                f"x {actual / dbu:.3f} um, planned {setup_x / dbu:.3f} um")
    previous = setup[0]
    for name in slices:
        east = component_box(components[previous], masters, dbu)[2]
        actual = components[name]["x"]
        planned = east + channel
        report.item(abs(actual - planned) <= grid, f"place {name}",
                    f"x {actual / dbu:.3f} um, planned {planned / dbu:.3f} um, east of {previous}")
        previous = name


# Pins snap to the tracks of their layer, well within this distance (um)
CLOCK_PIN_TOLERANCE = 0.5


def pin_side(pin, die, dbu):
    distances = {"left": pin["x"] - die[0], "right": die[2] - pin["x"],
                 "bottom": pin["y"] - die[1], "top": die[3] - pin["y"]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= dbu else None


def port_matches(name, pattern):
    """A pattern NAME[LOW:HIGH] matches the bits LOW to HIGH of port NAME."""
    bus = re.match(r"(.+)\[(\d+):(\d+)\]$", pattern)
    if bus:
        bit = re.match(re.escape(bus.group(1)) + r"\[(\d+)\]$", name)
        return bit is not None and int(bus.group(2)) <= int(bit.group(1)) <= int(bus.group(3))
    return fnmatch.fnmatchcase(name, pattern)


def check_pins(design, masters, settings, level, report):
    dbu = design["dbu"]
    die = design["die"]
    rules = []
    groups = tcl_words(setting(settings, "pin_groups"))
    for patterns, region in zip(groups[0::2], groups[1::2]):
        side, span = region.split(":")
        low, high = (None, None) if span == "*" else (float(value) * dbu for value in span.split("-"))
        rules.append((tcl_words(patterns), side, low, high))
    # A partition's clock pin stands at the middle of its south edge
    if "clock_port" in settings:
        middle = (die[0] + die[2]) / 2
        rules.insert(0, ([settings["clock_port"]], "bottom", middle - CLOCK_PIN_TOLERANCE * dbu,
                         middle + CLOCK_PIN_TOLERANCE * dbu))
    if level == "top":
        setup = [component for component in design["components"].values()
                 if component["master"] == "genet_setup"]
        if len(setup) != 1:
            report.item(False, "pins", "no setup partition to align the triangle pins with")
            return
        low = setup[0]["x"]
        high = min(low + round(masters["genet_setup"]["size"][0] * dbu), die[2] / 3)
        rules.append((setting_list(settings, "triangle_ports"), "top", low, high))

    misplaced = []
    counted = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        for patterns, side, low, high in rules:
            if any(port_matches(name, pattern) for pattern in patterns):
                counted += 1
                if pin["x"] is None:
                    misplaced.append(f"{name} unplaced")
                    continue
                actual = pin_side(pin, die, dbu)
                along = pin["x"] if side in ("top", "bottom") else pin["y"]
                if actual != side or (low is not None and not low <= along <= high):
                    misplaced.append(f"{name} on {actual} at {along / dbu:.2f}")
                break
        else:
            misplaced.append(f"{name} under no rule")
    signal_pins = sum(1 for pin in design["pins"].values() if not pin["special"])
    report.item(not misplaced and counted == signal_pins, "pin sides",
                f"{counted - len(misplaced)} of {signal_pins} pins on their planned edges" +
                (f"; wrong: {', '.join(misplaced[:8])}" + (" ..." if len(misplaced) > 8 else "") if misplaced else ""))


def check_scan(design, masters, settings, level, report):
    loads = defaultdict(list)
    drivers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters[design["components"][inst]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_scan_flop(inst):
        return design["components"][inst]["master"].startswith("SDFH")

    def is_repeater(inst):
        master = masters[design["components"][inst]["master"]]
        inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
        return len(inputs) == 1 and not master["class"].startswith("BLOCK")

    def is_flop(inst):
        return re.match(r"(SDF|DFF|ASYNC_DFF)", design["components"][inst]["master"]) is not None

    def repeated(net):
        """The net and those it drives through buffers and inverters."""
        found = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in found:
                continue
            found.add(current)
            for inst, pin in loads[current]:
                if inst != "PIN" and is_repeater(inst):
                    master = masters[design["components"][inst]["master"]]
                    for output, direction in master["pins"].items():
                        if direction == "OUTPUT" and (inst, output) in net_of:
                            pending.append(net_of[(inst, output)])
        return found

    # A flop without a scan twin takes the chain through its scan mux, named
    # after it, whose output reaches its D and whose select is on scan_en
    enable_nets = repeated(net_of[("PIN", "scan_en")]) if ("PIN", "scan_en") in net_of else set()
    mux_suffix = "_scan_mux"

    def muxed_flop(inst, pin):
        if not inst.endswith(mux_suffix):
            return None
        flop = inst[:-len(mux_suffix)]
        if flop not in design["components"] or not is_flop(flop) or is_scan_flop(flop):
            return None
        master = masters[design["components"][inst]["master"]]
        inputs = [name for name, direction in master["pins"].items() if direction == "INPUT" and name != pin]
        outputs = [name for name, direction in master["pins"].items() if direction == "OUTPUT"]
        selected = any(net_of.get((inst, name)) in enable_nets for name in inputs)
        feeds = any(net_of.get((flop, "D")) in repeated(net_of[(inst, output)])
                    for output in outputs if (inst, output) in net_of)
        return flop if selected and feeds else None

    def scan_loads(net):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and is_scan_flop(inst):
                    found.append((inst, pin))
                elif muxed_flop(inst, pin) is not None and current not in enable_nets:
                    found.append((muxed_flop(inst, pin), "SI"))
                elif masters[design["components"][inst]["master"]]["class"].startswith("BLOCK"):
                    if pin.startswith("scan_in"):
                        found.append((inst, pin))
                elif is_repeater(inst):
                    master = masters[design["components"][inst]["master"]]
                    for output, direction in master["pins"].items():
                        if direction == "OUTPUT" and (inst, output) in net_of:
                            pending.append(net_of[(inst, output)])
        return found

    def trace(index):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            return None, f"scan_in[{index}] drives nothing"
        flops = []
        net = start
        while True:
            reached = scan_loads(net)
            ends = [item for item in reached if item == ("PIN", f"scan_out[{index}]")]
            flops_next = [item for item in reached if item[0] != "PIN" and item[1] == "SI"]
            if ends and not flops_next:
                return flops, None
            if len(flops_next) != 1:
                return flops, f"chain {index} forks or stops after {len(flops)} flops"
            inst = flops_next[0][0]
            if inst in flops:
                return flops, f"chain {index} loops"
            flops.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                return flops, f"chain {index} stops at {inst}"

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            driver, pin = drivers[net]
            if driver == "PIN":
                return pin
            master = masters[design["components"][driver]["master"]]
            inputs = [name for name, direction in master["pins"].items() if direction == "INPUT"]
            follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                return None
            net = net_of.get((driver, follow))
        return None

    stitched = set()
    complete = 0
    problems = []
    if level == "top":
        chain_clocks = tcl_words(setting(settings, "scan_chain_clocks"))
        plan = list(zip(chain_clocks[1::2], chain_clocks[0::2]))
    else:
        plan = [(index, None) for index in setting_list(settings, "scan_chain_ports")]
    for index, clock in plan:
        flops, problem = trace(index)
        if problem:
            problems.append(problem)
            continue
        if not flops:
            problems.append(f"chain {index} is empty")
            continue
        if clock is not None:
            wrong = [flop for flop in flops if clock_root(flop) != clock]
            if wrong:
                problems.append(f"chain {index}: {len(wrong)} flops not on {clock}, such as {wrong[0]}")
                continue
        stitched.update(flops)
        complete += 1
        print(f"      chain {index}: {len(flops)} flops" + (f" on {clock}" if clock else ""))
    # Every flop is on a chain, but for those of scan_exclude
    exceptions = tcl_words(settings.get("scan_exclude", ""))

    def excepted(inst):
        return any(fnmatch.fnmatchcase(inst.replace("\\", ""), pattern) for pattern in exceptions)

    # An unused spare flip-flop has D, SI and SE on its cluster's tie cell
    # and tests nothing; a spare that a change has wired counts as any flop
    def unused_spare(inst):
        if not fnmatch.fnmatchcase(inst, "spare_*"):
            return False
        for pin in ("D", "SI", "SE"):
            net = net_of.get((inst, pin))
            source = drivers.get(net, (None, None))[0] if net is not None else None
            if source is None or not fnmatch.fnmatchcase(source, "spare_*_TIELOx1*"):
                return False
        return True

    flops = {name for name in design["components"] if is_flop(name)}
    spares = {name for name in flops - stitched if unused_spare(name)}
    unstitched = sorted(name for name in flops - stitched - spares if not excepted(name))
    if unstitched:
        problems.append(f"{len(unstitched)} flops on no chain, such as {unstitched[0]}")
    scanned_exceptions = sorted(name for name in stitched if excepted(name))
    if scanned_exceptions:
        problems.append(f"{len(scanned_exceptions)} flops of scan_exclude on a chain, such as {scanned_exceptions[0]}")
    print(f"      {len(flops & stitched)} flops on chains, {len(flops - stitched)} off chains, "
          f"{sum(1 for name in flops - stitched if excepted(name))} of them under scan_exclude {{{' '.join(exceptions)}}}, "
          f"{len(spares)} unused spares (spare_* with D, SI and SE on spare_*_TIELOx1*, which test nothing)")
    if level == "top":
        for index in range(10):
            reached = scan_loads(net_of.get(("PIN", f"scan_in[{index}]"), ""))
            if not any(inst != "PIN" and pin.startswith("scan_in") for inst, pin in reached):
                problems.append(f"scan_in[{index}] reaches no partition")
    report.item(not problems and complete == len(plan), "scan chains",
                f"{complete} of {len(plan)} planned chains complete" + (f"; {'; '.join(problems)}" if problems else ""))


def check_layers(design, settings, report):
    top_layer = setting(settings, "top_layer")
    top = int(top_layer[1:])
    used = set(design["special_layers"]) | set(design["net_layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer.startswith("M") and int(layer[1:]) > top)
    report.item(not above, "routing layers", f"M1 to {top_layer}" + (f"; used above: {above}" if above else ""))
    supply = [design["pins"].get(name) for name in ("VDD", "VSS")]
    on_top = all(pin is not None and pin["layers"] and set(pin["layers"]) == {top_layer} for pin in supply)
    report.item(on_top, "supply pins", f"VDD and VSS pins on {top_layer}" if on_top else
                f"VDD and VSS pins must lie on {top_layer} alone")


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["slice", "setup", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow's settings")
    parser.add_argument("--stage", default="place", choices=["place", "final"],
                        help="the DEF's stage: placement, or the final layout")
    parser.add_argument("--lefs", nargs="*", default=[], help="LEF abstracts of the partitions")
    parser.add_argument("--pending", help="the pending list, whose floorplan:DESIGN:ITEM rows stand open")
    arguments = parser.parse_args()

    try:
        settings = read_settings([os.path.join(arguments.flow, "settings_common.tcl"),
                                  os.path.join(arguments.flow, f"settings_{arguments.level}.tcl")])
        expected_top = {"slice": "M6", "setup": "M6", "top": "M7"}[arguments.level]
        if setting(settings, "top_layer") != expected_top:
            raise CheckError(f"top_layer is {settings['top_layer']}, the level's is {expected_top}")
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += [os.path.join(platform, f"{name}.lef") for name in setting_list(settings, "macro_masters")]
        lefs += arguments.lefs
        for path in lefs + [arguments.def_file]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
        masters = read_lefs(lefs)
        design = read_def(arguments.def_file)
        missing = {component["master"] for component in design["components"].values()} - set(masters)
        if missing:
            raise CheckError(f"no LEF for {sorted(missing)}")
        site_size = (float(setting(settings, "site_width")), float(setting(settings, "row_height")))

        stage = {"place": "placement", "final": "the final layout"}[arguments.stage]
        print(f"Floorplan check of {arguments.level} at {stage}: {arguments.def_file}")
        report = Report(read_pending(arguments.pending, setting(settings, "design_name")))
        check_utilization(design, masters, settings, report, site_size, arguments.stage)
        check_regions(design, masters, settings, arguments.level, report, site_size)
        check_halos(design, masters, settings, arguments.level, report, site_size)
        check_orientation(design, masters, settings, arguments.level, report)
        if arguments.level == "top":
            check_partition_row(design, masters, settings, report)
        check_pins(design, masters, settings, arguments.level, report)
        check_scan(design, masters, settings, arguments.level, report)
        check_layers(design, settings, report)
    except (CheckError, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"ERROR  the check could not run: {error!r}")
        return 2

    # A check that cannot run ends with 2, never with a pass
    opened = f", {report.open} open on the pending list" if report.open else ""
    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} items failed{opened}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
