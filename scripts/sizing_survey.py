#!/usr/bin/env python3
"""Sums the sizing survey's cells that are larger than needed, with their typical-corner power."""
import argparse
import collections
import csv
import sys

KINDS = ["repair", "logic", "register"]
LABELS = {
    "repair": "repair buffers",
    "logic": "logic",
    "register": "registers",
    "clock": "clock tree (excluded)",
    "spare": "spares (excluded)",
    "untimed": "upsized but untimed in func",
}


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("power")
    parser.add_argument("--slack", type=float, default=1.0)
    parser.add_argument("--list")
    args = parser.parse_args()

    cells = read_tsv(args.cells)
    # The database escapes brackets in flat names; the power report does not.
    for cell in cells:
        cell["instance"] = cell["instance"].replace("\\", "")
    power = {row["instance"]: row for row in read_tsv(args.power)}
    if len(cells) < 10000 or len(power) < 10000:
        sys.exit(f"sizing survey: {len(cells)} cells and {len(power)} power rows are too few")
    total_power = sum(float(row["total_w"]) for row in power.values())

    groups = collections.defaultdict(list)
    for cell in cells:
        if not cell["drive"] or int(cell["drive"]) <= int(cell["smallest"]):
            continue
        if cell["kind"] in ("clock", "spare"):
            groups[cell["kind"]].append(cell)
        elif cell["kind"] in KINDS:
            if cell["slack_ns"] == "":
                groups["untimed"].append(cell)
            elif float(cell["slack_ns"]) > args.slack:
                groups[cell["kind"]].append(cell)
        else:
            sys.exit(f"sizing survey: upsized cell {cell['instance']} of kind {cell['kind']}")

    missing = [cell["instance"] for group in groups.values() for cell in group if cell["instance"] not in power]
    if missing:
        sys.exit(f"sizing survey: no power for {len(missing)} cells, first {missing[0]}")

    print(f"cells larger than the smallest allowed size, worst setup slack over {args.slack} ns at the slow corner")
    print(f"partition power {total_power * 1e3:.3f} mW (typical corner, sign-off's instances.tsv)\n")
    header = ("kind", "cells", "area_um2", "smallest_um2", "internal_mw", "switching_mw", "leakage_mw",
              "total_mw", "share_pct", "least_slack_ns")
    print("\t".join(header))
    sums = collections.Counter()
    for kind in KINDS + ["untimed", "clock", "spare"]:
        group = groups.get(kind, [])
        area = sum(float(cell["area_um2"]) for cell in group)
        smallest = sum(float(cell["smallest_area_um2"]) for cell in group)
        parts = [sum(float(power[cell["instance"]][column]) for cell in group) * 1e3
                 for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
        slacks = [float(cell["slack_ns"]) for cell in group if cell["slack_ns"]]
        least = f"{min(slacks):.3f}" if slacks else "-"
        print("\t".join([LABELS[kind], str(len(group)), f"{area:.1f}", f"{smallest:.1f}"] +
                        [f"{part:.4f}" for part in parts] + [f"{parts[3] * 1e-3 / total_power * 100:.2f}", least]))
        if kind in KINDS:
            sums.update({"cells": len(group), "area": area, "smallest": smallest, "total": parts[3]})
    print(f"\nsurvey: {sums['cells']} cells, {sums['area']:.1f} um2 ({sums['smallest']:.1f} um2 at the smallest "
          f"sizes), {sums['total']:.4f} mW at the typical corner")

    print("\nby cell")
    by_cell = collections.Counter((cell["kind"], cell["cell"]) for kind in KINDS for cell in groups.get(kind, []))
    for (kind, name), count in sorted(by_cell.items()):
        print(f"{LABELS[kind]}\t{name}\t{count}")

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("instance\tcell\tkind\tslack_ns\tarea_um2\ttotal_mw\n")
            for kind in KINDS:
                for cell in sorted(groups.get(kind, []), key=lambda cell: cell["instance"]):
                    handle.write(f"{cell['instance']}\t{cell['cell']}\t{kind}\t{cell['slack_ns']}\t"
                                 f"{cell['area_um2']}\t{float(power[cell['instance']]['total_w']) * 1e3:.5f}\n")


if __name__ == "__main__":
    main()
