import argparse

import klayout.db as db

from gds_check import cannot_run as stop, finish, read_top, run

# The top puts no fill below TopMetal1 inside a partition's outline (Glauconite-LUMI integration, section What the
# top must not do). This check reads the filled GDS, takes each partition instance's outline, and counts the fill
# shapes (datatype 22) of every other cell of the top, the top cell included, that overlap an outline on a layer
# below TopMetal1. The partition's own fill lies in its own cell and is not counted.
BELOW_TOPMETAL1 = {
    1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
}
FILL_DATATYPE = 22


def cannot_run(message):
    stop("fill_keepout", message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--partition", default="lumi_quad")
    parser.add_argument("--report")
    options = parser.parse_args()

    layout, top = read_top("fill_keepout", options.gds)
    partition = layout.cell(options.partition)
    if partition is None:
        cannot_run(f"no cell {options.partition} in {options.gds}")

    outlines = db.Region()
    count = 0
    for instance in top.each_inst():
        if instance.cell_index == partition.cell_index():
            for array_instance in instance.cell_inst.each_trans():
                outlines.insert(partition.bbox().transformed(array_instance))
                count += 1
    if count == 0:
        cannot_run(f"the top cell {top.name} places no {options.partition}")
    outlines.merge()

    lines = [f"{count} {options.partition} outlines in {top.name}", f"{'layer':<8} {'fill inside':>12}"]
    failures = 0
    for number, name in BELOW_TOPMETAL1.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        inside = 0
        if index is not None:
            shapes = db.RecursiveShapeIterator(layout, top, index)
            shapes.unselect_cells(options.partition)
            fill = db.Region(shapes)
            inside = (fill & outlines).count()
        failures += inside
        lines.append(f"{name:<8} {inside:12d}")
    lines.append(f"fill keep-out {'FAIL' if failures else 'PASS'}: {failures} fill shapes of the top inside a partition")
    finish(lines, options.report, failures)


if __name__ == "__main__":
    run("fill_keepout", main)
