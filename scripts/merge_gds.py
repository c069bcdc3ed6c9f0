#!/usr/bin/env python3
"""GDS of a routed layout: its DEF streamed out with the kit's layer map, cells filled from the cell library's GDS."""

import argparse
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]
# The SRAM model ships without a layout; its cell stays an empty abstract in the GDS
EMPTY_ALLOWED = ("fakeram7_",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--top", default="cactus_hcd")
    args = parser.parse_args()

    lyt = os.path.join(args.kit, "KLayout", "asap7.lyt")
    lefs = [os.path.abspath(os.path.join(args.kit, "lef", "asap7_tech_7m.lef"))]
    lefs += [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
    gds_files = [os.path.join(PLATFORM, "gds", name) for name in CELL_GDS]
    for path in [args.def_file, lyt] + lefs + gds_files:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing {path}")

    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Abstracts from the LEF give way to the cell library's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    missing = [cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index()
               and not cell.name.startswith(EMPTY_ALLOWED) and cell.parent_cells() > 0]
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing)[:10])}")

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()
    layout.write(args.gds)
    print(f"merge_gds: wrote {args.gds} ({layout.cells()} cells)")


if __name__ == "__main__":
    main()
