# Pin order of one level

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402

SIDES = ("north", "east", "south", "west")

DELAY = re.compile(r"^set_(input|output)_delay\b.*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]\s*$")
CLOCK = re.compile(r"^create_(generated_)?clock\b.*-name (\S+)\b.*\[get_ports \{([^}]+)\}\]\s*$")


def clock_domains(sdc_path):
    """Clock of each port from the written constraints: the clock of its
    input or output delays, or the clock that it carries."""
    domains = {}
    with open(sdc_path) as stream:
        lines = stream.read().replace("\\\n", " ").splitlines()
    for line in lines:
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise RuntimeError(f"{sdc_path}: port delay not understood: {line[:120]}")
            domains.setdefault(match.group(3), set()).add(match.group(2))
        elif line.startswith(("create_clock", "create_generated_clock")) and "get_ports" in line:
            match = CLOCK.match(line)
            if not match:
                raise RuntimeError(f"{sdc_path}: clock not understood: {line[:120]}")
            domains.setdefault(match.group(3), set()).add(f"clock:{match.group(2)}")
    if not domains:
        raise RuntimeError(f"{sdc_path}: no port delay or clock port")
    return domains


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
    parser.add_argument("--sdc", required=True, help="functional constraints as written from the final database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"pin order {args.level}: reading {args.def_path}", flush=True)
    try:
        block = layout_db.load(args.def_path, args.lef)
        domains = clock_domains(args.sdc)
    except (OSError, RuntimeError) as error:
        print(f"FAIL  pin order {args.level}: could not read the layout or constraints ({error})", flush=True)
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
            domain = ",".join(sorted(domains.get(term.getName(), {"none"})))
            rows.append((SIDES.index(side), along, term.getName(), term.getIoType().lower(), side,
                         box.getTechLayer().getName(), x, y, domain))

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
        out.write("# clock: the clock of the port's functional-mode delays, clock:NAME for a clock port, "
                  "none for an untimed port (resets, test controls)\n")
        out.write("# port direction side layer x_um y_um clock\n")
        for row in rows:
            out.write("{} {} {} {} {:.3f} {:.3f} {}\n".format(*row[2:]))
    counts = ", ".join(f"{sum(1 for row in rows if row[4] == side)} {side}" for side in SIDES)
    print(f"pin order {args.level}: {len(rows)} pins ({counts}), {supplies} supply ports left to the LEF, "
          f"written to {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
