#!/usr/bin/env python3
"""Pending rows on a bad input"""

import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_pending.py")]


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    for key in ("row", "pass"):
        if key not in case:
            raise ValueError(f"{path} gives no {key}")
    return case


def run_check(pending, results, passed, failed):
    with open(results, "w") as stream:
        stream.writelines(f"pass {step}\n" for step in passed)
        stream.writelines(f"fail {step}\n" for step in failed)
    result = subprocess.run(CHECK + ["--pending", pending, "--results", results], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Show that the pending check rejects a row of a check that passed.")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--build", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    passed = failed = 0
    for path in args.cases:
        name = os.path.splitext(os.path.basename(path))[0]
        try:
            case = read_case(path)
            key = case["row"].split()[0]
            steps = case["pass"].split()
            others = case.get("fail", "").split()
            if key not in steps:
                raise ValueError(f"{path}: the row's check {key} is not among the passed ones")

            # Copy the list and add the row
            folder = os.path.join(args.build, name)
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            pending = os.path.join(folder, "pending")
            shutil.copy(args.pending, pending)
            with open(pending, "a") as stream:
                stream.write(case["row"] + "\n")
            print(f"case {name}: {args.pending} with the row {key} added, in {pending}", flush=True)

            # Run with the row's check passing, which must fail on that row
            code, output = run_check(pending, os.path.join(folder, "stale.results"), steps, others)
            named = re.search(rf"^FAIL  pending row {re.escape(key)} ", output, re.M) is not None
            print(f"stale row: exit {code}, row {'named' if named else 'not named'}", flush=True)

            # Run with the row's check failing, where the row is an open item
            code_open, output_open = run_check(pending, os.path.join(folder, "open.results"),
                                               [step for step in steps if step != key], others + [key])
            listed = re.search(rf"^open  {re.escape(key)}: ", output_open, re.M) is not None
            print(f"open row: exit {code_open}, row {'listed as open' if listed else 'not listed as open'}", flush=True)

            ok = code == 1 and named and code_open == 0 and listed
            if not ok:
                print(output + output_open)
        except Exception as error:
            print(f"case {name}: {error}")
            ok = False
        print(f"{'PASS' if ok else 'FAIL'}  {name}: the check {'rejects' if ok else 'does not reject'} "
              f"the stale row and accepts it as open", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
