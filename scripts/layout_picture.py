"""Small PNG of a placed or routed layout: banks, and the cells coloured by the unit they belong to."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef"]

# Units by instance name, first match wins, with their colours
UNITS = [
    ("banks", r"u_ram$", 0xc8c8c8),
    ("row 0", r"^u_sketch\.u_row0\.", 0xe05050),
    ("row 1", r"^u_sketch\.u_row1\.", 0x50c050),
    ("row 2", r"^u_sketch\.u_row2\.", 0x5080ff),
    ("commit", r"^u_sketch\.", 0xf0d040),
    ("reports", r"^u_reports\.", 0xe060e0),
    ("registers", r"^u_reg", 0x40e0e0),
    ("stages", r"^u_stage", 0xffffff),
    ("epoch", r"^u_epoch\.", 0xff9020),
    ("other", r"", 0x606060),
]
# With --new-from, the cells that the earlier layout already had are drawn in this grey
EARLIER = ("earlier", 0x3a3a3a)
# With --spares, the spare cells, and those that a metal fix took into use, over the rest in grey
SPARES = [("spares", 0x30a0ff), ("spares in use", 0xff3030)]
SPARE_NAME = re.compile(r"^spare_\d+_")
# Spare cells are drawn larger than they are, so that a cluster shows at the picture's scale (um)
SPARE_MARGIN = {"spares": 1.0, "spares in use": 2.5}
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--new-from", help="earlier DEF; only cells that it lacks keep their unit's colour")
    parser.add_argument("--spares", action="store_true", help="draw the spare cells over the rest in grey")
    parser.add_argument("--used", help="file naming the spare cells in use, one a line")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
    for path in lefs + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: missing {path}")
    sizes = cell_sizes(lefs)
    with open(args.def_file) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("layout")
    earlier = None
    if args.new_from:
        with open(args.new_from) as handle:
            before = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", handle.read(), re.S | re.M)
        if not before:
            sys.exit(f"layout_picture: no components in {args.new_from}")
        earlier = set(re.findall(r"^\s*- (\S+) ", before.group(1), re.M))
    used = set()
    if args.used:
        if not os.path.isfile(args.used):
            sys.exit(f"layout_picture: missing {args.used}")
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip()}
    layers = {unit: layout.layer(index, 0) for index, (unit, pattern, colour) in enumerate(UNITS)}
    layers[EARLIER[0]] = layout.layer(len(UNITS), 0)
    for offset, (unit, colour) in enumerate(SPARES):
        layers[unit] = layout.layer(len(UNITS) + 1 + offset, 0)
    spare_count = 0
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.Box(*die))
    placed = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
        if SKIPPED.match(master) or master not in sizes:
            continue
        width, height = (round(size * scale) for size in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        unit = next(unit for unit, pattern, colour in UNITS if re.search(pattern, name.replace("\\", "")))
        if earlier is not None and name in earlier and unit != "banks":
            unit = EARLIER[0]
        margin = 0
        if args.spares and unit != "banks":
            unit = EARLIER[0]
            if SPARE_NAME.match(name):
                unit = "spares in use" if name in used else "spares"
                margin = round(SPARE_MARGIN[unit] * scale)
                spare_count += 1
        top.shapes(layers[unit]).insert(db.Box(int(x) - margin, int(y) - margin, int(x) + width + margin, int(y) + height + margin))
        placed += 1
    if placed == 0:
        sys.exit(f"layout_picture: no placed cells in {args.def_file}")
    if args.spares and spare_count == 0:
        sys.exit(f"layout_picture: no spare cells in {args.def_file}")
    missing = used - {name for name in re.findall(r"^\s*- (\S+) ", components, re.M)}
    if missing:
        sys.exit(f"layout_picture: spare cells in use not in the layout: {sorted(missing)[:5]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#101010")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    props = lay.LayerPropertiesNode()
    props.source = f"100/0@{index + 1}"
    props.frame_color = 0xa0a0a0
    props.fill_color = 0x101010
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    drawn = [(unit, colour) for unit, pattern, colour in UNITS] + [EARLIER] + SPARES
    for unit, colour in reversed(drawn):
        props = lay.LayerPropertiesNode()
        props.source = f"{drawn.index((unit, colour))}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / scale, die[1] / scale, die[2] / scale, die[3] / scale))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print(f"layout_picture: wrote {args.png} ({args.width} x {height}, {placed} cells)")


if __name__ == "__main__":
    main()
