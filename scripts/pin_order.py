# Pin order of one level

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SIDES = ("north", "east", "south", "west")


def side_of(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the signal ports of a level with side, layer and position")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"pin order {args.level}: reading {args.def_path}", flush=True)
    try:
        block = layout_db.load(args.def_path, args.lef)
    except (OSError, RuntimeError) as error:
        print(f"FAIL  pin order {args.level}: could not read the layout ({error})", flush=True)
        return 1
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()

    # Collect the placed pin shapes of every signal port
    rows = []
    faults = []
    supplies = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            supplies += 1
            continue
        boxes = [box for pin in term.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{term.getName()}: no placed pin")
            continue
        for box in boxes:
            side = side_of(box, die)
            if side is None:
                faults.append(f"{term.getName()}: pin at {box.xMin() / units:.3f} {box.yMin() / units:.3f} um "
                              "is not on an edge of the die")
                continue
            x = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / units
            y = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / units
            along = x if side in ("north", "south") else y
            rows.append((SIDES.index(side), along, term.getName(), term.getIoType().lower(), side,
                         box.getTechLayer().getName(), x, y))

    for fault in faults:
        print(f"FAIL  pin order {args.level}: {fault}", flush=True)
    if faults or not rows:
        print(f"pin order {args.level}: {len(faults)} ports without a pin on the edge, nothing written", flush=True)
        return 1

    # Write one line a pin, by side and then along the edge
    rows.sort()
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write(f"# {args.level}: signal pins by edge, centres in um from the die's lower left corner "
                  f"(die {die.dx() / units:.2f} x {die.dy() / units:.2f} um); supplies are in the LEF abstract\n")
        out.write("# port direction side layer x_um y_um\n")
        for row in rows:
            out.write("{} {} {} {} {:.3f} {:.3f}\n".format(*row[2:]))
    counts = ", ".join(f"{sum(1 for row in rows if row[4] == side)} {side}" for side in SIDES)
    print(f"pin order {args.level}: {len(rows)} pins ({counts}), {supplies} supply ports left to the LEF, "
          f"written to {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
