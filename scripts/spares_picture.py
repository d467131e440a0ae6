#!/usr/bin/env python3
"""Picture of the top's spare groups on its floorplan."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# layer, fill colour and frame colour of each kind of shape
STYLES = {
    "die": (1, 0x202020, 0x808080),
    "slice": (2, 0x3a4a6a, 0x8090c0),
    "logic": (3, 0x505050, 0x505050),
    "bus": (4, 0x2a6a4a, 0x40c080),
    "core": (5, 0xffa020, 0xffd080),
    "bus_group": (6, 0x20e0ff, 0xa0f0ff),
    "used": (7, 0xff3030, 0xffa0a0),
}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    unit = 1000.0
    die = None
    cells = []
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / unit for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, float(x) / unit, float(y) / unit, orient))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spine", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--bus-width", type=float, default=12.0)
    parser.add_argument("--bus-margin", type=float, default=3.0)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--used", help="a patch table, whose spares are drawn as used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as stream:
            for line in stream:
                words = line.split()
                if words and not words[0].startswith("#") and words[0].startswith("spare_"):
                    used.add(words[0])

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_path)
    spine = [float(value) for value in args.spine.split()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tsc_top")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLES.items()}

    def box(kind, x0, y0, x1, y1):
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    # die, bus stage columns, then every cell by kind
    box("die", *die)
    for share in (0.25, 0.75):
        centre = share * (die[2] - die[0])
        box("bus", centre - args.bus_width / 2, spine[1] + args.bus_margin,
            centre + args.bus_width / 2, spine[3] - args.bus_margin)
    counts = {"core": 0, "bus_group": 0, "logic": 0, "used": 0}
    for name, master, x, y, orient in cells:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == "tsc_slice":
            box("slice", x, y, x + width, y + height)
            continue
        if name in used:
            kind = "used"
        elif name.startswith("spare_b"):
            kind = "bus_group"
        elif name.startswith("spare_c"):
            kind = "core"
        elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        else:
            kind = "logic"
        # Draw each spare cell 1.5 um wide at least, to be seen at this scale.
        grow = 0.75 if kind != "logic" else 0.0
        box(kind, x - grow, y - grow, x + width + grow, y + height + grow)
        counts[kind] += 1
    print(f"picture: {counts['core']} core-group cells, {counts['bus_group']} bus-group cells, "
          f"{counts['used']} used spares, {counts['logic']} other cells")
    if len(used) != counts["used"]:
        print(f"picture: FAIL, {len(used) - counts['used']} spares of the table are not in the layout")
        return 1

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for kind, (number, fill, frame) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
