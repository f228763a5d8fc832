# Rule compliance on bad inputs

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402
import odb  # noqa: E402
import rule_compliance  # noqa: E402

CHECK = ["openroad", "-python", "-no_splash", "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                     "rule_compliance.py")]
EDITS = ("padding", "tm1_strap", "clock_layer")


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    for key in ("level", "edit", "expect"):
        if key not in case:
            raise ValueError(f"{path} gives no {key}")
    if case["edit"] not in EDITS:
        raise ValueError(f"{path}: unknown edit {case['edit']}, known: {', '.join(EDITS)}")
    return case


# Edits

def edit_padding(block, clock_cells):
    """Move the first padded cell with room on its right against its neighbour."""
    site = rule_compliance.dbu(block, rule_compliance.SITE_UM)
    rows = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType() != "CORE_SPACER":
            rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for y in sorted(rows):
        cells = sorted(rows[y], key=lambda inst: inst.getBBox().xMin())
        for inst, neighbour in zip(cells, cells[1:]):
            gap = neighbour.getBBox().xMin() - inst.getBBox().xMax()
            if rule_compliance.padded(inst.getMaster(), clock_cells) and site <= gap <= 4 * site \
                    and inst.getPlacementStatus() == "PLACED":
                x, y0 = inst.getLocation()
                inst.setLocation(x + gap, y0)
                return inst.getName(), f"moved {rule_compliance.um(block, gap):.2f} um against {neighbour.getName()}"
    raise RuntimeError("no padded cell with a free site on its right")


def edit_tm1_strap(block):
    """Lay a short TopMetal1 piece of the VDD net over a free track at mid height."""
    tech = block.getDataBase().getTech()
    layer = tech.findLayer(rule_compliance.TM1)
    net = block.findNet("VDD")
    if net is None or not net.getSWires():
        raise RuntimeError("the DEF has no VDD special wiring")
    swire = net.getSWires()[0]
    die = block.getDieArea()
    period = rule_compliance.dbu(block, rule_compliance.TM1_PERIOD_UM)
    offset = rule_compliance.dbu(block, rule_compliance.TM1_OFFSET_UM)
    tracks = (die.xMax() - die.xMin() - offset) // period
    x = die.xMin() + offset + (tracks // 2) * period
    y = (die.yMin() + die.yMax()) // 2
    half_width = layer.getWidth() // 2
    height = rule_compliance.dbu(block, 20.0)
    box = (x - half_width, y, x + half_width, y + height)
    odb.dbSBox_create(swire, layer, *box, "STRIPE")
    marker = f"net VDD strap at {rule_compliance.where(block, box)}"
    return marker, f"TopMetal1 piece on the free track at x = {rule_compliance.um(block, x):.2f} um"


def edit_clock_layer(text, root):
    """Move the first Metal5 or Metal4 segment of the root clock net down to Metal2."""
    start = text.index("\nNETS ")
    match = re.compile(rf"\n\s*-\s+{re.escape(root)}\s").search(text, start)
    if match is None:
        raise RuntimeError(f"no net {root} in the DEF")
    end = text.index(";", match.end())
    segment = re.compile(r"(ROUTED|NEW)\s+(Metal[45])(\s+\d+)?\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*[-\d*]+\s+[-\d*]+\s*\)")
    found = segment.search(text, match.end(), end)
    if found is None:
        raise RuntimeError(f"net {root} has no Metal4 or Metal5 segment")
    edited = text[:found.start(2)] + "Metal2" + text[found.end(2):]
    return edited, f"{root} ({root}): wire on Metal2", f"{found.group(2)} segment moved to Metal2"


def run_check(args, def_path, report):
    command = CHECK + ["--level", args.level, "--def", def_path, "--liberty", args.liberty, "--report", report]
    for sdc in args.sdc:
        command += ["--sdc", sdc]
    for lef in args.lef:
        command += ["--lef", lef]
    for item in args.block:
        command += ["--block", item]
    if args.placed:
        command.append("--placed")
    result = subprocess.run(command, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL\s+(\w+):", result.stdout, re.M))
    if not re.search(r"^rule compliance \w+: \d+ passed, \d+ failed$", result.stdout, re.M):
        raise RuntimeError(f"the check on {def_path} printed no summary:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    counts = dict(re.findall(r"^(?:PASS|FAIL)\s+(\w+): (\d+) ", result.stdout, re.M))
    return result.returncode, failed, {name: int(count) for name, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description="Show that the rule-compliance check rejects bad layouts.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--placed", action="store_true")
    parser.add_argument("--build", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    print(f"rule compliance bad inputs {args.level}: the check on {args.def_path}", flush=True)
    try:
        _, _, baseline = run_check(args, args.def_path, os.path.join(args.build, f"{args.level}.rpt"))
    except Exception as error:
        print(f"FAIL  baseline: could not run ({error})", flush=True)
        print("rule compliance bad inputs: 0 passed, 1 failed", flush=True)
        return 1
    print(f"baseline exceptions: {baseline}", flush=True)
    root = rule_compliance.clock_roots(args.sdc)[0]
    clock_cells = rule_compliance.liberty_clock_cells(args.liberty)

    passed = failed = not_run = 0
    for path in args.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            case = read_case(path)
            if case["level"] != args.level:
                continue
            print(f"case {name}: {case['edit']} on {args.level}", flush=True)
            bad_def = os.path.join(args.build, f"{name}.def")
            if case["edit"] == "clock_layer":
                if args.placed:
                    print(f"NOT RUN  {name}: the edit needs routed wiring, and the DEF is placed", flush=True)
                    not_run += 1
                    continue
                with open(args.def_path) as stream:
                    text, owner, change = edit_clock_layer(stream.read(), root)
                with open(bad_def, "w") as stream:
                    stream.write(text)
            else:
                block = layout_db.load(args.def_path, args.lef)
                if case["edit"] == "padding":
                    owner, change = edit_padding(block, clock_cells)
                else:
                    owner, change = edit_tm1_strap(block)
                odb.write_def(block, bad_def)
            print(f"case {name}: {owner}: {change}; wrote {bad_def}", flush=True)
            report = os.path.join(args.build, f"{name}.rpt")
            code, rules, counts = run_check(args, bad_def, report)
            expect = case["expect"]
            # the report must list the planted exception itself
            listed = owner in open(report).read()
            grew = counts.get(expect, 0) > baseline.get(expect, 0)
            ok = code != 0 and expect in rules and grew and listed
            detail = (f"exit {code}, {expect} {baseline.get(expect, 0)} -> {counts.get(expect, 0)} exceptions, "
                      f"{owner} {'listed' if listed else 'not listed'} in {report}")
            print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
            passed += ok
            failed += not ok
        except Exception as error:
            print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
            failed += 1
    summary = f"rule compliance bad inputs: {passed} passed, {failed} failed"
    print(summary + (f", {not_run} not run" if not_run else ""), flush=True)
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
