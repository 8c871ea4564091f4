import argparse
import json
import os
import re
import sys
from collections import defaultdict

from lef_macros import read_lefs

# ROLES OF CELLS ADDED AFTER SYNTHESIS
# By the names that the repair commands and the layout scripts give them. The first rule that matches wins.
ROLES = [
    (r"^hold\d+$", "hold buffers"),
    (r"^(load_slew|fanout|max_cap)\d+$", "design repair (slew, fanout, capacitance)"),
    (r"^(rebuffer|split|remap|sizeup|gate_clone)\d*", "setup repair"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^tree_buffer_\d+$", "high-fanout trees"),
    (r"^scan_hop_", "scan hops"),
    (r"^(sram_input_buffer|scan_head_delay|pad_buffer)\d+$", "pin repair"),
]
CLOCK_CELLS = [
    (r"^(clk_trunk_|clk_adc_south)", "clock tree: trunk"),
    (r"^clkbuf_|^clkload", "clock tree: buffers"),
    (r"\.u_(clock|sck)_inv\.u_cell", "clock tree: RTL inverters and their clones"),
]
PLACED = {"PLACED", "FIXED", "COVER", "FIRM"}
TOLERANCE = 1e-4


def fail(message):
    print(f"area_kinds: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def first_match(rules, name):
    for pattern, value in rules:
        if re.search(pattern, name):
            return value
    return None


def read_def(path, with_layout):
    """Components of a DEF (name to master and status), and with with_layout its units, rows and die."""
    components = {}
    rows = []
    units = None
    design = None
    inside = False
    pending = ""
    start = 0
    try:
        stream = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    if pending.strip():
                        fail(f"{path}:{start}: component without an end: {pending.strip()[:80]}")
                    if not with_layout:
                        break
                    continue
                if not pending:
                    start = number
                elif line.lstrip().startswith("- "):
                    fail(f"{path}:{start}: component without an end: {pending.strip()[:80]}")
                pending += line
                if ";" not in line:
                    continue
                words = pending.split()
                pending = ""
                if len(words) < 3 or words[0] != "-" or words[-1] != ";":
                    fail(f"{path}:{start}: can't read component: {' '.join(words)[:80]}")
                status = "UNPLACED"
                for word in words[3:]:
                    if word in PLACED or word == "UNPLACED":
                        status = word
                components[words[1].replace("\\", "")] = (words[2], status)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif with_layout and line.startswith("DESIGN "):
                design = line.split()[1]
            elif with_layout and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif with_layout and line.startswith("ROW "):
                words = line.split()
                try:
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                 int(words[11]), int(words[12])))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: can't read row: {line.strip()}")
    if not components:
        fail(f"{path}: no components")
    if with_layout and (units is None or not rows or design is None):
        fail(f"{path}: no design name, units or rows")
    return components, rows, units, design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True,
                        help="stage DEF, in flow order from the synthesized design on")
    parser.add_argument("--final", required=True, help="final DEF, whose placed cells are counted")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--metrics", help="the flow's final report metrics (6_report.json), to cross-check")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    macros, sites = read_lefs(args.lef)
    stages = []
    for path in args.stage:
        components, _, _, _ = read_def(path, False)
        stages.append((os.path.basename(path).removesuffix(".def"), components))
    final, rows, units, design = read_def(args.final, True)
    for name, (master, status) in final.items():
        if master not in macros:
            fail(f"no LEF for {master} ({name})")
        if status not in PLACED:
            fail(f"{name} is {status} in {args.final}")

    def area(master):
        if master not in macros:
            fail(f"no LEF for {master}")
        return macros[master].area

    def is_register(master):
        pins = macros[master].pins
        return ("CLK" in pins or "GATE" in pins) and "GCLK" not in pins and macros[master].kind == "CORE"

    def is_scan(master):
        return "SCE" in macros[master].pins and "GCLK" not in macros[master].pins

    # ORIGIN AND RESIZES
    # A cell comes from the first stage whose DEF has its name. A change of master between two stages that both
    # hold the cell is a resize, and a flop that becomes a scan flop is the scan swap.
    synthesized = stages[0][0]
    kinds = defaultdict(lambda: [0, 0.0])
    resizes = defaultdict(lambda: [0, 0.0])
    scan_swaps = [0, 0.0]
    order = [(label, components) for label, components in stages] + [("final", final)]
    for name, (master, _) in final.items():
        masters = [(label, components[name][0]) for label, components in order if name in components]
        origin, origin_master = masters[0]
        for (_, before), (label, after) in zip(masters, masters[1:]):
            if before == after:
                continue
            delta = area(after) - area(before)
            if is_register(before) and not is_scan(before) and is_scan(after):
                scan_swaps[0] += 1
                scan_swaps[1] += delta
            else:
                target = " to delay cells" if after.startswith("sg13g2_dlygate") else ""
                resizes[label, target][0] += 1
                resizes[label, target][1] += delta

        macro = macros[master]
        if macro.kind.startswith("BLOCK"):
            kind = "macros: partitions" if master == "lumi_quad" else "macros: SRAMs"
        elif macro.kind == "PAD SPACER":
            kind = "pads: fill and corners"
        elif macro.kind.startswith("COVER"):
            kind = "pads: bond pads"
        elif macro.kind == "PAD POWER":
            kind = "pads: supply"
        elif macro.kind.startswith("PAD"):
            kind = "pads: signal"
        elif macro.kind == "CORE SPACER":
            kind = "decap" if "decap" in master else "fill"
        elif macro.kind == "CORE WELLTAP":
            kind = "taps"
        elif name.startswith("spare_"):
            kind = "spares with their ties"
        elif macro.kind == "CORE ANTENNACELL":
            kind = "antenna diodes"
        elif "GCLK" in macro.pins:
            kind = "clock gates"
        elif first_match(CLOCK_CELLS, name):
            kind = first_match(CLOCK_CELLS, name)
        elif origin == synthesized:
            kind = "synthesized: registers" if is_register(origin_master) else "synthesized: combinational"
        else:
            role = first_match(ROLES, name)
            if role is None:
                role = "ties" if re.search(r"tie(lo|hi)", master) else "other"
            kind = f"added at {origin}: {role}"
        kinds[kind][0] += 1
        kinds[kind][1] += area(origin_master)

    # AREAS
    placed = sum(area(master) for master, _ in final.values())
    standard = sum(area(master) for master, _ in final.values()
                   if macros[master].kind.startswith("CORE") and macros[master].kind != "CORE SPACER")
    macro_area = sum(area(master) for master, _ in final.values() if macros[master].kind.startswith("BLOCK"))
    counted = sum(value[1] for value in kinds.values()) + sum(value[1] for value in resizes.values()) + scan_swaps[1]
    if abs(counted - placed) > 1e-6 * placed:
        fail(f"kinds and resizes give {counted:.1f} um2, the placed cells {placed:.1f} um2")

    # CORE
    # The flow takes the core as the box round the rows.
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"no LEF for site {site}")
        width, height = sites[site]
        boxes.append((x / units, y / units,
                      x / units + (count_x - 1) * step_x / units + width,
                      y / units + (count_y - 1) * step_y / units + height))
    core = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
            * (max(box[3] for box in boxes) - min(box[1] for box in boxes)))
    utilization = standard / (core - macro_area)

    notes = [f"Placed cells {len(final)}, {placed:.0f} um2. Standard cells without fill {standard:.0f} um2, "
             f"macros {macro_area:.0f} um2, core {core:.0f} um2.",
             f"Utilization {100 * utilization:.2f}% (standard cells without fill over the core less the macros)."]
    if args.metrics:
        with open(args.metrics) as stream:
            metrics = json.load(stream)
        checks = [("finish__design__instance__area__stdcell", standard),
                  ("finish__design__instance__area__macros", macro_area),
                  ("finish__design__core__area", core),
                  ("finish__design__instance__utilization__stdcell", utilization)]
        for key, value in checks:
            if key not in metrics:
                fail(f"no {key} in {args.metrics}")
            if abs(value - metrics[key]) > TOLERANCE * abs(metrics[key]) + 1e-6:
                fail(f"{key} is {metrics[key]} in {args.metrics}, {value:.6g} here")
        notes.append(f"The flow's metrics ({args.metrics}) give {metrics['finish__design__instance__area__stdcell']}"
                     f" um2 of standard cells and {100 * metrics['finish__design__instance__utilization__stdcell']:.2f}%"
                     f" utilization, which agree.")

    # TABLES
    labels = [label for label, _ in order]
    for kind in ["taps", "decap"]:
        kinds.setdefault(kind, [0, 0.0])

    def rank(kind):
        groups = ["synthesized", "clock", "added at", "spares", "antenna", "taps", "fill", "decap", "macros", "pads"]
        group = next(index for index, prefix in enumerate(groups + [""]) if kind.startswith(prefix))
        stage = next((index for index, label in enumerate(labels) if kind.startswith(f"added at {label}:")), 0)
        return group, stage, kind

    table = []
    for kind in sorted(kinds, key=rank):
        table.append((kind, str(kinds[kind][0]), kinds[kind][1]))
        if kind == "synthesized: registers":
            table.append(("scan swap (flops made scan flops)", f"({scan_swaps[0]})", scan_swaps[1]))
    if "synthesized: registers" not in kinds:
        table.append(("scan swap (flops made scan flops)", f"({scan_swaps[0]})", scan_swaps[1]))
    for label in labels:
        for target in ["", " to delay cells"]:
            if (label, target) in resizes:
                count, value = resizes[label, target]
                table.append((f"resized at {label}{target}", f"({count})", value))

    def percent(value, whole):
        return f"{round(100 * value / whole, 2) + 0.0:.2f}"

    def standard_share(kind, value):
        if kind.startswith(("macros", "pads", "fill", "decap")):
            return ""
        return percent(value, standard)

    with open(args.tsv, "w") as stream:
        stream.write("kind\tcells\tarea_um2\tplaced_pct\tstandard_pct\n")
        for kind, count, value in table:
            stream.write(f"{kind}\t{count.strip('()')}\t{value:.3f}\t{100 * value / placed:.3f}\t"
                         f"{standard_share(kind, value)}\n")
        stream.write(f"placed\t{len(final)}\t{placed:.3f}\t100.000\t\n")
        stream.write(f"utilization\t\t{100 * utilization:.3f}\t\t\n")

    header = ["Kind", "Cells", "Area (um2)", "Placed (%)", "Standard cells (%)"]
    body = [[kind, count, f"{round(value) + 0:.0f}", percent(value, placed), standard_share(kind, value)]
            for kind, count, value in table]
    body.append(["placed", str(len(final)), f"{placed:.0f}", "100.00", ""])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    title = f"Area of {design} by kind"
    lines = [title, "=" * len(title), "",
             f"Stages {', '.join(label for label, _ in stages)}, final {args.final}. A cell's area is counted at the "
             f"master it had when it first appeared, and every later change of master is counted in the row of the "
             f"stage that made it. Counts in parentheses are resized cells, already counted in their own row.",
             "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for line in body:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)))
    lines += [rule, ""] + [note + "\n" for note in notes]
    with open(args.rst, "w") as stream:
        stream.write("\n".join(lines))

    for line in body:
        print(f"{line[0]:60s} {line[1]:>8s} {line[2]:>10s} {line[3]:>7s}")
    print("\n".join(notes))
    print("area_kinds: PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        fail(error)
