#!/usr/bin/env python3

import argparse
import fnmatch
import math
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
UPRIGHT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
TURNED = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}
SIGNAL_TOP = 7
SUPPLY_LAYERS = ["M8", "M9"]
TOLERANCE = 0.5


def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise ValueError("unbalanced braces in %r" % text)
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings, pending = {}, None
    for line in open(path):
        if pending:
            name, value = pending
            value += line
            if value.count("{") == value.count("}"):
                settings[name] = value.strip()
                pending = None
            else:
                pending = (name, value)
            continue
        match = re.match(r"set (\w+) (.*)$", line.strip())
        if not match:
            continue
        name, value = match.groups()
        if value.count("{") != value.count("}"):
            pending = (name, value + "\n")
        else:
            settings[name] = value
    if pending:
        raise ValueError("setting %s never closes" % pending[0])
    return settings


def tcl_pairs(text):
    items = tcl_words(text)
    return dict(zip(items[0::2], items[1::2]))


def words(settings, name):
    value = settings[name]
    return tcl_words(value[1:-1]) if value.startswith("{") else [value]


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = {"size": None, "pins": {}, "class": ""}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif fields[0] == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "CLASS" and pin is None:
                macro["class"] = fields[1]
            elif fields[0] == "PIN":
                pin = fields[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif fields[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = fields[1]
            elif fields[0] == "USE" and pin:
                macro["pins"][pin]["use"] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return macros


def statements(text, section):
    start = re.search(r"^%s\b.*;" % section, text, re.M)
    end = text.find("\nEND %s" % section)
    if not start or end < 0:
        return []
    body = text[start.end():end]
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError("%s has no units or die area" % path)
    scale = float(units.group(1))
    layout["die"] = [int(value) / scale for value in die.groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    layout["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for _, x, y, _, count, _, step, _ in rows]
    layout["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise ValueError("unparsed component: %s" % statement[:80])
        entry = {"master": match.group(2), "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale, y=int(place.group(3)) / scale, orient=place.group(4))
        layout["components"][match.group(1)] = entry
    layout["pins"] = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = [int(v) for v in (x1, y1, x2, y2)]
                if orient == "S":
                    box = [-box[2], -box[3], -box[0], -box[1]]
                elif orient == "FS":
                    box = [box[0], -box[3], box[2], -box[1]]
                elif orient == "FN":
                    box = [-box[2], box[1], -box[0], box[3]]
                elif orient in ("E", "W", "FE", "FW"):
                    box = [-box[3], box[0], -box[1], box[2]]
                shapes.append((layer, (px + box[0]) / scale, (py + box[1]) / scale,
                               (px + box[2]) / scale, (py + box[3]) / scale))
        if name in layout["pins"]:
            shapes = layout["pins"][name]["shapes"] + shapes
        layout["pins"][name] = {"use": use.group(1) if use else "SIGNAL",
                                "direction": direction.group(1) if direction else "", "shapes": shapes}
    layout["nets"] = {}
    layout["routed_layers"] = set()
    for statement in statements(text, "NETS"):
        name = re.match(r"- (\S+)", statement).group(1)
        head = statement.split("\n+")[0].split(" + ")[0]
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    layout["supply_layers"] = set()
    for statement in statements(text, "SPECIALNETS"):
        layout["supply_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    return layout


def plain(name):
    return name.replace("\\", "")


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise ValueError("no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT)


def macro_box(entry, macros):
    width, height = macros[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        self.failed |= not good


def is_filler(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def check_utilization(report, start, macros, settings, outline_of=None):
    target = float(settings["start_utilization"])
    lx, ly, ux, uy = core_box(start)
    area = 0.0
    for entry in start["components"].values():
        if is_filler(entry["master"]):
            continue
        width, height = macros[entry["master"]]["size"]
        area += width * height
    utilization = area / ((ux - lx) * (uy - ly))
    detail = "%.2f%% of a %.1f x %.1f um core at start" % (100 * utilization, ux - lx, uy - ly)
    if outline_of:
        # a drop-in replacement keeps the core of the level it replaces, which that level's netlist fixed at 46%
        match = re.search(r"\b%s\s+\{([0-9.]+)\s+([0-9.]+)\}" % re.escape(outline_of), settings["core_sizes"])
        if not match:
            raise ValueError("no core size of %s in the settings" % outline_of)
        width, height = float(match.group(1)), float(match.group(2))
        report.item("utilization", abs(ux - lx - width) < 0.001 and abs(uy - ly - height) < 0.001,
                    "%s, the core of %s (%.3f x %.3f um), whose own netlist started at %.0f%%"
                    % (detail, outline_of, width, height, 100 * target))
    else:
        report.item("utilization", abs(utilization - target) <= 0.005, "%s, target %.0f%%" % (detail, 100 * target))
    ratio = max(ux - lx, uy - ly) / min(ux - lx, uy - ly)
    report.item("aspect", ratio <= float(settings["max_aspect"]) + 1e-6, "%.3f:1, limit %s:1" % (ratio, settings["max_aspect"]))


def netlist_srams(path, master):
    return len(re.findall(r"^\s*%s\s+\S+\s*\(" % re.escape(master), open(path).read(), re.M))


def check_macros(report, placed, macros, settings, stages):
    lx, ly, ux, uy = core_box(placed)
    halo = float(settings["macro_halo"])
    master = settings["sram_master"]
    pattern = words(settings, "sram_pattern")[0]
    by_count = tcl_pairs(settings["sram_places"][1:-1])
    srams = {name: entry for name, entry in placed["components"].items() if entry["master"] == master}
    # the level's stage count comes from its netlist, so a layout is never judged by another level's plan
    places = tcl_pairs(by_count.get(str(stages), ""))
    report.item("sram_count", bool(places) and len(srams) == stages == len(places),
                "%d SRAMs, %d in the netlist, arrangements planned for %s" % (len(srams), stages, " ".join(sorted(by_count))))

    width, height = macros[master]["size"]
    middle = round((lx + ux) / 2 / SITE_WIDTH) * SITE_WIDTH
    upper_y = uy - height
    lower_y = upper_y - height - 2 * halo
    wrong, boxes = [], {}
    for name, entry in sorted(srams.items()):
        if entry["status"] not in ("FIXED", "FIRM"):
            wrong.append("%s is %s" % (plain(name), entry["status"]))
            continue
        box = boxes[name] = macro_box(entry, macros)
        orientation = UPRIGHT.get(entry["orient"], "turned (%s)" % entry["orient"])
        if orientation not in UPRIGHT.values():
            wrong.append("%s is %s" % (plain(name), orientation))
        stage = re.search(pattern, plain(name))
        if not stage or stage.group(1) not in places:
            wrong.append("%s has no planned place" % plain(name))
            continue
        side, row, planned = tcl_words(places[stage.group(1)])
        if orientation != planned:
            wrong.append("%s is %s, planned %s" % (plain(name), orientation, planned))
        expect_x = {"west": lx, "east": ux - width}.get(side, {"left": middle - width, "right": middle}.get(
            row, middle - width / 2))
        expect_y = lower_y if row == "lower" else upper_y
        if abs(box[0] - expect_x) > TOLERANCE or abs(box[1] - expect_y) > TOLERANCE:
            wrong.append("%s at (%.2f, %.2f), planned (%.2f, %.2f)" % (plain(name), box[0], box[1], expect_x, expect_y))
        if box[0] < lx - 1e-6 or box[1] < ly - 1e-6 or box[2] > ux + 1e-6 or box[3] > uy + 1e-6:
            wrong.append("%s leaves the core" % plain(name))
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second], -1e-6):
                wrong.append("%s overlaps %s" % (plain(first), plain(second)))
    report.item("sram_places", not wrong, "; ".join(wrong) if wrong else "every SRAM upright, fixed and at its planned place")
    check_ring(report, placed, boxes, pattern)

    intruders = []
    for name, entry in placed["components"].items():
        info = macros[entry["master"]]
        if info["class"] == "BLOCK" or entry["status"] is None:
            continue
        cell = (entry["x"], entry["y"], entry["x"] + info["size"][0], entry["y"] + info["size"][1])
        for box in boxes.values():
            if overlaps(cell, box, halo - 1e-3):
                intruders.append(plain(name))
                break
    report.item("halo", not intruders, "%d cells within %.2f um of an SRAM%s" % (
        len(intruders), halo, (", such as " + intruders[0]) if intruders else ""))


def check_ring(report, placed, boxes, pattern):
    # each SRAM on the core edge nearest its center, walked clockwise from the south-west corner: up the
    # west edge, along the north edge and down the east edge, so that ring neighbors sit side by side
    lx, ly, ux, uy = core_box(placed)
    width, height = ux - lx, uy - ly
    ring, counts = [], {"west": 0, "north": 0, "east": 0, "south": 0}
    for name, box in boxes.items():
        stage = re.search(pattern, plain(name))
        if not stage:
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        gaps = {"west": x - lx, "north": uy - y, "east": ux - x, "south": y - ly}
        side = min(gaps, key=gaps.get)
        counts[side] += 1
        position = {"west": y - ly, "north": height + x - lx, "east": height + width + uy - y,
                    "south": 2 * height + width + ux - x}[side]
        ring.append((position, int(stage.group(1)), side))
    ring.sort()
    order = [stage for _, stage, _ in ring]
    edges = [counts[side] for side in ("west", "north", "east")]
    good = bool(ring) and order == list(range(len(ring))) and not counts["south"] and max(edges) - min(edges) <= 1
    sides = ", ".join("%s %s" % (side, " ".join(str(stage) for _, stage, where in ring if where == side))
                      for side in ("west", "north", "east", "south") if counts[side])
    report.item("sram_ring", good, "stages clockwise from the south-west corner: %s" % (sides or "none"))


def check_pins(report, placed, settings):
    die = placed["die"]
    supply_top = words(settings, "supply_layers")[-1]
    off, supply_off, signals = [], [], 0
    for name, pin in placed["pins"].items():
        if not pin["shapes"]:
            off.append("%s unplaced" % plain(name))
            continue
        if pin["use"] in SUPPLY_USES:
            supply_off += [plain(name) for shape in pin["shapes"] if shape[0] != supply_top]
            continue
        signals += 1
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if abs(y1 - die[1]) > 1e-3 or x1 < die[0] or x2 > die[2]:
                off.append("%s at (%.2f, %.2f)" % (plain(name), x1, y1))
    report.item("pins_south", signals > 0 and not off, "%d signal pins, %d off the south edge%s" % (
        signals, len(off), (", such as " + off[0]) if off else ""))
    report.item("supply_pins", not supply_off and any(p["use"] in SUPPLY_USES for p in placed["pins"].values()),
                "supply pins on %s%s" % (supply_top, (", not " + supply_off[0]) if supply_off else ""))


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise ValueError("layer range %r" % text)
    return int(match.group(1)), int(match.group(2))


def check_layers(report, placed, settings):
    problems = []
    for name in ("signal_layers", "clock_layers"):
        low, high = layer_range(settings[name])
        if low < 1 or high > SIGNAL_TOP:
            problems.append("%s is M%d-M%d" % (name, low, high))
    supply = words(settings, "supply_layers")
    if supply != SUPPLY_LAYERS:
        problems.append("supply_layers is %s" % " ".join(supply))
    high_signal = sorted(layer for layer in placed["routed_layers"] if int(layer[1:]) > SIGNAL_TOP)
    if high_signal:
        problems.append("signal wires on %s" % " ".join(high_signal))
    missing = [layer for layer in SUPPLY_LAYERS if layer not in placed["supply_layers"]]
    if missing:
        problems.append("no supply mesh on %s" % " ".join(missing))
    report.item("layers", not problems, "; ".join(problems) if problems else
                "signals on M1 to M7 and the supply mesh on M8 and M9")


class Netlist:
    def __init__(self, layout, macros):
        self.layout, self.macros = layout, macros
        self.net_of, self.pins = {}, layout["nets"]
        for net, pins in self.pins.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def direction(self, inst, pin):
        if inst == "PIN":
            return self.layout["pins"][pin]["direction"]
        return self.macros[self.master(inst)]["pins"][pin]["direction"]

    def driver(self, net):
        for inst, pin in self.pins.get(net, []):
            if inst == "PIN" and self.layout["pins"][pin]["direction"] == "INPUT":
                return inst, pin
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            net = self.net_of.get((source[0], "A"), self.net_of.get((source[0], "CLK")))
        return None

    def repeater(self, master):
        pins = self.macros[master]["pins"]
        inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
        return outputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def successors(self, net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.pins.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = self.master(inst)
                if pin == "SI" or (pin == "D" and master.startswith(LOCKUP)):
                    found.append((inst, pin))
                elif self.repeater(master):
                    queue.append(self.net_of.get((inst, self.repeater(master))))
        return found


def check_chains(report, placed, macros, settings):
    netlist = Netlist(placed, macros)
    count = int(settings["chain_count"])
    test_clock = settings["test_clock_domain"]
    first_stage = words(settings, "synchronizer_first_stage")[0]
    scan_flops = {name for name, entry in placed["components"].items() if entry["master"].startswith("SDFH")}
    chains, problems = [], []
    for index in range(count):
        port = "scan_in[%d]" % index
        net = netlist.net_of.get(("PIN", port))
        chain, latches = [], []
        while True:
            nexts = netlist.successors(net) if net else []
            if len(nexts) != 1:
                problems.append("chain %d breaks after %s (%d successors)" % (index, plain(chain[-1]) if chain else port, len(nexts)))
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                if pin != "scan_out[%d]" % index:
                    problems.append("chain %d ends at %s" % (index, pin))
                break
            if pin == "D":
                latches.append(len(chain))
                net = netlist.net_of.get((inst, "Q"))
                continue
            if inst in chain or len(chain) > len(scan_flops):
                problems.append("chain %d loops at %s" % (index, plain(inst)))
                break
            chain.append(inst)
            net = netlist.net_of.get((inst, "QN"))
        chains.append((chain, latches))

    lengths = [len(chain) for chain, _ in chains]
    on_chains = [inst for chain, _ in chains for inst in chain]
    if len(set(on_chains)) != len(on_chains):
        problems.append("a flop sits on two chains")
    missing = scan_flops - set(on_chains)
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), plain(sorted(missing)[0])))
    report.item("chains", not problems and len(chains) == count, "; ".join(problems) if problems else
                "%d chains hold all %d scan flops" % (count, len(scan_flops)))
    report.item("chain_balance", bool(lengths) and max(lengths) - min(lengths) <= 1,
                "lengths %s" % " ".join(str(length) for length in lengths))

    ends = [plain(chain[-1]) for chain, _ in chains if chain and fnmatch.fnmatchcase(plain(chain[-1]), first_stage)]
    report.item("chain_ends", not ends, "%d chains end on a synchronizer first stage%s" % (
        len(ends), (", such as " + ends[0]) if ends else ""))

    test_flops = {inst for inst in scan_flops if netlist.clock_port(inst) == test_clock}
    holders = [(index, chain, latches) for index, (chain, latches) in enumerate(chains) if test_flops & set(chain)]
    good = False
    detail = "no %s flops" % test_clock if not test_flops else "%s flops on chains %s" % (
        test_clock, " ".join(str(index) for index, _, _ in holders))
    if len(holders) == 1:
        index, chain, latches = holders[0]
        # behind a latch, and a second latch ahead of any clk flop that follows them
        behind = set(chain[latches[0]:latches[1] if len(latches) > 1 else None]) if latches else set()
        good = bool(latches) and len(latches) <= 2 and behind == test_flops
        detail = "%d %s flops on chain %d, %s" % (len(test_flops), test_clock, index,
                                                  "all behind a lockup latch" if good else "not all behind a lockup latch")
        if good and len(latches) == 2:
            detail += ", and a second one ahead of the clk flops after them"
    report.item("test_clock_chain", good or not test_flops, detail)


def main():
    global ROW_HEIGHT, SITE_WIDTH, LOCKUP
    parser = argparse.ArgumentParser(
        description="Holds a placed layout and the flow settings to the floorplan and scan targets. "
                    "Exits 1 on a broken target and 2 on an input that cannot be read.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF of the stitched scan netlist, before repair")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist, whose SRAM count is the stage count")
    parser.add_argument("--outline-of", help="the level that this one replaces in place, whose core it keeps")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        macros = read_lef(args.lef)
        site = macros.get("TAPCELL_ASAP7_75t_L", {}).get("size")
        ROW_HEIGHT, SITE_WIDTH = site[1], 0.054
        # the family of the lockup latch, since repair may resize it or change its threshold
        LOCKUP = re.match(r"[A-Z]+x", words(settings, "lockup_latch")[0]).group(0)
        start = read_def(args.start)
        placed = start if args.placed == args.start else read_def(args.placed)
        stages = netlist_srams(args.netlist, settings["sram_master"])
        unknown = sorted({entry["master"] for entry in placed["components"].values()} - set(macros))
        if unknown:
            raise ValueError("masters without a LEF: %s" % " ".join(unknown[:5]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL inputs: %s" % error)
        return 2
    report = Report()
    for check in (lambda: check_utilization(report, start, macros, settings, args.outline_of),
                  lambda: check_macros(report, placed, macros, settings, stages),
                  lambda: check_pins(report, placed, settings),
                  lambda: check_layers(report, placed, settings),
                  lambda: check_chains(report, placed, macros, settings)):
        try:
            check()
        except (ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            report.item("check", False, "%s: %s" % (type(error).__name__, error))
    print("FAIL floorplan" if report.failed else "PASS floorplan")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
