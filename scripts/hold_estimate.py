import argparse
import collections
import sys


def read_table(path):
    buffers = {}
    worst = None
    mode = None
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["record", "mode", "corner"]:
            sys.exit(f"hold_estimate: unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            record = fields[0]
            mode = fields[1]
            if record == "worst":
                worst = float(fields[5])
            elif record == "unannotated":
                pass
            elif record == "buffer" and fields[5] == "unconstrained":
                buffers[fields[3]] = None
            elif record == "buffer" and len(fields) == 10:
                on_path = []
                for item in fields[9].split(","):
                    name, delay = item.rsplit(":", 1)
                    on_path.append((name, float(delay)))
                buffers[fields[3]] = {"master": fields[4], "slack": float(fields[5]), "delay": float(fields[6]),
                                      "endpoint": fields[7], "path": on_path}
            else:
                sys.exit(f"hold_estimate: unparsed line in {path}: {line.strip()}")
    if worst is None or not buffers:
        sys.exit(f"hold_estimate: no worst slack or no buffer in {path}")
    return mode, worst, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, required=True, help="hold slack to keep, ns, beyond the SDC's")
    parser.add_argument("--needed", help="file for the names of the buffers estimated to be needed")
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    needed = set()
    names = None
    for path in args.tables:
        mode, worst, buffers = read_table(path)
        if names is None:
            names = set(buffers)
        elif names != set(buffers):
            sys.exit(f"hold_estimate: {path} lists other buffers")

        # SLACK THROUGH EACH BUFFER
        timed = {name: item for name, item in buffers.items() if item}
        bins = collections.Counter()
        for item in timed.values():
            slack = item["slack"]
            key = "< 0.07" if slack < 0.07 else "0.07-0.1" if slack < 0.1 else "0.1-0.2" if slack < 0.2 else \
                "0.2-0.5" if slack < 0.5 else "0.5-1" if slack < 1.0 else ">= 1"
            bins[key] += 1
        alone = sum(1 for item in timed.values() if item["slack"] - item["delay"] >= args.margin)
        delays = sorted(item["delay"] for item in timed.values())
        print(f"{mode}: worst hold slack {worst:.4f} ns, {len(timed)} buffers on timed paths, "
              f"{len(buffers) - len(timed)} on none")
        print(f"  slack of the worst path through a buffer (ns): "
              + ", ".join(f"{key} {bins[key]}" for key in ("< 0.07", "0.07-0.1", "0.1-0.2", "0.2-0.5", "0.5-1", ">= 1")))
        print(f"  delay of a buffer on that path: min {delays[0]:.4f}, median {delays[len(delays) // 2]:.4f}, "
              f"max {delays[-1]:.4f} ns")
        print(f"  buffers that could go alone, keeping {args.margin:.3f} ns: {alone}")

        # PATHS WITHOUT THE ECO BUFFERS
        # Each distinct worst path is judged with all of its ECO buffers taken out, and the largest of them are put
        # back until the margin is met again.
        paths = {}
        for item in timed.values():
            paths[(item["endpoint"], tuple(name for name, _ in item["path"]))] = item
        mode_needed = set()
        short = 0
        for item in paths.values():
            bare = item["slack"] - sum(delay for _, delay in item["path"])
            if bare >= args.margin:
                continue
            short += 1
            missing = args.margin - bare
            for name, delay in sorted(item["path"], key=lambda pair: -pair[1]):
                if missing <= 0:
                    break
                mode_needed.add(name)
                missing -= delay
        print(f"  distinct worst paths {len(paths)}, short of the margin without the ECO buffers {short}, "
              f"buffers to keep {len(mode_needed)}")
        needed |= mode_needed

    print(f"estimate over all modes: keep {len(needed)} of {len(names)} ECO hold buffers")
    if args.needed:
        with open(args.needed, "w") as handle:
            for name in sorted(needed):
                handle.write(name + "\n")


if __name__ == "__main__":
    main()
