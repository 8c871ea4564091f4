import os
import sys

import klayout.db as db

# Two dies of 1616 um for the density check. The good one has every layer in stripes of 40% coverage. The bad one
# lacks Metal2 in its lower left 800 um and is covered in Activ in its upper right 800 um.
DIE = 1616.0
PITCH = 16.0
STRIPE = 6.4
LAYERS = [(1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]


def write_die(path, bad):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_case")
    die = db.Region(db.DBox(0, 0, DIE, DIE).to_itype(layout.dbu))
    stripes = db.Region()
    position = 0.0
    while position < DIE:
        stripes.insert(db.DBox(position, 0, position + STRIPE, DIE).to_itype(layout.dbu))
        position += PITCH
    for layer in LAYERS:
        shapes = stripes & die
        if bad and layer == (10, 0):
            shapes -= db.Region(db.DBox(0, 0, 800, 800).to_itype(layout.dbu))
        if bad and layer == (1, 0):
            shapes += db.Region(db.DBox(816, 816, DIE, DIE).to_itype(layout.dbu))
        top.shapes(layout.layer(*layer)).insert(shapes.merged())
    top.shapes(layout.layer(189, 0)).insert(die)
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write_die(os.path.join(folder, "fill_good.gds"), bad=False)
write_die(os.path.join(folder, "fill_bad.gds"), bad=True)
