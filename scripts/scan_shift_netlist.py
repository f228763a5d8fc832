# Structural netlist reader and editor

import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE_RE = re.compile(r"^\s*module\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S | re.M)
DECLARATION_RE = re.compile(
    r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(" + IDENTIFIER + r")\s*;", re.M)
INSTANCE_RE = re.compile(
    r"^[ \t]*(" + IDENTIFIER + r")[ \t]+(" + IDENTIFIER + r")\s*\(\s*(\..*?)\)\s*;[ \t]*$", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}

# Cells whose output follows one input, walked through when nets are traced
BUFFER_CELLS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d)$")
INVERTER_CELLS = re.compile(r"^sg13g2_inv_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}


def net_name(text):
    """Return a net as written, without the space that ends an escaped name."""
    return text.strip()


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span

    def output_pins(self):
        return [pin for pin in self.pins if pin in OUTPUT_PINS]


class Netlist:
    """One module of a flat netlist as OpenROAD writes it: ports, wires and cell instances."""

    def __init__(self, path, top=None):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        modules = list(MODULE_RE.finditer(self.text))
        if not modules:
            raise ValueError(f"{path}: no module header")
        chosen = None
        for match in modules:
            if top is None or match.group(1) == top:
                chosen = match
                break
        if chosen is None:
            raise ValueError(f"{path}: no module {top}")
        self.module = chosen.group(1)
        self.header = chosen
        end = self.text.find("endmodule", chosen.end())
        if end < 0:
            raise ValueError(f"{path}: module {self.module} has no endmodule")
        self.body_span = (chosen.end(), end)
        self.port_order = [name.strip() for name in chosen.group(2).split(",") if name.strip()]
        self.ports = {}
        self.wires = {}
        body = self.text[chosen.end():end]
        for match in DECLARATION_RE.finditer(body):
            kind, _, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            if kind == "wire":
                self.wires[name] = width
            else:
                self.ports[name] = (kind, width)
        self.instances = {}
        for match in INSTANCE_RE.finditer(self.text, chosen.end(), end):
            cell, name, pin_text = match.group(1), match.group(2), match.group(3)
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin in PIN_RE.finditer(pin_text):
                pins[pin.group(1)] = net_name(pin.group(2))
            self.instances[name] = Instance(cell, name, pins, match.span())
        missing = [name for name in self.port_order if name not in self.ports]
        if missing:
            raise ValueError(f"{path}: ports without a declaration: {' '.join(missing)}")
        self._loads = None
        self._drivers = None

    def port_bit(self, port, bit):
        """Return the net name of one bit of a port."""
        kind, width = self.ports[port]
        return port if width == 1 else f"{port}[{bit}]"

    def _index(self):
        if self._loads is not None:
            return
        self._loads = {}
        self._drivers = {}
        for inst in self.instances.values():
            outputs = set(inst.output_pins())
            for pin, net in inst.pins.items():
                if net.startswith("{"):
                    continue
                if pin in outputs:
                    self._drivers[net] = (inst, pin)
                else:
                    self._loads.setdefault(net, []).append((inst, pin))

    def loads(self, net):
        self._index()
        return self._loads.get(net, [])

    def driver(self, net):
        self._index()
        return self._drivers.get(net)

    def loads_through_buffers(self, net):
        """Return (instance, pin, inverted) for every load of a net, walking through buffers and inverters."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if BUFFER_CELLS.match(inst.cell) and pin == "A":
                    queue.append((inst.pins["X"], inverted))
                elif INVERTER_CELLS.match(inst.cell) and pin == "A":
                    queue.append((inst.pins["Y"], not inverted))
                else:
                    found.append((inst, pin, inverted))
        return found

    def driver_through_buffers(self, net):
        """Return (instance, pin) of the first driver of a net that is not a buffer."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if BUFFER_CELLS.match(inst.cell):
                net = inst.pins["A"]
                continue
            return driver
        return None

    def set_pin(self, edits, inst, pin, net):
        """Queue a change of one pin's net."""
        edits.append((inst, pin, net))

    def set_cell(self, edits, inst, cell):
        """Queue a change of an instance's cell."""
        edits.append((inst, None, cell))

    def write(self, path, edits):
        """Write the netlist with the queued edits applied."""
        by_start = {}
        for inst, pin, value in edits:
            by_start.setdefault(inst.span[0], (inst, []))[1].append((pin, value))
        pieces = []
        position = 0
        for start in sorted(by_start):
            inst, changes = by_start[start]
            block = self.text[inst.span[0]:inst.span[1]]
            for pin, value in changes:
                if pin is None:
                    block, count = re.subn(r"^(\s*)" + re.escape(inst.cell) + r"(\s)", r"\g<1>" + value + r"\g<2>",
                                           block, count=1)
                else:
                    pattern = r"\." + pin + r"\s*\(\s*" + re.escape(inst.pins[pin]) + r"\s*\)"
                    replacement = "." + pin + "(" + value + (" " if value.startswith("\\") else "") + ")"
                    block, count = re.subn(pattern, lambda _: replacement, block, count=1)
                if count != 1:
                    raise ValueError(f"could not edit {inst.name} pin {pin}")
            pieces.append(self.text[position:inst.span[0]])
            pieces.append(block)
            position = inst.span[1]
        pieces.append(self.text[position:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))
