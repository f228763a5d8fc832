# Floorplan check on bad inputs

import argparse
import os
import re
import subprocess
import sys

CHECK = [*"openroad -python -no_splash -exit".split(), "scripts/check_floorplan.py"]


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    for key in ("level", "orient", "expect"):
        if key not in case:
            raise ValueError(f"{path} gives no {key}")
    if "master" not in case and "instance" not in case:
        raise ValueError(f"{path} names no master or instance")
    return case


def edit_def(text, case):
    """Turn the first matching component to the case's orientation."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)(\w+)")
    for match in pattern.finditer(text, start, end):
        name, master = match.group(1), match.group(2)
        if case.get("instance") == name or case.get("master") == master:
            edited = text[:match.start(4)] + case["orient"] + text[match.end(4):]
            return edited, name, match.group(4)
    raise ValueError("no component matches the case")


def run_check(level, def_path, lefs):
    command = CHECK + ["--level", level, "--def", def_path]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL\s+(\w+):", result.stdout, re.M))
    summary = re.search(r"^floorplan check \w+: \d+ passed, \d+ failed$", result.stdout, re.M)
    if summary is None:
        raise RuntimeError(f"the check on {def_path} printed no summary:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.returncode, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEVEL=extra LEF")
    parser.add_argument("--level", help="run only the cases of this level")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    defs = dict(item.split("=", 1) for item in args.defs)
    lefs = {}
    for item in args.lef:
        level, path = item.split("=", 1)
        lefs.setdefault(level, []).append(path)
    os.makedirs(args.build, exist_ok=True)

    baseline = {}
    passed = 0
    failed = 0
    for path in args.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        print(f"case {name}: {path}", flush=True)
        try:
            case = read_case(path)
            level = case["level"]
            if args.level and level != args.level:
                print(f"case {name}: for {level}, not run here", flush=True)
                continue
            good = defs[level]
            if level not in baseline:
                print(f"case {name}: checking the placed {level} DEF {good}", flush=True)
                baseline[level] = run_check(level, good, lefs.get(level, []))
            _, good_failed = baseline[level]
            edited, instance, old = edit_def(open(good).read(), case)
            bad = os.path.join(args.build, f"{name}.def")
            with open(bad, "w") as out:
                out.write(edited)
            print(f"case {name}: {instance} turned from {old} to {case['orient']} in {bad}", flush=True)
            code, bad_failed = run_check(level, bad, lefs.get(level, []))
            expected = set(case["expect"].split())
            problems = []
            if code == 0:
                problems.append("the check passed")
            if expected & good_failed:
                problems.append(f"{sorted(expected & good_failed)} already fail on the placed DEF")
            if not expected <= bad_failed:
                problems.append(f"{sorted(expected - bad_failed)} did not fail")
            if case.get("only") == "yes" and bad_failed - good_failed != expected:
                problems.append(f"newly failing {sorted(bad_failed - good_failed)}, expected {sorted(expected)} alone")
            if good_failed - bad_failed:
                problems.append(f"{sorted(good_failed - bad_failed)} passed only on the bad input")
        except Exception as error:
            problems = [f"could not run ({type(error).__name__}: {error})"]
        if problems:
            failed += 1
            print(f"FAIL  {name}: " + "; ".join(problems), flush=True)
        else:
            passed += 1
            print(f"PASS  {name}: the check failed on {', '.join(sorted(expected))} as expected", flush=True)
    if passed + failed == 0:
        failed += 1
        print(f"FAIL  no case for {args.level or 'any level'} ran", flush=True)
    print(f"floorplan cases: {passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
