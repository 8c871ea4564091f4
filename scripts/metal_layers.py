#!/usr/bin/env python3
import collections
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def via_layers(name):
    # The kit's via names start with their cut layer: Via2_YX joins Metal2 and Metal3.
    for index, cut in sorted(enumerate(CUTS), key=lambda item: -len(item[1])):
        if name.startswith(cut):
            return [METALS[index], cut, METALS[index + 1]]
    raise ValueError(f"via {name} has no known cut layer")


def read_sections(path):
    nets = {}
    components = None
    with open(path) as handle:
        text = handle.read()
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {section} section")
        statements = [s.strip() for s in match.group(1).split(";\n") if s.strip()]
        if section == "COMPONENTS":
            components = sorted(" ".join(s.split()) for s in statements)
            continue
        for statement in statements:
            head, _, routing = statement.partition("+ ROUTED")
            name = head.split()[1]
            connections = " ".join(head.split("+")[0].split()[2:])
            elements = collections.Counter(" ".join(e.split()) for e in routing.split("NEW") if e.strip())
            nets[name] = (connections, elements)
    return components, nets


def element_layers(element):
    words = element.rstrip(" ;").split()
    layers = {words[0]}
    if words[-1] != ")" and not words[-1].isdigit():
        layers.update(via_layers(words[-1]))
    return layers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: metal_layers.py BASE.def CHANGED.def")
    base_components, base = read_sections(sys.argv[1])
    changed_components, changed = read_sections(sys.argv[2])
    print(f"components: {'unchanged' if base_components == changed_components else 'CHANGED'}"
          f" ({len(base_components)} in the base, {len(changed_components)} after)")

    layers = collections.Counter()
    rewired = []
    for name in sorted(set(base) | set(changed)):
        before = base.get(name, ("", collections.Counter()))
        after = changed.get(name, ("", collections.Counter()))
        if before[0] != after[0]:
            rewired.append(name)
        difference = (before[1] - after[1]) + (after[1] - before[1])
        for element, count in difference.items():
            for layer in element_layers(element):
                layers[layer] += count
    print(f"nets with new connections: {len(rewired)}")
    for name in rewired:
        print(f"  {name}")
    nets_rerouted = sum(1 for name in set(base) | set(changed)
                        if base.get(name, ("", collections.Counter()))[1]
                        != changed.get(name, ("", collections.Counter()))[1])
    print(f"nets with changed routing: {nets_rerouted}")
    print("shapes changed by layer:")
    for layer in METALS[:1] + [x for pair in zip(CUTS, METALS[1:]) for x in pair]:
        print(f"  {layer:10s} {layers.get(layer, 0)}")
    unknown = set(layers) - set(METALS) - set(CUTS)
    if unknown:
        sys.exit(f"unknown layers: {sorted(unknown)}")
    if base_components != changed_components:
        sys.exit(1)


if __name__ == "__main__":
    main()
