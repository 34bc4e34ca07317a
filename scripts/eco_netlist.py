"""Flat gate netlists, cell functions from Liberty, and bit-parallel random simulation for the ECO scripts."""
import gzip
import random
import re
from pathlib import Path


def open_text(path):
    path = Path(path)
    return gzip.open(path, "rt") if path.suffix == ".gz" else path.open()


class Library:
    """Pin directions and output functions of every cell, from Liberty."""

    def __init__(self, paths):
        self.outputs = {}
        self.functions = {}
        self.sequential = set()
        self.clock_gates = set()
        self.buses = {}
        for path in paths:
            self._read(path)
        self.functions_of_masters = {cell for cell, _ in self.functions}
        self._compiled = {}

    def _read(self, path):
        cell = pin = bus = None
        depth = 0
        cell_depth = pin_depth = bus_depth = 0
        with open_text(path) as text:
            for line in text:
                stripped = line.strip()
                if stripped.startswith("cell (") or stripped.startswith("cell("):
                    cell = stripped.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                    cell_depth = depth + 1
                    self.outputs.setdefault(cell, [])
                elif cell and (stripped.startswith("ff (") or stripped.startswith("ff(") or
                               stripped.startswith("latch (") or stripped.startswith("latch(")):
                    self.sequential.add(cell)
                elif cell and stripped.startswith("clock_gating_integrated_cell"):
                    self.clock_gates.add(cell)
                elif cell and (stripped.startswith("bus (") or stripped.startswith("bus(")):
                    bus = stripped.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                    bus_depth = depth + 1
                elif cell and (stripped.startswith("pin (") or stripped.startswith("pin(")):
                    pin = stripped.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                    pin_depth = depth + 1
                    if bus and pin == bus:
                        pin = None
                elif stripped.startswith("direction") and (pin or bus):
                    direction = stripped.split(":", 1)[1].strip(" ;")
                    name = pin if pin else bus
                    if pin is None and bus:
                        self.buses.setdefault(cell, {})[bus] = direction
                    elif direction == "output":
                        self.outputs[cell].append(name)
                elif stripped.startswith("function") and pin:
                    self.functions[(cell, pin)] = stripped.split(":", 1)[1].strip(" ;").strip('"')
                depth += line.count("{") - line.count("}")
                if pin and depth < pin_depth:
                    pin = None
                if bus and depth < bus_depth:
                    bus = None
                if cell and depth < cell_depth:
                    cell = None

    def is_output(self, master, pin):
        base = pin.split("[", 1)[0]
        if pin in self.outputs.get(master, ()):
            return True
        return self.buses.get(master, {}).get(base) == "output"

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self._compiled:
            function = self.functions.get(key)
            if function is None:
                self._compiled[key] = None
            else:
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                self._compiled[key] = eval(f"lambda v: {expression}")
        return self._compiled[key]


def odb_name(token):
    """The database's spelling of a Verilog name: escaped names keep their brackets escaped."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def plain_name(name):
    return name.replace("\\", "")


class Netlist:
    """One flat module: instances with their pin connections, ports, drivers and loads."""

    def __init__(self, path, library):
        self.library = library
        self.insts = {}
        self.ports = {}
        self.assigns = []
        self._read(path)
        self.index()

    def _read(self, path):
        text = open_text(path).read()
        body = text.split(");", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                rest = statement.split(None, 1)[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                if width:
                    high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                    for name in names.split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name.strip()}[{bit}]"] = word
                else:
                    for name in rest.split(","):
                        self.ports[odb_name(name)] = word
            elif word == "wire":
                continue
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((odb_name(left), odb_name(right)))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    continue
                master, name, pins_text = match.groups()
                pins = {}
                connections = re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*?)\)\s*(?:,|$)", pins_text, re.S)
                for pin, value in connections:
                    value = value.strip()
                    if not value:
                        continue
                    if value.startswith("{"):
                        parts = [odb_name(part) for part in value.strip("{} \n").split(",")]
                        for bit, part in enumerate(reversed(parts)):
                            pins[f"{pin}[{bit}]"] = part
                    else:
                        pins[pin] = odb_name(value)
                self.insts[odb_name(name)] = [master, pins]

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if self.library.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.insts[name][0]
        return master in self.library.sequential and master not in self.library.clock_gates

    def registers(self):
        return [name for name in self.insts if self.is_register(name)]

    def order(self):
        """Combinational instances in topological order, registers and macros as sources. A cell met again
        on its own path is a combinational loop, kept in self.loops."""
        state = {}
        order = []
        self.loops = []
        for start in self.insts:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.insts[name]
                if self.is_register(name) or master not in self.library.functions_of_masters:
                    continue
                for pin, net in pins.items():
                    if self.library.is_output(master, pin):
                        continue
                    source = self.driver.get(net)
                    if source and source[0] and state.get(source[0]) == 1:
                        self.loops.append((source[0], name))
                    elif source and source[0] and not state.get(source[0]):
                        stack.append((source[0], False))
        return order


class Simulation:
    """Random values on every net, from shared values at registers, ports and macro outputs."""

    def __init__(self, netlist, width, source_value):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.source_value = source_value

    def run(self):
        netlist = self.netlist
        library = netlist.library
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[port] = self.source_value(("port", port))
        for name, (master, pins) in netlist.insts.items():
            if netlist.is_register(name):
                for pin, net in pins.items():
                    if library.is_output(master, pin):
                        value = self.source_value(("register", name))
                        self.values[net] = (~value & self.mask) if pin == "QN" else value
            elif master not in library.functions_of_masters:
                for pin, net in pins.items():
                    if library.is_output(master, pin):
                        self.values[net] = self.source_value(("macro", name, pin))
        for name in netlist.order():
            self.evaluate(name)
        for left, right in netlist.assigns:
            self.values[left] = self.values.get(right, 0)
        return self

    def evaluate(self, name):
        netlist = self.netlist
        library = netlist.library
        master, pins = netlist.insts[name]
        if netlist.is_register(name) or master not in library.functions_of_masters:
            return
        inputs = {pin: self.value(net) for pin, net in pins.items() if not library.is_output(master, pin)}
        for pin, net in pins.items():
            if library.is_output(master, pin):
                function = library.evaluator(master, pin)
                if function is None:
                    self.values[net] = self.source_value(("macro", name, pin))
                else:
                    self.values[net] = function(inputs) & self.mask

    def value(self, net):
        if net not in self.values:
            self.values[net] = self.source_value(("open", net))
        return self.values[net]


def random_sources(seed, width):
    """Half the states uniform, a quarter with bits mostly 0 and a quarter with bits mostly 1, so that wide
    compares come out equal now and then."""
    generator = random.Random(seed)
    cache = {}
    half = width // 2
    quarter = width // 4

    def value(key):
        if key not in cache:
            words = [generator.getrandbits(quarter) for _ in range(4)]
            sparse = words[0] & words[1] & words[2] & words[3]
            dense = words[0] | words[1] | words[2] | words[3]
            cache[key] = generator.getrandbits(half) | (sparse << half) | (dense << (half + quarter))
        return cache[key]

    return value, cache


def supports(netlist, sources):
    """For every net, the set (a bit mask) of the given source nets that reach it through logic."""
    support = dict(sources)
    library = netlist.library
    for name in netlist.order():
        master, pins = netlist.insts[name]
        if netlist.is_register(name) or master not in library.functions_of_masters:
            continue
        mask = 0
        for pin, net in pins.items():
            if not library.is_output(master, pin):
                mask |= support.get(net, 0)
        for pin, net in pins.items():
            if library.is_output(master, pin):
                support[net] = mask | sources.get(net, 0)
    return support

