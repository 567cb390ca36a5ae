#!/usr/bin/env python3
"""Routed wiring of two DEFs of one block, net by net and shape by shape.

Reads the NETS section of each DEF with the ECO router's DEF reader (scripts/eco_route.py) and splits every
net's routing into its pieces (a wire segment, a via or a patch, each with its layer and points). A piece that stands in one layout and not in the other is added or removed;
the report gives the nets that changed or are new, and for each layer the pieces and the wire length added and
removed. A file without UNITS or a NETS section, or routing that the reader does not handle, is an error.
"""

import argparse
import collections
import re
import sys

import eco_route
import gate_netlist


def fail(message):
    sys.exit(f"def_wiring_diff: {message}")


def read_nets(path):
    """{net: Counter of pieces}, each piece (layer, kind, DEF text) as the ECO router's DEF reader splits the
    routing; and the DEF's units per micron"""
    text = gate_netlist.open_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS")
    nets = {}
    found, _, _ = eco_route.entries(text, "NETS")
    for name, entry in found:
        _, _, routing = eco_route.split_entry(entry)
        pieces = collections.Counter()
        for element in eco_route.parse_routing(name, routing):
            layer = element.via_layer() if element.kind == "via" else element.layer
            pieces[(layer, element.kind, element.def_text())] += 1
        nets[name] = pieces
    return nets, int(units.group(1))


def wire_length(text, units):
    """length of one wire piece, ``LAYER ( x y [ext] ) ( x y [ext] )``"""
    (x1, y1), (x2, y2) = [point.split()[:2] for point in re.findall(r"\(([^()]*)\)", text)]
    return (abs(int(x1) - int(x2)) + abs(int(y1) - int(y2))) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="the DEF before the change")
    parser.add_argument("after", help="the DEF after it")
    arguments = parser.parse_args()
    before, units = read_nets(arguments.before)
    after, after_units = read_nets(arguments.after)
    if units != after_units:
        fail(f"the DEFs have {units} and {after_units} units per micron")
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    added = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    table = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in changed + added + removed:
        old, new = before.get(name, collections.Counter()), after.get(name, collections.Counter())
        for sign, pieces in ((0, new - old), (2, old - new)):
            for (layer, kind, text), count in pieces.items():
                table[layer][sign] += count
                if kind == "wire":
                    table[layer][sign + 1] += count * wire_length(text, units)
    print(f"nets changed {len(changed)}, added {len(added)}, removed {len(removed)}, of {len(after)} in {arguments.after}")
    print(f"{'layer':8} {'added':>6} {'um':>9} {'removed':>8} {'um':>9}")
    for layer in sorted(table, key=lambda name: (name[0] != "M", name)):
        add, add_um, cut, cut_um = table[layer]
        print(f"{layer:8} {add:6} {add_um:9.1f} {cut:8} {cut_um:9.1f}")
    used = {layer for pieces in after.values() for layer, _, _ in pieces}
    untouched = sorted(used - set(table))
    print("layers with no piece added or removed: " + (" ".join(untouched) if untouched else "none"))


if __name__ == "__main__":
    main()
