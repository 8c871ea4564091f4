import argparse

import klayout.db as db

from fill import METALS
from gds_check import cannot_run as stop, read_top, run

# The chip fill's metal squares in the top cell of the filled GDS, one per line with the layer's LEF name and its
# corners in database units, for the fill timing bound of the top. Activ and GatPoly fill carry no wire and are
# left out.
FILL_DATATYPE = 22


def cannot_run(message):
    stop("fill_squares", message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    layout, top = read_top("fill_squares", options.gds)
    units = round(1 / layout.dbu)
    counts = {}
    with open(options.output, "w") as handle:
        handle.write(f"cell {top.name} units {units}\n")
        for name, number in METALS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            count = 0
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_box():
                        box = shape.box
                    elif shape.is_polygon() and shape.polygon.is_box():
                        box = shape.polygon.bbox()
                    else:
                        cannot_run(f"{name} fill shape {shape} in {top.name} is not a rectangle")
                    handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    count += 1
            if count == 0:
                cannot_run(f"no {name} fill ({number}/{FILL_DATATYPE}) in the top cell {top.name} of {options.gds}")
            counts[name] = count

    # SUMMARY
    print(f"fill_squares: {top.name}, {sum(counts.values())} squares, units {units} per um")
    for name, count in counts.items():
        print(f"fill_squares: {name} {count}")


if __name__ == "__main__":
    run("fill_squares", main)
