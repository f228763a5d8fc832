#!/usr/bin/env python3
"""Functional ECO plan: changed cones between two syntheses"""

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

# Cells that hold state or are hardened: their outputs bound a cone, and
# every input pin of theirs ends one.
SEQUENTIAL_PIN = {"CLK", "GATE", "GATE_N"}
ANTENNA_CELL = "sg13g2_antennanp"
BUFFER_CELL = re.compile(r"^sg13g2_buf_\d+$")
REPEATER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
MATCH_LIMIT = 400


def base_name(name):
    """Instance name without the register-kind suffix that synthesis adds."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_lef_pins(paths):
    """Pin directions and block flags of every macro in the given LEFs."""
    pins = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, blocks


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


class Netlist:
    """One flat structural module: ports, instances and their pin nets."""

    def __init__(self, path, lef_pins, blocks):
        self.lef_pins = lef_pins
        self.blocks = blocks
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self._parse(list(tokens(open(path).read())))
        self._index()

    def _parse(self, toks):
        position = 0

        def peek(offset=0):
            return toks[position + offset] if position + offset < len(toks) else ("eof", "")

        def take():
            nonlocal position
            token = toks[position]
            position += 1
            return token

        def expect(value):
            token = take()
            if token[1] != value:
                raise ValueError(f"expected {value}, found {token[1]} at token {position}")

        def range_():
            expect("[")
            msb = int(take()[1])
            expect(":")
            lsb = int(take()[1])
            expect("]")
            return msb, lsb

        def bits(name):
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]

        def expression():
            token = peek()
            if token[1] == "{":
                take()
                items = []
                while True:
                    items.extend(expression())
                    if peek()[1] == ",":
                        take()
                        continue
                    expect("}")
                    return items
            if token[0] == "const":
                take()
                width, value = token[1].split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
            name = take()[1]
            if peek()[1] == "[":
                take()
                first = int(take()[1])
                if peek()[1] == ":":
                    take()
                    second = int(take()[1])
                    expect("]")
                    step = -1 if first >= second else 1
                    return [f"{name}[{index}]" for index in range(first, second + step, step)]
                expect("]")
                return [f"{name}[{first}]"]
            return bits(name)

        while peek()[0] != "eof":
            token = take()
            word = token[1]
            if word in ("module",):
                take()
                if peek()[1] == "(":
                    while take()[1] != ";":
                        pass
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if peek()[1] == "[":
                    width = range_()
                while True:
                    name = take()[1]
                    if width:
                        self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    if peek()[1] == ",":
                        take()
                        continue
                    expect(";")
                    break
            elif word in ("endmodule",):
                pass
            elif word == "assign":
                raise ValueError("assign statements are not expected in a mapped netlist")
            elif token[0] == "id":
                cell = word
                name = take()[1]
                expect("(")
                pins = {}
                while peek()[1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    nets = expression() if peek()[1] != ")" else []
                    expect(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                    if peek()[1] == ",":
                        take()
                expect(")")
                expect(";")
                self.insts[name] = (cell, pins)
            else:
                raise ValueError(f"unexpected token {word}")

    def direction(self, cell, pin):
        pins = self.lef_pins.get(cell)
        if pins is None:
            raise KeyError(f"no LEF for cell {cell}")
        if pin in pins:
            return pins[pin]
        raise KeyError(f"no pin {pin} on {cell}")

    def _index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            for bit in self._port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads[bit].append(("PORT", bit))
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    raise ValueError(f"constant on {name}/{pin}")
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def _port_bits(self, port):
        if port in self.widths:
            msb, lsb = self.widths[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]

    def port_bits(self):
        for port, direction in self.ports.items():
            for bit in self._port_bits(port):
                yield bit, direction

    def is_sequential(self, name):
        cell, _ = self.insts[name]
        if cell in self.blocks:
            return True
        return any(pin in SEQUENTIAL_PIN for pin in self.lef_pins.get(cell, {}))

    def outputs(self, name):
        cell, pins = self.insts[name]
        return [(pin, net) for pin, net in pins.items() if self.direction(cell, pin) == "output"]

    def inputs(self, name):
        cell, pins = self.insts[name]
        return [(pin, net) for pin, net in pins.items() if self.direction(cell, pin) != "output"]


def read_liberty_functions(path):
    """Output pin functions of every cell, as Liberty writes them."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


class Simulation:
    """Bit-parallel random simulation of every net's function of the cone
    boundary: register and macro outputs and input ports. A boundary gets the
    same random word in every netlist, so two nets of two netlists that give
    the same words compute the same function with high likelihood."""

    WIDTH = 1 << 16

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}
        self.compiled = {}

    def boundary_word(self, key):
        """Uniform bits in half of the patterns, and ones at 1/16, 15/16, 1/64
        and 63/64 in an eighth each, so that wide compares such as an address
        of zero come true often enough to tell functions apart."""
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
        generator = random.Random(seed)
        eighth = self.WIDTH // 8
        word = generator.getrandbits(2 * eighth)
        shift = 2 * eighth
        for rounds in (4, 6):
            sparse = generator.getrandbits(eighth)
            dense = generator.getrandbits(eighth)
            for _ in range(rounds - 1):
                sparse &= generator.getrandbits(eighth)
                dense |= generator.getrandbits(eighth)
            word |= (sparse << shift) | (dense << (shift + eighth))
            shift += 2 * eighth
        word |= generator.getrandbits(2 * eighth) << shift
        return word

    def boundary(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        if driver[0] == "PORT":
            return ("port", driver[1])
        name, pin = driver
        if self.netlist.is_sequential(name):
            return ("register", base_name(name), pin)
        return None

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                raise KeyError(f"no function for {cell}/{pin}")
            if text.strip() in ("0", "1"):
                expression = "0" if text.strip() == "0" else "-1"
            else:
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = compile(expression, f"{cell}/{pin}", "eval")
        return self.compiled[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            bound = self.boundary(current)
            if bound is not None:
                self.memo[current] = self.boundary_word(bound)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            pending = [source for _, source in self.netlist.inputs(name) if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            cell, _ = self.netlist.insts[name]
            values = {input_pin: self.memo[source] for input_pin, source in self.netlist.inputs(name)}
            self.memo[current] = eval(self.function(cell, pin), {}, values) & self.mask
            stack.pop()
        return self.memo[net]


SUPPORT_LIMIT = 16


class Support:
    """The cone boundary that a net reads (registers, macros and ports), or
    None where it reads more than SUPPORT_LIMIT of them."""

    def __init__(self, netlist, boundary):
        self.netlist = netlist
        self.boundary = boundary
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            bound = self.boundary(current)
            if bound is not None:
                self.memo[current] = frozenset([bound])
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            sources = [source for _, source in self.netlist.inputs(name)]
            pending = [source for source in sources if source not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            union = set()
            for source in sources:
                if self.memo[source] is None:
                    union = None
                    break
                union |= self.memo[source]
                if len(union) > SUPPORT_LIMIT:
                    union = None
                    break
            self.memo[current] = None if union is None else frozenset(union)
            stack.pop()
        return self.memo[net]


def exhaustive_word(simulation, net, support):
    """The net's value for every assignment of its support, in a fresh run of
    its cone, so that equal words mean equal functions."""
    keys = sorted(support)
    count = 1 << len(keys)
    inputs = {}
    for index, key in enumerate(keys):
        word = 0
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        period = 2 * block
        for start in range(0, count, period):
            word |= pattern << start
        inputs[key] = word & ((1 << count) - 1)
    memo = {}
    stack = [net]
    netlist = simulation.netlist
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        bound = simulation.boundary(current)
        if bound is not None:
            memo[current] = inputs[bound]
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        pending = [source for _, source in netlist.inputs(name) if source not in memo]
        if pending:
            stack.extend(pending)
            continue
        cell, _ = netlist.insts[name]
        values = {input_pin: memo[source] for input_pin, source in netlist.inputs(name)}
        memo[current] = eval(simulation.function(cell, pin), {}, values) & ((1 << count) - 1)
        stack.pop()
    return memo[net]


def endpoints(netlist):
    """Every cone end: input pins of registers and macros, and output ports."""
    ends = {}
    for name in netlist.insts:
        if netlist.is_sequential(name):
            for pin, net in netlist.inputs(name):
                ends[(base_name(name), pin)] = net
    for bit, direction in netlist.port_bits():
        if direction == "output":
            ends[("PORT", bit)] = bit
    return ends


def cone_cells(netlist, nets, stop):
    """Combinational cells in the fan-in of the given nets, up to registers,
    ports and the nets for which stop() is true, and those boundary nets."""
    cells = set()
    boundary = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        if driver[0] == "PORT" or netlist.is_sequential(driver[0]) or stop(net):
            boundary.add(net)
            continue
        cells.add(driver[0])
        for _, source in netlist.inputs(driver[0]):
            stack.append(source)
    return cells, boundary


def dead_cells(netlist, cut_pins):
    """Cells of the released design that drive nothing once the cut pins are freed."""
    loads = {net: set(items) for net, items in netlist.loads.items()}
    work = []
    for name, pin in cut_pins:
        net = netlist.insts[name][1][pin]
        loads[net].discard((name, pin))
        work.append(net)
    dead = set()

    def live(net):
        for load in loads.get(net, ()):
            if load[0] == "PORT" or netlist.insts[load[0]][0] != ANTENNA_CELL:
                return True
        return False

    while work:
        net = work.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        name = driver[0]
        if name in dead or netlist.is_sequential(name):
            continue
        outputs = netlist.outputs(name)
        if any(live(output) for _, output in outputs):
            continue
        dead.add(name)
        for _, output in outputs:
            for load in loads.get(output, ()):
                dead.add(load[0])
        for _, source in netlist.inputs(name):
            loads[source] = {item for item in loads[source] if item[0] != name}
            work.append(source)
    return dead


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(part) for part in item) + "}"
                          if isinstance(item, (list, tuple)) else "{" + str(item) + "}" for item in items) + "}"


def verilog_name(name, buses):
    """A net or instance name as Verilog writes it: a bit of a declared bus
    stays a bit select, any other name with special characters is escaped."""
    base = name.split("[", 1)[0]
    if "[" in name and base in buses and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*\[\d+\]", name):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_reference(path, target, removed, cut, additions, flop_outputs):
    """The target netlist with the changed cones replaced, as Verilog."""
    buses = set(target.widths)

    # Keep the removed repeaters whose nets the new cells read, as the stage
    # does, with the repeaters before them.
    removed = set(removed)
    used = set(cut.values())
    for _, _, pins in additions:
        used.update(pins.values())
    changed = True
    while changed:
        changed = False
        for name in list(removed):
            outputs = [net for _, net in target.outputs(name)]
            if any(net in used for net in outputs):
                removed.discard(name)
                used.update(net for _, net in target.inputs(name))
                changed = True
    connections = {}
    for name, (cell, pins) in target.insts.items():
        if name in removed:
            continue
        connections[name] = (cell, dict(pins))
    for (name, pin), net in cut.items():
        connections[name][1][pin] = net
    for name, cell, pins in additions:
        connections[name] = (cell, pins)
    nets = set()
    for cell, pins in connections.values():
        nets.update(pins.values())
    ports = {bit for bit, _ in target.port_bits()}
    with open(path, "w") as handle:
        handle.write("// ECO reference netlist of release 1.1, written by flow/berm_txa_eco/cones.py\n")
        handle.write("module berm_txa (" + ", ".join(target.ports) + ");\n")
        for port, direction in target.ports.items():
            width = target.widths.get(port)
            bits = f"[{width[0]}:{width[1]}] " if width else ""
            handle.write(f"  {direction} {bits}{port};\n")
        for net in sorted(nets - ports):
            handle.write(f"  wire {verilog_name(net, buses)};\n")
        for name in sorted(connections):
            cell, pins = connections[name]
            groups = defaultdict(dict)
            for pin, net in pins.items():
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if match:
                    groups[match.group(1)][int(match.group(2))] = net
                else:
                    groups[pin][None] = net
            parts = []
            for pin in sorted(groups):
                bits = groups[pin]
                if None in bits:
                    parts.append(f".{pin}({verilog_name(bits[None], buses)})")
                else:
                    items = ", ".join(verilog_name(bits[index], buses) for index in sorted(bits, reverse=True))
                    parts.append(f".{pin}({{{items}}})")
            handle.write(f"  {cell} {verilog_name(name, buses)} (" + ", ".join(parts) + ");\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prediction", required=True)
    parser.add_argument("--reference", help="write the target netlist with the cones replaced, as Verilog")
    parser.add_argument("--scan-twin", default="sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1,sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2")
    args = parser.parse_args()

    lef_pins, blocks = read_lef_pins(args.lef)
    twins = dict(pair.split("=") for pair in args.scan_twin.split(","))

    print("reading the syntheses and the released netlist", flush=True)
    old = Netlist(args.old_synth, lef_pins, blocks)
    new = Netlist(args.new_synth, lef_pins, blocks)
    released = Netlist(args.released, lef_pins, blocks)

    # compare every cone end of the two syntheses
    print("comparing cones", flush=True)
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    functions = read_liberty_functions(args.liberty)
    old_signatures = Simulation(old, functions)
    new_signatures = Simulation(new, functions)
    gone = sorted(set(old_ends) - set(new_ends))
    # A cone end is changed where its function differs on the patterns, and
    # wherever its cone reads a register that the release adds, which no
    # pattern may be trusted to tell apart.
    added_bases = {base_name(name) for name in new.insts if new.is_sequential(name)} - \
        {base_name(name) for name in old.insts if old.is_sequential(name)}
    reads_added = {}

    def reads_new_register(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_added:
                stack.pop()
                continue
            driver = new.driver[current]
            if driver[0] == "PORT":
                reads_added[current] = False
                stack.pop()
                continue
            if new.is_sequential(driver[0]):
                reads_added[current] = base_name(driver[0]) in added_bases
                stack.pop()
                continue
            sources = [source for _, source in new.inputs(driver[0])]
            pending = [source for source in sources if source not in reads_added]
            if pending:
                stack.extend(pending)
                continue
            reads_added[current] = any(reads_added[source] for source in sources)
            stack.pop()
        return reads_added[net]

    changed = []
    for key, net in sorted(new_ends.items()):
        if key not in old_ends or reads_new_register(net) or \
                new_signatures.of(net) != old_signatures.of(old_ends[key]):
            changed.append(key)
    if gone:
        raise SystemExit(f"cone ends of the released synthesis missing from the patched one: {gone[:10]}")

    # registers of the patched synthesis, by base name
    new_registers = {base_name(name): name for name in new.insts if new.is_sequential(name)}
    released_registers = {base_name(name): name for name in released.insts if released.is_sequential(name)}
    added_registers = sorted(set(new_registers) - set(released_registers))
    for base in added_registers:
        if new.insts[new_registers[base]][0] not in twins:
            raise SystemExit(f"no scan twin for the new register {new_registers[base]}")

    # cones to bring in: every changed end, and every input of a new register
    # but its clock, which joins the tree
    added_set = set(added_registers)
    cut_pins = []
    roots = []
    for base, pin in changed:
        if base == "PORT":
            raise SystemExit(f"output port {pin} changes; the stage does not rewire ports")
        if base in added_set:
            continue
        released_name = released_registers.get(base)
        if released_name is None:
            raise SystemExit(f"no released instance for {base}")
        cut_pins.append((released_name, pin))
        roots.append(new_ends[(base, pin)])
    for base in added_registers:
        name = new_registers[base]
        for pin, net in new.inputs(name):
            if pin != "CLK":
                roots.append(net)
    removed = dead_cells(released, cut_pins)

    # Nets of the released design that stay, by their function. A cone stops
    # at any net whose function the released design already has, and the
    # stage joins the nearest such net with room.
    print("matching nets of the released design", flush=True)
    released_signatures = Simulation(released, functions)
    constants = {0, released_signatures.mask}
    port_nets = {bit for bit, _ in released.port_bits()}
    by_word = defaultdict(list)
    for net, driver in released.driver.items():
        if net in port_nets or driver[0] == "PORT":
            continue
        cell = released.insts[driver[0]][0]
        if driver[0] in removed and not REPEATER_CELL.match(cell):
            continue
        if cell.startswith("sg13g2_tie"):
            continue
        word = released_signatures.of(net)
        if word not in constants:
            by_word[word].append(net)
    added_set_names = {new_registers[base] for base in added_registers}

    # A candidate must read the same boundary as the patched net, at most
    # SUPPORT_LIMIT signals, and compute the same function over every
    # assignment of it. The random words only find the candidates, because a
    # rare condition, such as a register's write decode, can hide from them.
    new_support = Support(new, new_signatures.boundary)
    released_support = Support(released, released_signatures.boundary)
    exact = {}

    def matches(net):
        if net in exact:
            return exact[net]
        found = []
        support = new_support.of(net)
        if support is not None:
            candidates = by_word.get(new_signatures.of(net), [])
            word = None
            for candidate in candidates:
                if released_support.of(candidate) != support:
                    continue
                if word is None:
                    word = exhaustive_word(new_signatures, net, support)
                if exhaustive_word(released_signatures, candidate, support) == word:
                    found.append(candidate)
        exact[net] = found
        return found

    def reusable(net):
        driver = new.driver.get(net)
        if driver is not None and driver[0] in added_set_names:
            return False
        return len(matches(net)) > 0

    cells, boundary = cone_cells(new, roots, reusable)
    matched = sum(1 for net in boundary if reusable(net))

    # name the new cells and nets after the patched synthesis
    def cell_name(name):
        return "eco_" + name.strip("_")

    internal = {}
    for name in sorted(cells):
        for _, net in new.outputs(name):
            internal[net] = "eco_net_" + net.strip("_").replace("\\", "")

    def reference(net):
        if net in internal:
            return ("net", internal[net])
        driver = new.driver[net]
        if driver[0] != "PORT" and driver[0] in added_set_names:
            return ("pin", driver[0], driver[1])
        found = matches(net)
        if not found:
            raise SystemExit(f"boundary net {net} has no exact match in the released design")
        return ("match", *sorted(found)[:MATCH_LIMIT])

    new_cells = []
    for name in sorted(cells):
        cell, pins = new.insts[name]
        connections = [(pin, *reference(net)) if new.direction(cell, pin) != "output" else (pin, "net", internal[net])
                       for pin, net in sorted(pins.items())]
        new_cells.append((cell_name(name), cell, connections))
    new_flops = []
    for base in added_registers:
        name = new_registers[base]
        cell, pins = new.insts[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if new.direction(cell, pin) == "output":
                continue
            connections.append((pin, *reference(net)))
        new_flops.append((name, twins[cell], connections))
    endpoint_moves = [(name, pin, *reference(new_ends[(base_name(name), pin)])) for name, pin in cut_pins]
    match_loads = sum(1 for _, _, connections in new_cells + new_flops for item in connections if item[1] == "match")
    match_loads += sum(1 for move in endpoint_moves if move[2] == "match")

    if args.reference:
        def resolved(item):
            kind = item[1]
            if kind == "net":
                return item[2]
            if kind == "pin":
                return flop_outputs[item[2]]
            return item[2]
        flop_outputs = {name: base_name(name) for name, _, _ in new_flops}
        additions = []
        for name, cell, items in new_cells:
            additions.append((name, cell, {item[0]: resolved(item) for item in items}))
        for name, _, items in new_flops:
            cell = new.insts[name][0]
            pins = {item[0]: resolved(item) for item in items}
            pins["CLK"] = new.insts[name][1]["CLK"]
            pins["Q"] = flop_outputs[name]
            additions.append((name, cell, pins))
        cut = {(move[0], move[1]): resolved((move[1],) + tuple(move[2:])) for move in endpoint_moves}
        write_reference(args.reference, released, removed, cut, additions, flop_outputs)
        print(f"reference netlist written to {args.reference}")

    # loads of the new flops' outputs: pins of new cells, or released cut pins
    with open(args.plan, "w") as handle:
        handle.write("# Functional ECO plan, written by flow/berm_txa_eco/cones.py; do not edit\n")
        handle.write(f"set eco_plan_new_cells {{\n")
        for name, cell, connections in new_cells:
            handle.write(f"  {{{name} {cell} {tcl_list(connections)}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_plan_new_flops {{\n")
        for name, cell, connections in new_flops:
            handle.write(f"  {{{{{name}}} {cell} {tcl_list(connections)}}}\n")
        handle.write("}\n")
        handle.write(f"set eco_plan_new_nets {tcl_list(sorted(set(internal.values())))}\n")
        handle.write(f"set eco_plan_moves {{\n")
        for move in endpoint_moves:
            handle.write(f"  {tcl_list(move)}\n")
        handle.write("}\n")
        handle.write(f"set eco_plan_removed {{\n")
        for name in sorted(removed):
            handle.write(f"  {{{name}}}\n")
        handle.write("}\n")

    cell_kinds = defaultdict(int)
    for name in cells:
        cell_kinds[new.insts[name][0]] += 1
    with open(args.report, "w") as handle:
        handle.write("Functional ECO plan\n\n")
        handle.write(f"cone ends compared         {len(new_ends)}\n")
        handle.write(f"cone ends changed          {len(changed)}\n")
        handle.write(f"registers added            {len(added_registers)}\n")
        handle.write(f"register pins rewired      {len(cut_pins)}\n")
        handle.write(f"cone cells added           {len(cells)}\n")
        handle.write(f"boundary nets read         {len(boundary)}\n")
        handle.write(f"  of them matched inside   {matched}\n")
        handle.write(f"released cells removed     {len(removed)}\n\n")
        handle.write("changed registers\n")
        for base in sorted({base for base, _ in changed}):
            pins = sorted(pin for key_base, pin in changed if key_base == base)
            state = "added" if base in added_set else "changed"
            handle.write(f"  {state:8s} {base} {','.join(pins)}\n")
        handle.write("\ncone cells by kind\n")
        for cell, count in sorted(cell_kinds.items()):
            handle.write(f"  {cell:28s} {count}\n")
        removed_kinds = defaultdict(int)
        for name in removed:
            removed_kinds[released.insts[name][0]] += 1
        handle.write("\nreleased cells removed by kind\n")
        for cell, count in sorted(removed_kinds.items()):
            handle.write(f"  {cell:28s} {count}\n")
    removed_inputs = set()
    for name in removed:
        for _, net in released.inputs(name):
            removed_inputs.add(net)
    cut_nets = {released.insts[name][1][pin] for name, pin in cut_pins}
    prediction = {
        "cone_cells": len(cells),
        "registers": len(new_flops),
        "cone_nets": len(internal),
        "matched_loads": match_loads,
        "released_nets_losing_loads": len(cut_nets | removed_inputs),
        "released_cells_removed": len(removed),
        "new_registers": sorted(name for name, _, _ in new_flops),
    }
    with open(args.prediction, "w") as handle:
        json.dump(prediction, handle, indent=1)
        handle.write("\n")
    print(open(args.report).read().split("\nchanged registers")[0])


if __name__ == "__main__":
    sys.exit(main())
