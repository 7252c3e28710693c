# ============================================================
# gds_merge.py  Layout stream of a level from its DEF
# ============================================================
import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # DEF with the kit's layer map. LEF paths count from the DEF's folder,
    # so each is given in full.
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in arguments.lefs]
    lefdef.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

    # Cells drawn from LEF are emptied and marked as ghosts, so that the
    # first stream that holds a cell fills it and later copies are skipped.
    # Vias that the DEF itself draws stay.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        cell.ghost_cell = True

    stream_options = db.LoadLayoutOptions()
    stream_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for stream in arguments.gds:
        layout.read(stream, stream_options)

    # Only the design's own tree is written
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(arguments.top)
    result_top.copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index():
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit("cells without layout: " + " ".join(sorted(missing)))

    # No time stamps, so that the same layout gives the same stream
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(arguments.out, save_options)
    print(f"wrote {arguments.out}: {result.cells()} cells")


if __name__ == "__main__":
    main()
