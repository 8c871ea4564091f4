#!/usr/bin/env python3
"""Prints sign-off's timing and power figures of the released partition and the power recovery trial side by side."""
import argparse
import json
import sys

POWER = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
OTHER = ["clock_skew_ns", "clock_slew_ps", "port_skew_ns", "timed_endpoints"]


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    failed = [name for name, check in report["checks"].items() if check["status"] != "pass"]
    return report["figures"], failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("trial")
    args = parser.parse_args()
    base, base_failed = figures(args.base)
    trial, trial_failed = figures(args.trial)

    names = list(POWER)
    for mode in ("func", "shift"):
        for corner in CORNERS:
            names += [f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns"]
    names += [f"wire_capacitance_{corner}_pf" for corner in CORNERS] + OTHER

    missing = [name for name in names if name not in base or name not in trial]
    if missing:
        sys.exit(f"sizing compare: figures missing: {', '.join(missing)}")
    print("figure\tbase\ttrial\tchange")
    for name in names:
        change = trial[name] - base[name]
        percent = f" ({change / base[name] * 100:+.2f}%)" if name in POWER and base[name] else ""
        print(f"{name}\t{base[name]:.4f}\t{trial[name]:.4f}\t{change:+.4f}{percent}")
    for label, failed in (("base", base_failed), ("trial", trial_failed)):
        if failed:
            print(f"{label}: checks not passed: {', '.join(failed)}")


if __name__ == "__main__":
    main()
