# Flat timing on bad inputs

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

EDITS = {
    "scale_capacitance": ("corner", "scale"),
    "missing_file": ("variable",),
    "drop_instance": ("instance",),
    "stale_run": ("run",),
    "crossing_budget": (),
    "loaded_clock_net": ("load_pf",),
}
# Skew budget of the control runs of the crossing cases, which no layout reaches
OPEN_BUDGET_NS = 10.0
WORST_PAIR = re.compile(r"worst \|capture - launch\| ([\d.]+) ns: launch (\S+) at ([\d.]+) ns, "
                        r"capture (\S+) at ([\d.]+) ns, through (\S+);")
RUNS = ("top", "partition")


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    for key in ("edit", "expect"):
        if key not in case:
            raise ValueError(f"{path} gives no {key}")
    if case["edit"] not in EDITS:
        raise ValueError(f"{path}: unknown edit {case['edit']}, known: {', '.join(EDITS)}")
    for key in EDITS[case["edit"]]:
        if key not in case:
            raise ValueError(f"{path} gives no {key} for the edit {case['edit']}")
    return case


# Edits, each on a copy of the environment

def scale_capacitance(case, environment, build, name):
    """Point the top's SPEF of one corner at a copy with its capacitance unit multiplied."""
    variable = f"FLAT_TOP_SPEF_{case['corner'].upper()}"
    source = environment[variable]
    with open(source) as stream:
        text = stream.read()
    scaled, count = re.subn(r"^\*C_UNIT\s+(\S+)\s+(\w+)",
                            lambda match: f"*C_UNIT {float(match.group(1)) * float(case['scale']):g} {match.group(2)}",
                            text, count=1, flags=re.M)
    if count != 1:
        raise RuntimeError(f"no *C_UNIT line in {source}")
    target = os.path.join(build, f"{name}.spef")
    with open(target, "w") as stream:
        stream.write(scaled)
    environment[variable] = target
    return f"capacitance of {source} times {case['scale']} in {target}"


def missing_file(case, environment, build, name):
    """Point one input at a file that does not exist."""
    variable = case["variable"]
    if variable not in environment:
        raise RuntimeError(f"{variable} is not set")
    target = os.path.join(build, f"{name}.missing")
    if os.path.exists(target):
        os.remove(target)
    environment[variable] = target
    return f"{variable} points at {target}, which does not exist"


def drop_instance(case, environment, build, name):
    """Leave one partition copy without its parasitics."""
    instances = environment["FLAT_BLOCK_INSTANCES"].split()
    if case["instance"] not in instances:
        raise RuntimeError(f"{case['instance']} is not among {' '.join(instances)}")
    instances.remove(case["instance"])
    environment["FLAT_BLOCK_INSTANCES"] = " ".join(instances)
    return f"no parasitics read for {case['instance']}"


def stale_run(case, environment, build, name):
    """Give one sign-off run a report whose DEF checksum differs from the DEF there now."""
    runs = environment["FLAT_SIGNOFF_RUNS"].split()
    if case["run"] not in RUNS or len(runs) != len(RUNS):
        raise RuntimeError(f"run must be one of {', '.join(RUNS)}, and FLAT_SIGNOFF_RUNS must name {len(RUNS)} runs")
    index = RUNS.index(case["run"])
    source = os.path.join(runs[index], "report.json")
    with open(source) as stream:
        report = json.load(stream)
    defs = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if not defs:
        raise RuntimeError(f"{source} names no DEF among its inputs")
    checksum = report["inputs"][defs[0]]
    report["inputs"][defs[0]] = checksum[:-1] + ("0" if checksum[-1] != "0" else "1")
    copy = os.path.join(build, name, os.path.basename(runs[index].rstrip("/")))
    os.makedirs(copy, exist_ok=True)
    with open(os.path.join(copy, "report.json"), "w") as stream:
        json.dump(report, stream)
    runs[index] = copy
    environment["FLAT_SIGNOFF_RUNS"] = " ".join(runs)
    case["expect"] += "/" + os.path.basename(copy)
    return f"report.json of {copy} gives another checksum for {defs[0]}"


def worst_pair(line):
    match = WORST_PAIR.search(line.group(2))
    if match is None:
        raise RuntimeError(f"no worst pair in: {line.group(0)}")
    skew, launch_pin, launch, capture_pin, capture, pin = match.groups()
    return {"skew": float(skew), "launch_pin": launch_pin, "launch": float(launch),
            "capture_pin": capture_pin, "capture": float(capture), "pin": pin}


def crossing_case(case, command, environment, build, name, item):
    """Run a control with an open budget, then the bad input built from its worst pair."""
    control_env = dict(environment, FLAT_CROSSING_SKEW=str(OPEN_BUDGET_NS),
                       FLAT_REPORTS=os.path.join(build, name, "control"))
    code, output = run(command, control_env)
    line = item_line(output, item)
    if line is None or line.group(1) != "PASS":
        raise RuntimeError(f"{item} does not pass with a budget of {OPEN_BUDGET_NS} ns: "
                           f"{line.group(0) if line else 'no such item'}")
    control = worst_pair(line)
    print(f"control: budget {OPEN_BUDGET_NS} ns, exit {code}, {line.group(0)}", flush=True)

    if case["edit"] == "crossing_budget":
        budget = round(control["skew"] - 0.002, 3)
        if budget <= 0:
            raise RuntimeError(f"the worst pair's skew of {control['skew']} ns leaves no budget below it")
        print(f"case {name}: budget {budget} ns, just under the worst pair's {control['skew']:.3f} ns", flush=True)
        code, output = run(command, dict(environment, FLAT_CROSSING_SKEW=str(budget),
                                         FLAT_REPORTS=os.path.join(build, name, "bad")))
        after = item_line(output, item)
        ok = (code != 0 and after is not None and after.group(1) == "FAIL"
              and worst_pair(after)["launch_pin"] == control["launch_pin"]
              and worst_pair(after)["capture_pin"] == control["capture_pin"])
        return ok, code, after

    # Load the clock net of the later end of the worst pair, so that its
    # clock comes later still and the pair's skew grows.
    later = "launch" if control["launch"] >= control["capture"] else "capture"
    budget = round(control["skew"] + 0.05, 3)
    sdc = os.path.join(build, f"{name}.sdc")
    with open(sdc, "w") as stream:
        stream.write(f"source {os.path.abspath(environment['FLAT_SDC'])}\n")
        stream.write(f"set_load {case['load_pf']} [get_nets -of_objects [get_pins {{{control[later + '_pin']}}}]]\n")
    print(f"case {name}: {case['load_pf']} pF on the clock net of {control[later + '_pin']} in {sdc}, "
          f"budget {budget} ns", flush=True)
    code, output = run(command, dict(environment, FLAT_CROSSING_SKEW=str(budget),
                                     FLAT_REPORTS=os.path.join(build, name, "unloaded")))
    before = item_line(output, item)
    if before is None or before.group(1) != "PASS":
        raise RuntimeError(f"{item} does not pass with a budget of {budget} ns before the load: "
                           f"{before.group(0) if before else 'no such item'}")
    print(f"before the load: exit {code}, {before.group(0)}", flush=True)
    code, output = run(command, dict(environment, FLAT_CROSSING_SKEW=str(budget), FLAT_SDC=sdc,
                                     FLAT_REPORTS=os.path.join(build, name, "bad")))
    after = item_line(output, item)
    ok = (code != 0 and after is not None and after.group(1) == "FAIL"
          and worst_pair(after)["skew"] > budget)
    return ok, code, after


def run(command, environment):
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    output = result.stdout + result.stderr
    if not re.search(r"^flat timing \w+: \d+ passed, \d+ failed$", output, re.M):
        raise RuntimeError(f"the check printed no summary:\n{output[-3000:]}")
    return result.returncode, output


def item_line(output, item):
    """The result line of one item, or of the first item under that prefix."""
    return re.search(rf"^(PASS|FAIL)\s+{re.escape(item)}(?:/\S*)?: (.*)$", output, re.M)


def wns(line):
    match = re.match(r"WNS (-?[\d.]+) ns", line.group(2))
    if match is None:
        raise RuntimeError(f"no WNS in: {line.group(0)}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Show that flat timing fails on bad inputs.")
    parser.add_argument("--run", required=True, help="command that runs the flat timing script")
    parser.add_argument("--build", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    command = shlex.split(args.run)
    mode = os.environ["FLAT_MODE"]

    print(f"flat timing bad inputs: the check on the inputs that make gives ({mode})", flush=True)
    try:
        code, baseline = run(command, dict(os.environ, FLAT_REPORTS=os.path.join(args.build, "baseline")))
    except Exception as error:
        print(f"FAIL  baseline: could not run ({type(error).__name__}: {error})", flush=True)
        print("flat timing bad inputs: 0 passed, 1 failed", flush=True)
        return 1
    print(f"baseline: exit {code}", flush=True)

    passed = failed = 0
    for path in args.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            case = read_case(path)
            environment = dict(os.environ, FLAT_REPORTS=os.path.join(args.build, name))
            if case["edit"] in ("crossing_budget", "loaded_clock_net"):
                item = f"{mode}/{os.environ['FLAT_CROSSING_CORNER']}/{case['expect']}"
                ok, code, after = crossing_case(case, command, environment, args.build, name, item)
            else:
                change = globals()[case["edit"]](case, environment, args.build, name)
                print(f"case {name}: {change}", flush=True)
                if case["edit"] == "scale_capacitance":
                    item = f"{mode}/{case['corner']}/{case['expect']}"
                else:
                    item = f"{mode}/{case['expect']}"
                before = item_line(baseline, item)
                if before is None or before.group(1) != "PASS":
                    raise RuntimeError(f"{item} does not pass on the baseline: "
                                       f"{before.group(0) if before else 'no such item'}")
                code, output = run(command, environment)
                after = item_line(output, item)
                ok = code != 0 and after is not None and after.group(1) == "FAIL"
                if ok and case["edit"] == "scale_capacitance":
                    ok = wns(after) < 0 and wns(after) < wns(before)
            detail = after.group(0) if after else f"no result for {item}"
            print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {code}, {detail}", flush=True)
        except Exception as error:
            ok = False
            print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
        passed += ok
        failed += not ok
    print(f"flat timing bad inputs: {passed} passed, {failed} failed", flush=True)
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
