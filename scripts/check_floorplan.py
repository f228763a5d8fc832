# Floorplan and scan targets of a placed level

import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402
import odb  # noqa: E402

# Plan figures of both levels
UTILIZATION_PCT = 62.0
UTILIZATION_WINDOW_PCT = 2.0
TM1_PERIOD_UM = 13.12
TM1_PITCH_UM = 3.28
TM1_OFFSET_UM = 1.64
SITE_UM = 0.48
CHAIN_LIMIT = 400
CENTRE_TOLERANCE_UM = 13.12
TIE_FANOUT = 8
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")

LEVELS = {
    "txa_order": {
        "sram": {layout_db.SRAM_256X32: 4},
        "signal_top": "Metal5",
        "supply_layer": "TopMetal1",
        "clock_layers": ("Metal4", "Metal5"),
        "sides": {
            "south": ["core_clk", "core_rst_n", "pp_*", "err_*", "bw_*", "seq_*"],
            "north": ["co_*", "cfg_*", "scan_in*", "scan_out*", "scan_en", "test_mode"],
        },
        "centre_pin": ("core_clk", "south"),
    },
    "berm_txa": {
        "sram": {layout_db.SRAM_256X32: 4, layout_db.SRAM_64X64: 1},
        "partitions": ["u_order1", "u_order3", "u_order5", "u_order7"],
        "signal_top": "TopMetal1",
        "supply_layer": "TopMetal2",
        "clock_layers": ("Metal4", "Metal5"),
        "sides": {
            "north": ["core_clk", "core_rst_n", "axi_clk", "axi_rst_n", "s_axil_*", "irq",
                      "scan_en", "test_mode", "scan_in*", "scan_out*"],
            "south": ["s_ref_*", "s_rx_*"],
            "west": ["fe_clk", "fe_rst_n", "fe_in_*"],
            "east": ["fe_clk_out", "fe_out_*"],
        },
        "centre_pin": ("core_clk", "north"),
        "aspect": (1.5, 1.7),
        "max_area_mm2": 7.0,
        "first_partition_x_um": 13.12,
        "max_channel_um": 30.0,
        "last_chains": ["axi_clk", "fe_clk"],
    },
}


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def std_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not layout_db.is_physical_only(master):
            yield inst


def union_area(rects):
    """Area covered by a few rectangles (xl, yl, xh, yh), overlaps counted once."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def halo_box(inst):
    box = inst.getBBox()
    halo = inst.getHalo()
    if halo is None:
        return (box.xMin(), box.yMin(), box.xMax(), box.yMax()), None
    margins = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
    return (box.xMin() - margins[0], box.yMin() - margins[1],
            box.xMax() + margins[2], box.yMax() + margins[3]), margins


# Outline

def check_outline(block, target, checks):
    die = block.getDieArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    detail = f"die {width:.2f} x {height:.2f} um"
    problems = []
    if die.xMin() != 0 or die.yMin() != 0:
        problems.append("the die does not start at the origin")
    if "aspect" in target:
        low, high = target["aspect"]
        ratio = width / height
        detail += f", aspect {ratio:.3f}"
        if not low <= ratio <= high:
            problems.append(f"aspect {ratio:.3f} outside {low} to {high} (landscape, about 1.6:1)")
        area = width * height / 1e6
        detail += f", {area:.3f} mm2"
        if area > target["max_area_mm2"]:
            problems.append(f"area {area:.3f} mm2 over {target['max_area_mm2']} mm2")
    else:
        if die.dx() % dbu(block, TM1_PERIOD_UM):
            problems.append(f"width {width:.2f} um is not a multiple of {TM1_PERIOD_UM} um")
    checks.result("outline", not problems, "; ".join(problems) or detail)


# Utilization

def check_utilization(block, target, spares, checks):
    # Rows are cut around macros where the flow keeps them out that way, and
    # an instance halo is taken out of the rows that it covers.
    halos = [halo_box(inst)[0] for inst in block.getInsts() if inst.getMaster().isBlock()]
    free = 0
    for row in block.getRows():
        box = row.getBBox()
        covered = []
        for halo in halos:
            clipped = (max(halo[0], box.xMin()), max(halo[1], box.yMin()),
                       min(halo[2], box.xMax()), min(halo[3], box.yMax()))
            if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
                covered.append(clipped)
        free += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) - union_area(covered)
    # The target judges the design's own cells. Spare cells are placed for
    # later ECOs and are counted beside it.
    cell_area = 0
    spare_area = 0
    for inst in std_cells(block):
        area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
        if spares.owns(inst):
            spare_area += area
        else:
            cell_area += area
    utilization = 100.0 * cell_area / free if free > 0 else float("inf")
    with_spares = 100.0 * (cell_area + spare_area) / free if free > 0 else float("inf")
    low = UTILIZATION_PCT - UTILIZATION_WINDOW_PCT
    high = UTILIZATION_PCT + UTILIZATION_WINDOW_PCT
    detail = (f"{utilization:.1f}% without spare cells, judged ({um(block, um(block, cell_area)):.0f} um2 of cells "
              f"over {um(block, um(block, free)):.0f} um2 of rows outside macros and their keep-outs), "
              f"{with_spares:.1f}% with the {um(block, um(block, spare_area)):.0f} um2 of spare cells; "
              f"target {UTILIZATION_PCT:.0f}% within {low:.0f} to {high:.0f}%")
    checks.result("utilization", low <= utilization <= high, detail)


# Macros, halos and keep-outs

def check_macros(block, target, checks):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    srams = [inst for inst in macros if inst.getMaster().getName() in layout_db.SRAM_NAMES]
    die = block.getDieArea()

    counts = {}
    for inst in srams:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    problems = [f"{name}: {counts.get(name, 0)} placed, {count} planned"
                for name, count in target["sram"].items() if counts.get(name, 0) != count]
    checks.result("macro_count", not problems, "; ".join(problems) or
                  ", ".join(f"{count} x {name}" for name, count in sorted(counts.items())))

    problems = []
    for inst in srams:
        if inst.getOrient() not in ("R0", "MX"):
            problems.append(f"{inst.getName()} is {inst.getOrient()}")
    for name in target.get("partitions", []):
        inst = block.findInst(name)
        if inst is not None and inst.getOrient() != "R0":
            problems.append(f"{name} is {inst.getOrient()}")
    checks.result("macro_orientation", not problems,
                  "; ".join(problems) + " (SRAMs stand in R0 or MX only, partitions in R0)" if problems
                  else f"{len(srams)} SRAMs in R0 or MX, partitions in R0")

    problems = [f"{inst.getName()} is {inst.getPlacementStatus()}" for inst in macros
                if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    checks.result("macro_fixed", not problems, "; ".join(problems) or f"{len(macros)} macros fixed")

    # SRAMs of a partition stand in its north half; at the top the curve RAM
    # is in the north band and the received buffers in the south band.
    problems = []
    middle = (die.yMin() + die.yMax()) // 2
    for inst in srams:
        box = inst.getBBox()
        north = box.yMin() >= middle
        wanted_north = target.get("partitions") is None or inst.getMaster().getName() == layout_db.SRAM_64X64
        if north != wanted_north:
            problems.append(f"{inst.getName()} lies in the {'north' if north else 'south'} half")
    checks.result("sram_bands", not problems, "; ".join(problems) or "every SRAM in its planned band")

    # A keep-out is an instance halo or rows cut around the macro. Measure
    # each side as the larger of the two.
    problems = []
    keepouts = []
    rows = [row.getBBox() for row in block.getRows()]
    for inst in srams:
        box = inst.getBBox()
        _, halo = halo_box(inst)
        halo = halo or (0, 0, 0, 0)
        margins = []
        for side, (low, high) in enumerate([(box.yMin(), box.yMax()), (box.xMin(), box.xMax()),
                                             (box.yMin(), box.yMax()), (box.xMin(), box.xMax())]):
            if side in (0, 2):
                facing = [row for row in rows if row.yMin() < high and row.yMax() > low]
            else:
                facing = [row for row in rows if row.xMin() < high and row.xMax() > low]
            if side == 0:
                gaps = [box.xMin() - row.xMax() for row in facing if row.xMin() < box.xMin()]
            elif side == 1:
                gaps = [box.yMin() - row.yMax() for row in facing if row.yMin() < box.yMin()]
            elif side == 2:
                gaps = [row.xMin() - box.xMax() for row in facing if row.xMax() > box.xMax()]
            else:
                gaps = [row.yMin() - box.yMax() for row in facing if row.yMax() > box.yMax()]
            row_gap = min(gaps) if gaps else None
            margins.append(None if row_gap is None and not halo[side] else max(row_gap or 0, halo[side]))
        sides = ["west", "south", "east", "north"]
        bare = [side for side, margin in zip(sides, margins) if margin is not None and margin <= 0]
        if bare:
            problems.append(f"{inst.getName()} has no keep-out on its {'/'.join(bare)} side")
        widths = [margin or 0 for margin in margins]
        keepouts.append((inst.getName(), (box.xMin() - widths[0], box.yMin() - widths[1],
                                          box.xMax() + widths[2], box.yMax() + widths[3])))
    intruders = {}
    for cell in std_cells(block):
        cell_box = cell.getBBox()
        for name, box in keepouts:
            if cell_box.xMin() < box[2] and cell_box.xMax() > box[0] and \
               cell_box.yMin() < box[3] and cell_box.yMax() > box[1]:
                intruders.setdefault(name, []).append(cell.getName())
    for name, cells in sorted(intruders.items()):
        problems.append(f"{len(cells)} cells inside the keep-out of {name} (first {cells[0]})")
    checks.result("keepout", not problems, "; ".join(problems) or
                  f"{len(srams)} SRAMs with a keep-out on every side that faces rows, free of cells")


# Partition row of the top level

def check_partitions(block, target, checks):
    names = target.get("partitions")
    if not names:
        return
    insts = [block.findInst(name) for name in names]
    missing = [name for name, inst in zip(names, insts) if inst is None]
    if missing:
        checks.result("partition_row", False, f"missing {', '.join(missing)}")
        return
    period = dbu(block, TM1_PERIOD_UM)
    problems = []
    boxes = [inst.getBBox() for inst in insts]
    if boxes[0].xMin() != dbu(block, target["first_partition_x_um"]):
        problems.append(f"{names[0]} starts at x = {um(block, boxes[0].xMin()):.2f} um, "
                        f"planned {target['first_partition_x_um']} um")
    for name, box in zip(names, boxes):
        width = box.xMax() - box.xMin()
        if box.xMin() % period or width % period:
            problems.append(f"{name} at x = {um(block, box.xMin()):.2f} um, width {um(block, width):.2f} um, "
                            f"not on multiples of {TM1_PERIOD_UM} um")
        if box.yMin() != boxes[0].yMin():
            problems.append(f"{name} is not in one row with {names[0]}")
    channels = []
    for (left_name, left), (right_name, right) in zip(zip(names, boxes), zip(names[1:], boxes[1:])):
        gap = right.xMin() - left.xMax()
        channels.append((left.xMax(), right.xMin(), max(left.yMin(), right.yMin()), min(left.yMax(), right.yMax())))
        if gap <= 0 or um(block, gap) > target["max_channel_um"] + 1e-6:
            problems.append(f"channel {left_name} to {right_name} is {um(block, gap):.2f} um "
                            f"(at most {target['max_channel_um']} um)")
    widths = ", ".join(f"{um(block, right - left):.2f}" for left, right, _, _ in channels)
    checks.result("partition_row", not problems, "; ".join(problems) or
                  f"{len(names)} partitions in one row, channels {widths} um")

    # Channels hold repeaters and wiring only
    logic = []
    for cell in std_cells(block):
        box = cell.getBBox()
        centre_x = (box.xMin() + box.xMax()) // 2
        centre_y = (box.yMin() + box.yMax()) // 2
        for left, right, low, high in channels:
            if left <= centre_x < right and low <= centre_y < high:
                master = cell.getMaster()
                if not layout_db.is_repeater(master) and master.getType() != "CORE_ANTENNACELL":
                    logic.append(f"{cell.getName()} ({master.getName()})")
    checks.result("channels", not logic, f"{len(logic)} logic cells or registers in channels, first {logic[:3]}"
                  if logic else "channels hold repeaters only")


# Pins

def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides


def check_pins(block, target, checks):
    tech = block.getDataBase().getTech()
    signal_top = tech.findLayer(target["signal_top"]).getRoutingLevel()
    supply = target["supply_layer"]
    supplies = {bterm.getSigType() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
    wrong_side = []
    off_edge = []
    wrong_layer = []
    unmatched = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layers != {supply}:
                wrong_layer.append(f"{name} on {sorted(layers)}, planned {supply}")
            continue
        if not bterm.getBPins():
            off_edge.append(f"{name} has no pin")
            continue
        for layer in layers:
            if tech.findLayer(layer).getRoutingLevel() > signal_top:
                wrong_layer.append(f"{name} on {layer}")
        sides = pin_side(block, bterm)
        if not sides:
            off_edge.append(name)
            continue
        planned = [side for side, patterns in target["sides"].items()
                   if any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in patterns)]
        if not planned:
            unmatched.append(name)
        elif planned[0] != "any" and planned[0] not in sides:
            wrong_side.append(f"{name} on {'/'.join(sorted(sides))}, planned {planned[0]}")
    problems = []
    if wrong_side:
        problems.append(f"{len(wrong_side)} pins on the wrong edge: {wrong_side[:4]}")
    if off_edge:
        problems.append(f"{len(off_edge)} pins off the die edge: {off_edge[:4]}")
    if unmatched:
        problems.append(f"{len(unmatched)} ports with no planned edge: {unmatched[:4]}")
    checks.result("pin_sides", not problems, "; ".join(problems) or
                  f"{len(list(block.getBTerms()))} ports on their planned edges")
    if supplies != {"POWER", "GROUND"}:
        wrong_layer.append(f"supply pins present: {sorted(supplies)}, planned POWER and GROUND on {supply}")
    checks.result("pin_layers", not wrong_layer, "; ".join(wrong_layer[:6]) if wrong_layer else
                  f"signal pins up to {target['signal_top']}, supply pins on {supply}")

    name, side = target["centre_pin"]
    bterm = block.findBTerm(name)
    die = block.getDieArea()
    if bterm is None or not bterm.getBPins():
        checks.result("clock_pin", False, f"{name} has no pin")
        return
    box = bterm.getBPins()[0].getBoxes()[0]
    offset = um(block, abs((box.xMin() + box.xMax()) // 2 - (die.xMin() + die.xMax()) // 2))
    sides = pin_side(block, bterm)
    ok = side in sides and offset <= CENTRE_TOLERANCE_UM
    checks.result("clock_pin", ok, f"{name} on the {'/'.join(sorted(sides)) or 'no'} edge, {offset:.2f} um from "
                  f"its centre (planned the {side} edge, within {CENTRE_TOLERANCE_UM} um)")


# TopMetal1 reservation

def tm1_shapes(block, layer):
    """TopMetal1 metal: supply wires, ports and the pins of hardened blocks."""
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    names = {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()}
                    if layer in names:
                        shapes.append((net.getName(), sbox.xMin(), sbox.xMax(), sbox.yMin(), sbox.yMax()))
                elif sbox.getTechLayer().getName() == layer:
                    shapes.append((net.getName(), sbox.xMin(), sbox.xMax(), sbox.yMin(), sbox.yMax()))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == layer:
                    shapes.append((bterm.getName(), box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        transform = inst.getTransform()
        # The block's own corridors are obstructions in its abstract, so only
        # its pins (the supply straps) are metal that can be seen here.
        boxes = [box for term in master.getMTerms() for pin in term.getMPins() for box in pin.getGeometry()]
        for box in boxes:
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            shapes.append((inst.getName(), min(xs), max(xs), min(ys), max(ys)))
    return shapes


def check_tm1_reservation(block, target, checks):
    layer = "TopMetal1"
    tech = block.getDataBase().getTech()
    tech_layer = tech.findLayer(layer)
    die = block.getDieArea()
    grid = next((grid for grid in block.getTrackGrids() if grid.getTechLayer().getName() == layer), None)
    if grid is None or grid.getNumGridPatternsX() == 0:
        checks.result("tm1_tracks", False, f"the DEF has no vertical {layer} tracks")
        return
    start, count, step = grid.getGridPatternX(0)
    ok = step == dbu(block, TM1_PITCH_UM) and (start - die.xMin()) % step == dbu(block, TM1_OFFSET_UM)
    checks.result("tm1_tracks", ok, f"{layer} tracks from {um(block, start):.2f} um every {um(block, step):.2f} um "
                  f"(planned {TM1_OFFSET_UM} + k x {TM1_PITCH_UM} um)")
    if not ok:
        return
    tracks = [start + index * step for index in range(count)]
    width = tech_layer.getWidth()
    spacing = tech_layer.getSpacing()

    obstructions = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
            obstructions.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))

    def blocked(x):
        spans = sorted((low, high) for left, right, low, high in obstructions
                       if left <= x - width // 2 and right >= x + width // 2)
        reach = die.yMin()
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        return reach >= die.yMax()

    phases = [phase for phase in range(4) if all(blocked(x) for x in tracks[phase::4])]
    if not phases:
        checks.result("tm1_reserved", False, f"no phase of every fourth {layer} track is blocked over the die height")
        return
    phase = phases[0]
    reserved = tracks[phase::4]
    band = width // 2 + spacing
    intruders = []
    for name, left, right, low, high in tm1_shapes(block, layer):
        for x in reserved:
            if left < x + band and right > x - band:
                intruders.append(f"{name} at x {um(block, left):.2f} to {um(block, right):.2f} um "
                                 f"over the track at {um(block, x):.2f} um")
                break
    detail = (f"tracks {phase} + 4k reserved ({len(reserved)} tracks, first at {um(block, reserved[0]):.2f} um)")
    if intruders:
        detail += f"; {len(intruders)} {layer} shapes within {um(block, band):.2f} um of one: {intruders[:3]}"
    checks.result("tm1_reserved", not intruders, detail)


# Padding

def needs_padding(master):
    name = master.getName()
    if layout_db.FLOP.match(name) or layout_db.CLOCK_GATE.match(name):
        return True
    return len(layout_db.signal_terms(master)) >= 5


def check_padding(block, target, checks):
    site = dbu(block, SITE_UM)
    rows = {}
    for inst in std_cells(block):
        if inst.getMaster().getType() == "CORE_ANTENNACELL":
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    padded = 0
    tight = []
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for (left_start, left_end, left), (right_start, right_end, right) in zip(cells, cells[1:]):
            left_needs = needs_padding(left.getMaster())
            right_needs = needs_padding(right.getMaster())
            if (left_needs or right_needs) and right_start - left_end < site:
                tight.append(f"{left.getName()} ({left.getMaster().getName()}) and "
                             f"{right.getName()} ({right.getMaster().getName()})")
        padded += sum(1 for cell in cells if needs_padding(cell[2].getMaster()))
    checks.result("padding", not tight, f"{len(tight)} pairs closer than one site, first {tight[:2]}" if tight
                  else f"{padded} flops, clock gates and cells of five or more pins keep one site free on each side")


# Settings of the flow

def flow_settings(level):
    """Plain 'set NAME VALUE' lines of the flow's scripts, the level's own last."""
    files = sorted(glob.glob("flow/lib/*.tcl")) + sorted(glob.glob(f"flow/{level}/*.tcl"))
    text = "\n".join(open(path).read() for path in files)
    values = {}
    for name, value in re.findall(r"^\s*set\s+(?:::)?(\w+)\s+([^\s\[{]+)\s*$", text, re.M):
        values[name] = value
    return files, text, values


def expand(text, values):
    return re.sub(r"\$(?:::)?(\w+)", lambda match: values.get(match.group(1), match.group(0)), text)


def layer_range(text, values, option):
    match = re.search(rf"set_routing_layers\b[^\n]*{option}\s+(\S+)-(\S+)", text)
    if not match:
        return None
    return expand(match.group(1), values), expand(match.group(2), values)


def check_routing_settings(level, target, checks):
    files, text, values = flow_settings(level)
    if not files:
        checks.result("routing_layers", False, f"no flow scripts under flow/lib or flow/{level}")
        return
    signal = layer_range(text, values, "-signal")
    clock = layer_range(text, values, "-clock")
    problems = []
    if signal is None or signal[1] != target["signal_top"]:
        problems.append(f"signal layers {signal}, planned up to {target['signal_top']}")
    if clock is None or tuple(clock) != target["clock_layers"]:
        problems.append(f"clock layers {clock}, planned {'-'.join(target['clock_layers'])}")
    checks.result("routing_layers", not problems, "; ".join(problems) or
                  f"signals {signal[0]} to {signal[1]}, clocks {clock[0]} to {clock[1]}")


# Spare cells

class Spares:
    """Cells under the spare prefix, with what keeps each from counting as tied off."""

    def __init__(self, block, prefix):
        self.prefix = prefix
        self.cells = [inst for inst in block.getInsts()
                      if prefix and inst.getName().startswith(prefix) and not inst.getMaster().isBlock()]
        self.names = {inst.getName() for inst in self.cells}
        self.problems = {}
        self.ties = 0
        self.most_loads = 0
        for inst in self.cells:
            problem = self.tie_problem(inst) if TIE_CELL.match(inst.getMaster().getName()) else \
                self.spare_problem(inst)
            if problem:
                self.problems[inst.getName()] = problem

    def owns(self, inst):
        return inst.getName() in self.names

    @staticmethod
    def tied(net):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        return not net.getBTerms() and len(drivers) == 1 and TIE_CELL.match(drivers[0].getInst().getMaster().getName())

    def spare_problem(self, inst):
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isInputSignal():
                if net is None:
                    return f"{pin} is open"
                if not self.tied(net):
                    return f"{pin} is on {net.getName()}, not a tie net"
            elif iterm.isOutputSignal() and net is not None:
                if net.getBTerms() or len(list(net.getITerms())) > 1:
                    return f"{pin} drives {net.getName()}"
        return None

    def tie_problem(self, inst):
        self.ties += 1
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            loads = [load for load in net.getITerms() if load.isInputSignal()]
            self.most_loads = max(self.most_loads, len(loads))
            foreign = [load for load in loads if not self.owns(load.getInst())]
            if net.getBTerms() or foreign:
                return f"{net.getName()} also reaches a functional pin"
            if len(loads) > TIE_FANOUT:
                return f"{net.getName()} has {len(loads)} loads, over {TIE_FANOUT}"
        return None


def check_spares(spares, checks):
    if not spares.prefix:
        checks.result("spare_cells", False, "the flow's settings give no spare_prefix")
        return
    kinds = {}
    for inst in spares.cells:
        kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
    listing = ", ".join(f"{count} {name.replace('sg13g2_', '')}" for name, count in sorted(kinds.items()))
    problems = [f"{name}: {problem}" for name, problem in sorted(spares.problems.items())]
    if not spares.cells:
        problems.append(f"no cell named {spares.prefix}*")
    detail = (f"{len(spares.cells)} cells named {spares.prefix}* ({listing}); inputs tied, outputs open, "
              f"at most {spares.most_loads} loads on a tie cell (limit {TIE_FANOUT})")
    checks.result("spare_cells", not problems, f"{len(problems)} spare cells not tied off, first {problems[:3]}"
                  if problems else detail)


# Scan chains

class Netlist:
    def __init__(self, block):
        self.block = block
        self.domains = {}

    def clock_root(self, net, depth=0):
        """Port that clocks a net, through repeaters and clock gates."""
        if net is None or depth > 64:
            return None
        if net.getName() in self.domains:
            return self.domains[net.getName()]
        root = None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if ports:
            root = ports[0].getName()
        elif drivers:
            inst = drivers[0].getInst()
            master = inst.getMaster()
            if layout_db.CLOCK_GATE.match(master.getName()):
                root = self.clock_root(inst.findITerm("CLK").getNet(), depth + 1)
            elif layout_db.is_repeater(master):
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
                root = self.clock_root(inputs[0].getNet(), depth + 1)
        self.domains[net.getName()] = root
        return root

    def successors(self, nets):
        """Scan inputs, block scan pins and scan_out ports reached from nets through repeaters."""
        found = []
        pending = list(nets)
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and base_name(bterm.getName()) == "scan_out":
                    found.append(("port", bterm.getName(), None))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if layout_db.SCAN_FLOP.match(master.getName()) and pin == "SCD":
                    found.append(("flop", inst.getName(), inst))
                elif master.isBlock() and base_name(pin) == "scan_in":
                    found.append(("block", f"{inst.getName()}/{pin}", inst))
                elif layout_db.is_repeater(master):
                    pending.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
        return found


def trace_chain(netlist, start_net):
    """Follow one chain from a net; return (flops, end, problem)."""
    flops = []
    visited = set()
    found = netlist.successors([start_net])
    while True:
        if len(found) != 1:
            names = [name for _, name, _ in found]
            return flops, None, (f"branches to {names[:3]}" if found else "ends") + f" after {len(flops)} flops"
        kind, name, inst = found[0]
        if kind != "flop":
            return flops, name, None
        if name in visited:
            return flops, None, f"loops back to {name}"
        visited.add(name)
        flops.append(inst)
        found = netlist.successors([iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()])


def check_scan(block, target, spares, checks):
    netlist = Netlist(block)
    scan_inputs = sorted((bterm for bterm in block.getBTerms() if base_name(bterm.getName()) == "scan_in"),
                         key=lambda bterm: int(re.search(r"\[(\d+)\]", bterm.getName()).group(1)))
    partitions = target.get("partitions", [])
    chained = set()
    problems = []
    lengths = []
    # The partitions' chains come first, then the top's own on core_clk, and
    # the shift constraints put the last ones on the other clocks.
    per_partition = 0
    if partitions and block.findInst(partitions[0]) is not None:
        master = block.findInst(partitions[0]).getMaster()
        per_partition = sum(1 for term in master.getMTerms() if base_name(term.getName()) == "scan_in")
    through = per_partition * len(partitions)
    last = target.get("last_chains", [])
    planned_clock = {len(scan_inputs) - len(last) + offset: clock for offset, clock in enumerate(last)}
    for bterm in scan_inputs:
        index = int(re.search(r"\[(\d+)\]", bterm.getName()).group(1))
        flops, end, problem = trace_chain(netlist, bterm.getNet())
        chained.update(inst.getName() for inst in flops)
        if problem:
            problems.append(f"chain {index} {problem}")
            continue
        if index < through:
            partition = partitions[index // per_partition]
            expected = f"{partition}/scan_in[{index % per_partition}]"
            if end != expected or flops:
                problems.append(f"chain {index} reaches {end} after {len(flops)} flops, planned {expected} directly")
                continue
            out_net = block.findInst(partition).findITerm(f"scan_out[{index % per_partition}]").getNet()
            flops, end, problem = trace_chain(netlist, out_net)
            if problem or end != f"scan_out[{index}]" or flops:
                problems.append(f"chain {index} leaves {partition} to {end}, planned scan_out[{index}] directly")
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        lengths.append(len(flops))
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"chain {index} holds {len(flops)} flops (at most {CHAIN_LIMIT})")
        domains = {netlist.clock_root(inst.findITerm("CLK").getNet()) for inst in flops}
        planned = planned_clock.get(index, "core_clk")
        if len(domains) > 1:
            problems.append(f"chain {index} mixes clocks {sorted(map(str, domains))}")
        elif flops and domains != {planned}:
            problems.append(f"chain {index} runs on {domains.pop()}, planned {planned}")
    # Full scan covers every functional flop. A spare flop stays off the
    # chains, and counts apart only while its inputs are tied and its output
    # is open.
    flops = [inst for inst in block.getInsts() if layout_db.FLOP.match(inst.getMaster().getName())]
    spare_flops = [inst for inst in flops if spares.owns(inst)]
    live_spares = [f"{inst.getName()} ({spares.problems[inst.getName()]})" for inst in spare_flops
                   if inst.getName() in spares.problems]
    functional = [inst for inst in flops if not spares.owns(inst)]
    plain = [inst.getName() for inst in functional if not layout_db.SCAN_FLOP.match(inst.getMaster().getName())]
    loose = [inst.getName() for inst in functional
             if layout_db.SCAN_FLOP.match(inst.getMaster().getName()) and inst.getName() not in chained]
    chained_spares = [inst.getName() for inst in spare_flops if inst.getName() in chained]
    if plain:
        problems.append(f"{len(plain)} flops are not scan flops, first {plain[:3]}")
    if loose:
        problems.append(f"{len(loose)} functional scan flops are on no chain, first {loose[:3]}")
    if live_spares:
        problems.append(f"{len(live_spares)} spare flops are not tied off, first {live_spares[:2]}")
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops are on a chain, first {chained_spares[:3]}")
    if not scan_inputs:
        problems.append("the level has no scan_in ports")
    detail = (f"{len(scan_inputs)} chains, {len(chained)} flops, longest {max(lengths) if lengths else 0} "
              f"(at most {CHAIN_LIMIT}), each on one clock; every one of the {len(functional)} functional flops "
              f"is on a chain, and {len(spare_flops)} tied-off spare flops are not")
    checks.result("scan_chains", not problems, "; ".join(problems[:6]) + (f" and {len(problems) - 6} more"
                  if len(problems) > 6 else "") if problems else detail)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    args = parser.parse_args()
    target = LEVELS[args.level]
    checks = layout_db.Checks(f"floorplan check {args.level}")

    layout_db.progress(f"floorplan check {args.level}: reading {args.def_path}")
    try:
        block = layout_db.load(args.def_path, args.lef)
    except Exception as error:
        checks.crash("read", error)
        return checks.finish()

    try:
        spares = Spares(block, flow_settings(args.level)[2].get("spare_prefix"))
    except Exception as error:
        checks.crash("spare_cells", error)
        return checks.finish()

    steps = [
        ("outline", lambda: check_outline(block, target, checks)),
        ("utilization", lambda: check_utilization(block, target, spares, checks)),
        ("macros", lambda: check_macros(block, target, checks)),
        ("partition_row", lambda: check_partitions(block, target, checks)),
        ("pins", lambda: check_pins(block, target, checks)),
        ("routing_layers", lambda: check_routing_settings(args.level, target, checks)),
        ("tm1_reserved", lambda: check_tm1_reservation(block, target, checks)),
        ("padding", lambda: check_padding(block, target, checks)),
        ("spare_cells", lambda: check_spares(spares, checks)),
        ("scan_chains", lambda: check_scan(block, target, spares, checks)),
    ]
    for name, step in steps:
        try:
            step()
        except Exception as error:
            checks.crash(name, error)
    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
