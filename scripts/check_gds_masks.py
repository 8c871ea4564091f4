import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change may alter the masks of these layers and no others. Every datatype of their layer numbers
# belongs to them, the numbers being those of the kit's layer properties.
MASKS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
EXAMPLES = 3


def cannot_run(message):
    print(f"check_gds_masks: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        cannot_run(f"{path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        match = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        name = properties.findtext("name")
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def mask_numbers(names):
    numbers = {}
    for (layer, _), name in names.items():
        if name.split(".")[0] in MASKS:
            numbers.setdefault(name.split(".")[0], set()).add(layer)
    for mask in MASKS:
        if len(numbers.get(mask, ())) != 1:
            cannot_run(f"the layer properties give {mask} {len(numbers.get(mask, ()))} layer numbers, not one")
    result = {mask: numbers[mask].pop() for mask in MASKS}
    # A number that the masks share with another layer's name would hide that layer from the check.
    for (layer, _), name in names.items():
        if layer in result.values() and name.split(".")[0] not in MASKS:
            cannot_run(f"{name} shares layer number {layer} with a mask")
    return result


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        cannot_run(f"{path}: {error}")
    if layout.cells() == 0:
        cannot_run(f"{path} holds no cell")
    return layout


def outside_masks(layout, numbers):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes() if layout.get_info(index).layer not in numbers}


def cells_with_shapes(layout, layers):
    """Names of the cells that hold shapes outside the masks, themselves or below."""
    found = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in layers) or \
                any(layout.cell(child).name in found for child in cell.each_child_cell()):
            found.add(cell.name)
    return found


def shape_key(shape):
    if shape.is_box():
        return ("box", shape.box)
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_text():
        return ("text", shape.text)
    if shape.is_edge():
        return ("edge", shape.edge)
    if shape.is_edge_pair():
        return ("edge pair", shape.edge_pair)
    if shape.is_point():
        return ("point", shape.point)
    raise ValueError(f"shape of unknown kind {shape}")


def instance_keys(layout, cell, kept):
    keys = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        child = layout.cell(array.cell_index).name
        if child not in kept:
            continue
        repeat = (str(array.a), str(array.b), array.na, array.nb) if array.is_regular_array() else None
        keys[(child, str(array.cplx_trans), repeat)] += 1
    return keys


def shape_keys(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())


def describe(keys):
    return "; ".join(str(value) for value in list(keys.elements())[:EXAMPLES])


def finish(lines, report, status):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()
    start = time.time()

    names = read_layer_names(options.layer_properties)
    numbers = mask_numbers(names)
    base = read_layout(options.base)
    changed = read_layout(options.changed)
    if base.dbu != changed.dbu:
        cannot_run(f"the database units differ, {base.dbu} um in the base and {changed.dbu} um in the change")
    base_layers = outside_masks(base, numbers.values())
    changed_layers = outside_masks(changed, numbers.values())
    base_cells = cells_with_shapes(base, base_layers)
    changed_cells = cells_with_shapes(changed, changed_layers)

    lines = [
        f"base     {options.base}",
        f"change   {options.changed}",
        "masks    " + ", ".join(f"{mask} {number}" for mask, number in numbers.items()) + ", every datatype",
        f"{len(base_cells)} cells of the base hold shapes outside the masks",
    ]
    missing = sorted(base_cells - {cell.name for cell in changed.each_cell()})
    if missing:
        lines += [f"cell {name} is missing from the change" for name in missing]
        lines.append(f"mask check CANNOT RUN: {len(missing)} cells missing")
        finish(lines, options.report, 2)

    # CELL BY CELL
    differences = []
    shapes = 0
    instances = 0
    base_indexes = {info: index for index, info in base_layers.items()}
    changed_indexes = {info: index for index, info in changed_layers.items()}
    for name in sorted(changed_cells - base_cells):
        differences.append(f"cell {name}: shapes outside the masks in the change only")
    for name in sorted(base_cells):
        base_cell = base.cell(name)
        changed_cell = changed.cell(name)
        base_instances = instance_keys(base, base_cell, base_cells)
        changed_instances = instance_keys(changed, changed_cell, changed_cells)
        instances += sum(base_instances.values())
        if base_instances != changed_instances:
            only_base = base_instances - changed_instances
            only_changed = changed_instances - base_instances
            differences.append(f"instances in {name}: {sum(only_base.values())} only in the base, "
                               f"{sum(only_changed.values())} only in the change")
            if only_base:
                differences.append(f"    base: {describe(only_base)}")
            if only_changed:
                differences.append(f"    change: {describe(only_changed)}")
        for info in sorted(set(base_indexes) | set(changed_indexes)):
            base_shapes = shape_keys(base_cell, base_indexes.get(info))
            changed_shapes = shape_keys(changed_cell, changed_indexes.get(info))
            shapes += sum(base_shapes.values())
            if base_shapes == changed_shapes:
                continue
            only_base = base_shapes - changed_shapes
            only_changed = changed_shapes - base_shapes
            label = f"{names.get(info, '?')} {info[0]}/{info[1]}"
            differences.append(f"{label} in {name}: {sum(only_base.values())} only in the base, "
                               f"{sum(only_changed.values())} only in the change")
            if only_base:
                differences.append(f"    base: {describe(only_base)}")
            if only_changed:
                differences.append(f"    change: {describe(only_changed)}")

    lines.append(f"compared {shapes} shapes and {instances} instances in {time.time() - start:.0f} s")
    lines += differences
    failures = sum(1 for line in differences if not line.startswith("    "))
    lines.append(f"mask check {'FAIL' if failures else 'PASS'}: {failures} differences outside the masks")
    finish(lines, options.report, 1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        cannot_run(error)
