import itertools
import re
import sys
from pathlib import Path

sys.setrecursionlimit(20000)

PRIMITIVES = {
    "buf": lambda values: values[0],
    "not": lambda values: 1 - values[0],
    "and": lambda values: int(all(values)),
    "or": lambda values: int(any(values)),
    "nand": lambda values: 1 - int(all(values)),
    "nor": lambda values: 1 - int(any(values)),
    "xor": lambda values: sum(values) % 2,
    "xnor": lambda values: 1 - sum(values) % 2,
}

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)\s*;", re.M)
ANSI_PORT = re.compile(r"(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
GATE = re.compile(r"^\s*(\w+)\s*(?:#\([^)]*\)\s*)?(?:\w+\s*)?\(([^;]*)\)\s*;", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
CONSTANT = re.compile(r"^\d*'[bB]([01])$")


class Cell:
    def __init__(self, name, inputs, outputs, gates):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.gates = gates
        self.kind = "comb" if gates else "block"
        for gate, _, _ in gates:
            if gate.startswith("altos_dff") and not gate.endswith("_err"):
                self.kind = "flop"
            elif gate.startswith("altos_latch") and self.kind == "comb":
                self.kind = "latch"

    def evaluate(self, values):
        # the kit models compute from delayed copies of their pins
        nets = dict(values)
        for name, value in values.items():
            nets["delayed_" + name] = value
        pending = list(self.gates)
        while pending:
            progress = []
            for gate in pending:
                kind, output, inputs = gate
                # a flop or latch table passes its data input, the state after a capture
                if kind.startswith("altos_"):
                    if kind.endswith("_err") or len(inputs) < 3:
                        progress.append(gate)
                    elif inputs[2] in nets:
                        nets[output] = nets[inputs[2]]
                        progress.append(gate)
                elif all(net in nets or CONSTANT.match(net) for net in inputs):
                    bits = [nets[net] if net in nets else int(CONSTANT.match(net).group(1)) for net in inputs]
                    if kind in PRIMITIVES:
                        nets[output] = PRIMITIVES[kind](bits)
                    progress.append(gate)
            if not progress:
                break
            pending = [gate for gate in pending if gate not in progress]
        return {pin: nets.get(pin) for pin in self.outputs}

    # the one unknown input that an output follows and whether it inverts, or None
    def transfer(self, output, known):
        free = [pin for pin in self.inputs if known.get(pin) is None]
        followed = []
        for pin in free:
            others = [other for other in free if other != pin]
            for combination in itertools.product((0, 1), repeat=len(others)):
                values = {**{k: v for k, v in known.items() if v is not None}, **dict(zip(others, combination))}
                low = self.evaluate({**values, pin: 0})[output]
                high = self.evaluate({**values, pin: 1})[output]
                if low is None or high is None:
                    return None
                if low != high:
                    followed.append(pin)
                    break
        if len(followed) != 1:
            return None
        pin = followed[0]
        others = [other for other in free if other != pin]
        values = {k: v for k, v in known.items() if v is not None}
        parities = set()
        for combination in itertools.product((0, 1), repeat=len(others)):
            parities.add(self.evaluate({**values, **dict(zip(others, combination)), pin: 0})[output])
        if len(parities) != 1:
            return None
        return pin, parities.pop()

    def constant(self, output, known):
        free = [pin for pin in self.inputs if known.get(pin) is None]
        results = set()
        values = {k: v for k, v in known.items() if v is not None}
        for combination in itertools.product((0, 1), repeat=len(free)):
            results.add(self.evaluate({**values, **dict(zip(free, combination))})[output])
            if len(results) > 1:
                return None
        return results.pop() if results else None


def port_bits(name, msb, lsb):
    if msb is None:
        return [name]
    msb, lsb = int(msb), int(lsb)
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            name, header, body = match.groups()
            inputs, outputs = [], []
            for direction, msb, lsb, names in DECLARATION.findall(body):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    (inputs if direction == "input" else outputs).extend(
                        port_bits(pin, msb or None, lsb or None))
            for direction, msb, lsb, pin in ANSI_PORT.findall(header or ""):
                (inputs if direction == "input" else outputs).extend(port_bits(pin, msb or None, lsb or None))
            function = body.split("// Timing")[0].split("specify")[0]
            gates = []
            for kind, arguments in GATE.findall(function):
                if kind in ("input", "output", "wire", "reg", "assign", "always", "module"):
                    continue
                nets = [net.strip() for net in arguments.split(",")]
                gates.append((kind, nets[0], nets[1:]))
            cells[name] = Cell(name, inputs, outputs, gates)
    return cells


# bits of a connection, most significant first
def net_list(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(net_list(part))
        return bits
    if expression.startswith("\\"):
        return [expression.split()[0]]
    match = re.match(r"^(\d+)'[bB]([01]+)$", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2).zfill(int(match.group(1)))]
    return [expression.replace(" ", "")]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        match = MODULE.search(text)
        if not match:
            raise SystemExit(f"{path}: no module")
        self.name, _, body = match.groups()
        self.cells = cells
        self.inputs, self.outputs = [], []
        self.port_widths = {}
        self.instances = []
        self.drivers = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                declared = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", statement)
                direction, msb, lsb, name = declared.groups()
                bits = port_bits(name, msb, lsb)
                self.port_widths[name] = (len(bits), msb, lsb)
                (self.inputs if direction == "input" else self.outputs).extend(bits)
                continue
            if head in ("wire", "assign", "supply0", "supply1"):
                if head == "assign":
                    raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            declared = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not declared:
                raise SystemExit(f"{path}: cannot read: {statement[:80]}")
            master, name, connections = declared.groups()
            pins = {}
            for pin, expression in PIN.findall(connections):
                bits = net_list(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = net
            instance = Instance(master, name, pins)
            self.instances.append(instance)
        self.input_set = set(self.inputs)
        self.output_set = set(self.outputs)
        for instance in self.instances:
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.drivers[net] = (instance, pin)
        self._constants = {}

    # value of a net in a mode that holds the ports of case constant, or None
    def constant(self, net, case, depth=0):
        if net.startswith("1'b"):
            return int(net[3])
        if net in self.input_set:
            return case.get(net)
        known_nets = self._constants.setdefault(tuple(sorted(case.items())), {})
        if net in known_nets:
            return known_nets[net]
        known_nets[net] = None
        driver = self.drivers.get(net)
        value = None
        if driver and depth < 200:
            instance, pin = driver
            cell = self.cells[instance.master]
            if cell.kind == "comb":
                known = {input_pin: self.constant(instance.pins[input_pin], case, depth + 1)
                         if input_pin in instance.pins else None for input_pin in cell.inputs}
                value = cell.constant(pin, known)
        known_nets[net] = value
        return value

    def follow(self, instance, output, case):
        cell = self.cells[instance.master]
        known = {pin: self.constant(instance.pins[pin], case) if pin in instance.pins else None
                 for pin in cell.inputs}
        return cell.transfer(output, known)

    # the port that a clock net comes from and whether it arrives inverted
    def clock_root(self, net, case):
        invert = 0
        seen = set()
        while net not in self.input_set:
            if net in seen:
                return None, f"loop at {net}"
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"{net} has no driver"
            instance, pin = driver
            step = self.follow(instance, pin, case)
            if step is None:
                return None, f"clock stopped at {instance.name} ({instance.master})"
            input_pin, parity = step
            invert ^= parity
            net = instance.pins[input_pin]
        return (net, invert), None
