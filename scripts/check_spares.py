#!/usr/bin/env python3
# ============================================================
# check_spares.py  Spare-cell share and distance of a level
# ============================================================
"""Holds a placed level's spare clusters to their share and reach."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import (CheckError, Report, component_box, is_fill, is_standard_cell, read_def, read_lefs,
                             read_settings, setting, tcl_words)

SPARE_NAME = re.compile(r"^spare_(\d+)_")


def read_mix(settings, name):
    words = tcl_words(setting(settings, name))
    return {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}


def cluster_mixes(settings):
    """The general cluster and the dense one, each with its tie cell."""
    general = read_mix(settings, "spare_mix")
    general[setting(settings, "spare_tie_low")] = general.get(setting(settings, "spare_tie_low"), 0) + 1
    dense = dict(general)
    for master, count in read_mix(settings, "spare_dense_mix").items():
        dense[master] = dense.get(master, 0) + count
    return general, dense


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["slice", "setup", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow's settings")
    parser.add_argument("--limit", type=float, help="reach in um; default spare_limit of the settings")
    parser.add_argument("--share", nargs=2, type=float, default=(1.0, 2.0), metavar=("LOW", "HIGH"),
                        help="share of the placed cells in percent")
    parser.add_argument("--final", action="store_true",
                        help="the routed level, whose placed cells the share counts; before routing it is shown only")
    arguments = parser.parse_args()

    try:
        settings = read_settings([os.path.join(arguments.flow, "settings_common.tcl"),
                                  os.path.join(arguments.flow, f"settings_{arguments.level}.tcl")])
        limit = arguments.limit if arguments.limit is not None else float(setting(settings, "spare_limit"))
        tap = setting(settings, "tap_master")
        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        if not lefs:
            raise CheckError(f"no cell LEF under {platform}")
        if not os.path.isfile(arguments.def_file):
            raise CheckError(f"{arguments.def_file} not found")
        masters = read_lefs(lefs)
        design = read_def(arguments.def_file)
        dbu = design["dbu"]
        general, dense = cluster_mixes(settings)

        # Spares by cluster, the other standard cells apart
        clusters = {}
        cells = []
        fill = 0
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None or not is_standard_cell(master):
                continue
            if not component["placed"]:
                raise CheckError(f"{name} is not placed")
            if is_fill(component["master"], master):
                fill += 1
                continue
            match = SPARE_NAME.match(name)
            if match:
                clusters.setdefault(int(match.group(1)), []).append((name, component))
            else:
                cells.append((name, component))
        spares = sum(len(members) for members in clusters.values())
        placed = spares + len(cells)

        print(f"Spare check of {arguments.level}: {arguments.def_file}")
        report = Report()
        if not clusters:
            report.item(False, "spare clusters", "no cell named spare_N_*")
            print(f"FAILED: {report.failures} items failed")
            return 1

        # Every cluster holds the general mix, or the dense one
        incomplete = []
        dense_clusters = 0
        for index, members in sorted(clusters.items()):
            counts = {}
            for _, component in members:
                counts[component["master"]] = counts.get(component["master"], 0) + 1
            if counts == dense:
                dense_clusters += 1
            elif counts != general:
                missing = {master: count - counts.get(master, 0) for master, count in general.items()
                           if counts.get(master, 0) != count}
                incomplete.append(f"cluster {index} differs from the general mix by {missing}")
        report.item(not incomplete, "cluster mix",
                    f"{len(clusters) - dense_clusters} general clusters of {sum(general.values())} cells, "
                    f"{dense_clusters} dense of {sum(dense.values())}" +
                    (f"; {'; '.join(incomplete[:3])}" if incomplete else ""))

        # Share of the placed cells, fill aside
        share = 100.0 * spares / placed
        low, high = arguments.share
        detail = (f"{spares} spares of {placed} placed cells, {share:.2f}% (target {low:g}% to {high:g}% of the "
                  f"routed level); {len(cells)} cells without spares, {fill} fill cells aside")
        if arguments.final:
            report.item(low <= share <= high, "spare share", detail)
        else:
            print(f"INFO  spare share            {detail}")

        # Manhattan distance from each cell's centre to the nearest cluster's box
        boxes = []
        for index, members in sorted(clusters.items()):
            parts = [component_box(component, masters, dbu) for _, component in members]
            boxes.append((index, min(box[0] for box in parts), min(box[1] for box in parts),
                          max(box[2] for box in parts), max(box[3] for box in parts)))
        farthest = (-1.0, None, None)
        over = 0
        tap_distance = -1.0
        for name, component in cells:
            box = component_box(component, masters, dbu)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            best = None
            for index, x0, y0, x1, y1 in boxes:
                distance = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
                if best is None or distance < best[0]:
                    best = (distance, index)
            distance = best[0] / dbu
            if component["master"] == tap:
                tap_distance = max(tap_distance, distance)
                continue
            if distance > limit:
                over += 1
            if distance > farthest[0]:
                farthest = (distance, name, best[1])
        report.item(over == 0, "spare distance",
                    f"farthest cell {farthest[1]} at {farthest[0]:.1f} um from cluster {farthest[2]}; "
                    f"{over} cells over {limit:g} um (taps aside" +
                    (f", farthest tap {tap_distance:.1f} um)" if tap_distance >= 0 else ", none placed)"))
        for index, x0, y0, x1, y1 in boxes:
            print(f"      cluster {index:>3}: ({x0 / dbu:8.2f}, {y0 / dbu:7.2f}) to ({x1 / dbu:8.2f}, {y1 / dbu:7.2f})")
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR  the check could not run: {error!r}")
        return 2

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} items failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
