# Manufacturability rule compliance

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402
import odb  # noqa: E402

# Rule figures
SITE_UM = 0.48
CLOCK_LAYERS = ("Metal4", "Metal5")
TM1 = "TopMetal1"
TM1_OFFSET_UM = 1.64
TM1_PERIOD_UM = 13.12
TM1_CORRIDOR_UM = 4.92

# Wiring below Metal4 counts as pin access when it lies inside the outline
# of a cell on the net, or within three Metal4 pitches of one of the net's
# pins. The clock nets' non-default rule needs the width and double spacing
# of a Metal4 wire free (1.14 um), so the router lands the access via up to
# three tracks off the pin.
PIN_ACCESS_UM = 1.44

LISTED_ON_SCREEN = 10


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def where(block, box):
    """Lower left and upper right of a box (xl, yl, xh, yh) in microns."""
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*(um(block, value) for value in box))


def clock_roots(sdc_paths):
    """Ports that the constraints name as clock sources."""
    roots = []
    pattern = re.compile(r"^\s*create_clock\b.*\[get_ports\s+\{?\s*([^\]\}\s]+)", re.M)
    for path in sdc_paths:
        with open(path) as stream:
            roots += pattern.findall(stream.read())
    if not roots:
        raise RuntimeError(f"no create_clock on a port in {', '.join(sdc_paths)}")
    return sorted(set(roots))


def liberty_clock_cells(path):
    """Cells with a pin that the Liberty marks as a clock."""
    cells = set()
    cell = None
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    clock_line = re.compile(r"^\s*clock\s*:\s*\"?true\"?\s*;")
    with open(path) as stream:
        for line in stream:
            match = cell_line.match(line)
            if match:
                cell = match.group(1)
            elif cell and clock_line.match(line):
                cells.add(cell)
    if not cells:
        raise RuntimeError(f"{path} marks no clock pin")
    return cells


# Clock tree

def clock_tree(block, roots, partitions):
    """Nets of each clock tree, split into those that feed a tree cell and the leaves."""
    trunk = {}
    leaves = {}
    for root in roots:
        bterm = block.findBTerm(root)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {root} is missing or unconnected")
        pending = [bterm.getNet()]
        while pending:
            net = pending.pop()
            if net.getName() in trunk or net.getName() in leaves:
                continue
            feeds_tree = False
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.getName() in partitions:
                    feeds_tree = True
                elif layout_db.is_repeater(master) or (layout_db.CLOCK_GATE.match(master.getName())
                                                       and iterm.getMTerm().getName() == "CLK"):
                    feeds_tree = True
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            pending.append(output.getNet())
            (trunk if feeds_tree else leaves)[net.getName()] = (root, net)
    return trunk, leaves


def wire_shapes(net):
    """Shapes of a net's routed and special wiring: (kind, layers, box)."""
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    shapes.append(("via", (via.getBottomLayer(), via.getTopLayer()), box))
                else:
                    shapes.append(("wire", (item.getTechLayer(),), box))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                shapes.append(("via", (via.getBottomLayer(), via.getTopLayer()), box))
            else:
                shapes.append(("wire", (sbox.getTechLayer(),), box))
    return shapes


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def reach(box, pin):
    """How far a shape stands out beyond a pin's box, in database units."""
    return max(0, pin[0] - box[0], pin[1] - box[1], box[2] - pin[2], box[3] - pin[3])


def check_clock_layers(block, trunk, report, checks):
    tech = block.getDataBase().getTech()
    low = tech.findLayer(CLOCK_LAYERS[0]).getRoutingLevel()
    high = tech.findLayer(CLOCK_LAYERS[1]).getRoutingLevel()
    margin = dbu(block, PIN_ACCESS_UM)
    exceptions = []
    pin_access = 0
    outline_only = 0
    longest = None
    shape_count = 0
    for name in sorted(trunk):
        root, net = trunk[name]
        outlines = []
        pins = []
        for iterm in net.getITerms():
            box = iterm.getInst().getBBox()
            outlines.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            pin = iterm.getBBox()
            pins.append(((pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()),
                         f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        for bterm in net.getBTerms():
            pin = bterm.getBBox()
            pins.append(((pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax()), f"port {bterm.getName()}"))
        shapes = wire_shapes(net)
        if not shapes and len(outlines) + len(net.getBTerms()) > 1:
            exceptions.append(f"{name} ({root}): not routed, so its layers can't be shown")
            continue
        for kind, layers, box in shapes:
            shape_count += 1
            levels = [layer.getRoutingLevel() for layer in layers]
            names = "-".join(layer.getName() for layer in layers)
            if max(levels) > high:
                exceptions.append(f"{name} ({root}): {kind} on {names} at {where(block, box)}")
                continue
            if min(levels) >= low:
                continue
            near = [(reach(box, pin), label) for pin, label in pins if reach(box, pin) <= margin]
            if near:
                distance, label = min(near)
                accepted = f"{um(block, distance):.3f} um beyond pin {label}"
            elif any(inside(box, outline) for outline in outlines):
                accepted = f"inside the outline of a cell on the net, more than {PIN_ACCESS_UM} um from its pins"
                outline_only += 1
            else:
                exceptions.append(f"{name} ({root}): {kind} on {names} at {where(block, box)}, "
                                  f"outside pin access")
                continue
            pin_access += 1

            # keep the longest accepted shape for the report
            length = max(box[2] - box[0], box[3] - box[1])
            if longest is None or length > longest[0]:
                longest = (length, f"{um(block, length):.3f} um, {kind} on {names} of net {name} ({root}) "
                                   f"at {where(block, box)}, {accepted}")
    report.section(f"Clock wiring on {CLOCK_LAYERS[0]} and {CLOCK_LAYERS[1]}", exceptions)
    longest_text = longest[1] if longest else "none"
    outline_text = f"{outline_only} shapes more than {PIN_ACCESS_UM} um from every pin on their net"
    report.line(f"Longest pin access below {CLOCK_LAYERS[0]}", longest_text)
    report.line("Pin access by cell outline alone", outline_text)
    layout_db.progress(f"longest pin access below {CLOCK_LAYERS[0]}: {longest_text}")
    layout_db.progress(f"pin access by cell outline alone: {outline_text}")
    checks.result("clock_layers", not exceptions,
                  f"{len(exceptions)} exceptions in {len(trunk)} clock nets from the roots to the last buffers "
                  f"({shape_count} shapes, {pin_access} of them pin access below {CLOCK_LAYERS[0]})")
    return len(exceptions)


# Padding

def padded(master, clock_cells):
    if master.getType() != "CORE" and not master.getType().startswith("CORE_"):
        return False
    if master.getType() == "CORE_SPACER":
        return False
    return master.getName() in clock_cells or len(layout_db.signal_terms(master)) >= 5


def padded_masters(block, clock_cells):
    """Instance counts of the padded masters: clocked cells, then those
    padded for five or more signal pins. Supply pins are not counted."""
    clocked = {}
    five_pin = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not padded(master, clock_cells):
            continue
        name = master.getName()
        if name in clock_cells:
            clocked[name] = clocked.get(name, 0) + 1
        else:
            five_pin[name] = five_pin.get(name, 0) + 1
    return clocked, five_pin


def check_padding(block, clock_cells, spare_prefix, report, checks):
    site = dbu(block, SITE_UM)

    # which masters are padded, and why
    clocked, five_pin = padded_masters(block, clock_cells)
    pins = {master.getName(): len(layout_db.signal_terms(master))
            for master in (inst.getMaster() for inst in block.getInsts())}
    lines = [f"{name}: {count} instances (flop, latch or clock gate)" for name, count in sorted(clocked.items())]
    lines += [f"{name}: {count} instances ({pins[name]} signal pins)" for name, count in sorted(five_pin.items())]
    report.listing("Padded cell masters (supply pins not counted)", lines)
    layout_db.progress(f"padded masters: {len(clocked)} clocked ({sum(clocked.values())} instances), "
                       f"{len(five_pin)} with five or more signal pins ({sum(five_pin.values())} instances)")
    for name, count in sorted(five_pin.items()):
        layout_db.progress(f"  five-pin master {name} ({pins[name]} signal pins): {count}")

    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    def spare(inst):
        return bool(spare_prefix) and inst.getName().startswith(spare_prefix)

    exceptions = []
    count = 0
    spares_padded = 0
    spare_exceptions = 0
    for y, cells in sorted(rows.items()):
        cells.sort(key=lambda cell: cell[0])
        needs = [padded(cell[2].getMaster(), clock_cells) for cell in cells]
        count += sum(needs)
        spares_padded += sum(1 for need, cell in zip(needs, cells) if need and spare(cell[2]))
        for index in range(len(cells) - 1):
            left_start, left_end, left = cells[index]
            right_start, right_end, right = cells[index + 1]
            gap = right_start - left_end
            if (needs[index] or needs[index + 1]) and gap < site:
                exceptions.append(f"{left.getName()} ({left.getMaster().getName()}) and {right.getName()} "
                                  f"({right.getMaster().getName()}) {um(block, gap):.2f} um apart at "
                                  f"({um(block, right_start):.3f}, {um(block, y):.3f})")
                if (needs[index] and spare(left)) or (needs[index + 1] and spare(right)):
                    spare_exceptions += 1
    report.section(f"Padding of one site ({SITE_UM} um)", exceptions)

    # spare cells among those judged
    if spare_prefix:
        spares = [inst for inst in block.getInsts() if spare(inst)]
        kinds = {}
        for inst in spares:
            kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
        spare_text = (f"{spares_padded} of the {len(spares)} spare cells ({spare_prefix}*) need padding and were "
                      f"judged, {spare_exceptions} exceptions among them")
        report.listing(f"Spare cells ({spare_prefix}*) by master",
                       [f"{name}: {number}" for name, number in sorted(kinds.items())])
    else:
        spare_text = "the level's flow settings give no spare prefix, so no cell is counted as a spare"
    report.line("Spare cells judged for padding", spare_text)
    layout_db.progress(f"spare cells: {spare_text}")
    checks.result("padding", not exceptions,
                  f"{len(exceptions)} neighbour pairs closer than one site, {count} cells that need padding, "
                  f"{spares_padded} of them spare cells")
    return len(exceptions)


# TopMetal1 reservation

def transform_box(transform, box):
    corners = [odb.Point(box[0], box[1]), odb.Point(box[2], box[3])]
    for corner in corners:
        transform.apply(corner)
    xs = [corner.x() for corner in corners]
    ys = [corner.y() for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def via_boxes_on(via, layer):
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer]


def placed_via_boxes(via, bbox, layer):
    """Boxes of one layer of a via placed so that its outline is bbox."""
    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()]
    origin_x = bbox[0] - min(box[0] for box in boxes)
    origin_y = bbox[1] - min(box[1] for box in boxes)
    return [(box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)
            for box in via_boxes_on(via, layer)]


def tm1_shapes(block, block_shapes):
    """All TopMetal1 metal of a block: wires, vias, pins, fill and placed masters."""
    shapes = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                    if item.isVia():
                        via = item.getTechVia() or item.getVia()
                        for piece in placed_via_boxes(via, box, TM1):
                            shapes.append((f"net {net.getName()} via", piece))
                    elif item.getTechLayer().getName() == TM1:
                        shapes.append((f"net {net.getName()} wire", box))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    for piece in placed_via_boxes(via, box, TM1):
                        shapes.append((f"net {net.getName()} via", piece))
                elif sbox.getTechLayer().getName() == TM1:
                    shapes.append((f"net {net.getName()} strap", box))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == TM1:
                    shapes.append((f"port {bterm.getName()}", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for fill in block.getFills():
        if fill.getTechLayer().getName() == TM1:
            box = fill.getRect()
            shapes.append(("fill", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for inst in block.getInsts():
        master = inst.getMaster()
        transform = inst.getTransform()
        if master.getName() in block_shapes:
            for owner, box in block_shapes[master.getName()]:
                shapes.append((f"{inst.getName()}: {owner}", transform_box(transform, box)))
            continue
        boxes = [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()]
        boxes += list(master.getObstructions())
        for box in boxes:
            if box.getTechLayer() is not None and box.getTechLayer().getName() == TM1:
                shapes.append((f"{inst.getName()} ({master.getName()})",
                               transform_box(transform, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))))
    return shapes


def check_tm1(block, block_shapes, report, checks):
    die = block.getDieArea()
    period = dbu(block, TM1_PERIOD_UM)
    half = dbu(block, TM1_CORRIDOR_UM) // 2
    tracks = list(range(die.xMin() + dbu(block, TM1_OFFSET_UM), die.xMax(), period))
    shapes = tm1_shapes(block, block_shapes)
    exceptions = []
    for owner, box in shapes:
        # only the corridors that the shape can reach
        first = max(0, (box[0] - half - tracks[0]) // period)
        for index in range(first, len(tracks)):
            x = tracks[index]
            if x - half >= box[2]:
                break
            if box[0] < x + half and box[2] > x - half:
                exceptions.append(f"{owner} at {where(block, box)} over the free track at "
                                  f"x = {um(block, x):.2f} um")
    report.section(f"Free {TM1} tracks (one in four, corridors of {TM1_CORRIDOR_UM} um)", exceptions)
    checks.result("tm1_tracks", not exceptions,
                  f"{len(exceptions)} {TM1} shapes in the corridors of {len(tracks)} free tracks at "
                  f"{TM1_OFFSET_UM} + {TM1_PERIOD_UM} k um, {len(shapes)} shapes in all")
    return len(exceptions)


class Report:
    """The rule-compliance report: a count per rule, then every exception."""

    def __init__(self, level, def_path):
        self.level = level
        self.def_path = def_path
        self.counts = []
        self.sections = []
        self.listings = []
        self.lines = []

    def line(self, title, text):
        self.lines.append((title, text))

    def section(self, title, exceptions):
        self.counts.append((title, str(len(exceptions))))
        self.sections.append((title, exceptions))
        for line in exceptions[:LISTED_ON_SCREEN]:
            print(f"  {line}", flush=True)
        if len(exceptions) > LISTED_ON_SCREEN:
            print(f"  ... {len(exceptions) - LISTED_ON_SCREEN} more in the report", flush=True)

    def listing(self, title, lines):
        self.listings.append((title, lines))

    def skipped(self, title, reason):
        self.counts.append((title, f"not checked: {reason}"))

    def write(self, path, mode):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as out:
            out.write(f"Rule compliance of {self.level}\n\n")
            out.write(f"Layout: {self.def_path} ({mode})\n\n")
            width = max(len(title) for title, _ in self.counts)
            out.write(f"{'Rule'.ljust(width)}  Exceptions\n")
            for title, count in self.counts:
                out.write(f"{title.ljust(width)}  {count}\n")
            if self.lines:
                out.write("\n")
            for title, text in self.lines:
                out.write(f"{title}: {text}\n")
            for title, exceptions in self.sections:
                out.write(f"\n{title}: {len(exceptions)}\n")
                for line in exceptions:
                    out.write(f"  {line}\n")
            for title, lines in self.listings:
                out.write(f"\n{title}\n")
                for line in lines:
                    out.write(f"  {line}\n")


def main():
    parser = argparse.ArgumentParser(description="Rule-compliance report of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="constraints that name the clock ports")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for the clock pins")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block")
    parser.add_argument("--placed", action="store_true", help="accept a DEF without routing")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    checks = layout_db.Checks(f"rule compliance {args.level}")
    report = Report(args.level, args.def_path)

    layout_db.progress(f"rule compliance {args.level}: reading {args.def_path}")
    try:
        block = layout_db.load(args.def_path, args.lef)
        clock_cells = liberty_clock_cells(args.liberty)
        roots = clock_roots(args.sdc)
        blocks = dict(item.split("=", 1) for item in args.block)
        sram_names = set(layout_db.SRAM_NAMES)
        masters = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
        missing = sorted(masters - sram_names - set(blocks))
        if missing:
            raise RuntimeError(f"no DEF given for the hardened blocks {', '.join(missing)}")
        block_shapes = {}
        for master, path in blocks.items():
            layout_db.progress(f"rule compliance {args.level}: reading {master} from {path}")
            block_shapes[master] = [(owner, box) for owner, box in tm1_shapes(layout_db.load(path), {})]
        routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    except Exception as error:
        checks.crash("read", error)
        return checks.finish()
    mode = f"routed, {routed} nets with wiring" if routed else "placed, no routed wiring"
    layout_db.progress(f"rule compliance {args.level}: {mode}; clock roots {', '.join(roots)}")

    not_checked = []
    if routed:
        layout_db.progress("clock wiring")
        try:
            trunk, leaves = clock_tree(block, roots, set(blocks))
            layout_db.progress(f"clock tree: {len(trunk)} nets up to the last buffers, {len(leaves)} leaf nets")
            check_clock_layers(block, trunk, report, checks)
        except Exception as error:
            checks.crash("clock_layers", error)
    elif args.placed:
        reason = "the DEF is placed and holds no routed wiring"
        report.skipped(f"Clock wiring on {CLOCK_LAYERS[0]} and {CLOCK_LAYERS[1]}", reason)
        not_checked.append("clock_layers")
        print(f"NOT CHECKED  clock_layers: {reason}", flush=True)
    else:
        checks.result("clock_layers", False, "the DEF holds no routed wiring; give --placed for a placed database")

    layout_db.progress("padding")
    try:
        check_padding(block, clock_cells, layout_db.spare_prefix(args.level), report, checks)
    except Exception as error:
        checks.crash("padding", error)

    layout_db.progress(f"{TM1} tracks")
    try:
        check_tm1(block, block_shapes, report, checks)
    except Exception as error:
        checks.crash("tm1_tracks", error)

    report.write(args.report, mode)
    layout_db.progress(f"report written to {args.report}")
    if not_checked:
        layout_db.progress(f"not checked on this database: {', '.join(not_checked)}")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
