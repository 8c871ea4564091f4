import argparse
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

# FILL LAYERS
# Sizes and spacings in um, from the kit's layout rules, sections 5.6, 5.9 and 5.18. Every fill shape lands on the
# filler datatype 22 of its layer.
ACTIV = (1, 22)
GATPOLY = (5, 22)
METALS = {"Metal1": 8, "Metal2": 10, "Metal5": 67}

# Activ and GatPoly share one pattern: a 3.6 um Activ square with a 4.1 x 2.0 um GatPoly bar above it, 0.5 um apart.
# The two never overlap, because GatPoly:filler across Activ:filler must then enclose it by 0.18 um (GFil.j). The
# bars stand 0.9 um apart in a row (GFil.c asks for 0.8).
FRONT_PITCH = (5.0, 6.6)
FRONT_SHAPES = {ACTIV: (0.0, 0.0, 3.6, 3.6), GATPOLY: (0.0, 4.1, 4.1, 6.1)}

# The front-end fill keeps 1.5 um from every cell outline, which covers its spacing to Activ, GatPoly, Cont, NWell,
# TRANS and the PWell:block edges inside the cells (AFil.c to AFil.i, GFil.d to GFil.f). It keeps 12 um from the bond
# pads, over the recommended 11.2 um from a pad to Activ.
CELL_MARGIN = 1.5
PAD_MARGIN = 12.0
DIE_MARGIN = 5.0

# Metal fill goes in two passes, 3 um squares and then 1.2 um squares in what the large ones leave. Both keep
# 0.42 um from every shape of their layer, other fill included (MFil.b, MFil.c), and 1 um from TRANS (MFil.d). Widths
# lie between the 1 um minimum and the 5 um maximum (MFil.a1, MFil.a2). Metal2 has the least drawn metal of the
# three, and its squares stand closer.
METAL_PASSES = {
    "Metal1": [(3.0, 4.0), (1.2, 1.8)],
    "Metal2": [(3.0, 3.5), (1.2, 1.7)],
    "Metal5": [(3.0, 4.0), (1.2, 1.8)],
}
METAL_SPACE = 0.42
TRANS_SPACE = 1.0
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Metal fill stays out of the pad ring and the partitions, which carry their own Metal5 fill: the top puts nothing
# below TopMetal1 inside a partition. Metal5 is filled over the top's SRAMs, which have no Metal5 of their own,
# because the 800 um windows over them stay under the 25% minimum otherwise.
RING_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")
PARTITION_CELLS = ("lumi_quad",)
SRAM_CELLS = ("RM_IHPSG13",)
OVER_SRAMS = {"Metal1": False, "Metal2": False, "Metal5": True}

# A metal-only change draws Metal1 and Metal2 fill anew and takes the rest of the top's own fill from the base's
# filled GDS, so that Activ, GatPoly and Metal5 stay exactly as in the base.
CHANGE_METALS = ("Metal1", "Metal2")
KEPT_IN_CHANGE = (ACTIV, GATPOLY, (METALS["Metal5"], 22))

TILE = 200.0
BORDER = 2.0


def to_dbu(value, dbu):
    return int(round(value / dbu))


def outline_regions(layout, top):
    dbu = layout.dbu
    cells = db.Region()
    ring = db.Region()
    pads = db.Region()
    partitions = db.Region()
    srams = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if "FILL" in name:
            continue
        cells.insert(box)
        if name.startswith(RING_CELLS):
            ring.insert(box)
        if name.startswith("bondpad"):
            pads.insert(box)
        if name.startswith(PARTITION_CELLS):
            partitions.insert(box)
        if name.startswith(SRAM_CELLS):
            srams.insert(box)
    die = db.Region(top.bbox()).sized(-to_dbu(DIE_MARGIN, dbu))
    front = die - cells.sized(to_dbu(CELL_MARGIN, dbu)) - pads.sized(to_dbu(PAD_MARGIN, dbu))
    metal = die - ring.sized(to_dbu(1.0, dbu)) - partitions
    return front, metal, metal - srams


def make_fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in shapes.items():
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    return cell


def fill_tile(work):
    index, corners = work
    layout = SHARED["layout"]
    top = SHARED["top"]
    dbu = layout.dbu
    box = db.Box(*corners)
    tile = db.Region(box)
    front = SHARED["front"]
    metal_bases = SHARED["metal_bases"]

    result = db.Layout()
    result.dbu = dbu
    result_top = result.create_cell("fill")
    scratch = result.create_cell("scratch")
    origin = db.Point(0, 0)

    # ACTIV AND GATPOLY
    if front is not None:
        front_cell = make_fill_cell(result, "front", {layer: shape for layer, shape in FRONT_SHAPES.items()})
        footprint = db.DBox(0, 0, 4.1, 6.1).to_itype(dbu)
        pitch_x = to_dbu(FRONT_PITCH[0], dbu)
        pitch_y = to_dbu(FRONT_PITCH[1], dbu)
        scratch.fill_region(front & tile, front_cell.cell_index(), footprint, db.Vector(pitch_x, 0),
                            db.Vector(0, pitch_y), origin, None, db.Vector(), None)
        for layer in FRONT_SHAPES:
            target = result.layer(*layer)
            result_top.shapes(target).insert(scratch.begin_shapes_rec(target))
        scratch.clear_insts()

    # METAL
    # The small squares of one tile do not see the large ones of the next, so fill keeps half the fill spacing from
    # the tile's edges.
    search = box.enlarged(to_dbu(BORDER, dbu), to_dbu(BORDER, dbu))
    half_space = to_dbu(METAL_SPACE / 2, dbu)
    inner = db.Region(box.enlarged(-half_space, -half_space))
    for name, area in metal_bases.items():
        number = METALS[name]
        indexes = [i for i in layout.layer_indexes() if layout.get_info(i).layer == number]
        blocked = db.Region(db.RecursiveShapeIterator(layout, top, indexes, search, True))
        blocked = blocked.sized(to_dbu(METAL_SPACE, dbu))
        for layer, space in ((TRANS, TRANS_SPACE), (NO_METAL_FILL, 0.0)):
            found = layout.find_layer(*layer)
            if found is not None:
                shapes = db.Region(db.RecursiveShapeIterator(layout, top, found, search, True))
                blocked += shapes.sized(to_dbu(space, dbu))
        free = (area & inner) - blocked
        target = result.layer(number, 22)
        for size, pitch in METAL_PASSES[name]:
            cell = make_fill_cell(result, f"{name}_{size}", {(number, 22): (0, 0, size, size)})
            step = to_dbu(pitch, dbu)
            scratch.fill_region(free, cell.cell_index(), db.DBox(0, 0, size, size).to_itype(dbu),
                                db.Vector(step, 0), db.Vector(0, step), origin, None, db.Vector(), None)
            # Copy the squares out before the scratch cell is cleared, since a region made from a shape iterator
            # reads the cell only when it is used.
            placed = db.Region()
            placed.insert(scratch.begin_shapes_rec(target))
            scratch.clear_insts()
            result_top.shapes(target).insert(placed)
            free -= placed.sized(to_dbu(METAL_SPACE, dbu))

    path = os.path.join(SHARED["folder"], f"tile_{index}.gds")
    result.write(path, db.SaveLayoutOptions())
    return path


SHARED = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--base", help="filled GDS of the base, for a metal-only change")
    options = parser.parse_args()
    if not 1 <= options.threads <= 4:
        sys.exit("fill: use 1 to 4 threads")
    start = time.time()

    layout = db.Layout()
    layout.read(options.input)
    top = layout.top_cell()
    dbu = layout.dbu
    front, metal, metal_outside = outline_regions(layout, top)
    metal_bases = {name: metal if OVER_SRAMS[name] else metal_outside for name in METALS}
    print(f"fill: {top.name}, read and outlined in {time.time() - start:.0f} s")

    # BASE OF A METAL-ONLY CHANGE
    if options.base:
        front = None
        metal_bases = {name: metal_bases[name] for name in CHANGE_METALS}
        base = db.Layout()
        base.read(options.base)
        base_top = base.top_cell()
        if base_top.name != top.name or base.dbu != dbu:
            sys.exit(f"fill: the base's top is {base_top.name} at {base.dbu} um, the change's {top.name} at {dbu} um")
        for layer, datatype in KEPT_IN_CHANGE:
            found = base.find_layer(layer, datatype)
            if found is None or base_top.shapes(found).is_empty():
                sys.exit(f"fill: the base's {base_top.name} holds no {layer}/{datatype} fill")
            if not top.shapes(layout.layer(layer, datatype)).is_empty():
                sys.exit(f"fill: {options.input} already holds {layer}/{datatype} shapes in {top.name}")

    # TILES
    die = top.bbox()
    step = to_dbu(TILE, dbu)
    work = []
    for left in range(die.left, die.right, step):
        for bottom in range(die.bottom, die.top, step):
            work.append((len(work), (left, bottom, min(left + step, die.right), min(bottom + step, die.top))))

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(options.output))) as folder:
        SHARED.update(layout=layout, top=top, folder=folder, front=front, metal_bases=metal_bases)
        with multiprocessing.get_context("fork").Pool(options.threads) as pool:
            paths = pool.map(fill_tile, work, chunksize=1)
        print(f"fill: {len(paths)} tiles filled in {time.time() - start:.0f} s")

        # MERGE INTO THE TOP CELL
        counts = {}
        for path in paths:
            part = db.Layout()
            part.read(path)
            part_top = part.cell("fill")
            for layer_index in part.layer_indexes():
                info = part.get_info(layer_index)
                shapes = part_top.shapes(layer_index)
                top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
                counts[(info.layer, info.datatype)] = counts.get((info.layer, info.datatype), 0) + shapes.size()

    # FILL KEPT FROM THE BASE
    kept = KEPT_IN_CHANGE if options.base else ()
    for layer, datatype in kept:
        shapes = base_top.shapes(base.find_layer(layer, datatype))
        top.shapes(layout.layer(layer, datatype)).insert(shapes)
        counts[(layer, datatype)] = shapes.size()

    for (layer, datatype), count in sorted(counts.items()):
        print(f"fill: {layer}/{datatype} {count} shapes{' from the base' if (layer, datatype) in kept else ''}")
    layout.write(options.output)
    print(f"fill: wrote {options.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
