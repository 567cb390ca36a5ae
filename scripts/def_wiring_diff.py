#!/usr/bin/env python3
"""Routed wiring of two DEFs of one block, net by net and shape by shape.

Reads the NETS section of each DEF and splits every net's routing into its pieces (a wire, a via or a patch,
each with its layer and points). A piece that stands in one layout and not in the other is added or removed;
the report gives the nets that changed or are new, and for each layer the pieces and the wire length added and
removed. A file without a NETS section, or a routing statement that does not parse, is an error.
"""

import argparse
import collections
import gzip
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
TOKEN = re.compile(r"\(\s*[^()]*\)|\S+")


def fail(message):
    sys.exit(f"def_wiring_diff: {message}")


def read_nets(path):
    """{net: Counter of pieces}, each piece (layer, kind, text); and the DEF's units per micron"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: a net statement that does not start with '- ': {statement[:60]!r}")
        name = statement[2:].split(None, 1)[0]
        pieces = collections.Counter()
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", statement, re.S)
        if routed:
            for segment in re.split(r"\bNEW\b", routed.group(1)):
                segment = re.split(r"\+ (?!ROUTED|FIXED|COVER)\w+", segment)[0]
                tokens = TOKEN.findall(segment)
                if not tokens:
                    continue
                layer = tokens[0]
                points = [token for token in tokens[1:] if token.startswith("(")]
                words = [token for token in tokens[1:] if not token.startswith("(")]
                if "RECT" in words:
                    pieces[(layer, "patch", " ".join(tokens))] += 1
                    continue
                if len(points) > 1:
                    wire = [token for token in tokens if token.startswith("(") or token == layer or token.isdigit()]
                    pieces[(layer, "wire", " ".join(wire))] += 1
                vias = [word for word in words if not word.isdigit() and word not in ("TAPER", "STYLE", "MASK")
                        and not word.startswith("TAPERRULE")]
                for via in vias:
                    pieces[(via, "via", points[-1] if points else "")] += 1
                if not points:
                    fail(f"{path}: net {name}: a routing piece without points: {segment.strip()[:60]!r}")
        nets[name] = pieces
    return nets, int(units.group(1))


def wire_length(text, units):
    previous = None
    length = 0
    for x, y in POINT.findall(text):
        if previous is not None:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            length += abs(x - previous[0]) + abs(y - previous[1])
        else:
            x, y = int(x), int(y)
        previous = (x, y)
    return length / units


def via_layer(name):
    match = re.match(r"(VIA\d\d|V\d)", name, re.I)
    return match.group(1).upper() if match else name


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
                key = via_layer(layer) if kind == "via" else layer
                table[key][sign] += count
                if kind == "wire":
                    table[key][sign + 1] += count * wire_length(text, units)
    print(f"nets changed {len(changed)}, added {len(added)}, removed {len(removed)}, of {len(after)} in {arguments.after}")
    print(f"{'layer':8} {'added':>6} {'um':>9} {'removed':>8} {'um':>9}")
    for layer in sorted(table, key=lambda name: (not name.startswith("M"), name)):
        add, add_um, cut, cut_um = table[layer]
        print(f"{layer:8} {add:6} {add_um:9.1f} {cut:8} {cut_um:9.1f}")
    used = {via_layer(layer) if kind == "via" else layer for pieces in after.values() for layer, kind, _ in pieces}
    untouched = sorted(used - set(table))
    print("layers with no piece added or removed: " + (" ".join(untouched) if untouched else "none"))


if __name__ == "__main__":
    main()
