import os
import sys

import klayout.db as db

# Two small tops for the fill keep-out check, each with two placements of a 100 um cell named lumi_quad that holds
# Metal5 fill of its own. The good top has its fill outside them. The bad one also has a Metal5 fill square of its own
# inside the first placement and a Metal2 one, in a fill cell of the top, inside the second.
FILL = 22


def square(layout, x, y, size=3.0):
    return db.DBox(x, y, x + size, y + size).to_itype(layout.dbu)


def write_top(path, bad):
    layout = db.Layout()
    layout.dbu = 0.001
    partition = layout.create_cell("lumi_quad")
    partition.shapes(layout.layer(189, 0)).insert(db.DBox(0, 0, 100, 100).to_itype(layout.dbu))
    partition.shapes(layout.layer(67, FILL)).insert(square(layout, 10, 10))
    partition.shapes(layout.layer(67, 0)).insert(square(layout, 50, 50, 20))
    top = layout.create_cell("keepout_case")
    for x in (0, 200):
        top.insert(db.CellInstArray(partition.cell_index(), db.Trans(db.Vector(int(x / layout.dbu), 0))))
    top.shapes(layout.layer(67, FILL)).insert(square(layout, 150, 50))
    top.shapes(layout.layer(8, FILL)).insert(square(layout, 120, 10))
    if bad:
        top.shapes(layout.layer(67, FILL)).insert(square(layout, 40, 40))
        fill_cell = layout.create_cell("top_fill")
        fill_cell.shapes(layout.layer(10, FILL)).insert(square(layout, 250, 80))
        top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write_top(os.path.join(folder, "keepout_good.gds"), bad=False)
write_top(os.path.join(folder, "keepout_bad.gds"), bad=True)
