#!/usr/bin/env python3
# ============================================================
# vt_share.py  SLVT share of each level's cells
# ============================================================
"""Counts the kit's cells of each level by Vt and checks the SLVT share."""

import argparse
import gzip
import os
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
LIMIT_SOURCE = "tools/tools.mk"


class CheckError(Exception):
    pass


def share_limit():
    """The SLVT limit, as the build's make include gives it to synthesis."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", LIMIT_SOURCE)
    match = re.search(r"^SLVT_SHARE\s*:?=\s*([0-9.]+)\s*$", open(path).read(), re.M)
    if not match:
        raise CheckError(f"no SLVT_SHARE in {LIMIT_SOURCE}")
    return float(match.group(1))


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ------------------------------------------------------------
# Instances of a DEF or a netlist
# ------------------------------------------------------------
def def_masters(text, path):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise CheckError(f"{path}: no DESIGN or COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS gives {section.group(1)} cells, {len(masters)} read")
    return design.group(1), masters


def netlist_masters(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, a level's flat netlist has one")
    masters = []
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in VERILOG_WORDS:
            masters.append(master)
    return modules[0], masters


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's cells.")
    parser.add_argument("files", nargs="+", help="a level's netlist (.v) or layout (.def), one file a level")
    arguments = parser.parse_args()

    failed = False
    try:
        limit = share_limit()
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'Level':<14}{'Cells':>8}{'RVT':>8}{'LVT':>8}{'SLVT':>8}{'Share':>9}{'Other':>8}  Verdict")
    for path in arguments.files:
        try:
            text = read_text(path)
            if path.endswith((".def", ".def.gz")):
                level, masters = def_masters(text, path)
            else:
                level, masters = netlist_masters(text, path)
            counts = {"R": 0, "L": 0, "SL": 0}
            other = 0
            for master in masters:
                match = KIT_CELL.search(master)
                if match and not PHYSICAL_CELL.match(master):
                    counts[match.group(1)] += 1
                elif not match:
                    other += 1
            total = sum(counts.values())
            if total == 0:
                raise CheckError(f"{path}: no kit cells found")
            share = counts["SL"] / total
            verdict = "pass" if share <= limit else f"FAIL over {100 * limit:.0f}%"
            failed |= share > limit
            print(f"{level:<14}{total:>8}{counts['R']:>8}{counts['L']:>8}{counts['SL']:>8}"
                  f"{100 * share:>8.1f}%{other:>8}  {verdict}  ({path})")
        except (CheckError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL {error}")
            failed = True

    print(f"vt_share: {'FAIL' if failed else 'pass'} (limit {100 * limit:.0f}% of logic cells, "
          "taps, fillers and decaps left out)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
