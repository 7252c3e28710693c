#!/usr/bin/env python3
# ============================================================
# path_classes.py  Flat endpoints grouped by path class
# ============================================================
"""Reads the summary reports that flat_timing.tcl writes (setup_CORNER_near.txt
and hold_CORNER_near.txt) and prints, for each path class, the endpoints
listed, those that fail and the worst slack."""

import argparse
import re
import sys

# ------------------------------------------------------------
# Classes, first match wins
# ------------------------------------------------------------
SLICE = r"u_slice\d/"
MACRO = r"u_macro/|/(rdata_out|wd_in|addr_in|ce_in|we_in|w_mask_in)"
TOP_FABRIC = r"u_(control_crossing|snapshot_crossing|regfile|ahb_slave|fabric_reset_sync)\."

CLASSES = [
    ("reset release", lambda s, e: re.search(r"/(RESETN|SETN)\b", e) or s.startswith("rst_")
        or re.search(r"reset_(sync|pipe)", s)),
    ("crossings, 0.9 ns bound", lambda s, e: re.match(TOP_FABRIC, e) or re.match(TOP_FABRIC, s)),
    ("top ports", lambda s, e: re.match(r"(tri_|bin_|ahb_|scan_)\S*\s", s + " ")
        or re.match(r"(tri_|bin_|ahb_|scan_)", e)),
    ("setup input queue macros", lambda s, e: re.search(r"u_setup/u_queue\.", s + " " + e)),
    ("setup arithmetic", lambda s, e: s.startswith("u_setup/") and e.startswith("u_setup/")),
    ("record bus, setup to strip", lambda s, e: s.startswith("u_setup/") or e.startswith("u_setup/")),
    ("slice SRAM read and write", lambda s, e: re.search(SLICE, s + e) and re.search(MACRO, s + " " + e)),
    ("TS loop and its banks", lambda s, e: re.search(SLICE + r"u_(occluder_test|write_back|read_stage)\.", e)),
    ("record queue and walker", lambda s, e: re.search(SLICE + r"u_(record_queue|record_origin|walker|evaluator)\.", e)
        and not re.match(r"u_(broadcast|repeater)", s)),
    ("record bus, strip to slices", lambda s, e: re.match(r"u_(broadcast|repeater)", s) and re.match(SLICE, e)),
    ("result lanes, slices to strip", lambda s, e: re.match(SLICE, s) and not re.match(SLICE, e)),
    ("slice, other", lambda s, e: re.match(SLICE, e)),
    ("top, other", lambda s, e: True),
]


def read_summary(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.strip() == "No paths found.":
                continue
            if not words or words[0].startswith(("Startpoint", "---")):
                continue
            try:
                slack = float(words[-1])
            except ValueError:
                sys.exit(f"path_classes: unparsed line in {path}: {line.rstrip()}")
            start = words[0]
            # The endpoint is the first word after the start's kind in parentheses
            rest = line.split(")", 1)[1].split() if "(" in words[1] else words[1:]
            end = rest[0]
            rows.append((start, end, slack))
    return rows


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "top, other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="summary reports of flat_timing.tcl")
    args = parser.parse_args()
    for path in args.reports:
        rows = read_summary(path)
        table = {name: [0, 0, None] for name, _ in CLASSES}
        for start, end, slack in rows:
            entry = table[classify(start, end)]
            entry[0] += 1
            entry[1] += slack < 0
            entry[2] = slack if entry[2] is None else min(entry[2], slack)
        print(f"{path}: {len(rows)} endpoints")
        print(f"  {'Class':32s} {'Listed':>7s} {'Failing':>8s} {'Worst (ps)':>11s}")
        for name, _ in CLASSES:
            listed, failing, worst = table[name]
            worst_text = "none listed" if worst is None else f"{worst:.1f}"
            print(f"  {name:32s} {listed:7d} {failing:8d} {worst_text:>11s}")


if __name__ == "__main__":
    main()
