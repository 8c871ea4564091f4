import argparse

import klayout.db as db

from gds_check import cannot_run as stop, finish, read_top, run

# This is the project's quick estimate of the kit's density rules while the fill is worked on. The sign-off DRC
# stays the judge. Limits are fractions, from the kit's layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25.
# Each layer is (name, drawn, filler and mask layers, global min, global max, window min, window max).
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], 0.35, 0.55, 0.25, 0.65),
    ("GatPoly", [(5, 0), (5, 22)], 0.15, None, None, None),
    ("Metal1", [(8, 0), (8, 22)], 0.35, 0.60, 0.25, 0.75),
    ("Metal2", [(10, 0), (10, 22)], 0.35, 0.60, 0.25, 0.75),
    ("Metal3", [(30, 0), (30, 22)], 0.35, 0.60, 0.25, 0.75),
    ("Metal4", [(50, 0), (50, 22)], 0.35, 0.60, 0.25, 0.75),
    ("Metal5", [(67, 0), (67, 22)], 0.35, 0.60, 0.25, 0.75),
    ("TopMetal1", [(126, 0), (126, 22)], 0.25, 0.70, None, None),
    ("TopMetal2", [(134, 0), (134, 22)], 0.25, 0.70, None, None),
]
WINDOW = 800.0
STEP = 400.0
# Every window edge of an 800 um window stepped by 400 um, and of the windows that end on the die's top and right
# edges, falls on this grid for the die sizes used here. Other sizes stop the check rather than round.
GRID = 16.0


class AreaGrid(db.TileOutputReceiver):
    def __init__(self, columns, rows):
        self.area = [[0.0] * columns for _ in range(rows)]

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area[iy][ix] = float(obj) * dbu * dbu


def window_starts(length):
    starts = []
    position = 0.0
    while position + WINDOW <= length + 1e-6:
        starts.append(position)
        position += STEP
    if not starts:
        return [0.0]
    if starts[-1] + WINDOW < length - 1e-6:
        starts.append(length - WINDOW)
    return starts


def layer_grid(layout, top, layers, columns, rows, origin, threads):
    indexes = [layout.find_layer(layer, datatype) for layer, datatype in layers]
    indexes = [index for index in indexes if index is not None]
    grid = AreaGrid(columns, rows)
    if not indexes:
        return grid
    processor = db.TilingProcessor()
    processor.input("shapes", db.RecursiveShapeIterator(layout, top, indexes))
    processor.dbu = layout.dbu
    processor.tile_size(GRID, GRID)
    processor.tile_origin(origin.x, origin.y)
    processor.tiles(columns, rows)
    processor.threads = threads
    processor.output("area", grid)
    processor.queue("_output(area, shapes.area(_tile.bbox))")
    processor.execute("density")
    return grid


def window_density(grid, x0, y0, size):
    cells = int(round(size / GRID))
    total = 0.0
    for row in grid.area[y0:y0 + cells]:
        total += sum(row[x0:x0 + cells])
    return total / (size * size)


def cannot_run(message):
    stop("fill_density", message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--map", help="write each layer's window densities here")
    options = parser.parse_args()

    if not 1 <= options.threads <= 4:
        cannot_run("use 1 to 4 threads")
    layout, top = read_top("fill_density", options.gds, options.top)
    # The die is the prBoundary where there is one, as in the kit's deck, and else the top cell's extent.
    die = top.dbbox()
    boundary = layout.find_layer(189, 0)
    if boundary is not None:
        outline = db.Region(top.begin_shapes_rec(boundary))
        if not outline.is_empty():
            die = outline.bbox().to_dtype(layout.dbu)
    columns = die.width() / GRID
    rows = die.height() / GRID
    if abs(columns - round(columns)) > 1e-6 or abs(rows - round(rows)) > 1e-6:
        cannot_run(f"die {die.width()} x {die.height()} um is not a multiple of {GRID} um")
    columns, rows = int(round(columns)), int(round(rows))
    die_area = die.width() * die.height()
    starts_x = window_starts(die.width())
    starts_y = window_starts(die.height())

    lines = [f"die {die.width():.2f} x {die.height():.2f} um, {len(starts_x) * len(starts_y)} windows of "
             f"{WINDOW:.0f} um", f"{'layer':<10} {'global':>7} {'limits':>13} {'window min':>11} {'window max':>11} "
             f"{'limits':>13} {'verdict':>8}"]
    window_lines = []
    failures = 0
    for name, layers, global_min, global_max, window_min, window_max in LAYERS:
        grid = layer_grid(layout, top, layers, columns, rows, die.p1, options.threads)
        density = sum(sum(row) for row in grid.area) / die_area
        windows = []
        for start_y in starts_y:
            for start_x in starts_x:
                size = min(WINDOW, die.width(), die.height())
                column = int(round(start_x / GRID))
                row = int(round(start_y / GRID))
                windows.append((window_density(grid, column, row, size), start_x, start_y))
        lowest = min(windows)
        highest = max(windows)
        bad = []
        if density < global_min or (global_max is not None and density > global_max):
            bad.append("global")
        if window_min is not None:
            bad += [f"{value:.3f} at ({x:.0f}, {y:.0f}) under {window_min}" for value, x, y in windows
                    if value < window_min]
        if window_max is not None:
            bad += [f"{value:.3f} at ({x:.0f}, {y:.0f}) over {window_max}" for value, x, y in windows
                    if value > window_max]
        failures += len(bad)
        global_limits = f"{global_min:.2f}..{global_max:.2f}" if global_max else f"{global_min:.2f}.."
        window_limits = f"{window_min:.2f}..{window_max:.2f}" if window_min is not None else "-"
        lines.append(f"{name:<10} {density:7.4f} {global_limits:>13} {lowest[0]:11.4f} {highest[0]:11.4f} "
                     f"{window_limits:>13} {'FAIL' if bad else 'pass':>8}")
        lines += [f"  {name} window {item}" for item in bad if item != "global"]
        window_lines += [f"{name} {x:.0f} {y:.0f} {value:.4f}" for value, x, y in windows]

    lines.append(f"density {'FAIL' if failures else 'PASS'}: {failures} limits missed")
    if options.map:
        with open(options.map, "w") as window_map:
            window_map.write("\n".join(window_lines) + "\n")
    finish(lines, options.report, failures)


if __name__ == "__main__":
    run("fill_density", main)
