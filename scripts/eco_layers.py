#!/usr/bin/env python3
"""Lists the nets whose wires differ between two DEF files of one block, and the layers on which they differ."""
import argparse
import re
import sys
from collections import defaultdict

VIA_CUT = re.compile(r"^(Via\d|TopVia\d)", re.IGNORECASE)
# A via draws its cut and a pad on the metal below and above it.
VIA_METALS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def read_nets(path):
    """Each routed net's shapes, by layer: wire segments, patches and vias as text keys."""
    nets = {}
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                name, shapes = parse_net(" ".join(statement))
                nets[name] = shapes
                statement = []
    if not in_nets:
        sys.exit(f"eco_layers: {path} has no NETS section")
    return nets


def parse_net(text):
    match = re.match(r"-\s+(\S+)", text)
    if not match:
        sys.exit(f"eco_layers: unparsed net statement: {text[:80]}")
    name = match.group(1)
    shapes = defaultdict(set)
    routed = re.split(r"\+\s*ROUTED\s+", text, maxsplit=1)
    if len(routed) < 2:
        return name, shapes
    body = re.split(r"\s\+\s*(?:USE|SOURCE|WEIGHT|SHIELDNET|NONDEFAULTRULE)\b", routed[1])[0].rstrip(" ;")
    for part in re.split(r"\s+NEW\s+", body):
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        vias = re.findall(r"\)\s*([A-Za-z]\w*)\s*$", rest)
        if vias and not rest.endswith(")") and not re.search(r"RECT", rest):
            via = vias[0]
            cut = VIA_CUT.match(via)
            if not cut:
                sys.exit(f"eco_layers: unknown via {via} in net {name}")
            for layer_name in (cut.group(1),) + VIA_METALS[cut.group(1)]:
                shapes[layer_name].add(rest)
            wire = rest[: rest.rfind(")") + 1]
            if wire.count("(") > 1:
                shapes[layer].add(wire)
        else:
            shapes[layer].add(rest)
    return name, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="file to list the changed nets in")
    args = parser.parse_args()
    before = read_nets(args.before)
    after = read_nets(args.after)
    changed = {}
    for name in sorted(set(before) | set(after)):
        old = before.get(name, {})
        new = after.get(name, {})
        layers = sorted(layer for layer in set(old) | set(new) if old.get(layer, set()) != new.get(layer, set()))
        if layers:
            changed[name] = layers
    by_layer = defaultdict(int)
    for layers in changed.values():
        for layer in layers:
            by_layer[layer] += 1
    print(f"eco layers: {len(before)} nets before, {len(after)} after, {len(changed)} with other wires")
    for layer in sorted(by_layer):
        print(f"eco layers: {layer} differs on {by_layer[layer]} nets")
    print("eco layers: changed " + (" ".join(sorted(by_layer)) or "none"))
    if args.nets:
        with open(args.nets, "w") as handle:
            for name, layers in changed.items():
                handle.write(f"{name}\t{' '.join(layers)}\n")


if __name__ == "__main__":
    main()
