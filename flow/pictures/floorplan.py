# Floorplan picture of a level

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import odb

# Pin groups of each level, by port name, in the order of the legend
PIN_GROUPS = {
    "berm_txa": [
        ("core_clk, core_rst_n", ["core_clk", "core_rst_n"]),
        ("AXI4-Lite, irq", ["axi_clk", "axi_rst_n", "s_axil_*", "irq"]),
        ("scan", ["scan_*", "test_mode"]),
        ("reference stream s_ref_", ["s_ref_*"]),
        ("received stream s_rx_", ["s_rx_*"]),
        ("front-end bus in fe_in_", ["fe_clk", "fe_rst_n", "fe_in_*"]),
        ("front-end bus out fe_out_", ["fe_clk_out", "fe_out_*"]),
    ],
    "txa_order": [
        ("core_clk, core_rst_n", ["core_clk", "core_rst_n"]),
        ("basis write bw_", ["bw_*"]),
        ("pass control seq_", ["seq_*"]),
        ("partial prediction pp_", ["pp_*"]),
        ("error err_", ["err_*"]),
        ("snapshot co_", ["co_*"]),
        ("configuration cfg_", ["cfg_*"]),
        ("scan", ["scan_*", "test_mode"]),
    ],
}
PIN_COLORS = [0xd62728, 0x1f77b4, 0x7f7f7f, 0x2ca02c, 0x9467bd, 0xff7f0e, 0x8c564b, 0x17becf]

# Labels and colours of the drawn objects
UNIT_LABELS = {"u_rx_buffer": "rx", "u_basis": "basis", "u_evaluator": "curve RAM"}
REGION_LABELS = {"north_band": "N band", "south_band": "S band"}
BAND_FILL = 0xdce9f7
PARTITION_FILL = 0xfff4d6
SRAM_STYLES = [(0xa9c1ec, 0x2f4f8f), (0xaed8a8, 0x2f6b2a)]

# KLayout marks the origin of every text with a dot in its layer's frame
# colour, so each text layer takes the colour of the ground that its texts
# stand on, and the texts themselves take one colour.
TEXT_COLOR = "#1a1a1a"

# Sizes on the picture, in pixels. The fixed font of size 1 is about 9 pixels
# a character and 12 high.
CHAR_PX = 9
LINE_PX = 17
SIDE_PX = 56
PIN_DEPTH_PX = 9
LEGEND_WIDTH_PX = 350


def progress(text):
    print(f"floorplan picture: {text}", flush=True)


def read_block(def_path, lefs):
    for path in (def_path, *lefs):
        if not os.path.isfile(path):
            sys.exit(f"floorplan picture: missing {path}")
    database = odb.dbDatabase.create()
    for path in lefs:
        odb.read_lef(database, path)
    chip = odb.read_def(database.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        sys.exit(f"floorplan picture: could not read {def_path}")
    return chip.getBlock()


def box_um(block, rect):
    scale = block.getDbUnitsPerMicron()
    return db.DBox(rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def placement(inst):
    """Return the transformation of an instance's master into the level, in um."""
    transform = inst.getTransform()
    x, y = transform.getOffset()
    scale = inst.getBlock().getDbUnitsPerMicron()
    rotation, mirror = {
        "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
        "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
    }[transform.getOrient()]
    return db.DTrans(rotation, mirror, x / scale, y / scale)


def sram_label(name):
    parts = name.replace("\\", "").split(".")
    unit = UNIT_LABELS.get(parts[0], parts[0])
    indices = "".join(re.findall(r"\[\d+\]", name.replace("\\", "")))
    return f"{unit} {indices}".strip()


def dbu_region(boxes):
    return db.Region([db.Box(box * 1000) for box in boxes])


def pin_group(level, name):
    for index, (_, patterns) in enumerate(PIN_GROUPS[level]):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return index
    return None


def pin_side(die, box):
    centre = box.center()
    distances = {
        "west": centre.x - die.left, "east": die.right - centre.x,
        "south": centre.y - die.bottom, "north": die.top - centre.y,
    }
    return min(distances, key=distances.get)


class Picture:
    """Shapes on named layers, drawn in the order in which the layers were made."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, pattern, width))
        return index

    def fill(self, layer):
        return next(fill for index, fill, _, _, _ in self.styles if index == layer)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def text(self, layer, string, x, y, halign=db.DText.HAlignLeft, valign=db.DText.VAlignBottom):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        self.cell.shapes(layer).insert(text)

    def save(self, path, area, width_px, height_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("default-font-size", "1")
        view.set_config("text-color", TEXT_COLOR)
        view.set_config("text-point-mode", "false")
        cellview = view.show_layout(self.layout, False)
        view.max_hier()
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


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a level from its DEF.")
    parser.add_argument("--level", required=True, choices=sorted(PIN_GROUPS))
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--floorplan-def", help="floorplan DEF, read for the regions that placement drops")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=DEF of a hardened block, whose SRAMs are drawn inside it")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not args.commit:
        sys.exit("floorplan picture: no commit to stamp")

    # read the level and its blocks
    progress(f"reading {args.def_path}")
    block = read_block(args.def_path, args.lef)
    regions = {}
    region_block = block
    if args.floorplan_def:
        progress(f"reading the regions of {args.floorplan_def}")
        region_block = read_block(args.floorplan_def, args.lef)
    for region in region_block.getRegions():
        regions[region.getName()] = [box_um(region_block, box) for box in region.getBoundaries()]
    block_srams = {}
    for item in args.block:
        master, path = item.split("=", 1)
        progress(f"reading the SRAMs of {master} from {path}")
        # read it without the block's own abstract
        inner = read_block(path, [lef for lef in args.lef if os.path.basename(lef) != f"{master}.lef"])
        block_srams[master] = [(inst.getName(), inst.getMaster().getName(), box_um(inner, inst.getBBox()))
                               for inst in inner.getInsts() if inst.getMaster().isBlock()]

    die = box_um(block, block.getDieArea())
    landscape = die.width() >= die.height()
    if landscape:
        scale = die.width() / (args.width - 2 * SIDE_PX)
    else:
        scale = die.width() / (args.width - 2 * SIDE_PX - LEGEND_WIDTH_PX)
    progress(f"die {die.width():.2f} x {die.height():.2f} um at {scale:.3f} um a pixel")

    # sort the instances
    partitions = []
    srams = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in block_srams:
            partitions.append(inst)
        elif master.isBlock():
            srams.append((sram_label(inst.getName()), master.getName(), box_um(block, inst.getBBox())))
        elif inst.isPlaced() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            cells.append(box_um(block, inst.getBBox()))
    for inst in partitions:
        trans = placement(inst)
        for name, master, box in block_srams[inst.getMaster().getName()]:
            srams.append((sram_label(name), master, box.transformed(trans)))
    progress(f"{len(partitions)} partitions, {len(srams)} SRAMs, {len(cells)} placed cells")

    # make the layers, lowest first
    picture = Picture()
    row_layer = picture.layer(0xe8e8e8, 0xe8e8e8)
    band_layer = picture.layer(BAND_FILL, BAND_FILL)
    fence_layer = picture.layer(0xcfe8c2, 0xcfe8c2)
    cell_layer = picture.layer(0xa0a0a0, 0xa0a0a0)
    band_frames = picture.layer(0, 0x3a6ea5, 1, 2)
    fence_frames = picture.layer(0, 0x2e7d32, 1, 2)
    blockage_layer = picture.layer(0xc0504d, 0xc0504d, 5)
    partition_layer = picture.layer(PARTITION_FILL, 0x8a6d1f, 0, 2)
    sram_layers = {}
    for master in sorted({master for _, master, _ in srams}):
        sram_layers[master] = picture.layer(*SRAM_STYLES[len(sram_layers) % len(SRAM_STYLES)])
    die_layer = picture.layer(0, 0x000000, 1, 2)
    pin_layers = {}
    for group in reversed(range(len(PIN_GROUPS[args.level]))):
        pin_layers[group] = picture.layer(PIN_COLORS[group], PIN_COLORS[group])
    scale_layer = picture.layer(0x000000, 0x000000)
    text_layers = {}
    for color in (0xffffff, BAND_FILL, PARTITION_FILL, *[fill for fill, _ in SRAM_STYLES]):
        text_layers[color] = picture.layer(0, color, 1)
    text_dark = text_layers[0xffffff]

    # draw the rows, regions and cells
    row_boxes = [box_um(block, row.getBBox()) for row in block.getRows()]
    for box in row_boxes:
        picture.box(row_layer, box)
    fences = {name: boxes for name, boxes in regions.items() if name.startswith("passthrough")}
    bands = {name: boxes for name, boxes in regions.items() if name not in fences}
    for boxes, fill, frame in ((bands, band_layer, band_frames), (fences, fence_layer, fence_frames)):
        for box in [box for group in boxes.values() for box in group]:
            picture.box(fill, box)
            picture.box(frame, box)
    for box in cells:
        picture.box(cell_layer, box)
    for name, boxes in bands.items():
        picture.text(text_layers[BAND_FILL], f"{REGION_LABELS.get(name, name)} ({name})",
                     boxes[0].left + 10 * scale, boxes[0].top - 5 * scale, db.DText.HAlignLeft, db.DText.VAlignTop)

    # draw the placement blockages
    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    for box in blockages:
        picture.box(blockage_layer, box)

    # draw the partitions and SRAMs
    for inst in partitions:
        box = box_um(block, inst.getBBox())
        picture.box(partition_layer, box)
        picture.text(text_layers[PARTITION_FILL], inst.getName(), box.center().x, box.bottom + 0.3 * box.height(),
                     db.DText.HAlignCenter, db.DText.VAlignCenter)
    sram_text = {master: text_layers[picture.fill(layer)] for master, layer in sram_layers.items()}
    for label, master, box in srams:
        picture.box(sram_layers[master], box)
        for text in (label, label.split(" ")[-1]):
            if len(text) * CHAR_PX < box.width() / scale - 4:
                picture.text(sram_text[master], text, box.center().x, box.center().y,
                             db.DText.HAlignCenter, db.DText.VAlignCenter)
                break
    picture.box(die_layer, die)

    # mark the pins outside the edge, coloured by group
    sides = {}
    counts = [0] * len(PIN_GROUPS[args.level])
    depth = PIN_DEPTH_PX * scale
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = pin_group(args.level, bterm.getName())
        if group is None:
            sys.exit(f"floorplan picture: port {bterm.getName()} is in no pin group of {args.level}")
        boxes = [box_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sys.exit(f"floorplan picture: port {bterm.getName()} has no pin shape")
        box = boxes[0]
        side = pin_side(die, box)
        sides.setdefault(group, set()).add(side)
        counts[group] += 1
        half = max(0.5 * max(box.width(), box.height()), 0.75 * scale)
        centre = box.center()
        mark = {
            "north": db.DBox(centre.x - half, die.top, centre.x + half, die.top + depth),
            "south": db.DBox(centre.x - half, die.bottom - depth, centre.x + half, die.bottom),
            "west": db.DBox(die.left - depth, centre.y - half, die.left, centre.y + half),
            "east": db.DBox(die.right, centre.y - half, die.right + depth, centre.y + half),
        }[side]
        picture.box(pin_layers[group], mark)

    # name the sides
    gap = (PIN_DEPTH_PX + 3) * scale
    middle = die.center().y
    picture.text(text_dark, "north", die.left, die.top + gap, db.DText.HAlignLeft, db.DText.VAlignBottom)
    picture.text(text_dark, "south", die.left, die.bottom - gap, db.DText.HAlignLeft, db.DText.VAlignTop)
    picture.text(text_dark, "west", die.left - gap, middle, db.DText.HAlignRight, db.DText.VAlignCenter)
    picture.text(text_dark, "east", die.right + gap, middle, db.DText.HAlignLeft, db.DText.VAlignCenter)

    # list what the floorplan holds, then the pin groups
    layout_entries = []
    if partitions:
        layout_entries.append((partition_layer, f"partition {partitions[0].getMaster().getName()}"))
    for master, layer in sram_layers.items():
        count = sum(1 for _, name, _ in srams if name == master)
        size = re.search(r"_(\d+x\d+)_", master)
        layout_entries.append((layer, f"{count} x SRAM {size.group(1) if size else master}"))
    if bands:
        layout_entries.append((band_layer, "band region"))
    if fences:
        layout_entries.append((fence_layer, "pass-through fence"))
    if blockages:
        layout_entries.append((blockage_layer, "channel keep-out (blockage)"))
    layout_entries.append((cell_layer, "placed cell"))
    open_rows = dbu_region(row_boxes) - dbu_region([box for group in regions.values() for box in group])
    open_rows -= dbu_region(blockages)
    if open_rows.area() * 1e-6 > 0.01 * die.area():
        layout_entries.append((row_layer, "cell row, white: keep-out"))
    pin_entries = []
    for group, (label, _) in enumerate(PIN_GROUPS[args.level]):
        if counts[group]:
            pin_entries.append((pin_layers[group], f"{label} ({'/'.join(sorted(sides[group]))}, {counts[group]})"))
    notes = ["SRAM label: unit [bank][half]", f"die {die.width():,.2f} x {die.height():,.2f} um"]

    # place the legend below a landscape die in two columns, beside a portrait one in one
    if landscape:
        legend_left = die.left
        legend_top = die.bottom - (PIN_DEPTH_PX + LINE_PX + 8) * scale
        columns = [layout_entries, pin_entries]
        column_px = (args.width - 2 * SIDE_PX) / 2
    else:
        legend_left = die.right + SIDE_PX * scale
        legend_top = die.top
        columns = [layout_entries + [(None, "")] + pin_entries]
        column_px = 0
    for column, entries in enumerate(columns):
        for row, (layer, label) in enumerate(entries):
            x = legend_left + column * column_px * scale
            y = legend_top - row * LINE_PX * scale
            if layer is not None:
                picture.box(layer, db.DBox(x, y - 12 * scale, x + 18 * scale, y - 2 * scale))
            picture.text(text_dark, label, x + 24 * scale, y - 7 * scale,
                         db.DText.HAlignLeft, db.DText.VAlignCenter)
    notes_top = legend_top - (max(len(entries) for entries in columns) + 0.5) * LINE_PX * scale
    for row, note in enumerate(notes):
        picture.text(text_dark, note, legend_left, notes_top - row * LINE_PX * scale,
                     db.DText.HAlignLeft, db.DText.VAlignTop)

    # draw a scale bar of a round length up to a quarter of the die
    length = max(step for step in (50, 100, 200, 250, 500, 1000) if step <= die.width() / 4)
    bar_y = notes_top - (len(notes) + 0.5) * LINE_PX * scale
    picture.box(scale_layer, db.DBox(legend_left, bar_y - 4 * scale, legend_left + length, bar_y))
    picture.text(text_dark, f"{length} um", legend_left + length + 6 * scale, bar_y - 2 * scale,
                 db.DText.HAlignLeft, db.DText.VAlignCenter)

    # frame the picture and stamp the commit in its lower right corner
    left = die.left - SIDE_PX * scale
    right = left + args.width * scale
    bottom = min(bar_y - 2 * LINE_PX * scale, die.bottom - (PIN_DEPTH_PX + 3 * LINE_PX) * scale)
    top = die.top + 2 * LINE_PX * scale
    picture.text(text_dark, f"{args.level} floorplan, commit {args.commit}", right - 8 * scale,
                 bottom + 8 * scale, db.DText.HAlignRight, db.DText.VAlignBottom)
    area = db.DBox(left, bottom, right, top)
    height_px = round(area.height() / scale)
    picture.save(args.output, area, args.width, height_px)
    progress(f"wrote {args.output}, {args.width} x {height_px} pixels")


main()
