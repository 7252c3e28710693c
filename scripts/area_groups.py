#!/usr/bin/env python3
# ============================================================
# area_groups.py  Cell area of a routed level by group
# ============================================================
"""Sorts the standard cells of a level's final netlist into groups and
prints each group's area and share."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class AreaError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                    master = None
    if not sizes:
        raise AreaError("no SIZE in the LEF files")
    return sizes


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        name = name.lstrip("\\").strip()
        cells[name] = (master, PIN.findall(body))
    if not cells:
        raise AreaError(f"{path}: no cell instances parsed")
    return cells


def unit_of(name):
    """The unit named by a cell's own hierarchical name, or None."""
    if name.startswith("u_"):
        return re.split(r"[.\[]", name)[0]
    return None


def classify(name, master):
    if master.startswith("TAPCELL") or name.startswith(("PHY_EDGE", "TAP_")):
        return "taps and end cells"
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("hold"):
        return "hold buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload", "clock_balance_buffer", "memory_clock_buffer",
                        "memory_gate_buffer")):
        return "clock tree"
    if name.startswith("load_slew"):
        return "repair: slew and load buffers"
    if name.startswith(("fanout", "split")):
        return "repair: fan-out buffers"
    if name.startswith(("input", "output", "port_buffer")):
        return "repair: port buffers"
    if name.startswith("rebuffer"):
        return "repair: setup buffers"
    if name.startswith("remap"):
        return "repair: rebuilt logic"
    if master.startswith("SDF"):
        return "scan flip-flops"
    if master.startswith(("DFF", "DHL", "DLL")):
        return "plain flip-flops and latches"
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith("scan_"):
        return "scan muxes and inverters"
    return None


# Logic cells without a unit in their names take the unit most common
# among the named cells on their nets of up to 16 pins, in rounds
def spread_units(cells, units, classes):
    net_cells = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for _, net in pins:
            net = net.strip()
            if net:
                net_cells[net].append(name)
    neighbours = collections.defaultdict(set)
    for net, members in net_cells.items():
        if len(members) <= 16:
            for member in members:
                neighbours[member].update(members)
    pending = [name for name in cells if classes[name] == "logic" and units.get(name) is None]
    while pending:
        changed = {}
        for name in pending:
            votes = collections.Counter(units[other] for other in neighbours[name]
                                        if other != name and units.get(other))
            if votes:
                changed[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not changed:
            break
        units.update(changed)
        pending = [name for name in pending if name not in changed]
    return pending


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--final", required=True, help="the level's final netlist")
    parser.add_argument("--synth", required=True, help="the level's synthesis netlist")
    parser.add_argument("--lefs", nargs="+", required=True, help="the kit's cell LEF abstracts")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lefs)
        final = read_netlist(args.final)
        synth = read_netlist(args.synth)
    except (AreaError, OSError) as error:
        print(f"area_groups: FAIL {error}")
        return 1

    classes, units = {}, {}
    blocks = []
    for name, (master, _) in final.items():
        if master.startswith(("fake", "genet_")):
            blocks.append(name)
            classes[name] = "macro"
            continue
        if master not in sizes:
            print(f"area_groups: FAIL no LEF size for {master} ({name})")
            return 1
        group = classify(name, master)
        classes[name] = group or "logic"
        unit = unit_of(name)
        if unit:
            units[name] = unit
    left = spread_units(final, units, classes)

    area = collections.Counter()
    count = collections.Counter()
    for name, (master, _) in final.items():
        if classes[name] == "macro":
            continue
        group = classes[name]
        if group == "logic":
            group = f"logic: {units.get(name) or 'no unit reached'}"
        area[group] += sizes[master]
        count[group] += 1
    total = sum(area.values())

    # Cells that keep their synthesis name but changed master are part of
    # the groups above; the change is reported beside them
    upsized_area, upsized, vt_only = 0.0, 0, 0
    for name, (master, _) in final.items():
        if name not in synth or classes[name] == "macro":
            continue
        before = synth[name][0]
        if before == master or before not in sizes:
            continue
        if VT.sub("", before) == VT.sub("", master):
            vt_only += 1
        elif master.startswith("SDF") and before.startswith("DFF"):
            continue
        else:
            delta = sizes[master] - sizes[before]
            upsized_area += delta
            upsized += 1
    scan = [name for name in final if classes.get(name) == "scan flip-flops" and name in synth]
    scan_added = sum(sizes[final[name][0]] - sizes[synth[name][0]] for name in scan
                     if synth[name][0] in sizes)

    print(f"Cell area of {args.level} by group, from {args.final} against {args.synth}")
    print(f"{'Group':44s} {'Cells':>7s} {'Area um2':>10s} {'Share':>7s}")
    for group in sorted(area, key=lambda key: (-area[key], key)):
        print(f"{group:44s} {count[group]:7d} {area[group]:10.1f} {100 * area[group] / total:6.1f}%")
    print(f"{'Total':44s} {sum(count.values()):7d} {total:10.1f} {100.0:6.1f}%")
    print(f"Within the groups: scan added {scan_added:.1f} um2 over the plain flops of {len(scan)} "
          f"scan flip-flops; {upsized} cells were resized from their synthesis master "
          f"({upsized_area:+.1f} um2); {vt_only} changed threshold voltage only (no area).")
    print(f"Macros and partitions: {len(blocks)}; logic cells that no named cell reached: {len(left)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
