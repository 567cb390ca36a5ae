#!/usr/bin/env python3
"""Hold a macro to the one that it replaces: abstract, outline and SRAM places, clock arrival, IR drop.

    scripts/dropin.py --level NAME --reference NAME --lef LEVEL.lef REFERENCE.lef --def LEVEL.def REFERENCE.def
        --insertion LEVEL_CHECKS REFERENCE_CHECKS --arrival-limit PS --ir-run SIGNOFF_RUN --ir-layout LEVEL.def
        --ir-reference VSS=0.72 VDD=1.00 --ir-source TEXT --report FILE [--status N --log FILE]

The report ends with PASS dropin or FAIL dropin, after a 'fault:' line for each difference. A missing
file, section or figure, or a line that cannot be read, is a fault too.
"""
import argparse
import csv
import hashlib
import json
import os
import re
import sys

SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 6
CORNERS = ("ss", "ff")
SUPPLY_USES = ("POWER", "GROUND")
SUPPLY_LAYER = "M9"
# the abstract's implant layers follow the cells' threshold voltages and mean nothing to the SoC
ROUTING_LAYER = re.compile(r"(M|V)\d+")


class Unreadable(Exception):
    pass


def microns(text):
    return round(float(text) * 1000)


# lef abstract

def read_shape(line, words, layer, shapes, where):
    """A LAYER or RECT line of a pin's port or of the obstructions: the layer in force after it."""
    if re.fullmatch(r"LAYER \S+ ;", line):
        return words[1]
    if re.fullmatch(r"RECT( -?[0-9.]+){4} ;", line) and layer:
        shapes.append((layer,) + tuple(microns(value) for value in words[1:]))
        return layer
    raise Unreadable(f"unparsed line {where}: {line}")


def read_lef(path):
    """The macro's size, foreign origin, pins and obstructions; every line of the file must be known."""
    if not os.path.exists(path):
        raise Unreadable(f"no LEF: {path}")
    macro = None
    pins = {}
    obstructions = []
    pin = port = None
    in_units = in_obs = False
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = " ".join(raw.split())
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        if in_units:
            if line == "END UNITS":
                in_units = False
            elif not re.fullmatch(r"DATABASE MICRONS 1000 ;", line):
                raise Unreadable(f"unparsed line {where}: {line}")
            continue
        if macro is None:
            if re.fullmatch(r"(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+) ;", line):
                continue
            if line == "UNITS":
                in_units = True
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "foreign": None, "class": None}
                continue
            if line == "END LIBRARY" and pins:
                break
            raise Unreadable(f"unparsed line {where}: {line}")
        if port is not None:
            if line == "END":
                pin["ports"].append(sorted(port))
                port = None
            else:
                layer = read_shape(line, words, layer, port, where)
            continue
        if pin is not None:
            if line == f"END {pin['name']}":
                pins[pin["name"]] = pin
                pin = None
            elif re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT) ;", line):
                pin["direction"] = words[1]
            elif re.fullmatch(r"USE (SIGNAL|CLOCK|POWER|GROUND) ;", line):
                pin["use"] = words[1]
            elif line == "PORT":
                port, layer = [], None
            else:
                raise Unreadable(f"unparsed line {where}: {line}")
            continue
        if in_obs:
            if line == "END":
                in_obs = False
            else:
                layer = read_shape(line, words, layer, obstructions, where)
            continue
        if re.fullmatch(r"CLASS \S+ ;", line):
            macro["class"] = words[1]
        elif re.fullmatch(r"FOREIGN \S+ -?[0-9.]+ -?[0-9.]+ ;", line):
            macro["foreign"] = (microns(words[2]), microns(words[3]))
        elif re.fullmatch(r"SIZE [0-9.]+ BY [0-9.]+ ;", line):
            macro["size"] = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise Unreadable(f"pin {words[1]} twice in {path}")
            pin = {"name": words[1], "direction": None, "use": None, "ports": []}
        elif line == "OBS":
            in_obs, layer = True, None
        elif line == f"END {macro['name']}":
            macro["done"] = True
        elif line == "END LIBRARY" and macro.get("done"):
            break
        else:
            raise Unreadable(f"unparsed line {where}: {line}")
    else:
        raise Unreadable(f"{path} ends before END LIBRARY")
    if macro["size"] is None or not pins:
        raise Unreadable(f"{path} gives no SIZE or no pin")
    macro["pins"] = pins
    macro["obstructions"] = sorted(obstructions)
    return macro


def shape_text(shape):
    layer, *corners = shape
    return f"{layer} ({corners[0] / 1000:g} {corners[1] / 1000:g}) ({corners[2] / 1000:g} {corners[3] / 1000:g})"


def compare_abstract(level, reference, faults, lines):
    lines.append(f"outline {level['size'][0] / 1000:g} x {level['size'][1] / 1000:g} um, reference "
                 f"{reference['size'][0] / 1000:g} x {reference['size'][1] / 1000:g} um")
    for key, label in (("size", "SIZE"), ("foreign", "FOREIGN origin"), ("class", "CLASS")):
        if level[key] != reference[key]:
            faults.append(f"LEF {label} {level[key]} differs from the reference's {reference[key]}")

    missing = sorted(set(reference["pins"]) - set(level["pins"]))
    extra = sorted(set(level["pins"]) - set(reference["pins"]))
    if missing:
        faults.append(f"LEF pins missing: {' '.join(missing[:10])}{' ...' if len(missing) > 10 else ''}")
    if extra:
        faults.append(f"LEF pins not in the reference: {' '.join(extra[:10])}{' ...' if len(extra) > 10 else ''}")
    shapes = differing = 0
    for name in sorted(set(level["pins"]) & set(reference["pins"])):
        mine, theirs = level["pins"][name], reference["pins"][name]
        shapes += sum(len(port) for port in theirs["ports"])
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                faults.append(f"LEF pin {name} {key} {mine[key]}, the reference's {theirs[key]}")
        if sorted(mine["ports"]) != sorted(theirs["ports"]):
            differing += 1
            if differing <= 10:
                gone = sorted({s for p in theirs["ports"] for s in p} - {s for p in mine["ports"] for s in p})
                new = sorted({s for p in mine["ports"] for s in p} - {s for p in theirs["ports"] for s in p})
                detail = "; ".join([f"reference {shape_text(s)}" for s in gone[:2]] + [f"level {shape_text(s)}" for s in new[:2]])
                faults.append(f"LEF pin {name} shapes differ: {detail or 'the same shapes in other ports'}")
    if differing > 10:
        faults.append(f"LEF pin shapes differ on {differing} pins in all")
    supplies = sorted(name for name, pin in reference["pins"].items() if pin["use"] in SUPPLY_USES)
    signals = len(reference["pins"]) - len(supplies)
    lines.append(f"pins {len(reference['pins'])} in the reference ({signals} signal, {len(supplies)} supply), "
                 f"{shapes} shapes, compared by direction, use, layer and rectangle")
    for name in supplies:
        layers = sorted({shape[0] for port in reference["pins"][name]["ports"] for shape in port})
        count = sum(len(port) for port in reference["pins"][name]["ports"])
        lines.append(f"supply pin {name}: {count} shapes on {' '.join(layers)}")
        if SUPPLY_LAYER not in layers:
            faults.append(f"the reference's supply pin {name} has no {SUPPLY_LAYER} shape")
    if not supplies:
        faults.append("the reference's LEF has no supply pin")
    level_obstructions = [shape for shape in level["obstructions"] if ROUTING_LAYER.fullmatch(shape[0])]
    reference_obstructions = [shape for shape in reference["obstructions"] if ROUTING_LAYER.fullmatch(shape[0])]
    if level_obstructions != reference_obstructions:
        faults.append("LEF obstructions on the metal and via layers differ from the reference's")
    lines.append(f"obstructions {len(reference_obstructions)} rectangles on the metal and via layers")


# def outline and sram places

def read_def(path):
    """DIEAREA and the SRAM components of a DEF, every line of its COMPONENTS section read."""
    if not os.path.exists(path):
        raise Unreadable(f"no DEF: {path}")
    die = None
    declared = None
    components = 0
    srams = {}
    section = False
    with open(path) as lines:
        for number, raw in enumerate(lines, 1):
            line = " ".join(raw.split())
            where = f"{path}:{number}"
            if not section:
                if line.startswith("DIEAREA"):
                    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                    if not match:
                        raise Unreadable(f"unparsed line {where}: {line}")
                    die = tuple(int(value) for value in match.groups())
                elif line.startswith("UNITS") and line != "UNITS DISTANCE MICRONS 1000 ;":
                    raise Unreadable(f"unparsed line {where}: {line}")
                elif line.startswith("COMPONENTS "):
                    match = re.fullmatch(r"COMPONENTS (\d+) ;", line)
                    if not match:
                        raise Unreadable(f"unparsed line {where}: {line}")
                    declared, section = int(match.group(1)), True
                continue
            if line == "END COMPONENTS":
                break
            match = re.fullmatch(r"- (\S+) (\S+)(.*);", line)
            if not match:
                raise Unreadable(f"unparsed line {where}: {line}")
            components += 1
            name, master, rest = match.groups()
            if master != SRAM_MASTER:
                continue
            place = re.fullmatch(r" \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ", rest)
            if not place:
                raise Unreadable(f"unparsed SRAM line {where}: {line}")
            srams[name] = place.groups()
        else:
            raise Unreadable(f"{path} has no whole COMPONENTS section")
    if die is None:
        raise Unreadable(f"{path} has no DIEAREA")
    if components != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {components}")
    return die, srams


def compare_layout(level_lef, level_def, reference_def, faults, lines):
    level_die, level_srams = level_def
    reference_die, reference_srams = reference_def
    lines.append(f"die area ({reference_die[0]} {reference_die[1]}) ({reference_die[2]} {reference_die[3]}) in the reference")
    if level_die != reference_die:
        faults.append(f"DEF DIEAREA {level_die} differs from the reference's {reference_die}")
    size = (level_die[2] - level_die[0], level_die[3] - level_die[1])
    if size != level_lef["size"]:
        faults.append(f"the level's DEF DIEAREA {size} differs from its LEF SIZE {level_lef['size']}")
    if len(reference_srams) != SRAM_COUNT:
        faults.append(f"the reference's DEF holds {len(reference_srams)} {SRAM_MASTER}, not {SRAM_COUNT}")
    for name in sorted(set(reference_srams) | set(level_srams)):
        mine, theirs = level_srams.get(name), reference_srams.get(name)
        if mine != theirs:
            faults.append(f"SRAM {name} placed {' '.join(mine) if mine else 'nowhere'}, "
                          f"the reference's {' '.join(theirs) if theirs else 'nowhere'}")
        else:
            lines.append(f"SRAM {name} {theirs[0]} at ({theirs[1]} {theirs[2]}) {theirs[3]}")


# clock arrival

# every figure is held to the limit, the pclk reference register too, because the APB budgets count
# from it
JUDGED_ARRIVALS = ("mean at the registers", "reference register of clk", "reference register of pclk")
ARRIVAL_PATTERNS = {
    "mean at the registers": r"mean arrival at the registers (-?[0-9.]+) ps late, (-?[0-9.]+) ps early",
    "reference register of clk": r"reference register of clk (-?[0-9.]+) ps late, (-?[0-9.]+) ps early at (\S+)",
    "reference register of pclk": r"reference register of pclk (-?[0-9.]+) ps late, (-?[0-9.]+) ps early at (\S+)",
}


def read_arrivals(path):
    """The arrivals that the clock insertion check reports, with the register that each one names."""
    if not os.path.exists(path):
        raise Unreadable(f"no clock insertion report: {path}")
    text = open(path).read().splitlines()
    found = {}
    for label, pattern in ARRIVAL_PATTERNS.items():
        matches = [re.fullmatch(pattern, line) for line in text]
        matches = [match for match in matches if match]
        if len(matches) != 1:
            raise Unreadable(f"{path} has {len(matches)} lines '{label}', not one")
        groups = matches[0].groups()
        found[label] = (float(groups[0]), float(groups[1]), groups[2] if len(groups) > 2 else "")
    if not text or not re.fullmatch(r"(PASS|FAIL) clock_insertion \w+", text[-1]):
        raise Unreadable(f"{path} does not end with the check's verdict")
    return found


def compare_arrivals(level_dir, reference_dir, limit, faults, lines):
    lines.append(f"{'corner':6}  {'arrival':33}  {'level (ps)':>10}  {'reference (ps)':>14}  {'difference (ps)':>15}")
    registers = []
    for corner in CORNERS:
        level = read_arrivals(os.path.join(level_dir, f"clock_insertion_{corner}.rpt"))
        reference = read_arrivals(os.path.join(reference_dir, f"clock_insertion_{corner}.rpt"))
        for label in ARRIVAL_PATTERNS:
            for index, edge in ((0, "late"), (1, "early")):
                mine, theirs = level[label][index], reference[label][index]
                difference = mine - theirs
                judged = label in JUDGED_ARRIVALS
                lines.append(f"{corner.upper():6}  {label + ', ' + edge:33}  {mine:10.1f}  {theirs:14.1f}  {difference:+15.1f}"
                             + ("" if judged else "  not judged"))
                if judged and abs(difference) > limit:
                    faults.append(f"{corner.upper()} {label}, {edge}: {mine:.1f} ps against the reference's "
                                  f"{theirs:.1f} ps, {difference:+.1f} ps, over {limit:g} ps")
            if corner == CORNERS[0] and level[label][2]:
                registers.append(f"{label}: {level[label][2]} (reference {reference[label][2]})")
    lines.append("")
    lines += registers


# static ir drop

def read_ir(run, rails, layout):
    """Each rail's worst static drop in volts from the sign-off run's pin voltages, and the supply.

    The supply is the ratio of the run's two drop figures, and each rail's drop must agree with the
    figure that the run's ir check gives for it, so that the voltages are known to be that run's."""
    report_path = os.path.join(run, "report.json")
    if not os.path.exists(report_path):
        raise Unreadable(f"no sign-off report: {report_path}")
    report = json.load(open(report_path))
    digest = report.get("inputs", {}).get(os.path.normpath(layout))
    if digest is None:
        raise Unreadable(f"{report_path} names no input {layout}")
    with open(layout, "rb") as design:
        if hashlib.file_digest(design, "sha256").hexdigest() != digest:
            raise Unreadable(f"the sign-off run {run} was made on another layout than {layout}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable(f"{report_path} holds no ir check")
    figures = check.get("figures", {})
    try:
        millivolts = figures["ir_drop_mv"]["value"]
        percent = figures["ir_drop_pct"]["value"]
        supply = millivolts / percent / 10
    except (KeyError, TypeError, ZeroDivisionError):
        raise Unreadable(f"{report_path} gives no ir_drop_mv and ir_drop_pct")
    stated = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if match:
            figure = re.match(r"(\d+)(?:\.(\d+))? %", item.get("text", ""))
            if not figure:
                raise Unreadable(f"{report_path}: unparsed ir item {item.get('name')}: {item.get('text')}")
            decimals = len(figure.group(2) or "")
            stated[match.group(1)] = (float(figure.group(0)[:-2]), 0.5 * 10 ** -decimals + 1e-9)

    drops = {}
    for rail in rails:
        path = os.path.join(run, "ir", f"{rail}.voltage.csv")
        if not os.path.exists(path):
            raise Unreadable(f"no pin voltages of {rail}: {path}")
        volts = []
        with open(path, newline="") as table:
            rows = csv.reader(table)
            header = next(rows, None)
            if header is None or header[-1].strip() != "Voltage":
                raise Unreadable(f"{path} has no Voltage column")
            for number, row in enumerate(rows, 2):
                try:
                    if len(row) != len(header):
                        raise ValueError
                    volts.append(float(row[-1]))
                except ValueError:
                    raise Unreadable(f"unparsed line {path}:{number}: {','.join(row)}")
        if not volts:
            raise Unreadable(f"{path} holds no pin voltage")
        if min(volts) > supply / 2:
            drops[rail] = supply - min(volts)
        elif max(volts) < supply / 2:
            drops[rail] = max(volts)
        else:
            raise Unreadable(f"{path} holds voltages on both sides of half the supply")
        if rail not in stated:
            raise Unreadable(f"{report_path} gives no drop of {rail}")
        figure, tolerance = stated[rail]
        if abs(drops[rail] / supply * 100 - figure) > tolerance:
            raise Unreadable(f"{path} gives {drops[rail] / supply * 100:.4f}% on {rail}, and the run's ir check "
                             f"{figure:g}%")
    if abs(max(drops.values()) * 1000 - millivolts) > 0.01 and set(stated) <= set(drops):
        raise Unreadable(f"the worst drop of the pin voltages is not the run's ir_drop_mv {millivolts}")
    return supply, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--status", type=int, default=0)
    parser.add_argument("--log", default="")
    parser.add_argument("--lef", nargs=2, required=True, metavar=("LEVEL", "REFERENCE"))
    parser.add_argument("--def", nargs=2, required=True, dest="defs", metavar=("LEVEL", "REFERENCE"))
    parser.add_argument("--insertion", nargs=2, required=True, metavar=("LEVEL", "REFERENCE"))
    parser.add_argument("--arrival-limit", type=float, required=True)
    parser.add_argument("--ir-run", required=True)
    parser.add_argument("--ir-layout", required=True)
    parser.add_argument("--ir-reference", nargs="+", required=True)
    parser.add_argument("--ir-source", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = [f"level {args.level} against {args.reference}", ""]

    def part(title, work):
        lines.append(f"## {title}")
        try:
            work()
        except Unreadable as error:
            faults.append(str(error))
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{title} could not be read: {error}")
        lines.append("")

    def abstract():
        lines.append(f"LEF {args.lef[0]} against {args.lef[1]}")
        level_lef, reference_lef = read_lef(args.lef[0]), read_lef(args.lef[1])
        compare_abstract(level_lef, reference_lef, faults, lines)
        lines.append(f"DEF {args.defs[0]} against {args.defs[1]}")
        compare_layout(level_lef, read_def(args.defs[0]), read_def(args.defs[1]), faults, lines)

    def arrivals():
        if args.status:
            faults.append(f"the clock insertion reports could not be made (exit {args.status}), see {args.log}")
        lines.append(f"clock insertion reports of {args.insertion[0]} against {args.insertion[1]}, "
                     f"limit {args.arrival_limit:g} ps")
        compare_arrivals(args.insertion[0], args.insertion[1], args.arrival_limit, faults, lines)

    def drops():
        limits = {}
        for item in args.ir_reference:
            rail, _, figure = item.partition("=")
            limits[rail] = float(figure)
        supply, figures = read_ir(args.ir_run, limits, args.ir_layout)
        lines.append(f"sign-off run {args.ir_run}, supply {supply:g} V; reference figures of {args.ir_source}")
        lines.append(f"{'rail':4}  {'level (%)':>9}  {'level (mV)':>10}  {'reference (%)':>13}")
        for rail, limit in limits.items():
            percent = figures[rail] / supply * 100
            lines.append(f"{rail:4}  {percent:9.4f}  {figures[rail] * 1000:10.3f}  {limit:13.2f}")
            if percent > limit:
                faults.append(f"IR drop on {rail} {percent:.4f}% is over the reference's {limit:.2f}%")

    part("abstract, outline and SRAM places", abstract)
    part("clock arrival", arrivals)
    part("static IR drop", drops)

    lines += [f"fault: {fault}" for fault in faults]
    lines.append(f"{'FAIL' if faults else 'PASS'} dropin")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
