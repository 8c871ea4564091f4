#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit drawn in the picture, and the colour of each.
DRAWN = {
    "Activ": ((1, 0), 0x40a040),
    "GatPoly": ((5, 0), 0xc04040),
    "Metal1": ((8, 0), 0x4060c0),
    "Metal2": ((10, 0), 0xa0a0a0),
    "Metal3": ((30, 0), 0x60a0a0),
}
MARK = (1000, 0)


def main():
    parser = argparse.ArgumentParser(description="Close picture of a metal-only change, new wires marked.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--shapes", required=True, help="lines of NET LAYER X1 Y1 X2 Y2 in database units")
    parser.add_argument("--dbu", type=float, default=0.001, help="microns per database unit of the shapes")
    parser.add_argument("--margin", type=float, default=8.0, help="microns around the new wires")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    mark = layout.layer(*MARK)
    marked = db.DBox()
    with open(arguments.shapes) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 6:
                continue
            x1, y1, x2, y2 = (float(value) * arguments.dbu for value in words[-4:])
            box = db.DBox(x1, y1, x2, y2)
            top.shapes(mark).insert(box)
            marked += box
    if marked.empty():
        print(f"eco picture: no shapes in {arguments.shapes}", file=sys.stderr)
        return 2

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, ((number, datatype), colour) in DRAWN.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 9
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{MARK[0]}/{MARK[1]}@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    properties.width = 2
    properties.name = "new wires"
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(marked.enlarged(arguments.margin, arguments.margin))
    height = int(arguments.width * marked.height() / max(marked.width(), 1.0))
    view.save_image(arguments.png, arguments.width, max(height, 400))
    print(f"eco picture: {marked.width():.1f} x {marked.height():.1f} um at "
          f"({marked.left:.1f}, {marked.bottom:.1f}), {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
