# Clock trunk picture of the top level

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import odb

# Colours of the floorplan, as in the floorplan picture
BAND_FILL = 0xdce9f7
PARTITION_FILL = 0xfff4d6
PARTITION_FRAME = 0x8a6d1f
SRAM_FILL = 0xa9c1ec
SRAM_FRAME = 0x2f4f8f
CHANNEL_COLOR = 0x8c8c8c
UNIT_LABELS = {"u_rx_buffer": "rx", "u_evaluator": "curve RAM"}

# Colours of the clock
TRUNK_COLOR = 0x1f77b4
CROSSING_COLOR = 0xe8590c
PIN_COLOR = 0xc2185b
PORT_COLOR = 0xd62728
BAND_TREE_COLOR = 0x9e9e9e
LEADER_COLOR = 0x606060

# Trunk cells by kind, matched on the name after the clock's prefix, first
# match wins: (pattern, colour, marker size in pixels, legend text)
TRUNK_KINDS = [
    (r"crossing_(driver|receiver)", CROSSING_COLOR, 10, "crossing driver and receiver"),
    (r".+_delay\d+", 0x2e7d32, 6, "tap delay buffer"),
    (r".+_\d+", 0x17375e, 7, "repeater"),
    (r".+", 0x6a1b9a, 9, "root and taps"),
]

# Kit cells that a clock tree passes through
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")

# KLayout marks the origin of every text with a dot in its layer's frame
# colour, so each text layer takes the colour of the ground that its texts
# stand on, and the texts themselves take one colour.
TEXT_COLOR = "#1a1a1a"

# Sizes on the picture, in pixels. The fixed font of size 1 is about 9 pixels
# a character and 12 high.
CHAR_PX = 9
TEXT_PX = 12
LINE_PX = 17
SIDE_PX = 56
PIN_DEPTH_PX = 9
WIRE_PX = 2.0
CROSSING_PX = 3.0
DOT_PX = 3
CLUSTER_PX = 14
INSET_HEIGHT_PX = 200
INSET_GAP_PX = 24


def progress(text):
    print(f"clock tree picture: {text}", flush=True)


def read_block(def_path, lefs):
    for path in (def_path, *lefs):
        if not os.path.isfile(path):
            sys.exit(f"clock tree picture: missing {path}")
    database = odb.dbDatabase.create()
    for path in lefs:
        odb.read_lef(database, path)
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        sys.exit(f"clock tree picture: could not read {def_path}")
    return chip.getBlock()


def box_um(block, rect):
    scale = block.getDbUnitsPerMicron()
    return db.DBox(rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def walk_trunk(block, clock):
    """Return the trunk cells in walk order, the trunk nets, the partition
    clock pins and the nets where the band trees start."""
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        sys.exit(f"clock tree picture: no port {clock}")
    prefix = f"{clock}_"
    cells = []
    trunk_nets = []
    partition_pins = []
    band_roots = []
    pending = [port.getNet()]
    while pending:
        net = pending.pop(0)
        feeds_trunk = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock() and inst.getMaster().findMTerm(clock) is not None:
                partition_pins.append(iterm)
                feeds_trunk = True
            elif inst.getName().startswith(prefix) and inst not in cells:
                cells.append(inst)
                feeds_trunk = True
                following = output_net(inst)
                if following is None:
                    sys.exit(f"clock tree picture: trunk cell {inst.getName()} drives no net")
                pending.append(following)
        (trunk_nets if feeds_trunk else band_roots).append(net)
    return cells, trunk_nets, partition_pins, band_roots


def walk_band_trees(roots):
    """Return the buffers and inverters behind the given nets, through clock gates."""
    repeaters = []
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if REPEATER.match(master) or CLOCK_GATE.match(master):
                if REPEATER.match(master):
                    repeaters.append(inst)
                following = output_net(inst)
                if following is not None:
                    pending.append(following)
    return repeaters


def wire_segments(net):
    """Return the centre lines of a net's routed wires: (layer, start, end) in um."""
    wire = net.getWire()
    if wire is None:
        sys.exit(f"clock tree picture: trunk net {net.getName()} has no routed wire")
    scale = net.getBlock().getDbUnitsPerMicron()
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        start = path.point
        while paths.getNextShape(shape):
            end = shape.point
            if not shape.shape.isVia() and (end.x() != start.x() or end.y() != start.y()):
                segments.append((shape.shape.getTechLayer().getName(),
                                 db.DPoint(start.x() / scale, start.y() / scale),
                                 db.DPoint(end.x() / scale, end.y() / scale)))
            start = end
    return segments


def layer_lengths(segments):
    lengths = {}
    for layer, start, end in segments:
        lengths[layer] = lengths.get(layer, 0.0) + start.distance(end)
    return lengths


def trunk_kind(short_name):
    for index, (pattern, _, _, _) in enumerate(TRUNK_KINDS):
        if re.fullmatch(pattern, short_name):
            return index
    return len(TRUNK_KINDS) - 1


def short_label(short_name, partition_names):
    """Shorten a trunk cell's name for the overview: west_3 to w3, a
    partition's repeater u_order5_2 to 5.2, north_delay1 to north d1."""
    match = re.fullmatch(r"(west|east)_(\d+)", short_name)
    if match:
        return f"{match.group(1)[0]}{match.group(2)}"
    match = re.fullmatch(r"(.+)_(\d+)", short_name)
    if match and match.group(1) in partition_names:
        number = re.search(r"\d+$", match.group(1))
        return f"{number.group(0) if number else match.group(1)}.{match.group(2)}"
    match = re.fullmatch(r"(.+)_delay(\d+)", short_name)
    if match:
        return f"{match.group(1)} d{match.group(2)}"
    match = re.fullmatch(r"crossing_(driver|receiver)", short_name)
    if match:
        return match.group(1)
    return short_name


def sram_label(name):
    parts = name.replace("\\", "").split(".")
    unit = UNIT_LABELS.get(parts[0], parts[0])
    indices = "".join(re.findall(r"\[\d+\]", name.replace("\\", "")))
    return f"{unit} {indices}".strip()


def clusters(points, reach):
    """Group points, with their keys, that lie within reach of another of the group."""
    groups = []
    for key, point in points:
        joined = [group for group in groups if any(point.distance(other) <= reach for _, other in group)]
        merged = [(key, point)]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return groups


class View:
    """A window of the die drawn at a place on the picture, magnified."""

    def __init__(self, window, magnification, origin):
        self.window = window
        self.trans = db.DCplxTrans(magnification, 0, False, origin - window.p1 * magnification)

    def box(self, box):
        return box.transformed(self.trans)

    def point(self, point):
        return self.trans * point

    def frame(self):
        return self.window.transformed(self.trans)


class Picture:
    """Shapes on named layers, drawn in the order in which the layers were made."""

    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.taken = []

    def layer(self, fill, frame, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, pattern, width))
        return index

    def shape(self, layer, shape):
        self.cell.shapes(layer).insert(shape)

    def text(self, layer, string, x, y, halign=db.DText.HAlignLeft, valign=db.DText.VAlignBottom):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        self.cell.shapes(layer).insert(text)

    def text_box(self, string, x, y, halign, valign):
        """Return the box that a text takes, with one pixel around it."""
        width = len(string) * CHAR_PX * self.scale
        height = TEXT_PX * self.scale
        left = {db.DText.HAlignLeft: x, db.DText.HAlignCenter: x - width / 2, db.DText.HAlignRight: x - width}[halign]
        bottom = {db.DText.VAlignBottom: y, db.DText.VAlignCenter: y - height / 2,
                  db.DText.VAlignTop: y - height}[valign]
        return db.DBox(left, bottom, left + width, bottom + height).enlarged(self.scale, self.scale)

    def block(self, box):
        self.taken.append(box)

    def free(self, box, bounds):
        return bounds.contains(box.p1) and bounds.contains(box.p2) and not any(box.overlaps(other)
                                                                                for other in self.taken)

    def label(self, plate, text_layer, leader, string, anchor, bounds):
        """Put a label beside an anchor box, on the nearest free place within
        the bounds, with a leader line where it stands off. Return whether it
        found a place."""
        width = len(string) * CHAR_PX * self.scale
        height = TEXT_PX * self.scale
        centre = anchor.center()
        for distance_px in (2, 8, 16, 26, 38, 52, 70):
            gap = distance_px * self.scale
            places = [
                (anchor.right + gap, centre.y - height / 2), (anchor.left - gap - width, centre.y - height / 2),
                (centre.x - width / 2, anchor.top + gap), (centre.x - width / 2, anchor.bottom - gap - height),
                (anchor.right + gap, anchor.top + gap), (anchor.left - gap - width, anchor.top + gap),
                (anchor.right + gap, anchor.bottom - gap - height),
                (anchor.left - gap - width, anchor.bottom - gap - height),
            ]
            for left, bottom in places:
                box = db.DBox(left, bottom, left + width, bottom + height).enlarged(self.scale, self.scale)
                if not self.free(box, bounds):
                    continue
                if distance_px > 2:
                    end = db.DPoint(min(max(centre.x, box.left), box.right), min(max(centre.y, box.bottom), box.top))
                    self.shape(leader, db.DPath([centre, end], self.scale))
                self.shape(plate, box)
                self.text(text_layer, string, box.center().x, box.center().y,
                          db.DText.HAlignCenter, db.DText.VAlignCenter)
                self.block(box)
                return True
        return False

    def save(self, path, area, width_px, height_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("default-font-size", "1")
        view.set_config("text-color", TEXT_COLOR)
        view.set_config("text-point-mode", "false")
        cellview = view.show_layout(self.layout, False)
        view.max_hier()

        # Drop the layers that KLayout adds on its own, since their hatching
        # shows through every hollow layer.
        view.clear_layers()
        for index, fill, frame, pattern, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.source_cellview = cellview
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width_px, height_px, 0, 1, 1, area, False)


def wire_box(start, end, width):
    half = width / 2
    return db.DBox(min(start.x, end.x) - half, min(start.y, end.y) - half,
                   max(start.x, end.x) + half, max(start.y, end.y) + half)


def clip_segment(start, end, window):
    """Clip a horizontal or vertical segment to a window; None if outside."""
    left, right = max(min(start.x, end.x), window.left), min(max(start.x, end.x), window.right)
    bottom, top = max(min(start.y, end.y), window.bottom), min(max(start.y, end.y), window.top)
    if left > right or bottom > top:
        return None
    return db.DPoint(left, bottom), db.DPoint(right, top)


def marker(view, box, size_px, scale):
    """A cell drawn at its own size, and at least at the given size in pixels."""
    drawn = view.box(box)
    half = size_px * scale / 2
    return db.DBox(drawn.center(), drawn.center()).enlarged(max(half, drawn.width() / 2),
                                                            max(half, drawn.height() / 2))


def pin_marker(view, pin, partition, size_px, scale):
    """A triangle on the partition's edge at its clock pin, pointing into the partition."""
    centre = view.point(pin.center())
    outline = view.box(partition)
    size = size_px * scale
    distances = {
        "south": centre.y - outline.bottom, "north": outline.top - centre.y,
        "west": centre.x - outline.left, "east": outline.right - centre.x,
    }
    side = min(distances, key=distances.get)
    step = {"south": (0, 1), "north": (0, -1), "west": (1, 0), "east": (-1, 0)}[side]
    base = db.DVector(step[1] * size / 2, step[0] * size / 2)
    tip = centre + db.DVector(step[0] * size, step[1] * size)
    return db.DPolygon([centre - base, centre + base, tip])


def net_ends(block, net, prefix):
    """Return the pins of a net as (label, place, driver) in um."""
    ends = []
    for bterm in net.getBTerms():
        ends.append((f"port {bterm.getName()}", box_um(block, bterm.getBBox()).center(), True))
    for iterm in net.getITerms():
        name = iterm.getInst().getName().removeprefix(prefix)
        if iterm.getInst().getMaster().isBlock():
            name = f"{name} pin"
        ends.append((name, box_um(block, iterm.getBBox()).center(), iterm.isOutputSignal()))
    return ends


def border_crossings(segments, window):
    """Return the points where a net's wires leave a window, each with the
    side on which it leaves."""
    crossings = []
    for _, start, end in segments:
        clipped = clip_segment(start, end, window)
        if clipped is None:
            continue
        low, high = db.DPoint(min(start.x, end.x), min(start.y, end.y)), db.DPoint(max(start.x, end.x),
                                                                                    max(start.y, end.y))
        if low.x < window.left:
            crossings.append((clipped[0], "west"))
        if low.y < window.bottom:
            crossings.append((clipped[0], "south"))
        if high.x > window.right:
            crossings.append((clipped[1], "east"))
        if high.y > window.top:
            crossings.append((clipped[1], "north"))
    return crossings


def beyond(point, side, window):
    return {"west": point.x < window.left, "east": point.x > window.right,
            "south": point.y < window.bottom, "north": point.y > window.top}[side]


def main():
    parser = argparse.ArgumentParser(description="Draw the clock trunk of the top level over its floorplan.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top level")
    parser.add_argument("--floorplan-def", help="floorplan DEF, read for the band regions that placement drops")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro and partition LEFs")
    parser.add_argument("--clock", default="core_clk", help="clock port whose trunk is drawn")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not args.commit:
        sys.exit("clock tree picture: no commit to stamp")
    prefix = f"{args.clock}_"

    # read the level and its bands
    progress(f"reading {args.def_path}")
    block = read_block(args.def_path, args.lef)
    bands = []
    if args.floorplan_def:
        progress(f"reading the regions of {args.floorplan_def}")
        region_block = read_block(args.floorplan_def, args.lef)
        for region in region_block.getRegions():
            if region.getName().endswith("_band"):
                bands.extend((region.getName(), box_um(region_block, box)) for box in region.getBoundaries())
    die = box_um(block, block.getDieArea())
    scale = die.width() / (args.width - 2 * SIDE_PX)
    progress(f"die {die.width():.2f} x {die.height():.2f} um at {scale:.3f} um a pixel")

    # walk the trunk from the port, then the band trees behind its taps
    cells, trunk_nets, partition_pins, band_roots = walk_trunk(block, args.clock)
    if not cells or not partition_pins:
        sys.exit(f"clock tree picture: no trunk cells or partition pins behind port {args.clock}")
    band_repeaters = walk_band_trees(band_roots)
    crossing = block.findNet(f"{prefix}crossing")
    if crossing is None or crossing not in trunk_nets:
        sys.exit(f"clock tree picture: no trunk net {prefix}crossing")
    segments = {net.getName(): wire_segments(net) for net in trunk_nets}
    names = {inst.getName(): inst.getName().removeprefix(prefix) for inst in cells}
    kinds = {inst.getName(): trunk_kind(names[inst.getName()]) for inst in cells}
    progress(f"{len(cells)} trunk cells, {len(trunk_nets)} trunk nets, {len(partition_pins)} partition clock pins, "
             f"{len(band_repeaters)} band tree buffers behind {len(band_roots)} taps")

    # sort the floorplan
    partitions = sorted({iterm.getInst().getName(): iterm.getInst() for iterm in partition_pins}.values(),
                        key=lambda inst: inst.getBBox().xMin())
    partition_names = {inst.getName() for inst in partitions}
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in partition_names]
    channels = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]

    # make the layers, lowest first
    picture = Picture(scale)
    band_layer = picture.layer(BAND_FILL, BAND_FILL)
    channel_layer = picture.layer(CHANNEL_COLOR, CHANNEL_COLOR, 5)
    partition_layer = picture.layer(PARTITION_FILL, PARTITION_FRAME, 0, 2)
    sram_layer = picture.layer(SRAM_FILL, SRAM_FRAME)
    die_layer = picture.layer(0, 0x000000, 1, 2)
    band_tree_layer = picture.layer(BAND_TREE_COLOR, BAND_TREE_COLOR)
    trunk_layer = picture.layer(TRUNK_COLOR, TRUNK_COLOR)
    crossing_layer = picture.layer(CROSSING_COLOR, CROSSING_COLOR)
    kind_layers = [picture.layer(color, 0x000000) for _, color, _, _ in TRUNK_KINDS]
    pin_layer = picture.layer(PIN_COLOR, 0x000000)
    port_layer = picture.layer(PORT_COLOR, PORT_COLOR)
    leader_layer = picture.layer(LEADER_COLOR, LEADER_COLOR)
    inset_layer = picture.layer(0, 0x404040, 1, 1)
    plate_layer = picture.layer(0xffffff, 0xb0b0b0)
    scale_layer = picture.layer(0x000000, 0x000000)
    text_layers = {}
    for color in (0xffffff, BAND_FILL, PARTITION_FILL, SRAM_FILL):
        text_layers[color] = picture.layer(0, color, 1)
    text_dark = text_layers[0xffffff]

    def fixed_text(layer, string, x, y, halign, valign):
        picture.text(layer, string, x, y, halign, valign)
        picture.block(picture.text_box(string, x, y, halign, valign))

    def cell_marker(view, inst):
        return marker(view, box_um(block, inst.getBBox()), TRUNK_KINDS[kinds[inst.getName()]][2], scale)

    def draw(view):
        """Draw the floorplan and the trunk through a view, clipped to its window."""
        window = view.window
        floorplan = [(band_layer, box) for _, box in bands] + [(channel_layer, box) for box in channels]
        floorplan += [(partition_layer, box_um(block, inst.getBBox())) for inst in partitions]
        floorplan += [(sram_layer, box_um(block, inst.getBBox())) for inst in srams]
        for layer, box in floorplan:
            if box.overlaps(window):
                picture.shape(layer, view.box(box & window))
        for inst in band_repeaters:
            box = box_um(block, inst.getBBox())
            if window.contains(box.center()):
                picture.shape(band_tree_layer, marker(view, box, DOT_PX, scale))
        for net in trunk_nets:
            layer, width = (crossing_layer, CROSSING_PX) if net == crossing else (trunk_layer, WIRE_PX)
            for _, start, end in segments[net.getName()]:
                clipped = clip_segment(start, end, window)
                if clipped is not None:
                    wire = wire_box(view.point(clipped[0]), view.point(clipped[1]), width * scale)
                    picture.shape(layer, wire)
                    picture.block(wire)
        for inst in cells:
            if window.contains(box_um(block, inst.getBBox()).center()):
                drawn = cell_marker(view, inst)
                picture.shape(kind_layers[kinds[inst.getName()]], drawn)
                picture.block(drawn)
        for iterm in partition_pins:
            pin = box_um(block, iterm.getBBox())
            if window.contains(pin.center()):
                triangle = pin_marker(view, pin, box_um(block, iterm.getInst().getBBox()), 10, scale)
                picture.shape(pin_layer, triangle)
                picture.block(triangle.bbox())

    # draw the die with its partitions, SRAMs and bands named
    main_view = View(die, 1.0, die.p1)
    for inst in partitions:
        box = box_um(block, inst.getBBox())
        fixed_text(text_layers[PARTITION_FILL], inst.getName(), box.center().x, box.bottom + 0.45 * box.height(),
                   db.DText.HAlignCenter, db.DText.VAlignCenter)
    for inst in srams:
        box = box_um(block, inst.getBBox())
        label = sram_label(inst.getName())
        if len(label) * CHAR_PX < box.width() / scale - 4 and TEXT_PX < box.height() / scale:
            fixed_text(text_layers[SRAM_FILL], label, box.center().x, box.center().y,
                       db.DText.HAlignCenter, db.DText.VAlignCenter)
    for name, box in bands:
        fixed_text(text_layers[BAND_FILL], f"{name[0].upper()} band", box.left + 8 * scale, box.top - 4 * scale,
                   db.DText.HAlignLeft, db.DText.VAlignTop)
    draw(main_view)
    picture.shape(die_layer, die)

    # mark the port outside its edge
    port_box = box_um(block, block.findBTerm(args.clock).getBBox())
    port_mark = db.DBox(port_box.center().x - 2 * scale, die.top, port_box.center().x + 2 * scale,
                        die.top + PIN_DEPTH_PX * scale)
    picture.shape(port_layer, port_mark)
    fixed_text(text_dark, args.clock, port_mark.center().x, port_mark.top + 3 * scale,
               db.DText.HAlignCenter, db.DText.VAlignBottom)

    # find the cells that stand too close to be told apart; each group of
    # three or more is drawn again enlarged below the die
    centres = [(inst, box_um(block, inst.getBBox()).center()) for inst in cells]
    groups = [group for group in clusters(centres, CLUSTER_PX * scale) if len(group) >= 3]
    groups.sort(key=lambda group: -max(point.y for _, point in group))
    in_detail = {inst.getName() for group in groups for inst, _ in group}

    # label the other trunk cells and the crossing where a label fits
    bounds = die.enlarged(SIDE_PX * 0.8 * scale, PIN_DEPTH_PX * scale)
    missed = []
    labels = []
    for inst in cells:
        if inst.getName() in in_detail:
            continue
        label = short_label(names[inst.getName()], partition_names)
        if picture.label(plate_layer, text_dark, leader_layer, label, cell_marker(main_view, inst), bounds):
            labels.append(label)
        else:
            missed.append(inst.getName())
    crossing_length = sum(layer_lengths(segments[crossing.getName()]).values())
    longest = max(segments[crossing.getName()], key=lambda segment: segment[1].distance(segment[2]))
    middle = db.DPoint((longest[1].x + longest[2].x) / 2, (longest[1].y + longest[2].y) / 2)
    if not picture.label(plate_layer, text_dark, leader_layer, f"{crossing.getName()}, {crossing_length:,.0f} um",
                         db.DBox(middle, middle).enlarged(2 * scale, 2 * scale), bounds):
        missed.append(crossing.getName())

    # frame each group and name it by a letter
    letters = "ABCDEFGH"
    outlines = []
    for index, group in enumerate(groups):
        outline = db.DBox()
        for inst, _ in group:
            outline += box_um(block, inst.getBBox())
        frame = outline.enlarged(3 * scale, 3 * scale)
        picture.shape(inset_layer, frame)
        picture.block(frame)
        if not picture.label(plate_layer, text_dark, leader_layer, letters[index], frame, bounds):
            missed.append(f"detail {letters[index]}")
        outlines.append(outline)
    if missed:
        progress(f"no room for the labels of {', '.join(missed)}")

    # name the sides
    gap = (PIN_DEPTH_PX + 3) * scale
    picture.text(text_dark, "north", die.left, die.top + gap, db.DText.HAlignLeft, db.DText.VAlignBottom)
    picture.text(text_dark, "south", die.left, die.bottom - gap, db.DText.HAlignLeft, db.DText.VAlignTop)
    picture.text(text_dark, "west", die.left - gap, die.center().y, db.DText.HAlignRight, db.DText.VAlignCenter)
    picture.text(text_dark, "east", die.right + gap, die.center().y, db.DText.HAlignLeft, db.DText.VAlignCenter)

    # sum the wire of the trunk by layer
    trunk_lengths = {}
    for net in trunk_nets:
        if net != crossing:
            for layer, length in layer_lengths(segments[net.getName()]).items():
                trunk_lengths[layer] = trunk_lengths.get(layer, 0.0) + length

    def length_text(lengths):
        total = sum(lengths.values())
        shown = [layer for layer, length in sorted(lengths.items()) if length >= 0.02 * total]
        return f"{total:,.0f} um, " + ", ".join(f"{layer} {lengths[layer]:,.0f}" for layer in shown)

    # read the widths of the crossing's rule
    crossing_rule = crossing.getNonDefaultRule()
    rule_widths = {}
    if crossing_rule is not None:
        for layer in block.getTech().getLayers():
            rule = crossing_rule.getLayerRule(layer)
            if rule is not None and layer.getType() == "ROUTING" and rule.getWidth() > layer.getWidth():
                rule_widths.setdefault(rule.getWidth() / block.getDbUnitsPerMicron(), []).append(layer.getName())

    # list the floorplan and the clock
    sram_masters = {}
    for inst in srams:
        sram_masters[inst.getMaster().getName()] = sram_masters.get(inst.getMaster().getName(), 0) + 1
    floorplan_entries = [(partition_layer, f"partition {partitions[0].getMaster().getName()}")]
    for master, count in sorted(sram_masters.items()):
        size = re.search(r"_(\d+x\d+)_", master)
        floorplan_entries.append((sram_layer, f"{count} x SRAM {size.group(1) if size else master}"))
    if bands:
        floorplan_entries.append((band_layer, "band region"))
    if channels:
        floorplan_entries.append((channel_layer, "channel, no rows (blockage)"))
    floorplan_entries.append((band_tree_layer, f"band tree buffer or inverter ({len(band_repeaters)})"))
    clock_entries = [
        (trunk_layer, f"trunk nets ({len(trunk_nets) - 1}): {length_text(trunk_lengths)}"),
        (crossing_layer, f"{crossing.getName()}: {length_text(layer_lengths(segments[crossing.getName()]))}"),
    ]
    if rule_widths:
        widths = ", ".join(f"{'/'.join(layers)} {width:.2f} um" for width, layers in rule_widths.items())
        clock_entries.append((None, f"  rule {crossing_rule.getName()}: {widths} wide"))
    for kind, (_, _, _, text) in enumerate(TRUNK_KINDS):
        members = [inst for inst in cells if kinds[inst.getName()] == kind]
        if members:
            masters = ", ".join(sorted({inst.getMaster().getName() for inst in members}))
            clock_entries.append((kind_layers[kind], f"{text} ({len(members)}, {masters})"))
    clock_entries.append((pin_layer, f"partition clock pin ({len(partition_pins)})"))
    clock_entries.append((port_layer, f"port {args.clock}"))

    # explain the short labels that the overview uses
    forms = []
    if any(re.fullmatch(r"[we]\d+", label) for label in labels):
        forms.append("wN, eN west and east repeaters")
    if any(re.fullmatch(r"\d+\.\d+", label) for label in labels):
        partition_prefix = os.path.commonprefix(sorted(partition_names)).rstrip("0123456789")
        forms.append(f"K.N repeater N toward {partition_prefix}K")
    if any(re.search(r" d\d+$", label) for label in labels):
        forms.append("dN tap delay buffer")
    notes = [f"labels: {', '.join(forms)}"] if forms else []
    notes.append(f"die {die.width():,.2f} x {die.height():,.2f} um")

    # place the legend below the die in two columns
    legend_top = die.bottom - (PIN_DEPTH_PX + LINE_PX + 8) * scale
    second = die.left + (max(len(label) for _, label in floorplan_entries) * CHAR_PX + 24 + 3 * CHAR_PX) * scale
    columns = [(die.left, floorplan_entries), (second, clock_entries)]
    for left, entries in columns:
        for row, (layer, label) in enumerate(entries):
            y = legend_top - row * LINE_PX * scale - 7 * scale
            sample = db.DPoint(left + 9 * scale, y)
            if layer in (trunk_layer, crossing_layer):
                half = (CROSSING_PX if layer == crossing_layer else WIRE_PX) * scale / 2
                picture.shape(layer, db.DBox(left, y - half, left + 18 * scale, y + half))
            elif layer == pin_layer:
                picture.shape(layer, db.DPolygon([sample + db.DVector(-5 * scale, -5 * scale),
                                                  sample + db.DVector(5 * scale, -5 * scale),
                                                  sample + db.DVector(0, 5 * scale)]))
            elif layer in kind_layers or layer == band_tree_layer:
                size = (TRUNK_KINDS[kind_layers.index(layer)][2] if layer in kind_layers else DOT_PX) * scale
                picture.shape(layer, db.DBox(sample, sample).enlarged(size / 2, size / 2))
            elif layer is not None:
                picture.shape(layer, db.DBox(left, y - 5 * scale, left + 18 * scale, y + 5 * scale))
            picture.text(text_dark, label, left + 24 * scale, y, db.DText.HAlignLeft, db.DText.VAlignCenter)
    notes_top = legend_top - (max(len(entries) for _, entries in columns) + 0.5) * LINE_PX * scale
    for row, note in enumerate(notes):
        picture.text(text_dark, note, die.left, notes_top - row * LINE_PX * scale,
                     db.DText.HAlignLeft, db.DText.VAlignTop)

    # draw a scale bar of a round length up to a quarter of the die
    length = max(step for step in (50, 100, 200, 250, 500, 1000) if step <= die.width() / 4)
    bar_y = notes_top - (len(notes) + 0.5) * LINE_PX * scale
    picture.shape(scale_layer, db.DBox(die.left, bar_y - 4 * scale, die.left + length, bar_y))
    picture.text(text_dark, f"{length} um", die.left + length + 6 * scale, bar_y - 2 * scale,
                 db.DText.HAlignLeft, db.DText.VAlignCenter)

    # draw each group enlarged, side by side below the legend, with its
    # cells named in full and its wires named where they leave the window
    inset_top = bar_y - 2 * LINE_PX * scale
    inset_bottom = inset_top
    captions = []
    if groups:
        inset_width = (die.width() - (len(groups) - 1) * INSET_GAP_PX * scale) / len(groups)
        inset_height = INSET_HEIGHT_PX * scale
        inset_bottom = inset_top - inset_height
        for index, (group, outline) in enumerate(zip(groups, outlines)):
            span = outline.enlarged(max(0.4 * outline.width(), 12), max(0.4 * outline.height(), 12))
            magnification = min(inset_width / span.width(), inset_height / span.height())
            window = db.DBox(outline.center(), outline.center()).enlarged(inset_width / magnification / 2,
                                                                         inset_height / magnification / 2)
            left = die.left + index * (inset_width + INSET_GAP_PX * scale)
            view = View(window, magnification, db.DPoint(left, inset_bottom))
            head = min((inst for inst, _ in group), key=cells.index)
            picture.text(text_dark, f"{letters[index]}, x{magnification:.0f}", left,
                         inset_top + 4 * scale, db.DText.HAlignLeft, db.DText.VAlignBottom)
            captions.append(f"{letters[index]}: around {head.getName()}")
            draw(view)
            picture.shape(inset_layer, view.frame())
            for inst in cells:
                if window.contains(box_um(block, inst.getBBox()).center()):
                    if not picture.label(plate_layer, text_dark, leader_layer, names[inst.getName()],
                                         cell_marker(view, inst), view.frame()):
                        progress(f"no room in detail {letters[index]} for the label of {inst.getName()}")
            for net in trunk_nets:
                ends = net_ends(block, net, prefix)
                named = set()
                for point, side in border_crossings(segments[net.getName()], window):
                    outside = [end for end in ends if beyond(end[1], side, window)]
                    if not outside:
                        continue
                    label, _, driver = min(outside, key=lambda end: end[1].distance(point))
                    if label in named:
                        continue
                    named.add(label)
                    anchor = db.DBox(view.point(point), view.point(point)).enlarged(2 * scale, 2 * scale)
                    text = f"{'from' if driver else 'to'} {label}"
                    if not picture.label(plate_layer, text_dark, leader_layer, text, anchor, view.frame()):
                        progress(f"no room in detail {letters[index]} for {text}")

    # name the cell that each detail is centred on, three details a line,
    # below the details, since their titles above them have room for the
    # letter and the magnification only
    for row in range(0, len(captions), 3):
        inset_bottom -= LINE_PX * scale
        picture.text(text_dark, ";  ".join(captions[row:row + 3]), die.left, inset_bottom,
                     db.DText.HAlignLeft, db.DText.VAlignTop)
    if captions:
        inset_bottom -= LINE_PX * scale

    # frame the picture, give it a title and stamp the commit in its lower
    # right corner
    left = die.left - SIDE_PX * scale
    right = left + args.width * scale
    bottom = inset_bottom - 2 * LINE_PX * scale
    top = die.top + (PIN_DEPTH_PX + 3 * LINE_PX + 8) * scale
    picture.text(text_dark, f"{block.getName()}: {args.clock} trunk as routed", die.left, top - 8 * scale,
                 db.DText.HAlignLeft, db.DText.VAlignTop)
    picture.text(text_dark, f"{block.getName()} {args.clock} tree, commit {args.commit}", right - 8 * scale,
                 bottom + 8 * scale, db.DText.HAlignRight, db.DText.VAlignBottom)
    area = db.DBox(left, bottom, right, top)
    height_px = round(area.height() / scale)
    picture.save(args.output, area, args.width, height_px)
    progress(f"wrote {args.output}, {args.width} x {height_px} pixels")


main()
