# TopMetal2 spacing on a bad input

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tm2_spacing  # noqa: E402

CHECK = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_spacing.py")]

# The planted line: 8 um wide, 100 um long, 3 um beside the first strap
LINE_WIDTH_UM = 8.0
LINE_LENGTH_UM = 100.0
LINE_SPACE_UM = 3.0


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    if case.get("edit") != "wide_line":
        raise ValueError(f"{path}: the only edit is wide_line")
    return case


def plant_in_def(text, units):
    """Add a wide TopMetal2 stripe under the first horizontal TopMetal2 stripe."""
    stripe = re.compile(r"(?:ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (?:\3|\*) \)")
    found = stripe.search(text, text.index("\nSPECIALNETS "))
    if found is None:
        raise RuntimeError("no horizontal TopMetal2 stripe in the DEF")
    width, x, y = (int(found.group(index)) for index in (1, 2, 3))
    centre = y - width // 2 - int(LINE_SPACE_UM * units) - int(LINE_WIDTH_UM * units) // 2
    end = x + int(LINE_LENGTH_UM * units)
    planted = f"NEW TopMetal2 {int(LINE_WIDTH_UM * units)} + SHAPE STRIPE ( {x} {centre} ) ( {end} * )\n      "
    low = centre - int(LINE_WIDTH_UM * units) // 2
    return text[:found.start()] + planted + text[found.start():], (x / units, low / units)


def plant_in_gds(layout):
    """Add a wide TopMetal2 box beside the first TopMetal2 polygon."""
    metal, _ = tm2_spacing.tm2_region(layout)
    first = next(metal.each()).bbox()
    low = first.top + int(round(LINE_SPACE_UM / layout.dbu))
    box = db.Box(first.left, low, first.left + int(round(LINE_LENGTH_UM / layout.dbu)),
                 low + int(round(LINE_WIDTH_UM / layout.dbu)))
    layer = layout.layer(tm2_spacing.TM2_LAYER, tm2_spacing.TM2_DATATYPES[0])
    layout.top_cell().shapes(layer).insert(box)
    return (box.left * layout.dbu, box.bottom * layout.dbu)


def run_check(source, path, lefs, report):
    command = CHECK + [f"--{source}", path, "--report", report]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(r"^(PASS|FAIL)\s+tm2_spacing: (\d+) exceptions", result.stdout, re.M)
    if match is None:
        raise RuntimeError(f"the check on {path} printed no result:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.returncode, int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Show that the TopMetal2 spacing check rejects a close wide line.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--gds")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--build", required=True)
    parser.add_argument("case")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    name = os.path.splitext(os.path.basename(args.case))[0]
    kind = "def" if args.def_path else "gds"
    original = args.def_path or args.gds

    try:
        read_case(args.case)
        print(f"case {name}: the check on {original}", flush=True)
        code, baseline = run_check(kind, original, args.lef, os.path.join(args.build, "baseline.rpt"))
        print(f"baseline: exit {code}, {baseline} exceptions", flush=True)
        bad = os.path.join(args.build, f"{name}.{kind}")
        if kind == "def":
            with open(original) as stream:
                text = stream.read()
            units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
            text, corner = plant_in_def(text, units)
            with open(bad, "w") as stream:
                stream.write(text)
        else:
            layout = db.Layout()
            layout.read(original)
            corner = plant_in_gds(layout)
            layout.write(bad)
        print(f"case {name}: {LINE_WIDTH_UM} um line {LINE_SPACE_UM} um beside a strap from "
              f"({corner[0]:.3f}, {corner[1]:.3f}); wrote {bad}", flush=True)
        report = os.path.join(args.build, f"{name}.rpt")
        code, count = run_check(kind, bad, args.lef, report)
        listed = f"at ({corner[0]:.3f}," in open(report).read()
        ok = code != 0 and count > baseline and listed
        print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {code}, {baseline} -> {count} exceptions, planted line "
              f"{'listed' if listed else 'not listed'} in {report}", flush=True)
    except Exception as error:
        ok = False
        print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
    print(f"TopMetal2 spacing bad input: {int(ok)} passed, {int(not ok)} failed", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
