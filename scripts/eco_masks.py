#!/usr/bin/env python3
"""Lists the masks that an ECO changes: it compares two routed DEFs of one block net by net, with wires, vias and
patches by layer, the supply nets' wiring, and every component's master, place and orientation."""
import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    sys.exit("eco_masks.py: FAIL, " + text)


def read_lef_vias(paths):
    layers = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*VIA\s+(\S+)", line, re.I)
            if match:
                name = match.group(1)
                layers[name] = []
                continue
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if name and match:
                layers[name].append(match.group(1))
            if name and re.match(r"\s*END\s+" + re.escape(name), line):
                name = None
    return layers


def read_def(path, lef_vias):
    """Returns (components, wiring by net, supply wiring by layer, vias by name)."""
    text = open(path).read()
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            fail("%s has no %s section" % (path, name))
        sections[name] = match.group(1)
    vias = dict(lef_vias)
    for match in re.finditer(r"-\s+(\S+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", sections["VIAS"]):
        vias[match.group(1)] = [match.group(2), match.group(3), match.group(4)]
    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        components[fields[1]] = " ".join(fields[2:])
    return components, wiring(sections["NETS"], vias), wiring(sections["SPECIALNETS"], vias), vias


def wiring(section, vias):
    """Shapes of each net, grouped by layer: wire segments, patches and vias (under every layer they touch)."""
    nets = {}
    for entry in section.split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        shapes = defaultdict(set)
        layer = None
        point = None
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        k = 0
        while k < len(tokens):
            token = tokens[k]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                layer = tokens[k + 1]
                point = None
                k += 2
                continue
            if layer and token == "(":
                end = tokens.index(")", k)
                values = tokens[k + 1:end]
                point = tuple(values)
                shapes[layer].add(("point", point))
                k = end + 1
                continue
            if layer and token == "RECT":
                end = tokens.index(")", tokens.index(")", k) + 1)
                shapes[layer].add(("rect", point, tuple(tokens[k + 1:end + 1])))
                k = end + 1
                continue
            if layer and token in vias:
                for cut in vias[token]:
                    shapes[cut].add(("via", token, point))
                k += 1
                continue
            if token == "+" and layer and k + 1 < len(tokens) and tokens[k + 1] in ("SHAPE", "WIDTH"):
                k += 3 if tokens[k + 1] == "SHAPE" else 2
                continue
            k += 1
        nets[fields[1]] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    lef_vias = read_lef_vias(args.lef)
    start_cells, start_nets, start_supply, _ = read_def(args.start, lef_vias)
    final_cells, final_nets, final_supply, _ = read_def(args.final, lef_vias)
    if not start_nets or not final_nets:
        fail("a DEF without routed nets")

    changed = defaultdict(set)
    for name in set(start_nets) | set(final_nets):
        before = start_nets.get(name, {})
        after = final_nets.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                changed[layer].add(name)
    supply = sorted(layer for name in set(start_supply) | set(final_supply)
                    for layer in set(start_supply.get(name, {})) | set(final_supply.get(name, {}))
                    if start_supply.get(name, {}).get(layer) != final_supply.get(name, {}).get(layer))
    cells = sorted(name for name in set(start_cells) | set(final_cells)
                   if start_cells.get(name) != final_cells.get(name))

    layers = sorted(changed, key=layer_order)
    rows = [(layer, len(changed[layer])) for layer in layers]
    print("Changed masks: %s" % (", ".join("%s (%d nets)" % row for row in rows) or "none"))
    print("Supply wiring changed on: %s" % (", ".join(sorted(set(supply))) or "no layer"))
    print("Components changed: %d%s" % (len(cells), (", first " + cells[0]) if cells else ""))
    print("Nets with changed wiring: %d" % len(set().union(*changed.values()) if changed else 0))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(".. Generated by scripts/eco_masks.py from the DEFs of release 2.0 and of the ECO, "
                         "not to be edited by hand.\n\n")
            handle.write("Masks changed by the ECO\n========================\n\n")
            handle.write("Signal wiring of the ECO's layout against the final layout of release 2.0, by layer.\n\n")
            handle.write("=================  ============================\n")
            handle.write("Layer              Nets with changed wiring\n")
            handle.write("=================  ============================\n")
            for layer, count in rows:
                handle.write("%-17s  %d\n" % (layer, count))
            handle.write("=================  ============================\n\n")
            handle.write("Supply wiring changed on: %s. Components changed: %d.\n"
                         % (", ".join(sorted(set(supply))) or "no layer", len(cells)))


def layer_order(layer):
    order = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
             "TopMetal1", "TopVia2", "TopMetal2"]
    return order.index(layer) if layer in order else len(order)


if __name__ == "__main__":
    main()
