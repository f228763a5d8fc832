# DC electromigration of the power grid

import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402
import odb  # noqa: E402

# The technology LEF gives DCCURRENTDENSITY in mA per um of width for
# routing layers. For cut layers the kit's values are per cut, as the
# SG13G2 Process Specification gives them (section 2.15, Maximum Current
# Densities), and are applied so.
WHOLE_RUNS = ("PASS", "OPEN", "FAIL")
GRID = 20000

# The solver places via nodes on its own grid, up to a few microns off the
# array. A via segment belongs to the nearest array of its two layers whose
# outline lies within this distance (in x plus y) of both of its nodes.
VIA_REACH_UM = 5.0
LISTED_ON_SCREEN = 10


def current_limits(tech_lef):
    """DCCURRENTDENSITY AVERAGE of each layer, with the layer's type."""
    limits = {}
    layer = kind = None
    with open(tech_lef) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if line.startswith("LAYER "):
                layer, kind = line.split()[1], None
            elif layer and re.match(r"TYPE\s", line):
                kind = line.split()[1]
            elif layer and line.startswith("END ") and line.split()[1] == layer:
                layer = None
            elif line.startswith("DCCURRENTDENSITY"):
                match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", line)
                if match is None or layer is None:
                    raise RuntimeError(f"{tech_lef} line {number}: unread current limit: {line}")
                limits[layer] = (kind, float(match.group(1)))
    if not limits:
        raise RuntimeError(f"{tech_lef} gives no DCCURRENTDENSITY")
    return limits


def whole_run(folder, def_path):
    """The sign-off run's current files, once the run is shown whole and on this DEF."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise RuntimeError(f"no sign-off run: {report_path} is missing")
    with open(report_path) as stream:
        report = json.load(stream)
    if report.get("verdict") not in WHOLE_RUNS or report.get("not_run"):
        raise RuntimeError(f"the sign-off run in {folder} is not whole (verdict {report.get('verdict')}, "
                           f"{len(report.get('not_run') or [])} checks not run)")
    if "ir" not in report.get("checks", {}):
        raise RuntimeError(f"the sign-off run in {folder} has no ir check")
    recorded = {os.path.normpath(path): digest for path, digest in report.get("inputs", {}).items()}
    digest = recorded.get(os.path.normpath(def_path))
    if digest is None:
        raise RuntimeError(f"the sign-off run records no hash of {def_path}")
    with open(def_path, "rb") as stream:
        if hashlib.sha256(stream.read()).hexdigest() != digest:
            raise RuntimeError(f"{def_path} changed after the sign-off run")
    files = sorted(glob.glob(os.path.join(folder, "ir", "*.current.csv")))
    if not files:
        raise RuntimeError(f"the sign-off run wrote no ir/*.current.csv in {folder}")
    return files


class Conductors:
    """Wires and via arrays of one supply net, found by location."""

    def __init__(self, block, net):
        self.block = block
        self.wires = {}
        self.vias = {}
        self.units = block.getDbUnitsPerMicron()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    self.add_via(via, box)
                else:
                    self.add_wire(sbox.getTechLayer().getName(), box)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    self.add_wire(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        # supply pins of cells and macros, which the solver takes in
        for iterm in net.getITerms():
            transform = iterm.getInst().getTransform()
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() is None:
                        continue
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = [corner.x() for corner in corners]
                    ys = [corner.y() for corner in corners]
                    self.add_wire(box.getTechLayer().getName(), (min(xs), min(ys), max(xs), max(ys)))

    def cells(self, box):
        for column in range(box[0] // GRID, box[2] // GRID + 1):
            for row in range(box[1] // GRID, box[3] // GRID + 1):
                yield column, row

    def add_wire(self, layer, box):
        index = self.wires.setdefault(layer, {})
        for cell in self.cells(box):
            index.setdefault(cell, []).append(box)

    def add_via(self, via, box):
        bottom = via.getBottomLayer().getName()
        top = via.getTopLayer().getName()
        cuts = [item for item in via.getBoxes() if item.getTechLayer() is not None
                and item.getTechLayer().getType() == "CUT"]
        if not cuts:
            raise RuntimeError(f"via {via.getName()} has no cuts")
        entry = {"box": box, "cuts": len(cuts), "cut_layer": cuts[0].getTechLayer().getName(), "amps": 0.0}

        # The array's plates are wires too, between the solver's via nodes.
        boxes = [(item.xMin(), item.yMin(), item.xMax(), item.yMax(), item.getTechLayer()) for item in via.getBoxes()]
        origin_x = box[0] - min(item[0] for item in boxes)
        origin_y = box[1] - min(item[1] for item in boxes)
        for x0, y0, x1, y1, layer in boxes:
            if layer is not None and layer.getType() == "ROUTING":
                self.add_wire(layer.getName(), (x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y))
        index = self.vias.setdefault((bottom, top), {})
        for cell in self.cells(box):
            index.setdefault(cell, []).append(entry)

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def wire_width(self, layer, start, end):
        """Width of the widest wire that holds the segment's midpoint, or else one of its ends."""
        middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
        for point in (middle, start, end):
            width = self.width_at(layer, point, start, end)
            if width is not None:
                return width
        return None

    def width_at(self, layer, point, start, end):
        cell = (point[0] // GRID, point[1] // GRID)
        widths = []
        for box in self.wires.get(layer, {}).get(cell, []):
            if box[0] - 1 <= point[0] <= box[2] + 1 and box[1] - 1 <= point[1] <= box[3] + 1:
                if start[1] == end[1] and start[0] != end[0]:
                    widths.append(box[3] - box[1])
                elif start[0] == end[0] and start[1] != end[1]:
                    widths.append(box[2] - box[0])
                else:
                    widths.append(min(box[2] - box[0], box[3] - box[1]))
        return max(widths) / self.units if widths else None

    def via_at(self, layers, points):
        """The nearest array of these layers, measured to the farther of the two nodes."""
        index = self.vias.get(layers, {})
        candidates = []
        for point in points:
            for column in range(point[0] // GRID - 1, point[0] // GRID + 2):
                for row in range(point[1] // GRID - 1, point[1] // GRID + 2):
                    candidates += index.get((column, row), [])
        nearest = None
        for entry in candidates:
            box = entry["box"]
            reach = max(max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])
                        for point in points)
            if nearest is None or reach < nearest[0]:
                nearest = (reach, entry)
        if nearest is None or nearest[0] > self.dbu(VIA_REACH_UM):
            return None
        return nearest[1]


def check_net(block, path, limits, exceptions, worst):
    net_name = os.path.basename(path)[:-len(".current.csv")]
    net = block.findNet(net_name)
    if net is None or not net.isSpecial():
        raise RuntimeError(f"{path} names net {net_name}, which the DEF has no supply net of")
    conductors = Conductors(block, net)
    unmatched = []
    segments = 0
    vias = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if [name.strip() for name in header] != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                                 "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            raise RuntimeError(f"{path}: unread header {header}")
        for row in rows:
            if len(row) != 7:
                raise RuntimeError(f"{path}: unread row {row}")
            segments += 1
            layer0, layer1 = row[0].strip(), row[3].strip()
            start = (conductors.dbu(row[1]), conductors.dbu(row[2]))
            end = (conductors.dbu(row[4]), conductors.dbu(row[5]))
            milliamps = abs(float(row[6])) * 1000.0
            place = f"{layer0} ({row[1]}, {row[2]}) to {layer1} ({row[4]}, {row[5]})"
            if layer0 == layer1:
                width = conductors.wire_width(layer0, start, end)
                if width is None or layer0 not in limits:
                    unmatched.append(place)
                    continue
                density = milliamps / width
                limit = limits[layer0][1]
                ratio = density / limit
                if ratio > worst.get(layer0, (0,))[0]:
                    worst[layer0] = (ratio, f"{density:.4f} mA/um in {width:.2f} um at {place}")
                if ratio > 1.0:
                    exceptions.append(f"{net_name} {layer0}: {density:.4f} mA/um over {limit} mA/um, "
                                      f"{milliamps:.4f} mA in {width:.2f} um at {place}")
            else:
                entry = conductors.via_at((layer0, layer1), (end, start)) or \
                    conductors.via_at((layer1, layer0), (end, start))
                if entry is None:
                    unmatched.append(place)
                    continue
                entry["amps"] += milliamps
                vias[id(entry)] = entry

    # Arrays share their current evenly among their cuts
    for entry in vias.values():
        layer = entry["cut_layer"]
        if layer not in limits:
            unmatched.append(f"via on {layer}, which has no limit")
            continue
        per_cut = entry["amps"] / entry["cuts"]
        limit = limits[layer][1]
        ratio = per_cut / limit
        box = entry["box"]
        place = "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*(value / conductors.units for value in box))
        if ratio > worst.get(layer, (0,))[0]:
            worst[layer] = (ratio, f"{per_cut:.4f} mA a cut in {entry['cuts']} cuts at {place}")
        if ratio > 1.0:
            exceptions.append(f"{net_name} {layer}: {per_cut:.4f} mA a cut over {limit} mA, "
                              f"{entry['cuts']} cuts at {place}")
    return net_name, segments, len(vias), unmatched


def main():
    parser = argparse.ArgumentParser(description="DC electromigration of the grid from the sign-off currents.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder, build/signoff/LEVEL")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that the sign-off run read")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    checks = layout_db.Checks(f"electromigration {args.level}")

    layout_db.progress(f"electromigration {args.level}: sign-off run in {args.signoff}")
    try:
        files = whole_run(args.signoff, args.def_path)
        limits = current_limits(layout_db.TECH_LEF)
        block = layout_db.load(args.def_path, args.lef)
    except Exception as error:
        checks.crash("currents", error)
        return checks.finish()
    layout_db.progress("limits of the technology LEF: " +
                       ", ".join(f"{layer} {value} mA{'/um' if kind == 'ROUTING' else ' a cut'}"
                                 for layer, (kind, value) in limits.items()))

    exceptions = []
    worst = {}
    lines = []
    for path in files:
        layout_db.progress(f"electromigration {args.level}: reading {path}")
        try:
            net, segments, arrays, unmatched = check_net(block, path, limits, exceptions, worst)
        except Exception as error:
            checks.crash(os.path.basename(path), error)
            continue
        lines.append(f"{net}: {segments} segments, {arrays} via arrays")
        checks.result(f"{net}_matched", not unmatched,
                      f"{len(unmatched)} of {segments} segments on no wire or via of the DEF"
                      + (f", first {unmatched[:3]}" if unmatched else ""))

    for line in exceptions[:LISTED_ON_SCREEN]:
        print(f"  {line}", flush=True)
    highest = max(worst.items(), key=lambda item: item[1][0]) if worst else None
    checks.result("current_density", not exceptions,
                  f"{len(exceptions)} wires or via arrays over the LEF's limits; highest share " +
                  (f"{highest[1][0] * 100:.1f}% on {highest[0]}" if highest else "none"))

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write(f"DC electromigration of {args.level}\n\n")
        out.write(f"Currents: {', '.join(files)}\nLayout: {args.def_path}\n\n")
        for line in lines:
            out.write(f"{line}\n")
        out.write("\nHighest share of the limit on each layer\n")
        for layer, (ratio, where) in sorted(worst.items()):
            out.write(f"  {layer}: {ratio * 100:.1f}%, {where}\n")
        out.write(f"\nExceptions: {len(exceptions)}\n")
        for line in exceptions:
            out.write(f"  {line}\n")
    layout_db.progress(f"report written to {args.report}")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
