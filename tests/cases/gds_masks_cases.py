import os
import sys

import klayout.db as db

# Cases for the mask check of a metal-only change, from the base's and the changed top's filled GDS. The bad one is
# the changed top with one Metal5 fill square of its top cell moved by 0.5 um. The Metal2 one is the base with a
# Metal2 fill square moved and a Metal2 wire added. The last is the base without its database fill cell.
METAL2 = 10
METAL5 = 67
FILL = 22
SHIFT = 0.5


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def move_one(layout, top, layer):
    shapes = top.shapes(layout.find_layer(layer, FILL))
    shape = next(iter(shapes.each()))
    box = shape.box
    shapes.erase(shape)
    shapes.insert(box.moved(int(round(SHIFT / layout.dbu)), 0))


base_path, changed_path, folder = sys.argv[1:4]
os.makedirs(folder, exist_ok=True)

layout, top = read(changed_path)
move_one(layout, top, METAL5)
layout.write(os.path.join(folder, "metal5_moved.gds"))

layout, top = read(base_path)
move_one(layout, top, METAL2)
middle = top.bbox().center()
top.shapes(layout.layer(METAL2, 0)).insert(db.Box(middle, middle + db.Vector(10000, 200)))
layout.write(os.path.join(folder, "metal2_only.gds"))

layout, top = read(base_path)
layout.delete_cell(layout.cell(f"{top.name}_DEF_FILL").cell_index())
layout.write(os.path.join(folder, "cell_missing.gds"))
