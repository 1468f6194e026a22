#!/usr/bin/env python3
"""Stream a level's final DEF to GDS, with every cell taken from its own layout."""

import os
import sys

import klayout.db as db


def main():
    lef_files = os.environ["LEF_FILES"].split()
    gds_files = os.environ["GDS_FILES"].split()
    empty_allowed = set(os.environ.get("EMPTY_ALLOWED", "").split())
    def_file = os.environ["DEF"]
    out = os.environ["OUT"]

    # Layer map and reader settings from the kit's technology file
    technology = db.Technology()
    technology.load(os.environ["LAYOUT_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(name) for name in lef_files]
    config.read_lef_with_def = False

    # Cells come from their GDS, never from LEF geometry
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(name) for name in gds_files]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Every placed cell needs a layout, except the SRAMs, whose kit views are abstracts
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in empty_allowed:
            missing.append(cell.name)
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)))
        return 1

    # No time stamps, so that a rebuild of the same layout gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out, save)
    print(f"{out}: top cell {top.name}, {len(list(top.each_child_cell()))} cell masters, "
          f"{layout.cells()} cells in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
