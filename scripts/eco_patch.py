#!/usr/bin/env python3
"""Functional patch of a routed netlist onto its spare cells.

find: compares the routed base netlist with the netlist synthesized from the patched RTL, register by
register (the registers pair by name), and for each group of changed registers looks for the net of the
base whose function, once replaced, gives every changed register its new next state and leaves every
other endpoint as it was. The new function is taken from the patched netlist's cone down to nets that
the base already has, and written as a small module for synthesis onto the spare cell types.

assign: gives each cell of the mapped modules the nearest free spare of its type, and writes the
edits of the connections and the patch record.

Functions are compared on random vectors; the proofs of the final netlist decide.
"""
import argparse
import fnmatch
import json
import math
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

WIDTH = int(os.environ.get("ECO_VECTORS", "65536"))
BUFFER = "BUFx2_ASAP7_75t_L"
# base nets with wire on the layers that the patch must leave as they are
HELD_NETS = set()
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"eco_patch: {message}")


def load(paths, base, patched):
    cells = gate_netlist.compile_functions(gate_netlist.read_liberty(paths))
    for cell in cells.values():
        cell.next_function = gate_netlist.Expression(cell.next_state) if cell.next_state else None
    try:
        return cells, gate_netlist.Netlist(base, cells), gate_netlist.Netlist(patched, cells)
    except gate_netlist.Unreadable as error:
        fail(str(error))


# registers take the value of D as their state, whatever their output polarity
def inverting(cell):
    pins = {pin: 0 for pin in cell.inputs}
    pins["D"] = 1
    return cell.next_function is not None and cell.next_function.evaluate(pins, 1) == 0


class SourceValues(dict):
    """a random vector for each source, drawn from its name, so that both netlists get the same"""

    def __init__(self, seed):
        super().__init__()
        self.seed = seed

    def get(self, key, default=None):
        if key not in self:
            # a third of the vectors uniform, a third mostly 0 and a third mostly 1, so that wide decodes
            # (an address, a state) are met as well
            draw = random.Random(f"{self.seed} {key}")
            third = WIDTH // 3
            uniform = draw.getrandbits(WIDTH)
            low = draw.getrandbits(WIDTH) & draw.getrandbits(WIDTH) & draw.getrandbits(WIDTH)
            high = draw.getrandbits(WIDTH) | draw.getrandbits(WIDTH) | draw.getrandbits(WIDTH)
            band = (1 << third) - 1
            self[key] = (uniform & band) | (low & (band << third)) | (high & (MASK & ~((1 << 2 * third) - 1)))
        return self[key]


class Model:
    """one netlist with the shared sources and its endpoints"""

    def __init__(self, netlist, sources, constants, skipped=()):
        self.netlist = netlist
        self.skipped = set(skipped)
        self.constants = constants
        self.inverting = {}
        self.sources = sources
        self.outputs = {}
        for name, inst in netlist.registers().items():
            invert = MASK if inverting(inst.cell) else 0
            self.inverting[name] = invert
            state, complement = inst.cell.state
            stored = sources.get(f"state {name}", 0) ^ invert
            pins = {state: stored, complement: stored ^ MASK}
            for pin, function in inst.cell.functions.items():
                net = inst.pins.get(pin)
                if net is not None:
                    self.outputs[net] = function.evaluate(pins, MASK)
        self.values = self.evaluate()

    def evaluate(self):
        netlist = self.netlist
        values = {"1'b0": 0, "1'b1": MASK}
        for net in netlist.inputs:
            values[net] = self.sources.get(f"port {net}", 0)
        values.update(self.constants)
        for net, (inst, pin) in netlist.driver.items():
            if net in self.outputs:
                values[net] = self.outputs[net]
            elif netlist.is_macro(inst):
                values[net] = self.sources.get(f"macro {inst.name}/{pin}", 0)
        for inst in netlist.order():
            pins = {pin: netlist.value(values, inst.pins.get(pin)) for pin in inst.cell.inputs}
            for pin, function in inst.cell.functions.items():
                net = inst.pins.get(pin)
                if net is not None:
                    values[net] = function.evaluate(pins, MASK)
        return values

    def enable(self, values, inst):
        """the clock gates' enables on the way from a register to its clock port"""
        netlist, enable, nets = self.netlist, MASK, []
        net = inst.pins.get("CLK")
        for _ in range(256):
            while net in netlist.aliases:
                net = netlist.aliases[net]
            driver = netlist.driver.get(net)
            if driver is None:
                break
            gate, _ = driver
            if gate.cell.clock_gate:
                for pin in ("ENA", "SE"):
                    nets.append(gate.pins.get(pin))
                enable &= netlist.value(values, gate.pins.get("ENA")) | netlist.value(values, gate.pins.get("SE"))
                net = gate.pins.get("CLK")
            elif len(gate.cell.inputs) == 1:
                net = gate.pins.get(gate.cell.inputs[0])
            else:
                break
        return enable, [net for net in nets if net]

    def endpoints(self, values, keys=None):
        """next states of the registers (as D), the macros' inputs and the outputs"""
        netlist, found = self.netlist, {}
        if keys is not None:
            for key in keys:
                kind, name = key.split(" ", 1)
                if kind == "register":
                    found[key] = self.register_next(values, name, netlist.instances[name])
                else:
                    found[key] = netlist.value(values, self.endpoint_nets(key)[0])
            return found
        for name, inst in netlist.registers().items():
            if name in self.skipped:
                continue
            found[f"register {name}"] = self.register_next(values, name, inst)
        for inst in netlist.instances.values():
            if netlist.is_macro(inst):
                for pin in inst.cell.inputs:
                    if pin != "clk":
                        found[f"macro {inst.name}/{pin}"] = netlist.value(values, inst.pins.get(pin))
        for net in netlist.outputs:
            if not net.startswith("scan_out"):
                found[f"port {net}"] = netlist.value(values, net)
        return found

    def register_next(self, values, name, inst):
        netlist = self.netlist
        pins = {pin: netlist.value(values, inst.pins.get(pin)) for pin in inst.cell.inputs}
        state, complement = inst.cell.state
        stored = self.sources.get(f"state {name}", 0) ^ self.inverting[name]
        pins.update({state: stored, complement: stored ^ MASK})
        data = inst.cell.next_function.evaluate(pins, MASK) ^ self.inverting[name]
        enable, _ = self.enable(values, inst)
        held = self.sources.get(f"state {name}", 0)
        return (enable & data) | (~enable & MASK & held)

    def endpoint_nets(self, key):
        netlist = self.netlist
        kind, name = key.split(" ", 1)
        if kind == "register":
            inst = netlist.instances[name]
            nets = [inst.pins.get(pin) for pin in inst.cell.inputs if pin not in ("CLK", "SI", "SE")]
            return [net for net in nets if net] + self.enable(self.values, inst)[1]
        if kind == "macro":
            inst_name, pin = name.rsplit("/", 1)
            return [netlist.instances[inst_name].pins.get(pin)]
        return [name]


def cone(netlist, nets, stop=None):
    """nets in the combinational fan-in of these nets"""
    seen, stack = set(), [net for net in nets if net]
    while stack:
        net = stack.pop()
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net in seen:
            continue
        seen.add(net)
        if stop and net in stop:
            continue
        driver = netlist.combinational_driver(net)
        if driver is None:
            continue
        inst, _ = driver
        stack.extend(inst.pins.get(pin) for pin in inst.cell.inputs if inst.pins.get(pin))
    return seen


def fanout_instances(netlist, net, position):
    """combinational instances behind a net, in evaluation order"""
    found, stack, seen = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name in netlist.fanout_nets(current):
            for inst, _ in netlist.loads.get(name, []):
                if inst is None or inst.name not in position or inst.name in found:
                    continue
                found.add(inst.name)
                stack.extend(inst.pins.get(pin) for pin in inst.cell.functions if inst.pins.get(pin))
    return sorted((netlist.instances[name] for name in found), key=lambda inst: position[inst.name])


def group_key(endpoint):
    name = endpoint.split(" ", 1)[1]
    return re.sub(r"\.[^.]*$", "", name.replace("\\", ""))


def find(args):
    if args.layout:
        HELD_NETS.update(nets_on_layers(args.layout, args.held_layer))
        print(f"find: {len(HELD_NETS)} nets of the base have wire on {' '.join(args.held_layer)}")
    cells, base, patched = load(args.liberty, args.base, args.patched)
    base_registers, patched_registers = set(base.registers()), set(patched.registers())
    missing = sorted(patched_registers - base_registers)
    if missing:
        fail(f"{len(missing)} registers of the patched netlist are missing from the base, such as {missing[0]}")
    removed = sorted(name for name in base_registers - patched_registers
                     if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.inserted))
    inserted = sorted(base_registers - patched_registers - set(removed))
    if removed:
        fail(f"{len(removed)} registers of the base are gone from the patched netlist, such as {removed[0]}")

    sources = SourceValues(args.seed)
    constants = {net: 0 for net in args.hold}

    old = Model(base, sources, constants, inserted)
    new = Model(patched, sources, constants)
    old_ends, new_ends = old.endpoints(old.values), new.endpoints(new.values)
    if set(old_ends) != set(new_ends):
        fail(f"endpoints differ: {sorted(set(old_ends) ^ set(new_ends))[:4]}")
    changed = sorted(key for key in old_ends if old_ends[key] != new_ends[key])
    if not changed:
        fail("the patched netlist changes no endpoint")
    print(f"find: {len(changed)} endpoints change, of {len(old_ends)}")
    if args.compare_only:
        for key in changed[:20]:
            print(f"find: differs: {key}")
        return

    # a function of base nets that agrees only on this draw's care vectors can be wrong elsewhere, so it
    # must also give every reached endpoint its new value on a second draw
    second_sources = SourceValues(args.seed + 1)
    second_old = Model(base, second_sources, constants, inserted)
    second_new = Model(patched, second_sources, constants)
    second_ends = second_new.endpoints(second_new.values)

    # signatures of the base's nets, for the cut of the patched cones
    by_signature = {}
    for net, value in old.values.items():
        if net.startswith("1'b"):
            continue
        by_signature.setdefault(value, []).append(net)

    groups = {}
    for key in changed:
        groups.setdefault(group_key(key), []).append(key)
    position = {inst.name: index for index, inst in enumerate(base.order())}
    ends_of = {}
    for key in old_ends:
        for name in old.endpoint_nets(key):
            ends_of.setdefault(name, set()).add(key)
    patches = []
    for group, keys in sorted(groups.items()):
        print(f"find: group {group}, {len(keys)} endpoints")
        cones = [cone(base, old.endpoint_nets(key)) for key in keys]
        candidates = set.intersection(*cones)
        group_cone = set.union(*cones)
        new_cone = cone(patched, set().union(*(new.endpoint_nets(key) for key in keys)))
        best = None
        for net in sorted(candidates):
            if net.startswith("1'b") or net in args.hold:
                continue
            instances = fanout_instances(base, net, position)
            behind = {net} | {inst.pins.get(pin) for inst in instances for pin in inst.cell.functions}
            reached = sorted({key for name in behind for key in ends_of.get(name, ())})
            if not set(keys) <= set(reached):
                continue
            outcome = {}
            for forced_value in (0, MASK):
                values = dict(old.values)
                values[net] = forced_value
                propagate(base, values, net, instances)
                outcome[forced_value] = old.endpoints(values, reached)
            matches = {}
            for forced_value in (0, MASK):
                ok = MASK
                for key in reached:
                    ok &= ~(outcome[forced_value][key] ^ new_ends[key]) & MASK
                matches[forced_value] = ok
            if matches[0] | matches[MASK] != MASK:
                continue
            care_one = matches[MASK] & ~matches[0] & MASK
            care_zero = matches[0] & ~matches[MASK] & MASK
            care = care_one | care_zero
            choice = pick_function(care, care_one, old, new, new_cone, by_signature, patched, behind, group_cone)
            present = old.values[net]
            # or else the net itself joined with one more signal by a gate
            for operator in ("or", "and"):
                if operator == "or":
                    if care_zero & present:
                        continue
                    extra_care, extra_one = care_one & ~present & MASK | care_zero, care_one & ~present & MASK
                else:
                    if care_one & ~present & MASK:
                        continue
                    extra_care, extra_one = care_zero & present | care_one, care_one
                joined = pick_function(extra_care, extra_one, old, new, new_cone, by_signature, patched, behind,
                                       group_cone)
                if joined is None:
                    continue
                cost, source, inverted, cut, gates = joined
                if choice is None or cost + 1 < choice[0]:
                    choice = (cost + 1, source, inverted, cut, gates, operator)
            if choice is None:
                continue
            cost, source, inverted, cut, gates = choice[:5]
            operator = choice[5] if len(choice) > 5 else None
            if not holds_again(second_old, second_ends, net, source, inverted, operator, instances, reached):
                print(f"find: {group}: {net} as {source} fails on a second draw of vectors")
                continue
            held = (net in HELD_NETS) + sum(all(name in HELD_NETS for name in names) for names in cut.values())
            if source.startswith("base ") and source.split(" ", 1)[1] in HELD_NETS:
                held += 1
            loads = len(base.loads.get(net, []))
            score = (held, cost, loads)
            if best is None or score < best[0]:
                best = (score, net, source, inverted, cut, gates, reached, operator)
        if best is None:
            fail(f"no net of group {group} can take the new function")
        (held, cost, loads), net, source, inverted, cut, gates, affected, operator = best
        joined = f" {operator} the net itself" if operator else ""
        print(f"find: {group}: replace {net} ({loads} loads) by {source}{' inverted' if inverted else ''}{joined}, "
              f"{cost} cells, {len(cut)} inputs, {held} nets on held layers")
        patches.append({"group": group, "endpoints": keys, "affected": affected, "net": net, "source": source,
                        "inverted": inverted, "operator": operator, "inputs": cut, "cells": gates})
    write_modules(args, patches, patched)


def propagate(netlist, values, net, instances):
    """the values behind a net given a new value, through the instances that it reaches, in order"""
    for inst in instances:
        pins = {pin: netlist.value(values, inst.pins.get(pin)) for pin in inst.cell.inputs}
        for pin, function in inst.cell.functions.items():
            target = inst.pins.get(pin)
            if target is not None and target != net:
                values[target] = function.evaluate(pins, MASK)


def holds_again(model, ends, net, source, inverted, operator, instances, reached):
    """the net replaced by a function of base nets, checked at the reached endpoints on the second draw.
    a cone copied from the patched netlist is left to the proofs"""
    kind, text = source.split(" ", 1)
    if kind == "patched":
        return True
    values = dict(model.values)
    if kind == "base":
        value = values[text]
    else:
        terms = [values[name] ^ (MASK if negated else 0) for negated, name in re.findall(r"(~?)\{([^}]*)\}", text)]
        value = terms[0]
        for term in terms[1:]:
            value = value & term if " & " in text else value | term
    value ^= MASK if inverted else 0
    if operator:
        value = values[net] | value if operator == "or" else values[net] & value
    values[net] = value
    propagate(model.netlist, values, net, instances)
    found = model.endpoints(values, reached)
    return all(found[key] == ends[key] for key in reached)


def pick_function(care, care_one, old, new, new_cone, by_signature, patched, behind, pair_nets=()):
    """the cheapest function that agrees on the care vectors: a base net, or a patched net with its cone.
    nets behind the replaced one would close a loop"""
    best = None
    usable = {}
    for value, names in by_signature.items():
        names = [name for name in names if name not in behind]
        low = [name for name in names if name not in HELD_NETS]
        if low or names:
            usable[value] = low or names
    for net, value in old.values.items():
        if net.startswith("1'b") or net in behind:
            continue
        if value & care == care_one:
            return (0, f"base {net}", False, {}, [])
        if ~value & care & MASK == care_one and best is None:
            best = (1, f"base {net}", True, {}, [])
    for net in new_cone:
        value = new.values.get(net)
        if value is None:
            continue
        for inverted in (False, True):
            signal = value ^ MASK if inverted else value
            if signal & care != care_one:
                continue
            cut, gates = copy_cone(patched, new, net, usable)
            cost = len(gates) + (1 if inverted else 0)
            if best is None or cost < best[0]:
                best = (cost, f"patched {net}", inverted, cut, gates)
    if best is None or best[0] > 2:
        paired = pick_pair(care, care_one, old, pair_nets, behind)
        if paired is not None and (best is None or paired[0] < best[0]):
            best = paired
    return best


def nets_on_layers(path, layers):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    found = set()
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(" + "|".join(re.escape(layer) for layer in layers) + r")\s")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        if pattern.search(match.group(2)):
            found.add(match.group(1).replace("\\", ""))
    return found


def pick_pair(care, care_one, old, pair_nets, behind):
    """two base nets of the cone joined by one gate, either of them inverted"""
    care_zero = care & ~care_one & MASK
    signals = []
    for net in sorted(pair_nets):
        if net in behind or net.startswith("1'b") or net not in old.values:
            continue
        value = old.values[net]
        signals.append((net, False, value))
        signals.append((net, True, value ^ MASK))
    # an and gate needs both inputs at 1 wherever the result must be 1, an or gate both at 0 where it must be 0
    ones = [signal for signal in signals if signal[2] & care_one == care_one]
    zeros = [signal for signal in signals if signal[2] & care_zero == 0]
    best = None
    for first_index, first in enumerate(ones):
        for second in ones[first_index + 1:]:
            if first[2] & second[2] & care_zero == 0:
                cost = 1 + first[1] + second[1]
                if best is None or cost < best[0]:
                    best = (cost, "and", first, second)
    for first_index, first in enumerate(zeros):
        for second in zeros[first_index + 1:]:
            if (first[2] | second[2]) & care_one == care_one:
                cost = 1 + first[1] + second[1]
                if best is None or cost < best[0]:
                    best = (cost, "or", first, second)
    # where no pair serves, three nets by two gates, as a decode that synthesis spread over its cone needs
    if best is None:
        best = pick_triple(ones, care_zero, "and") or pick_triple(zeros, care_one, "or")
    if best is None:
        return None
    cost, operator, *terms = best
    symbol = "&" if operator == "and" else "|"
    expression = f" {symbol} ".join(f"~{{{name}}}" if inverted else f"{{{name}}}" for name, inverted, _ in terms)
    return (cost, f"expression {expression}", False, {name: [name] for name, _, _ in terms}, [])


def pick_triple(signals, care_other, operator):
    """the cheapest three signals whose and is 0 (or is 1) on every care vector of the other value"""
    best = None
    for first_index, first in enumerate(signals):
        for second_index in range(first_index + 1, len(signals)):
            second = signals[second_index]
            if operator == "and":
                left = first[2] & second[2] & care_other
            else:
                left = ~(first[2] | second[2]) & care_other & MASK
            for third in signals[second_index + 1:]:
                if (left & third[2] if operator == "and" else left & ~third[2]) == 0:
                    cost = 2 + first[1] + second[1] + third[1]
                    if best is None or cost < best[0]:
                        best = (cost, operator, first, second, third)
    return best


def copy_cone(netlist, model, net, by_signature):
    """the cells of a patched cone down to nets whose function the base already has"""
    cut, gates, stack, seen = {}, [], [net], set()
    while stack:
        current = stack.pop()
        while current in netlist.aliases:
            current = netlist.aliases[current]
        if current in seen:
            continue
        seen.add(current)
        value = model.values.get(current)
        if current != net and value in by_signature:
            cut[current] = by_signature[value]
            continue
        if current != net and value in (0, MASK):
            cut[current] = ["1'b1" if value else "1'b0"]
            continue
        driver = netlist.combinational_driver(current)
        if driver is None:
            cut[current] = by_signature.get(value, [])
            continue
        inst, _ = driver
        gates.append(inst.name)
        stack.extend(inst.pins.get(pin) for pin in inst.cell.inputs if inst.pins.get(pin))
    for current, names in cut.items():
        if not names:
            return {}, [None] * 10_000
    return cut, sorted(set(gates))


def write_modules(args, patches, patched):
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patch.v"), "w") as handle:
        for index, patch in enumerate(patches):
            if patch["source"].startswith("base "):
                patch["inputs"] = {patch["source"].split(" ", 1)[1]: [patch["source"].split(" ", 1)[1]]}
            if patch["operator"]:
                patch["inputs"][patch["net"]] = [patch["net"]]
            inputs = [f"in{k}" for k in range(len(patch["inputs"]))]
            handle.write(f"module patch_{index} ({', '.join(inputs + ['out'])});\n")
            for name in inputs:
                handle.write(f"  input {name};\n")
            handle.write("  output out;\n")
            names = {net: f"in{k}" for k, net in enumerate(sorted(patch["inputs"]))}
            patch["ports"] = {f"in{k}": patch["inputs"][net] for k, net in enumerate(sorted(patch["inputs"]))}
            source = patch["source"].split(" ", 1)[1]
            wires = {}
            for gate in patch["cells"]:
                inst = patched.instances[gate]
                for pin in inst.cell.functions:
                    net = inst.pins.get(pin)
                    if net is not None and net not in names:
                        wires[net] = f"w{len(wires)}"
            names.update(wires)
            for wire in wires.values():
                handle.write(f"  wire {wire};\n")
            for gate in patch["cells"]:
                inst = patched.instances[gate]
                for pin, function in inst.cell.functions.items():
                    net = inst.pins.get(pin)
                    if net is None:
                        continue
                    expression = function.source
                    for input_pin in inst.cell.inputs:
                        value = names.get(inst.pins.get(input_pin), "1'b0")
                        expression = expression.replace(f"P[{input_pin!r}]", value)
                    expression = expression.replace("(M ^ ", "(~").replace("M", "1'b1")
                    handle.write(f"  assign {names[net]} = {expression};\n")
            if patch["source"].startswith("expression "):
                function = source
                for net, name in names.items():
                    function = function.replace("{" + net + "}", name)
            else:
                function = f"{'~' if patch['inverted'] else ''}{names[source]}"
            if patch["operator"]:
                function = f"{names[patch['net']]} {'|' if patch['operator'] == 'or' else '&'} ({function})"
            handle.write(f"  assign out = {function};\n")
            handle.write("endmodule\n\n")
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(patches, handle, indent=1)
    print(f"find: {len(patches)} patch modules in {args.out}/patch.v")


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
NET = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_layout(path):
    """places of the components and the pins of each net, names without escapes"""
    with open(path) as handle:
        text = handle.read()
    micron = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    places = {name.replace("\\", ""): (master, int(x) / micron, int(y) / micron)
              for name, master, x, y in COMPONENT.findall(section)}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    pins = {}
    for name, connections in NET.findall(section):
        pins[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(connections)]
    return places, pins


def centroid(points):
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def assign(args):
    cells = gate_netlist.compile_functions(gate_netlist.read_liberty(args.liberty))
    with open(os.path.join(args.patch, "patch.json")) as handle:
        patches = json.load(handle)
    places, pins = read_layout(args.layout)
    avoided = set()
    if args.avoid and os.path.exists(args.avoid):
        with open(args.avoid) as handle:
            avoided = {line.strip() for line in handle if line.strip()}
    free = {}
    for name, (master, x, y) in places.items():
        if name.startswith("spare_") and "_tie_" not in name and name not in avoided:
            free.setdefault(master, []).append((name, x, y))

    def where(net, outputs=None):
        found = []
        for inst, pin in pins.get(net, []):
            if inst == "PIN" or inst not in places:
                continue
            found.append(places[inst][1:])
        return found

    spare_nets = {}
    for net, members in pins.items():
        for inst, _ in members:
            if inst.startswith("spare_"):
                spare_nets.setdefault(inst, set()).add(net)
    record, changed, edits = [], set(), []

    def take(module, master, target, connections, need=""):
        """the nearest free spare of a type within reach of the patch's centre, used with these pins"""
        candidates = free.get(master, [])
        if not candidates:
            fail(f"{module}: no free spare {master}{need}")
        nearest = min(candidates, key=lambda item: distance(item[1:], target))
        reach = distance(nearest[1:], target)
        if reach > args.reach:
            fail(f"{module}: the nearest free spare {master} is {reach:.1f} um away, beyond {args.reach} um")
        candidates.remove(nearest)
        edits.append({"edit": "use", "inst": nearest[0], "pins": connections})
        changed.update(spare_nets.get(nearest[0], []))
        return nearest, reach

    for index, patch in enumerate(patches):
        module = f"patch_{index}"
        path = os.path.join(args.patch, "mapped", f"{module}.v")
        if not os.path.exists(path):
            fail(f"no mapped netlist for {module}")
        mapped = gate_netlist.Netlist(path, cells)
        old = patch["net"]
        if old not in pins:
            fail(f"net {old} of {patch['group']} is not in the base layout")
        loads = [(inst, pin) for inst, pin in pins[old] if inst != "PIN"]
        target = centroid(where(old))
        # each input takes the nearest of the base nets with its function
        inputs = {}
        for port, names in patch["ports"].items():
            present = [name for name in names if name in pins or name.startswith("1'b")]
            if not present:
                fail(f"{module}: none of the nets {names[:3]} for {port} is in the base layout")
            inputs[port] = min(present, key=lambda name: nearest_pin(where(name), target))
        # the patch sits among the old net's pins and the nearest pin of each input
        points = where(old) + [min(where(net), key=lambda point: distance(point, target))
                               for net in inputs.values() if where(net)]
        target = centroid(points)
        # the patch drives the old net, wire and loads as they are, and the old driver gets a net of its own
        source = f"eco_{module}_source"
        inputs = {port: (source if net == old else net) for port, net in inputs.items()}
        edits.append({"edit": "net", "net": source})
        edits.append({"edit": "driver", "net": old, "to": source})
        changed.update({old, source})
        # a patch with many loads drives them through a spare buffer, since a x1 spare at the end of the
        # mapped cone is too weak for them
        buffered = len(loads) > args.buffer_loads
        internal = {"out": f"eco_{module}_drive" if buffered else old}
        if buffered:
            edits.append({"edit": "net", "net": internal["out"]})
            changed.add(internal["out"])
        for net in sorted(set(mapped.driver) | set(mapped.loads)):
            if net in inputs or net.startswith("1'b") or net in internal:
                continue
            internal[net] = f"eco_{module}_{net.strip('_') or 'net'}"
            edits.append({"edit": "net", "net": internal[net]})
            changed.add(internal[net])
        if "out" not in mapped.driver:
            fail(f"{module}: no cell of the mapped patch drives its output")
        for net in inputs.values():
            changed.add(net)
        for inst in sorted(mapped.instances.values(), key=lambda item: item.name):
            master = inst.cell.name
            nearest, reach = take(module, master, target,
                                  {pin: inputs.get(net, internal.get(net, net)) for pin, net in inst.pins.items()})
            reached = []
            for pin, net in inst.pins.items():
                net = inputs.get(net, internal.get(net, net))
                if net == source:
                    net = old
                if net in pins:
                    reached.append(nearest_pin(where(net), nearest[1:]))
            far = max(reached, default=0.0)
            record.append((module, patch["group"], nearest[0], master, reach, far))
        if buffered:
            nearest, reach = take(module, BUFFER, target, {"A": internal["out"], "Y": old},
                                  f" for its {len(loads)} loads")
            far = nearest_pin(where(old), nearest[1:]) if where(old) else 0.0
            record.append((module, patch["group"], nearest[0], BUFFER, reach, far))
    with open(args.out, "w") as handle:
        json.dump(edits, handle, indent=1)
    with open(os.path.join(args.patch, "changed_nets.txt"), "w") as handle:
        handle.write("\n".join(sorted(changed)) + "\n")
    with open(os.path.join(args.patch, "patch.rpt"), "w") as handle:
        handle.write(f"{'module':9s} {'spare':24s} {'type':24s} {'to centre':>9s} {'to pin':>8s}  group\n")
        for module, group, name, master, reach, far in record:
            handle.write(f"{module:9s} {name:24s} {master:24s} {reach:8.1f}  {far:7.1f}  {group}\n")
        handle.write(f"{len(record)} spares used, the farthest {max(item[4] for item in record):.1f} um from its centre\n")
    with open(os.path.join(args.patch, "patch.rpt")) as handle:
        print(handle.read())


def nearest_pin(points, point):
    return min((distance(point, other) for other in points), default=float("inf"))


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    finder = sub.add_parser("find")
    finder.add_argument("--base", required=True, help="routed netlist of the base")
    finder.add_argument("--patched", required=True, help="netlist synthesized from the patched rtl")
    finder.add_argument("--liberty", action="append", required=True)
    finder.add_argument("--hold", action="append", default=[], help="input held at 0 (scan enable)")
    finder.add_argument("--inserted", action="append", default=[], help="registers that the layout added (lockup latches)")
    finder.add_argument("--seed", type=int, default=1)
    finder.add_argument("--compare-only", action="store_true", help="count the endpoints that differ and stop")
    finder.add_argument("--def", dest="layout", help="routed layout of the base, for the layers of its nets")
    finder.add_argument("--held-layer", action="append", default=[], help="layer that the patch leaves as it is")
    finder.add_argument("--out", required=True)
    assigner = sub.add_parser("assign")
    assigner.add_argument("--patch", required=True, help="folder of find, with mapped/ beside it")
    assigner.add_argument("--def", dest="layout", required=True, help="routed layout of the base")
    assigner.add_argument("--liberty", action="append", required=True)
    assigner.add_argument("--reach", type=float, required=True, help="farthest spare from the patch's centre, um")
    assigner.add_argument("--buffer-loads", type=int, required=True,
                          help="a patch with more loads drives them through a spare buffer")
    assigner.add_argument("--avoid", help="spares whose pins the router could not reach before, one a line")
    assigner.add_argument("--out", required=True, help="the edits, as json")
    args = parser.parse_args()
    if args.command == "find":
        find(args)
    else:
        assign(args)


if __name__ == "__main__":
    main()
