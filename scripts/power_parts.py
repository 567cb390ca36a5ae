#!/usr/bin/env python3
"""Sign-off power of a routed layout, grouped by part of the block.

Reads the sign-off power run's instance table (power/instances.tsv) and activity (activity/activity.tcl),
and the routed netlist that the run read, and writes one table: the clock network by kind of cell, the
flops by the share of clk edges that reach them, the SRAMs, and the other cells by unit. A pin drives its net
where the cell's Liberty makes it an output. A missing file, a line that does not parse, a cell with pins
and no Liberty, or a clock cell or flop without power or clock activity is an error.
"""

import argparse
import collections
import json
import re
import sys

import gate_netlist
import signoff_power

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|SDFH|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# flops by the share of clk edges at their clock pin
RATE_BINS = [(0.99, "every cycle"), (0.5, "half of the cycles or more"), (0.0, "fewer than half of the cycles")]
# a gate that passes this share of the edges it receives gates nothing
PASSING = 0.99


def fail(message):
    sys.exit(f"power_parts: {message}")


def read_netlist(path, library):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    outputs = {}
    inputs = collections.defaultdict(list)
    text = gate_netlist.open_text(path)
    for cell, name, body in gate_netlist.INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = gate_netlist.plain(name)
        cells[name] = cell
        connections = gate_netlist.CONNECTION.findall(body)
        if cell not in library:
            if connections and not PHYSICAL.match(cell):
                fail(f"{path}: cell {cell} of {name} has no liberty")
            continue
        for pin, net in connections:
            net = gate_netlist.plain(net)
            if not net:
                continue
            if pin in library[cell].outputs:
                drivers[net] = name
                outputs.setdefault(name, {})[pin] = net
            else:
                loads[net].append((name, pin))
                inputs[name].append(net)
    if not cells:
        fail(f"{path}: no instances")
    return cells, drivers, loads, outputs, inputs


def unit_of(name):
    path = [part for part in name.split(".")[:-1] if part not in ("u_core", "u_array", "u_stage")]
    path = ["stage" if part.startswith("g_stage[") else part.removeprefix("u_") for part in path]
    return ".".join(path[:2]) if path else "outside every register's input (ports, ties)"


def measure(run, library):
    """Parts of one sign-off run: {part: [cells, internal, switching, leakage, total]} in W, and a note."""
    try:
        power = signoff_power.read_instances(f"{run}/power/instances.tsv")
        toggles = signoff_power.read_activity(f"{run}/activity/activity.tcl")
    except signoff_power.Unreadable as error:
        fail(error)
    cells, drivers, loads, outputs, inputs = read_netlist(f"{run}/layout/final.v", library)
    try:
        figures = json.load(open(f"{run}/report.json"))["figures"]
        total_mw, macro_mw = figures["power_mw"], figures["macro_power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{run}/report.json: no power figures ({error})")
    clock_toggles = toggles["clk"]

    def rate(instance, pin):
        key = f"{instance}.{pin}"
        if key not in toggles:
            fail(f"no activity for {key}")
        return toggles[key] / clock_toggles

    # the clock network from the clock ports through buffers and gates
    kind = {}
    queue = ["clk", "pclk"]
    while queue:
        net = queue.pop()
        for instance, pin in loads.get(net, []):
            cell = cells[instance]
            if CLOCK_GATE.match(cell) and pin == "CLK":
                kind[instance] = "clock gates"
                queue.append(outputs[instance]["GCLK"])
            elif BUFFER.match(cell) and pin == "A":
                out = outputs[instance]["Y"]
                driver = drivers.get(net)
                if driver and CLOCK_GATE.match(cells[driver]) and len(loads[net]) == 1:
                    kind[instance] = "root buffers of gated clock nets"
                elif any(SEQUENTIAL.match(cells[i]) or MACRO.match(cells[i]) or CLOCK_GATE.match(cells[i])
                         for i, _ in loads.get(out, [])):
                    kind[instance] = "leaf clock buffers"
                else:
                    kind[instance] = "other clock buffers"
                queue.append(out)
            elif SEQUENTIAL.match(cell):
                kind[instance] = "flop"
            elif MACRO.match(cell):
                kind[instance] = "SRAMs"

    parts = collections.OrderedDict()

    def add(part, instance):
        if instance not in power:
            fail(f"no power for {instance} ({cells.get(instance)})")
        entry = parts.setdefault(part, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(power[instance][1]):
            entry[index + 1] += value

    for part in ("root buffers of gated clock nets", "leaf clock buffers", "other clock buffers", "clock gates",
                 *(f"flops clocked in {label}" for _, label in RATE_BINS), "SRAMs", "taps, fill and decap"):
        parts[part] = [0, 0.0, 0.0, 0.0, 0.0]
    passing = 0
    for instance, what in sorted(kind.items()):
        if what == "flop":
            share = rate(instance, "CLK")
            label = next(label for bound, label in RATE_BINS if share >= bound)
            add(f"flops clocked in {label}", instance)
        else:
            add(what, instance)
        if what == "clock gates":
            received = rate(instance, "CLK")
            if received > 0 and rate(instance, "GCLK") >= PASSING * received:
                passing += 1
    # synthesis names registers by their rtl and logic cells by number, so a logic cell takes the unit of
    # the first register whose input cone holds it
    owner = {}
    for flop in sorted(name for name, what in kind.items() if what in ("flop", "SRAMs")):
        queue = list(inputs[flop])
        while queue:
            driver = drivers.get(queue.pop())
            if driver is None or driver in owner or driver in kind or SEQUENTIAL.match(cells[driver]):
                continue
            owner[driver] = unit_of(flop)
            queue.extend(inputs[driver])
    for instance in sorted(power):
        if instance in kind:
            continue
        cell = power[instance][0]
        if SEQUENTIAL.match(cell):
            fail(f"flop {instance} is not on the clock network")
        if MACRO.match(cell):
            add("SRAMs", instance)
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            add("taps, fill and decap", instance)
        else:
            add(f"logic: {owner.get(instance, unit_of(instance))}", instance)

    srams = parts["SRAMs"][4]
    parts["SRAMs, the specification's power a macro"] = [0, 0.0, 0.0, 0.0, macro_mw / 1e3 - srams]
    note = f"clock gates that pass {PASSING:.0%} or more of the edges they receive: {passing:,} of {parts['clock gates'][0]:,}"
    return parts, total_mw, note


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off run folder with report.json, power/, activity/ and layout/final.v")
    parser.add_argument("--baseline", help="a run folder to set beside it, part by part")
    parser.add_argument("--fold-mw", type=float, default=0.0,
                        help="logic of units under this power in both runs goes into one row")
    parser.add_argument("--liberty", action="append", required=True,
                        help="a Liberty file of the kit's cells or the SRAM, for the pins' directions (repeated)")
    arguments = parser.parse_args()

    try:
        library = gate_netlist.read_liberty(arguments.liberty)
    except (OSError, gate_netlist.Unreadable) as error:
        fail(error)
    parts, total_mw, note = measure(arguments.run, library)
    baseline = measure(arguments.baseline, library) if arguments.baseline else None
    small = [part for part in parts if part.startswith("logic") and parts[part][4] * 1e3 < arguments.fold_mw
             and (not baseline or baseline[0].get(part, [0] * 5)[4] * 1e3 < arguments.fold_mw)]
    for table in [parts] + ([baseline[0]] if baseline else []):
        folded = [0, 0.0, 0.0, 0.0, 0.0]
        for part in small:
            entry = table.pop(part, [0, 0.0, 0.0, 0.0, 0.0])
            folded = [a + b for a, b in zip(folded, entry)]
        if small:
            table[f"logic: {len(small)} other units"] = folded
    names = [part for part in parts if not part.startswith("logic")]
    names += sorted((part for part in parts if part.startswith("logic") and "other units" not in part),
                    key=lambda part: -parts[part][4])
    names += [part for part in parts if "other units" in part]
    if baseline:
        names += [part for part in baseline[0] if part not in names]
        print("| part | cells | internal mW | switching mW | leakage mW | total mW | baseline cells | baseline mW | change mW |")
        print("|---|---|---|---|---|---|---|---|---|")
    else:
        print("| part | cells | internal mW | switching mW | leakage mW | total mW |")
        print("|---|---|---|---|---|---|")
    empty = [0, 0.0, 0.0, 0.0, 0.0]
    for part in names:
        entry = parts.get(part, empty)
        row = f"| {part} | {entry[0]:,} | {entry[1] * 1e3:.3f} | {entry[2] * 1e3:.3f} | {entry[3] * 1e3:.3f} | {entry[4] * 1e3:.3f} |"
        if baseline:
            before = baseline[0].get(part, empty)
            row += f" {before[0]:,} | {before[4] * 1e3:.3f} | {(entry[4] - before[4]) * 1e3:+.3f} |"
        print(row)
    row = f"| sign-off power_mw | | | | | {total_mw:.3f} |"
    if baseline:
        row += f" | {baseline[1]:.3f} | {total_mw - baseline[1]:+.3f} |"
    print(row)
    print()
    print(note)
    if baseline:
        print(f"baseline: {baseline[2]}")


if __name__ == "__main__":
    main()
