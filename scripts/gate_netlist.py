"""Flat gate-level netlists and the kit's cell functions, for the project's netlist scripts.

A netlist is read into instances (name, cell, pin to net), ports and the nets' drivers and loads, with its
combinational cells in evaluation order. Cell functions come from the Liberty files, compiled to evaluate
on bit vectors held in Python integers.
"""
import gzip
import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r"|1'b[01])\s*;", re.M)


class Unreadable(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# liberty
def groups(text, kind):
    """(name, body) of each group of this kind at any depth, by brace matching"""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
    for match in pattern.finditer(text):
        depth, index = 1, match.end()
        while depth:
            char = text[index]
            depth += char == "{"
            depth -= char == "}"
            index += 1
        yield match.group(1), text[match.end():index - 1], match.start(), index


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs, self.outputs, self.functions = [], [], {}
        self.sequential = False
        self.clock_gate = False
        self.next_state = None
        self.state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path)
        bus_types = {}
        for type_name, type_body, _, _ in groups(text, "type"):
            low = re.search(r"bit_from\s*:\s*(\d+)", type_body)
            high = re.search(r"bit_to\s*:\s*(\d+)", type_body)
            if low and high:
                first, last = sorted((int(low.group(1)), int(high.group(1))))
                bus_types[type_name] = range(first, last + 1)
        for name, body, _, _ in groups(text, "cell"):
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            state = re.search(r"\b(?:ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)", body)
            cell.state = state.groups() if state else None
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for match in re.finditer(r"(?:next_state|data_in)\s*:\s*\"([^\"]+)\"", body):
                cell.next_state = match.group(1)
            for bus, bus_body, _, _ in groups(body, "bus"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                if direction and bus_type and bus_type.group(1) in bus_types:
                    bits = [f"{bus}[{bit}]" for bit in bus_types[bus_type.group(1)]]
                    (cell.inputs if direction.group(1) == "input" else cell.outputs).extend(bits)
            for pin, pin_body, _, _ in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin)
                elif direction.group(1) == "output":
                    cell.outputs.append(pin)
                    function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin_body)
                    if function:
                        cell.functions[pin] = function.group(1)
            cells.setdefault(name, cell)
    return cells


class Expression:
    """a liberty boolean function, compiled to a Python expression over a dict of pin values"""
    TOKEN = re.compile(r"\s*(?:(\w+)|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = [(word or None, symbol or None) for word, symbol in self.TOKEN.findall(text) if word or symbol.strip()]
        self.position = 0
        self.source = self.parse_or()
        if self.position != len(self.tokens):
            raise Unreadable(f"liberty function {text!r}")
        self.code = compile(self.source, "<liberty>", "eval")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek()[1] in ("+", "|"):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek()[1] == "^":
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while True:
            word, symbol = self.peek()
            if symbol in ("*", "&"):
                self.position += 1
                terms.append(self.parse_not())
            elif word is not None or symbol in ("!", "("):
                terms.append(self.parse_not())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        word, symbol = self.peek()
        if symbol == "!":
            self.position += 1
            return "(M ^ " + self.parse_not() + ")"
        value = self.parse_atom()
        while self.peek()[1] == "'":
            self.position += 1
            value = "(M ^ " + value + ")"
        return value

    def parse_atom(self):
        word, symbol = self.peek()
        self.position += 1
        if symbol == "(":
            value = self.parse_or()
            if self.peek()[1] != ")":
                raise Unreadable(f"liberty function {self.text!r}")
            self.position += 1
            return value
        if word in ("0", "1"):
            return "0" if word == "0" else "M"
        if word is None:
            raise Unreadable(f"liberty function {self.text!r}")
        return f"P[{word!r}]"

    def evaluate(self, values, mask):
        return eval(self.code, {"M": mask, "P": values})


# netlists
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name, self.cell, self.pins = name, cell, pins


class Netlist:
    def __init__(self, path, cells):
        self.path, self.cells = path, cells
        text = open_text(path)
        body = text[text.index(";") + 1:]
        self.inputs, self.outputs = [], []
        for direction, high, low, names in DECLARATION.findall(body):
            for name in (plain(item) for item in names.split(",")):
                bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if cell not in cells:
                raise Unreadable(f"{path}: cell {cell} of {plain(name)} has no liberty")
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
            self.instances[plain(name)] = Instance(plain(name), cells[cell], pins)
        self.aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
        self.driver, self.loads = {}, {}
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if pin in inst.cell.outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        for left, right in self.aliases.items():
            self.loads.setdefault(right, []).append((None, left))

    def registers(self):
        return {name: inst for name, inst in self.instances.items()
                if inst.cell.sequential and not inst.cell.clock_gate and not self.is_macro(inst)}

    def is_macro(self, inst):
        return not inst.cell.functions and not inst.cell.sequential and not inst.cell.clock_gate

    def source_name(self, net):
        """the free source behind a net without a combinational driver, or None"""
        if net in self.aliases:
            return None
        driver = self.driver.get(net)
        if driver is None:
            return f"port {net}" if net in self.inputs else f"undriven {net}"
        inst, pin = driver
        if inst.cell.sequential and not inst.cell.clock_gate:
            return f"state {inst.name}"
        if self.is_macro(inst):
            return f"macro {inst.name}/{pin}"
        return None

    def order(self):
        """combinational instances in topological order"""
        if hasattr(self, "_order"):
            return self._order
        pending, order, ready = {}, [], []
        for inst in self.instances.values():
            if not inst.cell.functions or inst.cell.sequential or inst.cell.clock_gate:
                continue
            count = 0
            for pin in inst.cell.inputs:
                net = inst.pins.get(pin)
                if net is not None and self.combinational_driver(net) is not None:
                    count += 1
            pending[inst.name] = count
            if count == 0:
                ready.append(inst)
        while ready:
            inst = ready.pop()
            order.append(inst)
            for pin in inst.cell.functions:
                net = inst.pins.get(pin)
                for load in self.fanout_nets(net):
                    for target, _ in self.loads.get(load, []):
                        if target is not None and target.name in pending:
                            pending[target.name] -= 1
                            if pending[target.name] == 0:
                                ready.append(target)
        if len(order) != len(pending):
            raise Unreadable(f"{self.path}: combinational loop among {len(pending) - len(order)} cells")
        self._order = order
        return order

    def fanout_nets(self, net):
        """a net and the names that assign statements give it"""
        found = [net]
        for inst, pin in self.loads.get(net, []):
            if inst is None:
                found.extend(self.fanout_nets(pin))
        return found

    def combinational_driver(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        driver = self.driver.get(net)
        if driver is None:
            return None
        inst, _ = driver
        if inst.cell.sequential or inst.cell.clock_gate or self.is_macro(inst):
            return None
        return driver

    def value(self, values, net):
        if net is None:
            return 0
        while net not in values and net in self.aliases:
            net = self.aliases[net]
        return values.get(net, 0)


def compile_functions(cells):
    for cell in cells.values():
        cell.functions = {pin: Expression(text) for pin, text in cell.functions.items()}
    return cells
