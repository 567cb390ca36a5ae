#!/usr/bin/env python3
"""Route a metal-only patch with every other wire held, on the lower layers alone.

hold: applies the patch's edits (edits.json) to the connections of the base DEF and writes a scratch DEF for
the router. Every net that the patch leaves alone stands in SPECIALNETS with its routing as special wiring, which
the router neither moves nor reroutes. A patch net with wire on a held layer is held as well: the wire that
reached a pin that it lost is cut back as far as the lower layers go, and each pin that it gains is reached by
a tap net, from the pin to a short piece of the net's own wire on M2 to M4 that is cut out and left as a pin of
the tap. Patch nets without held wire, and new nets, stay regular nets for the router. plan.json says which is
which.
splice: writes the base DEF with the patch nets' new pins and wiring: for a held patch net its cut wiring and
its taps' routes, for the others their route from the scratch DEF.
"""
import argparse
import json
import math
import re
import sys

ENTRY = re.compile(r"^(\s*-\s+(\S+)\b.*?;)\s*$", re.M | re.S)
PIN_LIST = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")
# the length of wire that a tap takes out, the gap left beside it, in database units
TAP_LENGTH = 360
TAP_GAP = 36


def fail(message):
    sys.exit(f"eco_route: {message}")


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    start = re.search(r"^" + name + r"\s+(\d+)\s*;\s*$", text, re.M)
    end = re.search(r"^END " + name + r"\s*$", text, re.M)
    if not start or not end:
        fail(f"no {name} section")
    return start, end


def entries(text, name):
    start, end = section(text, name)
    body = text[start.end():end.start()]
    return [(match.group(2), match.group(1)) for match in ENTRY.finditer(body)], start, end


def replace_section(text, name, lines):
    start, end = section(text, name)
    return text[:start.start()] + f"{name} {len(lines)} ;\n" + "\n".join(lines) + "\n" + text[end.start():]


# kit
def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", match.group(2)):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    if not widths:
        fail(f"no routing layer widths in {path}")
    return widths


def read_cells(paths):
    """pin rectangles of each macro, in microns, by layer"""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                rects, layer = [], None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        rects.append((layer, *(float(value) for value in words[1:5])))
                pins[pin.group(1)] = rects
            cells[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins) if size else None
    return cells


def pin_shapes(cells, component, pin, micron):
    master, x, y, orientation = component
    if master not in cells or cells[master] is None or pin not in cells[master][2]:
        fail(f"no shape for pin {pin} of {master}")
    width, height, pins = cells[master]
    shapes = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        if orientation == "N":
            box = (x1, y1, x2, y2)
        elif orientation == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orientation == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orientation == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            fail(f"orientation {orientation} of a patched cell is not handled")
        shapes.append((layer, round(x + box[0] * micron), round(y + box[1] * micron),
                       round(x + box[2] * micron), round(y + box[3] * micron)))
    return shapes


# routing
class Element:
    """one wire, via or patch of a regular net's routing"""

    def __init__(self, kind, layer, points, via=None, rect=None, width=None, extensions=(None, None), text=""):
        self.kind, self.layer, self.points, self.via, self.rect = kind, layer, points, via, rect
        self.width, self.extensions, self.text = width, extensions, text

    def layers(self):
        if self.kind != "via":
            return [self.layer]
        match = VIA_LAYERS.match(self.via)
        if not match:
            fail(f"via {self.via} names no layers")
        return [f"M{match.group(1)}", f"M{match.group(2)}"]

    def via_layer(self):
        match = VIA_LAYERS.match(self.via)
        return f"V{match.group(1)}"

    def touches(self, layer, point):
        """a point on this element's metal on a layer"""
        if layer not in self.layers():
            return False
        if self.kind == "wire":
            (x1, y1), (x2, y2) = self.points
            return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
        return tuple(self.points[0]) == tuple(point)

    def ends(self):
        """the points where this element meets others, by layer"""
        if self.kind == "wire":
            return [(self.layer, self.points[0]), (self.layer, self.points[1])]
        if self.kind == "via":
            return [(layer, self.points[0]) for layer in self.layers()]
        return [(self.layer, self.points[0])]

    def def_text(self):
        if self.kind == "wire":
            (x1, y1), (x2, y2) = self.points
            ends = ["" if extension is None else f" {extension}" for extension in self.extensions]
            return f"{self.layer} ( {x1} {y1}{ends[0]} ) ( {x2} {y2}{ends[1]} )"
        if self.kind == "via":
            return f"{self.layer} ( {self.points[0][0]} {self.points[0][1]} ) {self.via}"
        dx1, dy1, dx2, dy2 = self.rect
        return f"{self.layer} ( {self.points[0][0]} {self.points[0][1]} ) RECT ( {dx1} {dy1} {dx2} {dy2} )"


def parse_routing(name, routing):
    elements = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer, index, last, points, taper = tokens[0], 1, None, [], False
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                taper = True
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                fail(f"net {name}: {token} in its routing is not handled")
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append(((x, y), int(values[2]) if len(values) > 2 else None))
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                rect = tuple(int(value) for value in tokens[index + 2:close])
                elements.append(Element("rect", layer, [last], rect=rect))
                index = close + 1
            else:
                elements.append(Element("via", layer, [last], via=token))
                index += 1
        for (first, first_extension), (second, second_extension) in zip(points, points[1:]):
            elements.append(Element("wire", layer, [first, second], extensions=(first_extension, second_extension),
                                    width="taper" if taper else None))
    return elements


def routing_text(elements):
    return "\n      NEW ".join(element.def_text() for element in elements)


def special_text(head, elements, widths, rule_width):
    parts = []
    for element in elements:
        if element.kind == "wire":
            width = widths[element.layer] if element.width == "taper" else rule_width.get(element.layer, widths[element.layer])
            half = width // 2 + width % 2
            ends = [half if extension is None else extension for extension in element.extensions]
            (x1, y1), (x2, y2) = element.points
            parts.append(f"{element.layer} {2 * half} ( {x1} {y1} {ends[0]} ) ( {x2} {y2} {ends[1]} )")
        elif element.kind == "via":
            parts.append(f"{element.layer} 0 ( {element.points[0][0]} {element.points[0][1]} ) {element.via}")
        else:
            dx1, dy1, dx2, dy2 = element.rect
            x, y = element.points[0]
            if dx2 - dx1 >= dy2 - dy1:
                height = dy2 - dy1 + (dy2 - dy1) % 2
                middle = y + (dy1 + dy2) // 2
                parts.append(f"{element.layer} {height} ( {x + dx1} {middle} 0 ) ( {x + dx2} {middle} 0 )")
            else:
                width = dx2 - dx1 + (dx2 - dx1) % 2
                middle = x + (dx1 + dx2) // 2
                parts.append(f"{element.layer} {width} ( {middle} {y + dy1} 0 ) ( {middle} {y + dy2} 0 )")
    if not parts:
        return head.rstrip() + " ;"
    return head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(parts) + " ;"


def split_entry(entry):
    """head (name, pins and attributes but routing), rule and routing text of a NETS entry"""
    body = entry.strip().rstrip(";")
    head, _, routing = body.partition("+ ROUTED")
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", head)
    return head, rule.group(1) if rule else None, routing


def special_head(head):
    head = re.sub(r"\+\s*NONDEFAULTRULE\s+\S+", "", head)
    return re.sub(r"\+\s*(SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP)\s+\S+", "", head)


def with_pins(head, pins):
    """a NETS head with another pin list"""
    match = re.match(r"\s*-\s+(\S+)", head)
    attributes = head[head.index("+"):] if "+" in head else "+ USE SIGNAL"
    listed = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
    return f"    - {match.group(1)} {listed} {attributes.strip()}"


def rule_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for rule in re.finditer(r"^\s*-\s+(\S+)(.*?);", match.group(1), re.M | re.S):
            for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2)):
                rules.setdefault(rule.group(1), {})[layer] = int(width)
    return rules


def cut_lost_pins(name, elements, lost_shapes, kept_shapes, held):
    """takes away the wire that reached lost pins, back to a branch or a kept pin, never on a held layer"""
    def on_pin(layer, point, shapes):
        return any(shape[0] == layer and shape[1] <= point[0] <= shape[3] and shape[2] <= point[1] <= shape[4]
                   for shape in shapes)

    removed = [element for element in elements
               if any(on_pin(layer, point, lost_shapes) for layer, point in element.ends())
               and not any(on_pin(layer, point, kept_shapes) for layer, point in element.ends())]
    if not removed:
        fail(f"net {name}: no wire reaches the pin that it loses")
    for element in removed:
        if is_held(element, held):
            fail(f"net {name}: the wire on its lost pin is on a held layer")
    remaining = [element for element in elements if element not in removed]
    pruned = True
    while pruned:
        pruned = False
        for element in list(remaining):
            if is_held(element, held):
                continue
            # a patch holds no wire: it goes with the wire that it sits on
            joined = [other for other in remaining if other is not element and other.kind != "rect"]
            open_end = False
            for layer, point in element.ends():
                if on_pin(layer, point, kept_shapes):
                    continue
                if not any(other.touches(layer, point) for other in joined):
                    open_end = True
            if open_end:
                remaining.remove(element)
                removed.append(element)
                pruned = True
    return remaining, removed


def is_held(element, held):
    if element.kind == "via":
        return element.via_layer() in held or any(layer in held for layer in element.layers())
    return element.layer in held


def tap_site(elements, point, layers, taken):
    """the place on a wire of the lower layers nearest to a point, with room for a tap"""
    best = None
    for element in elements:
        if element.kind != "wire" or element.layer not in layers:
            continue
        (x1, y1), (x2, y2) = element.points
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        margin = TAP_LENGTH // 2 + TAP_GAP + 20
        if high - low < 2 * margin:
            continue
        along = point[0] if horizontal else point[1]
        # other wires and vias of the net that meet this one, and taps already on it, keep the cut away
        blocked = [(other - TAP_LENGTH - 2 * TAP_GAP, other + TAP_LENGTH + 2 * TAP_GAP)
                   for used, other in taken if used is element]
        for other in elements:
            if other is element:
                continue
            for layer, (px, py) in other.ends():
                across = py - y1 if horizontal else px - x1
                if layer == element.layer and abs(across) <= 40:
                    position = px if horizontal else py
                    blocked.append((position - margin, position + margin))
        centre = None
        for candidate in sorted({min(max(along, low + margin), high - margin)}
                                | {edge for interval in blocked for edge in interval},
                                key=lambda value: abs(value - along)):
            if low + margin <= candidate <= high - margin and \
                    not any(start < candidate < stop for start, stop in blocked):
                centre = candidate
                break
        if centre is None:
            continue
        site = (centre, y1) if horizontal else (x1, centre)
        length = math.hypot(site[0] - point[0], site[1] - point[1])
        if best is None or length < best[0]:
            best = (length, element, site, horizontal)
    return best


def hold(args):
    with open(args.base) as handle:
        text = handle.read()
    with open(args.edits) as handle:
        edits = json.load(handle)
    micron = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths = {layer: int(round(width * micron)) for layer, width in read_tech(args.tech_lef).items()}
    cells = read_cells(args.cell_lef)
    rules = rule_widths(text)
    held = set(args.held)
    start, end = section(text, "COMPONENTS")
    components = {plain(name): (master, int(x), int(y), orientation)
                  for name, master, x, y, orientation in COMPONENT.findall(text[start.end():end.start()])}
    raw_names = {plain(name): name for name, _, _, _, _ in COMPONENT.findall(text[start.end():end.start()])}

    nets, _, _ = entries(text, "NETS")
    heads, routings, pins = {}, {}, {}
    for name, entry in nets:
        head, rule, routing = split_entry(entry)
        heads[plain(name)] = (name, head, rule)
        routings[plain(name)] = routing
        pins[plain(name)] = [(inst, pin) for inst, pin in PIN_LIST.findall(head)]

    # the edits on the connections
    new_pins = {}
    lost, gained = {}, {}
    owner = {}
    for net, members in pins.items():
        for inst, pin in members:
            owner[(plain(inst), pin)] = net

    def move(inst, pin, target):
        key = (plain(inst), pin)
        old = owner.get(key)
        if old == target:
            return
        if old is not None:
            new_pins.setdefault(old, list(pins[old]))
            new_pins[old] = [item for item in new_pins[old] if (plain(item[0]), item[1]) != key]
            lost.setdefault(old, []).append(key)
        new_pins.setdefault(target, list(pins.get(target, [])))
        new_pins[target].append((raw_names.get(plain(inst), inst), pin))
        gained.setdefault(target, []).append(key)
        owner[key] = target

    for edit in edits:
        if edit["edit"] == "net":
            if edit["net"] in pins:
                fail(f"new net {edit['net']} is in the base already")
            pins[edit["net"]] = []
            new_pins[edit["net"]] = []
        elif edit["edit"] == "driver":
            drivers = [(inst, pin) for inst, pin in pins[edit["net"]] if inst != "PIN" and is_output(cells, components, inst, pin)]
            if len(drivers) != 1:
                fail(f"net {edit['net']} has {len(drivers)} drivers")
            move(drivers[0][0], drivers[0][1], edit["to"])
        else:
            if edit["inst"] not in components:
                fail(f"no spare {edit['inst']}")
            for pin, net in edit["pins"].items():
                if net not in pins:
                    fail(f"net {net} of {edit['inst']} is in neither the base nor the patch")
                move(edit["inst"], pin, net)

    # held patch nets: cut and tapped; the others go to the router
    plan = {"held": {}, "routed": [], "taps": {}}
    held_entries, routed_entries, tap_pins = [], [], []
    taken = []
    for net in sorted(new_pins):
        name, head, rule = heads.get(net, (net, f"    - {net}", None))
        elements = parse_routing(net, routings.get(net, ""))
        upper = any(is_held(element, held) for element in elements)
        if not upper:
            plan["routed"].append(net)
            routed_entries.append(with_pins(head, new_pins[net]) + (" + ROUTED " + routing_text(elements) if elements else "") + " ;")
            continue
        lost_shapes = [shape for inst, pin in lost.get(net, []) for shape in pin_shapes(cells, components[inst], pin, micron)]
        kept_shapes = [shape for inst, pin in new_pins[net] if inst != "PIN" and plain(inst) in components
                       for shape in pin_shapes(cells, components[plain(inst)], pin, micron)]
        removed = []
        if lost.get(net):
            elements, removed = cut_lost_pins(net, elements, lost_shapes, kept_shapes, held)
        taps = []
        for inst, pin in gained.get(net, []):
            shapes = pin_shapes(cells, components[inst], pin, micron)
            point = ((shapes[0][1] + shapes[0][3]) // 2, (shapes[0][2] + shapes[0][4]) // 2)
            site = tap_site(elements, point, args.tap_layer, taken)
            if site is None:
                fail(f"net {net}: no wire on {' '.join(args.tap_layer)} with room for a tap to {inst}/{pin}")
            _, element, (x, y), horizontal = site
            taken.append((element, x if horizontal else y))
            tap = f"eco_tap_{len(plan['taps'])}"
            plan["taps"][tap] = {"net": net, "inst": inst, "pin": pin, "layer": element.layer, "at": [x, y],
                                 "horizontal": horizontal,
                                 "reach": TAP_LENGTH // 2 + TAP_GAP + widths[element.layer] // 2}
            taps.append((tap, element, (x, y), horizontal))
            tap_pins.append((tap, element.layer, x, y, horizontal, widths[element.layer]))
            routed_entries.append(f"    - {tap} ( PIN {tap} ) ( {raw_names[inst]} {pin} ) + USE SIGNAL ;")
        # the held wiring, with each tap's piece of wire cut out
        held_elements = []
        for element in elements:
            pieces = [element]
            for tap, tapped, (x, y), horizontal in taps:
                if tapped is element:
                    (x1, y1), (x2, y2) = element.points
                    reach = TAP_LENGTH // 2 + TAP_GAP + widths[element.layer] // 2
                    if horizontal:
                        low, high = sorted((x1, x2))
                        pieces = [Element("wire", element.layer, [(low, y1), (x - reach, y1)], width=element.width),
                                  Element("wire", element.layer, [(x + reach, y1), (high, y1)], width=element.width)]
                    else:
                        low, high = sorted((y1, y2))
                        pieces = [Element("wire", element.layer, [(x1, low), (x1, y - reach)], width=element.width),
                                  Element("wire", element.layer, [(x1, y + reach), (x1, high)], width=element.width)]
            held_elements.extend(pieces)
        held_pins = [item for item in new_pins[net] if (plain(item[0]), item[1]) not in gained.get(net, [])]
        held_entries.append(special_text(with_pins(special_head(head), held_pins), held_elements, widths,
                                         rules.get(rule, {})))
        plan["held"][net] = {"head": with_pins(head, new_pins[net]), "routing": routing_text(elements),
                             "cut": len(removed), "taps": [tap for tap, _, _, _ in taps]}

    # every other net held as it is
    changed = set(new_pins)
    for name, entry in nets:
        if plain(name) in changed:
            continue
        head, rule, routing = split_entry(entry)
        held_entries.append(special_text(special_head(head), parse_routing(plain(name), routing), widths,
                                         rules.get(rule, {})))

    specials, _, _ = entries(text, "SPECIALNETS")
    out = replace_section(text, "SPECIALNETS", [entry for _, entry in specials] + held_entries)
    out = replace_section(out, "NETS", routed_entries)
    pins_section, _, _ = entries(out, "PINS")
    tap_lines = []
    for tap, layer, x, y, horizontal, width in tap_pins:
        half_length, half_width = TAP_LENGTH // 2, width // 2
        box = (-half_length, -half_width, half_length, half_width) if horizontal else (-half_width, -half_length, half_width, half_length)
        tap_lines.append(f"    - {tap} + NET {tap} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                         f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                         f"        + FIXED ( {x} {y} ) N ;")
    out = replace_section(out, "PINS", [entry for _, entry in pins_section] + tap_lines)
    with open(args.out, "w") as handle:
        handle.write(out)
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"hold: {len(nets) - len(changed & set(heads))} nets held as they are, {len(plan['held'])} patch nets held "
          f"with {sum(item['cut'] for item in plan['held'].values())} pieces of wire cut and {len(plan['taps'])} taps, "
          f"{len(plan['routed'])} patch nets left to the router")


def is_output(cells, components, inst, pin):
    master = components[plain(inst)][0]
    return pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L") and master in cells


def along_cut(element, site):
    """a wire or patch of a tap on the held wire's own line inside the piece that was cut out"""
    if element.kind == "via" or element.layer != site["layer"]:
        return False
    x, y = site["at"]
    reach = site["reach"]
    if element.kind == "rect":
        px, py = element.points[0]
        return abs(px - x) <= reach and abs(py - y) <= reach
    (x1, y1), (x2, y2) = element.points
    if site["horizontal"]:
        return y1 == y2 == y and max(abs(x1 - x), abs(x2 - x)) <= reach
    return x1 == x2 == x and max(abs(y1 - y), abs(y2 - y)) <= reach


def splice(args):
    with open(args.base) as handle:
        text = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    with open(args.plan) as handle:
        plan = json.load(handle)
    routed_nets, _, _ = entries(routed, "NETS")
    found = {plain(name): split_entry(entry) for name, entry in routed_nets}
    expected = set(plan["routed"]) | set(plan["taps"])
    if set(found) != expected:
        fail(f"the routed DEF holds other nets than the patch's: {sorted(set(found) ^ expected)[:4]}")
    lines = {}
    for net in plan["routed"]:
        head, _, routing = found[net]
        lines[net] = head.rstrip() + (" + ROUTED " + routing.strip() if routing.strip() else "") + " ;"
    for net, item in plan["held"].items():
        parts = [item["routing"]] if item["routing"] else []
        for tap in item["taps"]:
            routing = found[tap][2].strip()
            if not routing:
                fail(f"tap {tap} of {net} was not routed")
            site = plan["taps"][tap]
            kept = [element for element in parse_routing(tap, routing) if not along_cut(element, site)]
            parts.append(routing_text(kept))
        lines[net] = item["head"].rstrip() + " + ROUTED " + "\n      NEW ".join(parts) + " ;"
    nets, _, _ = entries(text, "NETS")
    out_lines, done = [], set()
    for name, entry in nets:
        if plain(name) in lines:
            out_lines.append(lines[plain(name)])
            done.add(plain(name))
        else:
            out_lines.append(entry)
    added = sorted(set(lines) - done)
    out_lines.extend(lines[name] for name in added)
    with open(args.out, "w") as handle:
        handle.write(replace_section(text, "NETS", out_lines))
    print(f"splice: {len(done)} nets changed, {len(added)} nets added, {len(plan['taps'])} taps joined to their nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    holder = sub.add_parser("hold")
    holder.add_argument("--base", required=True)
    holder.add_argument("--edits", required=True)
    holder.add_argument("--tech-lef", required=True)
    holder.add_argument("--cell-lef", action="append", required=True)
    holder.add_argument("--held", action="append", required=True, help="layer that keeps its shapes")
    holder.add_argument("--tap-layer", action="append", required=True, help="layer on which taps may join a held net")
    holder.add_argument("--out", required=True)
    holder.add_argument("--plan", required=True)
    splicer = sub.add_parser("splice")
    splicer.add_argument("--base", required=True)
    splicer.add_argument("--routed", required=True, help="the routed scratch DEF")
    splicer.add_argument("--plan", required=True)
    splicer.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
