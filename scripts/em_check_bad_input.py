# Electromigration check on a bad input

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

CHECK = ["openroad", "-python", "-no_splash", "-exit", os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                     "em_check.py")]


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    if "scale" not in case:
        raise ValueError(f"{path} gives no scale")
    return case


def run_check(args, folder, report):
    command = CHECK + ["--level", args.level, "--signoff", folder, "--def", args.def_path, "--report", report]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    match = re.search(r"^(PASS|FAIL)\s+current_density: (\d+) ", result.stdout, re.M)
    if match is None:
        raise RuntimeError(f"the check judged no current density:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.returncode, int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Show that the electromigration check rejects a current over the limit.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--build", required=True)
    parser.add_argument("case")
    args = parser.parse_args()
    name = os.path.splitext(os.path.basename(args.case))[0]
    ok = False
    try:
        case = read_case(args.case)
        print(f"case {name}: the check on {args.signoff}", flush=True)
        code, before = run_check(args, args.signoff, os.path.join(args.build, "baseline.rpt"))
        print(f"baseline: exit {code}, {before} exceptions", flush=True)

        # Copy the run and raise the largest wire current of the first net
        bad = os.path.join(args.build, name)
        shutil.rmtree(bad, ignore_errors=True)
        os.makedirs(os.path.join(bad, "ir"))
        shutil.copy(os.path.join(args.signoff, "report.json"), bad)
        files = sorted(entry for entry in os.listdir(os.path.join(args.signoff, "ir")) if entry.endswith(".current.csv"))
        for index, file_name in enumerate(files):
            with open(os.path.join(args.signoff, "ir", file_name)) as stream:
                rows = list(csv.reader(stream))
            if index == 0:
                wires = [number for number, row in enumerate(rows[1:], 1) if row[0] == row[3]]
                hottest = max(wires, key=lambda number: abs(float(rows[number][6])))
                row = rows[hottest]
                row[6] = f"{float(row[6]) * float(case['scale']):.4e}"
                place = f"{row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})"
                print(f"case {name}: {file_name} row {hottest} current times {case['scale']}: {place}", flush=True)
            with open(os.path.join(bad, "ir", file_name), "w", newline="") as stream:
                csv.writer(stream, lineterminator="\n").writerows(rows)

        report = os.path.join(args.build, f"{name}.rpt")
        code, after = run_check(args, bad, report)
        listed = place in open(report).read()
        ok = code != 0 and after > before and listed
        print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {code}, {before} -> {after} exceptions, raised segment "
              f"{'listed' if listed else 'not listed'} in {report}", flush=True)
    except Exception as error:
        print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
    print(f"electromigration bad input: {int(ok)} passed, {int(not ok)} failed", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
