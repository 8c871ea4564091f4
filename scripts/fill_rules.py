#!/usr/bin/env python3
import json
import sys

# Writes the fill rules of the named layers alone, taken from a full set of rules.
if len(sys.argv) < 4:
    sys.exit("usage: fill_rules.py RULES.json OUTPUT.json LAYER...")
with open(sys.argv[1]) as handle:
    rules = json.load(handle)
missing = [name for name in sys.argv[3:] if name not in rules["layers"]]
if missing:
    sys.exit(f"fill_rules.py: no rules for {', '.join(missing)} in {sys.argv[1]}")
rules["layers"] = {name: rules["layers"][name] for name in sys.argv[3:]}
with open(sys.argv[2], "w") as handle:
    json.dump(rules, handle, indent=4)
