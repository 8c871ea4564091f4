import argparse
import collections
import re
import sys

# Prefixes that the repairs give their new cells
HOLD_PREFIX = "hold"
CAPACITANCE_PREFIXES = ("load_slew", "max_cap", "split", "rebuffer", "buffer")
DIODE_PREFIX = "ANTENNA_"


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
    if not inside or not cells:
        sys.exit(f"hold_buffers: no components in {path}")
    return cells


def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[master] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["END", master]:
                    master = None
    return areas


def power_table(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"hold_buffers: unexpected header in {path}")
        columns = header.index("internal_w"), header.index("switching_w"), header.index("leakage_w"), \
            header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"hold_buffers: unparsed line in {path}: {line.strip()}")
            power[fields[0].replace("\\", "")] = [float(fields[column]) for column in columns]
    return power


def log_count(path, pattern):
    with open(path) as handle:
        found = [int(match.group(1)) for match in re.finditer(pattern, handle.read())]
    return found


def kind(name):
    if name.startswith(HOLD_PREFIX):
        return "hold"
    if name.startswith(CAPACITANCE_PREFIXES):
        return "capacitance"
    if name.startswith(DIODE_PREFIX):
        return "diode"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stages", nargs="+", required=True, help="DEFs of the stages in flow order, STAGE=PATH")
    parser.add_argument("--before", required=True, help="stage ahead of the routed ECO")
    parser.add_argument("--after", required=True, help="stage that holds the routed ECO")
    parser.add_argument("--final", required=True, help="DEF of the top to be trimmed")
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="per-instance power table of a sign-off run")
    parser.add_argument("--list", required=True, help="file for the hold buffers' names")
    args = parser.parse_args()

    stages = collections.OrderedDict()
    for item in args.stages:
        stage, path = item.split("=", 1)
        stages[stage] = components(path)
    before = stages[args.before]
    after = stages[args.after]
    final = components(args.final)
    areas = lef_areas(args.lef)
    power = power_table(args.power)

    # EARLIER HOLD BUFFERS
    print("hold buffers by stage (new in the stage, named hold*)")
    names = list(stages)
    for previous, stage in zip(names, names[1:]):
        added = [name for name in stages[stage] if name not in stages[previous]]
        hold = [name for name in added if kind(name) == "hold"]
        masters = collections.Counter(stages[stage][name] for name in hold)
        print(f"  {stage:14s} {len(hold):4d}  {dict(sorted(masters.items()))}")

    # ROUTED ECO
    added = sorted(name for name in after if name not in before)
    removed = [name for name in before if name not in after]
    resized = sorted(name for name in before if name in after and before[name] != after[name])
    groups = collections.defaultdict(list)
    for name in added:
        groups[kind(name)].append(name)
    if removed:
        sys.exit(f"hold_buffers: {len(removed)} cells of {args.before} are gone in {args.after}")
    if groups["other"]:
        sys.exit(f"hold_buffers: new cells of no known repair: {groups['other'][:5]}")
    logged_hold = log_count(args.route_log, r"RSZ-0032\] Inserted (\d+) hold buffers")
    logged_design = log_count(args.route_log, r"RSZ-0038\] Inserted (\d+) buffers")
    if logged_hold != [len(groups["hold"])] or sum(logged_design) != len(groups["capacitance"]):
        sys.exit(f"hold_buffers: the log gives {logged_hold} hold and {logged_design} capacitance buffers, "
                 f"the DEFs {len(groups['hold'])} and {len(groups['capacitance'])}")
    for name in added:
        if final.get(name) != after[name]:
            sys.exit(f"hold_buffers: {name} is not {after[name]} in {args.final}")

    print(f"cells new in {args.after} against {args.before}: {len(added)}")
    for group in ("hold", "capacitance", "diode"):
        cells = groups[group]
        masters = collections.Counter(after[name] for name in cells)
        missing = [master for master in masters if master not in areas]
        if missing:
            sys.exit(f"hold_buffers: no LEF size for {missing}")
        unpowered = [name for name in cells if name not in power]
        if unpowered:
            sys.exit(f"hold_buffers: {len(unpowered)} cells without power, first {unpowered[0]}")
        area = sum(areas[after[name]] for name in cells)
        watts = [sum(power[name][column] for name in cells) for column in range(4)]
        print(f"  {group:12s} {len(cells):4d} cells, {area:9.2f} um2, power {watts[3] * 1e6:8.2f} uW "
              f"(internal {watts[0] * 1e6:.2f}, switching {watts[1] * 1e6:.2f}, leakage {watts[2] * 1e6:.4f})")
        for master, count in sorted(masters.items()):
            master_watts = sum(power[name][3] for name in cells if after[name] == master)
            print(f"      {master:24s} {count:4d} x {areas[master]:6.2f} um2  {master_watts * 1e6:8.2f} uW")

    print(f"cells resized in {args.after}: {len(resized)}")
    delta = 0.0
    for name in resized:
        delta += areas[after[name]] - areas[before[name]]
        print(f"  {name} {before[name]} -> {after[name]}")
    print(f"  area change of the resized cells {delta:+.2f} um2")

    with open(args.list, "w") as handle:
        for name in groups["hold"]:
            handle.write(name + "\n")
    print(f"wrote {len(groups['hold'])} names to {args.list}")


if __name__ == "__main__":
    main()
