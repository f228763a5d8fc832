#!/usr/bin/env python3
# Power by unit and kind

import argparse
import json
import os
import re
import sys
import textwrap
from collections import defaultdict

KINDS = (
    ("tree", "tree", "clock tree buffers and inverters"),
    ("gate", "gates", "clock gates"),
    ("gated", "flop-g", "flops behind a clock gate"),
    ("free", "flop-f", "other flops"),
    ("logic", "logic", "logic"),
    ("repair", "rebuf", "timing-repair buffers"),
    ("flow", "flowbuf", "other flow buffers"),
    ("sram", "sram", "SRAMs"),
    ("partition", "part", "partitions"),
    ("spare", "spare", "spare cells"),
    ("fill", "fill", "fill, decap and antenna cells"),
)
SHARED = "(shared)"
PORTS = "(ports)"
NONE = "(none)"
TOLERANCE = 0.01
PORT = -1
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def progress(text):
    print(text, flush=True)


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"{what} {path} can't be read ({error.strerror})")


# Liberty

LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^)]*)\)\s*\{"
    r"|(\})"
    r'|(\w+)\s*:\s*("[^"]*"|[^;\n{}]+)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None
        self.gating = False
        self.memory = False
        self.macro = False
        self.kind = None

    def pins_of(self, direction):
        return [pin for pin, (way, _, _) in self.pins.items() if way == direction]

    def classify(self):
        inputs = self.pins_of("input")
        outputs = self.pins_of("output")
        if self.memory:
            self.kind = "sram"
        elif self.macro:
            self.kind = "partition"
        elif self.gating:
            self.kind = "gate"
        elif self.state:
            self.kind = "flop"
        elif not outputs:
            self.kind = "passive"
        elif not inputs:
            self.kind = "tie"
        elif len(inputs) == 1 and len(outputs) == 1 and \
                re.sub(r'[\s"()]', "", self.pins[outputs[0]][1] or "") in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            self.kind = "buffer"
        else:
            self.kind = "comb"

    def clock_pin(self):
        return next((pin for pin, (way, _, clock) in self.pins.items() if way == "input" and clock), None)

    def state_output(self):
        return next((pin for pin, (way, function, _) in self.pins.items()
                     if way == "output" and (function or "").strip('" ') == self.state), None)


def read_liberty(path, cells):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, arguments, close, attribute, value = match.groups()
        if group:
            name = arguments.strip().strip('"')
            parent = stack[-1][0] if stack else None
            entry = None
            if group == "cell" and parent == "library":
                cell = Cell(name)
                cells[name] = cell
            elif group in ("pin", "bus") and parent == "cell" and cell:
                entry = [None, None, False]
                cell.pins[name] = entry
            elif group in ("ff", "latch") and cell:
                cell.state = name.split(",")[0].strip()
            elif group == "memory" and cell:
                cell.memory = True
            stack.append((group, entry))
        elif close:
            if not stack:
                raise InputError(f"Liberty {path} closes more groups than it opens")
            stack.pop()
        elif stack:
            value = value.strip().strip('"').strip()
            entry = stack[-1][1]
            if entry is not None and attribute == "direction":
                entry[0] = value
            elif entry is not None and attribute == "function":
                entry[1] = value
            elif entry is not None and attribute == "clock":
                entry[2] = value == "true"
            elif stack[-1][0] == "cell" and attribute == "clock_gating_integrated_cell":
                cell.gating = True
            elif stack[-1][0] == "cell" and attribute == "is_macro_cell":
                cell.macro = value == "true"
    if stack:
        raise InputError(f"Liberty {path} ends inside a group")


def power_libraries(power_script):
    text = read_text(power_script, "power script")
    match = re.search(r"^set ::so::libs \[list (.*)\]\s*$", text, flags=re.M)
    if not match:
        raise InputError(f"power script {power_script} names no libraries")
    return re.findall(r'"([^"]+)"', match.group(1))


# Netlist

NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+")
NET_TOKEN = re.compile(NAME.pattern + r"|[.(){},]|\S")
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", re.S)
SELECT = re.compile(r"([A-Za-z_][\w$]*)\[(\d+)(?::(\d+))?\]")


class Instance:
    __slots__ = ("name", "cell", "inputs", "outputs")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.inputs = []
        self.outputs = []


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_nets = set()

    def bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def operand(self, token):
        if token.startswith("\\") or "'" in token:
            return [] if "'" in token else [token]
        select = SELECT.fullmatch(token)
        if select:
            name, high, low = select.groups()
            return self.bits(name, int(high), int(low)) if low is not None else [token]
        if token in self.vectors:
            return self.bits(token, *self.vectors[token])
        return [token]

    def connections(self, body, where):
        tokens = NET_TOKEN.findall(body)
        result = []
        index = 0

        def expect(symbol):
            nonlocal index
            if index >= len(tokens) or tokens[index] != symbol:
                found = tokens[index] if index < len(tokens) else "the end"
                raise InputError(f"netlist: {where}: {symbol!r} expected, {found!r} found")
            index += 1

        while index < len(tokens):
            expect(".")
            pin = tokens[index]
            index += 1
            expect("(")
            nets = []
            concatenation = index < len(tokens) and tokens[index] == "{"
            if concatenation:
                index += 1
            while index < len(tokens) and tokens[index] not in (")", "}"):
                if not NAME.fullmatch(tokens[index]):
                    raise InputError(f"netlist: {where}: unexpected {tokens[index]!r} on pin {pin}")
                nets.extend(self.operand(tokens[index]))
                index += 1
                if concatenation and index < len(tokens) and tokens[index] == ",":
                    index += 1
            if concatenation:
                expect("}")
            expect(")")
            result.append((pin, nets))
            if index < len(tokens):
                expect(",")
        return result

    def declare(self, match):
        way, high, low, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if not name:
                continue
            if high is not None:
                self.vectors[name] = (int(high), int(low))
            if way != "wire":
                for bit in (self.bits(name, int(high), int(low)) if high is not None else [name]):
                    self.ports[bit] = way

    def read(self, path, cells):
        text = read_text(path, "netlist")
        statements = text.split(";")
        tail = statements.pop().strip()
        if tail != "endmodule":
            raise InputError(f"netlist {path} does not end with endmodule")
        header = statements.pop(0).strip()
        match = re.match(r"module\s+(\S+)\s*\(", header)
        if not match:
            raise InputError(f"netlist {path} does not begin with a module")
        self.module = match.group(1)
        for number, statement in enumerate(statements, start=2):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                raise InputError(f"netlist {path} holds more than one module")
            declaration = DECLARATION.fullmatch(statement)
            if declaration:
                self.declare(declaration)
                continue
            match = INSTANCE.fullmatch(statement)
            if not match:
                raise InputError(f"netlist {path}: statement {number} not understood: {statement[:80]!r}")
            cell_name, name, body = match.groups()
            cell = cells.get(cell_name)
            if cell is None:
                raise InputError(f"netlist {path}: cell {cell_name} of {name} is in no Liberty")
            instance = Instance(name.lstrip("\\"), cell)
            for pin, nets in self.connections(body, instance.name):
                if pin not in cell.pins:
                    raise InputError(f"netlist {path}: {instance.name} connects {pin}, which {cell_name} lacks")
                way = cell.pins[pin][0]
                for net in nets:
                    (instance.outputs if way == "output" else instance.inputs).append((pin, net))
            self.instances.append(instance)

        # Connect drivers and loads
        for port, way in self.ports.items():
            if way == "input":
                self.driver[port] = PORT
            else:
                self.output_nets.add(port)
        for index, instance in enumerate(self.instances):
            for pin, net in instance.outputs:
                if net in self.driver:
                    raise InputError(f"netlist {path}: net {net} has more than one driver")
                self.driver[net] = index
            for pin, net in instance.inputs:
                self.loads[net].append((index, pin))


# Instance list and report

def read_instances(path):
    text = read_text(path, "instance list")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"instance list {path} lacks its header line")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            name, cell = fields[0], fields[1]
            values = [float(field) for field in fields[2:]]
            if not name or not cell or any(value != value for value in values):
                raise ValueError
        except ValueError:
            raise InputError(f"instance list {path}: line {number} not understood: {line[:80]!r}")
        if name in rows:
            raise InputError(f"instance list {path}: line {number} repeats {name}")
        rows[name] = (cell, values[3])
    return rows


def read_report(path):
    try:
        figures = json.loads(read_text(path, "report"))["figures"]
        for key in ("power_mw", "macro_power_mw"):
            figures[key] = float(figures[key])
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"report {path} lacks its power figures ({error})")
    return figures


# Activity of the workload run

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    text = read_text(path, "activity")
    rates = {}
    lines = text.split("\n")
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY.fullmatch(line)
        try:
            if not match:
                raise ValueError
            rate = float(match.group(2))
            float(match.group(3))
            if rate < 0 or rate != rate:
                raise ValueError
        except ValueError:
            raise InputError(f"activity {path}: line {number} not understood: {line[:80]!r}")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    else:
        raise InputError(f"activity {path} ends without the block that applies it")
    if not rates:
        raise InputError(f"activity {path} holds no activity")
    return rates


def matching_copies(partition_rates, top_rates, is_input):
    """Return the instances of the top whose pins toggle as the partition's input ports."""
    ports = {key: rate for key, rate in partition_rates.items() if "." not in key and is_input(key)}
    equal = defaultdict(int)
    seen = defaultdict(int)
    for key, rate in top_rates.items():
        instance, _, port = key.rpartition(".")
        if instance and port in ports:
            seen[instance] += 1
            if abs(rate - ports[port]) <= 1e-6 * max(rate, ports[port], 1.0):
                equal[instance] += 1
    copies = [instance for instance, count in seen.items() if count == len(ports)]
    return sorted(instance for instance in copies if equal[instance] == len(ports)), copies, len(ports)


# Split

def merge(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return (first[0] if first[0] == second[0] else SHARED, first[1] if first[1] == second[1] else "mixed")


class Split:
    def __init__(self, signoff, netlist_path, spare_prefix, repair_prefix):
        self.signoff = signoff
        self.spare_prefix = spare_prefix
        self.repair_prefix = repair_prefix
        power = os.path.join(signoff, "power")

        # Read the inputs
        self.report = read_report(os.path.join(signoff, "report.json"))
        progress(f"read report.json: power_mw {self.report['power_mw']:.3f}, "
                 f"macro_power_mw {self.report['macro_power_mw']:.3f}")
        self.cells = {}
        for library in power_libraries(os.path.join(power, "power.tcl")):
            read_liberty(library, self.cells)
            progress(f"read Liberty {library}")
        for cell in self.cells.values():
            cell.classify()
        self.rows = read_instances(os.path.join(power, "instances.tsv"))
        progress(f"read {len(self.rows)} instances from {os.path.join(power, 'instances.tsv')}")
        self.netlist = Netlist()
        self.netlist.read(netlist_path, self.cells)
        self.level = self.netlist.module
        progress(f"read netlist {netlist_path}: module {self.level}, {len(self.netlist.instances)} instances")
        self.match_instances()

        # Trace the clocks and classify every instance
        self.periods = {}
        for key, value in self.report.items():
            match = re.fullmatch(r"period_(\w+)_ns", key)
            if match and self.netlist.ports.get(match.group(1)) == "input":
                self.periods[match.group(1)] = float(value)
        if not self.periods:
            raise InputError("report.json gives no period for any input port of the netlist")
        self.trace_clocks()
        self.kinds = [self.kind_of(instance) for instance in self.netlist.instances]
        progress(f"traced {len(self.clock_nets)} clock nets from {', '.join(sorted(self.periods))}")
        self.label_nets()
        self.units = [self.unit_of(index) for index in range(len(self.netlist.instances))]
        progress(f"charged every instance to a unit ({self.loops} combinational loops cut)")
        self.add_up()

    def match_instances(self):
        names = {instance.name: instance.cell.name for instance in self.netlist.instances}
        missing = [name for name in self.rows if name not in names]
        extra = [name for name in names if name not in self.rows]
        wrong = [name for name, (cell, _) in self.rows.items() if name in names and names[name] != cell]
        for what, items in (("in the list but not the netlist", missing),
                            ("in the netlist but not the list", extra), ("with another cell in the list", wrong)):
            if items:
                raise InputError(f"{len(items)} instances {what}, such as {', '.join(items[:5])}")

    def trace_clocks(self):
        netlist = self.netlist
        self.clock_nets = set()
        queue = list(self.periods)
        while queue:
            net = queue.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            for index, pin in netlist.loads.get(net, ()):
                instance = netlist.instances[index]
                if instance.cell.kind == "buffer" or \
                        (instance.cell.kind == "gate" and pin == instance.cell.clock_pin()):
                    queue.extend(net for _, net in instance.outputs)
        self.roots = {}

    def clock_root(self, net):
        """Return the clock port above a net and the clock gate nearest to it."""
        first = net
        path = []
        root = nearest = None
        while net is not None:
            if net in self.roots:
                root, nearest = self.roots[net]
                break
            driver = self.netlist.driver.get(net)
            if driver is None or driver == PORT:
                path.append((net, None))
                root = net if driver == PORT and net in self.periods else None
                break
            instance = self.netlist.instances[driver]
            if instance.cell.kind == "buffer":
                path.append((net, None))
                net = instance.inputs[0][1] if instance.inputs else None
            elif instance.cell.kind == "gate":
                path.append((net, instance.name))
                clock = instance.cell.clock_pin()
                net = next((net for pin, net in instance.inputs if pin == clock), None)
            else:
                path.append((net, None))
                break
            if len(path) > 1000:
                raise InputError(f"the clock path above {first} does not end")

        # Cache every net of the path with its nearest gate
        for net, gate in reversed(path):
            nearest = gate or nearest
            self.roots[net] = (root, nearest)
        return self.roots[first]

    def flop_clock(self, instance):
        clock = instance.cell.clock_pin()
        net = next((net for pin, net in instance.inputs if pin == clock), None)
        return self.clock_root(net) if net else (None, None)

    def kind_of(self, instance):
        name = instance.name
        cell = instance.cell.kind
        if cell in ("sram", "partition"):
            return cell
        if name.startswith(self.spare_prefix):
            return "spare"
        if cell == "passive":
            return "fill"
        if cell == "gate":
            return "gate"
        if cell == "flop":
            return "gated" if self.flop_clock(instance)[1] else "free"
        if cell == "buffer" and instance.inputs and instance.inputs[0][1] in self.clock_nets:
            return "tree"
        if name.startswith(self.repair_prefix):
            return "repair"
        if cell == "buffer" and not re.fullmatch(r"_\d+_", name) and "." not in name \
                and not name.startswith("remap"):
            return "flow"
        return "logic"

    def unit_by_name(self, name):
        return name.split(".", 1)[0] if "." in name else self.level

    def sink(self, index):
        """Return the label of a register, gate or macro, or None for other cells."""
        kind = self.kinds[index]
        name = self.netlist.instances[index].name
        if kind == "partition":
            return (name, kind)
        if kind in ("gated", "free", "gate", "sram"):
            return (self.unit_by_name(name), kind)
        return None

    def label_nets(self):
        """Label every net with the unit and kind of the registers that it reaches."""
        netlist = self.netlist
        self.labels = {}
        self.loops = 0
        through = {"tree", "logic", "repair", "flow"}
        visiting = set()
        for start in list(netlist.driver):
            if start in self.labels:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in self.labels:
                    stack.pop()
                    continue
                if net not in visiting:
                    visiting.add(net)
                    pushed = False
                    for index, _ in netlist.loads.get(net, ()):
                        if self.kinds[index] in through:
                            for _, out in netlist.instances[index].outputs:
                                if out not in self.labels and out not in visiting:
                                    stack.append(out)
                                    pushed = True
                    if pushed:
                        continue
                label = (PORTS, "port") if net in netlist.output_nets else None
                for index, _ in netlist.loads.get(net, ()):
                    if self.kinds[index] in through:
                        for _, out in netlist.instances[index].outputs:
                            if out in self.labels:
                                label = merge(label, self.labels[out])
                            else:
                                self.loops += 1
                    else:
                        label = merge(label, self.sink(index))
                self.labels[net] = label
                visiting.discard(net)
                stack.pop()

    def label_of(self, index):
        label = None
        for _, net in self.netlist.instances[index].outputs:
            label = merge(label, self.labels.get(net))
        return label

    def unit_of(self, index):
        kind = self.kinds[index]
        name = self.netlist.instances[index].name
        sink = self.sink(index)
        if sink:
            return sink[0]
        if kind in ("spare", "fill"):
            return NONE
        label = self.label_of(index)
        if (label is None or label[0] == PORTS) and "." in name:
            return self.unit_by_name(name)
        return label[0] if label else NONE

    def add_up(self):
        self.power = defaultdict(lambda: defaultdict(float))
        self.count = defaultdict(int)
        self.kind_count = defaultdict(int)
        self.list_mw = 0.0
        partitions = []
        for index, instance in enumerate(self.netlist.instances):
            milliwatts = self.rows[instance.name][1] * 1e3
            kind = self.kinds[index]
            unit = self.units[index]
            self.list_mw += milliwatts
            self.power[unit][kind] += milliwatts
            self.count[unit] += 1
            self.kind_count[kind] += 1
            if kind == "partition":
                partitions.append(unit)
        sram_mw = sum(self.power[unit]["sram"] for unit in self.power)
        partition_mw = sum(self.power[unit]["partition"] for unit in partitions)
        self.own_mw = self.list_mw - sram_mw - partition_mw + float(self.report["macro_power_mw"])
        self.partition_share = None

        # The list gives the partitions no power, and the report's macro
        # figure holds them with the SRAMs, so each copy gets an even share.
        if partitions and partition_mw == 0.0:
            rest = float(self.report["macro_power_mw"]) - sram_mw
            if rest < 0:
                raise InputError(f"macro_power_mw {self.report['macro_power_mw']:.3f} is below the "
                                 f"SRAMs' {sram_mw:.3f} mW in the list")
            self.partition_share = rest / len(partitions)
            for unit in partitions:
                self.power[unit]["partition"] = self.partition_share


def table(split, out=print):
    columns = [short for _, short, _ in KINDS]
    width = max(12, max(len(unit) for unit in split.power) + 1)
    out(f"{'unit':<{width}}" + "".join(f"{column:>9}" for column in columns) + f"{'total':>10}{'cells':>8}")
    units = sorted(split.power, key=lambda unit: -sum(split.power[unit].values()))
    for unit in units:
        values = [split.power[unit].get(kind, 0.0) for kind, _, _ in KINDS]
        out(f"{unit:<{width}}" + "".join(f"{value:9.3f}" for value in values) +
            f"{sum(values):10.3f}{split.count[unit]:8d}")
    totals = [sum(split.power[unit].get(kind, 0.0) for unit in units) for kind, _, _ in KINDS]
    out(f"{'total':<{width}}" + "".join(f"{value:9.3f}" for value in totals) +
        f"{sum(totals):10.3f}{sum(split.count.values()):8d}")


def notes(split):
    netlist = split.netlist
    by_prefix = defaultdict(lambda: [0, 0.0])
    by_clock = defaultdict(lambda: [0, 0.0, 0.0])
    shared_tree = [0, 0.0]
    remap = [0, 0.0]
    for index, instance in enumerate(netlist.instances):
        kind = split.kinds[index]
        milliwatts = split.rows[instance.name][1] * 1e3
        if kind == "flow":
            entry = by_prefix[re.sub(r"\d.*", "", instance.name)]
            entry[0] += 1
            entry[1] += milliwatts
        elif kind == "tree":
            root, gate = split.clock_root(instance.inputs[0][1])
            entry = by_clock[root or "no clock port"]
            entry[0] += 1
            entry[1] += milliwatts
            if gate:
                entry[2] += milliwatts
            if split.units[index] == SHARED:
                shared_tree[0] += 1
                shared_tree[1] += milliwatts
        elif kind == "logic" and instance.name.startswith("remap"):
            remap[0] += 1
            remap[1] += milliwatts
    print("Clock tree by clock:")
    for clock, (cells, milliwatts, gated) in sorted(by_clock.items()):
        print(f"  {clock:<16} {cells:6d} cells {milliwatts:8.3f} mW, of which {gated:.3f} mW below clock gates")
    print(f"  charged to {SHARED}: {shared_tree[0]} cells, {shared_tree[1]:.3f} mW")
    print("Other flow buffers by name:")
    for prefix, (cells, milliwatts) in sorted(by_prefix.items(), key=lambda item: -item[1][1]):
        print(f"  {prefix:<16} {cells:6d} cells {milliwatts:8.3f} mW")
    print(f"Logic includes {remap[0]} cells that timing repair remapped (remap*), {remap[1]:.3f} mW.")


def say(text):
    print(textwrap.fill(text, width=110, break_on_hyphens=False, break_long_words=False))


def measured_copy(split, partition_signoff, top_rates=None):
    """Name the copy whose pins in this run toggle as the partition run's input ports."""
    if top_rates is None:
        top_rates = read_activity(os.path.join(split.signoff, "activity", "activity.tcl"))
    partition_rates = read_activity(os.path.join(partition_signoff, "activity", "activity.tcl"))
    cell = split.netlist.instances[split.kinds.index("partition")].cell
    return matching_copies(partition_rates, top_rates,
                           lambda key: cell.pins.get(key.split("[", 1)[0], (None,))[0] == "input")


def print_split(split, partition_signoff):
    print()
    print(f"Power of {split.level} by unit and kind in mW, from the sign-off run in {split.signoff}")
    say("Columns: " + ", ".join(f"{short} = {text}" for _, short, text in KINDS) + ".")
    say("Flops, clock gates and SRAMs are charged to the unit in their name. Every other cell is charged "
        "to the unit of the registers, gates and SRAMs that it reaches through buffers and logic, and a "
        f"cell that reaches more than one unit to {SHARED}, never to the unit of most sinks. "
        f"{PORTS} holds cells that reach output ports only, and {NONE} spare, fill and antenna cells "
        f"and cells that reach nothing. Flops without a hierarchical name belong to the row {split.level}.")
    matched = []
    if split.partition_share is not None:
        text = (f"The instance list gives each partition copy 0 W, so the column part shows the report's "
                f"macro_power_mw less the list's SRAMs, split evenly over the copies "
                f"({split.partition_share:.3f} mW each). That is the partition's own sign-off power, and its run "
                f"measures one copy, so every copy is counted with that copy's activity.")
        if partition_signoff:
            matched, compared, ports = measured_copy(split, partition_signoff)
            text += (f" The copy is {' and '.join(matched) or 'none of ' + ', '.join(sorted(compared))}: "
                     f"the {ports} input port rates of the partition's run equal its pins in this run.")
        say(text)
    print()
    table(split)
    print()
    notes(split)
    print()
    failed = False
    power_mw = float(split.report["power_mw"])
    macro_mw = float(split.report["macro_power_mw"])
    difference = abs(split.own_mw - power_mw) / power_mw if power_mw else float("inf")
    print(f"Instance list total: {split.list_mw:.3f} mW over {len(split.rows)} instances")
    verdict = "PASS" if difference <= TOLERANCE else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} total: cells other than SRAMs and partitions {split.own_mw - macro_mw:.3f} mW "
          f"+ macro_power_mw {macro_mw:.3f} mW = {split.own_mw:.3f} mW "
          f"against power_mw {power_mw:.3f} mW ({100 * difference:.3f}%, limit {100 * TOLERANCE:.0f}%)")
    if partition_signoff:
        partition_mw = float(read_report(os.path.join(partition_signoff, "report.json"))["power_mw"])
        if split.partition_share is None:
            print(f"FAIL partition: {partition_signoff} given, but the list holds no partition without power")
            failed = True
        else:
            difference = abs(split.partition_share - partition_mw) / partition_mw if partition_mw else float("inf")
            verdict = "PASS" if difference <= TOLERANCE and len(matched) == 1 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} partition: share {split.partition_share:.3f} mW against the partition's power_mw "
                  f"{partition_mw:.3f} mW ({100 * difference:.3f}%), activity of "
                  f"{' and '.join(matched) or 'no copy'}")
    return failed


def arguments(parser):
    parser.add_argument("--signoff", required=True, help="the level's sign-off run (power/, report.json)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--repair-prefix", default="rebuffer")


def main():
    parser = argparse.ArgumentParser(description="Split a level's sign-off power by unit and kind.")
    arguments(parser)
    parser.add_argument("--partition-signoff", help="the partition's sign-off run, to compare each copy's share")
    args = parser.parse_args()
    try:
        split = Split(args.signoff, args.netlist, args.spare_prefix, args.repair_prefix)
        failed = print_split(split, args.partition_signoff)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
