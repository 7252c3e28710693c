#!/usr/bin/env python3
# ============================================================
# eco_diff.py  Cells and wiring an ECO changed, by layer
# ============================================================
"""Compares a base and a patched DEF: cells, connections and routed layers."""

import argparse
import re
import sys

from check_floorplan import CheckError, def_statements


def read_sections(path):
    """Components as (master, place) and nets as (pins, wiring by layer)."""
    components = {}
    nets = {}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                body = []
            elif section is not None and words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "COMPONENTS":
                    for statement in def_statements(body):
                        match = re.match(r"- (\S+) (\S+)(.*);", statement)
                        components[match.group(1)] = (match.group(2), match.group(3).strip())
                else:
                    for statement in def_statements(body):
                        name = re.match(r"- (\S+)", statement).group(1)
                        head, _, wiring = statement.partition("+ ROUTED")
                        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
                        layers = {}
                        for segment in re.split(r"\bNEW\b", wiring):
                            layer = re.match(r"\s*(\S+)", segment)
                            if layer:
                                layers.setdefault(layer.group(1), []).append(" ".join(segment.split()))
                        nets[name] = (pins, {layer: sorted(parts) for layer, parts in layers.items()})
                section = None
            elif section is not None:
                body.append(line.strip())
    if not components or not nets:
        raise CheckError(f"{path} has no COMPONENTS or NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--patched", required=True, help="DEF after the ECO")
    parser.add_argument("--metal-only", action="store_true", help="fail on any cell added, removed, moved or resized")
    arguments = parser.parse_args()
    try:
        base_cells, base_nets = read_sections(arguments.base)
        cells, nets = read_sections(arguments.patched)
    except (CheckError, OSError, AttributeError) as error:
        print(f"ERROR  the comparison could not run: {error!r}")
        return 2

    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    resized = sorted(name for name in set(cells) & set(base_cells) if cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in set(cells) & set(base_cells)
                   if cells[name][0] == base_cells[name][0] and cells[name][1] != base_cells[name][1])
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
          f"of {len(base_cells)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:10]:
            print(f"  {label}: {name}")

    reconnected = sorted(name for name in nets if name not in base_nets or nets[name][0] != base_nets[name][0])
    rerouted = sorted(name for name in set(nets) | set(base_nets)
                      if nets.get(name, ((), {}))[1] != base_nets.get(name, ((), {}))[1])
    layers = {}
    for name in rerouted:
        before = base_nets.get(name, ((), {}))[1]
        after = nets.get(name, ((), {}))[1]
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                layers.setdefault(layer, []).append(name)
    print(f"nets: {len(reconnected)} with new connections, {len(rerouted)} with new wiring")
    for name in reconnected:
        print(f"  connections: {name}")
    print("wiring changed by layer: " + (", ".join(f"{layer} ({len(names)} nets)" for layer, names in
                                                    sorted(layers.items())) or "none"))
    base_layers = [layer for layer in layers if not re.match(r"^(M\d+|V\d+|via)", layer, re.I)]
    if arguments.metal_only and (added or removed or resized or moved):
        print("FAIL  the change is not metal-only")
        return 1
    if base_layers:
        print(f"NOTE  wiring entries whose layer is not a metal or via name: {base_layers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
