# Clock figures on bad inputs

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys

EDITS = {
    "one_slow_pin": (),
    "no_limit": (),
    "heavy_clock": ("scale",),
    "stale_run": (),
    "missing_crossing_pin": (),
}
# A limit that no clock tree reaches, for the runs that must pass
OPEN_LIMIT_NS = 10.0
# Least gap between two pin slews that the case of one slow pin splits
SLEW_GAP_NS = 0.001
SLEW = re.compile(r"^(PASS|FAIL)\s+\S+/(\S+)/clock_slew: worst ([\d.]+) ns at (\S+) \([^)]*\), (\d+) pins"
                  r"(?:, (\d+) over the limit of ([\d.]+) ns|(; the constraints set no clock-path transition limit))$",
                  re.M)
ITEM = re.compile(r"^(PASS|FAIL)\s+[^/\s]+/[^/\s]+/[^/\s]+/(\S+): (.*)$", re.M)


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    if case.get("edit") not in EDITS:
        raise ValueError(f"{path}: edit must be one of {', '.join(EDITS)}")
    for key in EDITS[case["edit"]]:
        if key not in case:
            raise ValueError(f"{path} gives no {key} for the edit {case['edit']}")
    return case


def unlimited_sdc(source, target):
    """Copy the level's constraints without their clock-path transition limits."""
    with open(source) as stream:
        text = stream.read()
    stripped, count = re.subn(r"^[ \t]*set_max_transition\b[^\n]*-clock_path[^\n]*\n", "", text, flags=re.M)
    if count == 0:
        raise RuntimeError(f"{source} sets no clock-path transition limit")
    with open(target, "w") as stream:
        stream.write(stripped)
    return count


def limited_sdc(source, target, limits):
    """Constraints that read another file and add clock-path limits, clock by clock."""
    with open(target, "w") as stream:
        stream.write(f"source {os.path.abspath(source)}\n")
        for clocks, limit in limits:
            stream.write(f"set_max_transition -clock_path {limit:.4f} {clocks}\n")


def scale_spef(source, target, scale):
    """Copy a SPEF with its capacitance unit multiplied."""
    with open(source) as stream:
        text = stream.read()
    scaled, count = re.subn(r"^\*C_UNIT\s+(\S+)\s+(\w+)", lambda match: f"*C_UNIT {float(match.group(1)) * scale:g} "
                            f"{match.group(2)}", text, count=1, flags=re.M)
    if count != 1:
        raise RuntimeError(f"no *C_UNIT line in {source}")
    with open(target, "w") as stream:
        stream.write(scaled)


def run(command, environment):
    """Run the check and return its exit code, its clock slew items by clock and its other items."""
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    output = result.stdout + result.stderr
    if not re.search(r"^clock figures \S+: \d+ passed, \d+ failed$", output, re.M):
        raise RuntimeError(f"the check printed no summary:\n{output[-3000:]}")
    items = {}
    for match in SLEW.finditer(output):
        verdict, clock, worst, pin, pins, over, limit, unlimited = match.groups()
        items[clock] = {"verdict": verdict, "worst": float(worst), "pin": pin, "pins": int(pins),
                        "over": int(over) if over else None, "limit": float(limit) if limit else None,
                        "unlimited": bool(unlimited)}
    if not items:
        raise RuntimeError(f"the check judged no clock slew:\n{output[-3000:]}")
    others = {name: {"verdict": verdict, "detail": detail} for verdict, name, detail in ITEM.findall(output)}
    return result.returncode, items, others


def describe(items):
    return ", ".join(f"{clock} {item['verdict']} worst {item['worst']:.3f} ns at {item['pin']}"
                     + (f", {item['over']} over {item['limit']} ns" if item["over"] is not None else ", no limit")
                     for clock, item in sorted(items.items()))


def stale_copy(run, target):
    """Copy a sign-off run's report with one digit of each DEF checksum changed."""
    with open(os.path.join(run, "report.json")) as stream:
        report = json.load(stream)
    defs = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if not defs:
        raise RuntimeError(f"report.json of {run} names no DEF among its inputs")
    for path in defs:
        checksum = report["inputs"][path]
        report["inputs"][path] = checksum[:-1] + ("0" if checksum[-1] != "0" else "1")
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, "report.json"), "w") as stream:
        json.dump(report, stream)
    return defs


def main():
    parser = argparse.ArgumentParser(description="Show that the clock figures fail where a clock slew is over its "
                                                 "limit or a clock has no limit.")
    parser.add_argument("--run", required=True, help="command that runs the clock figures script")
    parser.add_argument("--build", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    command = shlex.split(args.run)
    target = os.environ["CLOCK_TARGET_CLOCK"]
    corner = os.environ["CLOCK_CORNER"]
    mode = os.environ["CLOCK_MODE"]

    # Reference: the level's constraints with every limit opened up
    print(f"clock figures bad inputs: reference run with a clock-path limit of {OPEN_LIMIT_NS} ns", flush=True)
    try:
        unlimited = os.path.join(args.build, "unlimited.sdc")
        count = unlimited_sdc(os.environ["CLOCK_SDC"], unlimited)
        print(f"{os.environ['CLOCK_SDC']} without its {count} clock-path limits in {unlimited}", flush=True)
        reference_sdc = os.path.join(args.build, "reference.sdc")
        limited_sdc(unlimited, reference_sdc, [("[all_clocks]", OPEN_LIMIT_NS)])
        reports = os.path.join(args.build, "reference")
        code, reference, _ = run(command, dict(os.environ, CLOCK_SDC=reference_sdc, CLOCK_REPORTS=reports))
        print(f"reference: exit {code}, {describe(reference)}", flush=True)
        if target not in reference or any(item["verdict"] != "PASS" for item in reference.values()):
            raise RuntimeError(f"the reference run does not pass the clock slew of every clock, {target} among them")
        with open(os.path.join(reports, f"clock_slew.{corner}.{mode}.tsv")) as stream:
            values = [float(row["slew_ns"]) for row in csv.DictReader(stream, delimiter="\t") if row["clock"] == target]
        slews = sorted(set(values), reverse=True)
        if len(slews) < 2:
            raise RuntimeError(f"{target} has fewer than two distinct pin slews")
    except Exception as error:
        print(f"FAIL  reference: could not run ({type(error).__name__}: {error})", flush=True)
        print("clock figures bad inputs: 0 passed, 1 failed", flush=True)
        return 1

    # Limit of the main clock 1 ps above its highest slew, which every case
    # except the missing limit starts from
    worst = slews[0]
    open_limit = ("[all_clocks]", OPEN_LIMIT_NS)
    close_limits = [open_limit, (f"[get_clocks {target}]", worst + 0.001)]
    close_sdc = os.path.join(args.build, "close.sdc")
    limited_sdc(unlimited, close_sdc, close_limits)
    close = None

    passed = failed = 0
    for path in args.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            case = read_case(path)
            environment = dict(os.environ, CLOCK_REPORTS=os.path.join(args.build, name))
            if case["edit"] != "no_limit" and close is None:
                code, close, close_items = run(command, dict(os.environ, CLOCK_SDC=close_sdc,
                                                CLOCK_REPORTS=os.path.join(args.build, "close")))
                print(f"control: {target} limited to {worst + 0.001:.4f} ns, exit {code}, {describe(close)}",
                      flush=True)
                if close[target]["verdict"] != "PASS":
                    raise RuntimeError(f"{target} does not pass at 1 ps above its highest slew")

            if case["edit"] == "one_slow_pin":
                # Take the first gap between the highest slews that is wider
                # than the report's rounding, since pins on one net can read
                # alike to a tenth of a picosecond.
                gaps = [(upper, lower) for upper, lower in zip(slews, slews[1:]) if upper - lower >= SLEW_GAP_NS]
                if not gaps:
                    raise RuntimeError(f"{target} has no two pin slews {SLEW_GAP_NS} ns apart")
                upper, lower = gaps[0]
                limit = (upper + lower) / 2
                sdc = os.path.join(args.build, f"{name}.sdc")
                limited_sdc(unlimited, sdc, [open_limit, (f"[get_clocks {target}]", limit)])
                expected = sum(1 for value in values if value >= upper)
                print(f"case {name}: {target} limited to {limit:.4f} ns, between its pin slews "
                      f"{upper:.4f} and {lower:.4f} ns, so that its {expected} slowest pins are over", flush=True)
                code, items, others = run(command, dict(environment, CLOCK_SDC=sdc))
                item = items.get(target)
                ok = (code != 0 and item is not None and item["verdict"] == "FAIL"
                      and item["over"] == expected and item["pin"] == reference[target]["pin"])
            elif case["edit"] == "no_limit":
                print(f"case {name}: {unlimited} sets no clock-path limit", flush=True)
                code, items, others = run(command, dict(environment, CLOCK_SDC=unlimited))
                ok = (code != 0 and set(items) == set(reference)
                      and all(item["verdict"] == "FAIL" and item["unlimited"] for item in items.values()))
            elif case["edit"] == "stale_run":
                copy = os.path.join(args.build, name, "run")
                defs = stale_copy(os.environ["CLOCK_SIGNOFF"], copy)
                print(f"case {name}: report.json of {copy} gives other checksums for {', '.join(defs)}", flush=True)
                if close_items.get("layout", {}).get("verdict") != "PASS":
                    raise RuntimeError("the layout item does not pass on the control run")
                code, items, others = run(command, dict(environment, CLOCK_SDC=close_sdc, CLOCK_SIGNOFF=copy))
                ok = code != 0 and others.get("layout", {}).get("verdict") == "FAIL"
            elif case["edit"] == "missing_crossing_pin":
                pin = reference[target]["pin"]
                code, items, others = run(command, dict(environment, CLOCK_SDC=close_sdc, CLOCK_CROSSING_PIN=pin,
                                                CLOCK_REPORTS=os.path.join(args.build, name, "present")))
                print(f"case {name}: {pin} named as the crossing pin, exit {code}, crossing "
                      f"{others.get('crossing', {}).get('verdict')}: {others.get('crossing', {}).get('detail')}",
                      flush=True)
                if others.get("crossing", {}).get("verdict") != "PASS":
                    raise RuntimeError(f"the crossing item does not pass on {pin}")
                missing = pin.replace("/", "_absent/", 1)
                print(f"case {name}: {missing} named as the crossing pin", flush=True)
                code, items, others = run(command, dict(environment, CLOCK_SDC=close_sdc, CLOCK_CROSSING_PIN=missing))
                ok = (code != 0 and others.get("crossing", {}).get("verdict") == "FAIL"
                      and "not in the layout" in others["crossing"]["detail"])
            else:
                spef = os.path.join(args.build, f"{name}.spef")
                scale_spef(os.environ["CLOCK_SPEF"], spef, float(case["scale"]))
                print(f"case {name}: capacitance of {os.environ['CLOCK_SPEF']} times {case['scale']} in {spef}, "
                      f"{target} limited to {worst + 0.001:.4f} ns", flush=True)
                code, items, others = run(command, dict(environment, CLOCK_SDC=close_sdc, CLOCK_SPEF=spef))
                item = items.get(target)
                ok = code != 0 and item is not None and item["verdict"] == "FAIL" and (item["over"] or 0) > 0
            extra = "".join(f", {key} {others[key]['verdict']}: {others[key]['detail']}"
                            for key in ("layout", "crossing") if key in others and case["edit"] in
                            ("stale_run", "missing_crossing_pin"))
            print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {code}, {describe(items)}{extra}", flush=True)
        except Exception as error:
            ok = False
            print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
        passed += ok
        failed += not ok
    print(f"clock figures bad inputs: {passed} passed, {failed} failed", flush=True)
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
