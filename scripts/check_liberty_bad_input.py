#!/usr/bin/env python3
"""Liberty check on bad inputs"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

CHECK = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_liberty.py")]
EDITS = {
    "rewrite_read": ("step", "file", "path"),
    "remove_log": ("step",),
    "age_log": ("step", "seconds"),
}
# Words that the failing item must hold for each edit
SIGNS = {"remove_log": "missing log", "age_log": "written again"}
READ = re.compile(r"^(read (?:liberty )?)(\S+)(.*)$")
ITEM = re.compile(r"^(PASS|FAIL)\s+(\S+): (.*)$", re.M)
SUMMARY = re.compile(r"^liberty check \S+: (PASS|FAIL), \d+ passed, \d+ failed$", re.M)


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


def copy_logs(build, target):
    """Copy the level's logs with their dates, since the check compares them with the views'."""
    logs = sorted(glob.glob(os.path.join(build, "logs", "*.log")))
    if not logs:
        raise RuntimeError(f"no logs in {build}/logs")
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(os.path.join(target, "logs"))
    for log in logs:
        shutil.copy2(log, os.path.join(target, "logs"))
    return target


def rewrite_read(case, copy):
    """Make the first Liberty read of one file in one step's log name another path."""
    log = os.path.join(copy, "logs", f"{case['step']}.log")
    times = os.stat(log)
    with open(log) as stream:
        lines = stream.readlines()
    for number, line in enumerate(lines):
        match = READ.match(line.rstrip("\n"))
        if match and os.path.basename(match.group(2)) == case["file"]:
            if match.group(2) == case["path"]:
                raise RuntimeError(f"line {number + 1} of {log} already names {case['path']}")
            lines[number] = f"{match.group(1)}{case['path']}{match.group(3)}\n"
            break
    else:
        raise RuntimeError(f"{log} reads no {case['file']}")
    with open(log, "w") as stream:
        stream.writelines(lines)
    os.utime(log, ns=(times.st_atime_ns, times.st_mtime_ns))
    return f"line {number + 1} of {log} now reads {case['path']}"


def remove_log(case, copy):
    log = os.path.join(copy, "logs", f"{case['step']}.log")
    os.remove(log)
    return f"{log} removed"


def age_log(case, copy):
    """Date one step's log before the file that it wrote, as if the file were written again later."""
    log = os.path.join(copy, "logs", f"{case['step']}.log")
    times = os.stat(log)
    shift = int(float(case["seconds"]) * 1e9)
    os.utime(log, ns=(times.st_atime_ns, times.st_mtime_ns - shift))
    return f"{log} dated {case['seconds']} s earlier"


def run(args, copy):
    command = CHECK + ["--level", args.level, "--build", copy, "--signoff-run", args.signoff_run,
                       "--def", args.def_path or os.path.join(args.build, "final.def"), "--root", args.root]
    if args.partition_build:
        command += ["--partition-build", args.partition_build, "--partition-signoff-run", args.partition_signoff_run]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if not SUMMARY.search(output):
        raise RuntimeError(f"the check printed no summary:\n{output[-3000:]}")
    items = {match.group(2): (match.group(1), match.group(3)) for match in ITEM.finditer(output)}
    return result.returncode, items


def main():
    parser = argparse.ArgumentParser(description="Show that the Liberty check fails on edited copies of a "
                                     "level's logs.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--partition-build")
    parser.add_argument("--partition-signoff-run")
    parser.add_argument("--root", default=".")
    parser.add_argument("--scratch", required=True, help="folder that takes the copies")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    print(f"liberty check bad inputs: copies of {args.build}/logs against {args.signoff_run}", flush=True)
    try:
        control = copy_logs(args.build, os.path.join(args.scratch, "control", args.level))
        code, baseline = run(args, control)
    except Exception as error:
        print(f"FAIL  control: could not run ({type(error).__name__}: {error})", flush=True)
        print("liberty check bad inputs: 0 passed, 1 failed", flush=True)
        return 1
    print(f"control: exit {code}, {sum(state == 'PASS' for state, _ in baseline.values())} items passed, "
          f"{sum(state == 'FAIL' for state, _ in baseline.values())} failed", flush=True)

    passed = failed = 0
    for path in args.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            case = read_case(path)
            item = f"{args.level}/{case['expect']}"
            if case["edit"] != "remove_log":
                control = {name: result for name, result in baseline.items()
                           if name == item or name.startswith(item + "/")}
                if not control or any(state != "PASS" for state, _ in control.values()):
                    raise RuntimeError(f"{item} does not pass on the control copy: "
                                       f"{'; '.join(f'{state} {name}' for name, (state, _) in control.items())}"
                                       f"{'' if control else 'no such item'}")
            copy = copy_logs(args.build, os.path.join(args.scratch, name, args.level))
            change = globals()[case["edit"]](case, copy)
            print(f"case {name}: {change}", flush=True)
            code, after = run(args, copy)
            state, detail = after.get(item, ("missing", "no such item"))
            ok = code != 0 and state == "FAIL"
            ok = ok and SIGNS.get(case["edit"], case.get("path", "")) in detail
            print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {code}, {state} {item}: {detail}", flush=True)
        except Exception as error:
            ok = False
            print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
        passed += ok
        failed += not ok
    print(f"liberty check bad inputs: {passed} passed, {failed} failed", flush=True)
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
