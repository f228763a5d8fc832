#!/usr/bin/env python3
"""Pending rows of the own checks"""

import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^(pass|fail|skip)\s+(\S+)$")


def read_rows(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows.append((number, key, reason.strip()))
    return rows


def read_results(path):
    results = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = RESULT.match(line.strip())
        if match is None:
            raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
        results[match.group(2)] = match.group(1)
    if not results:
        raise ValueError(f"{path}: no check results")
    return results


def main():
    parser = argparse.ArgumentParser(description="Fail on a pending row of an own check that passed in this run.")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--results", required=True, help="one 'pass STEP', 'fail STEP' or 'skip STEP' a line")
    args = parser.parse_args()

    # read the list and the run's own checks
    try:
        rows = read_rows(args.pending)
        results = read_results(args.results)
    except (OSError, ValueError) as error:
        print(f"FAIL  pending rows: {error}")
        return 1
    print(f"pending rows: {len(rows)} in {args.pending}, {len(results)} own checks in {args.results}", flush=True)

    # judge each project row that names a check of this run
    passed = failed = 0
    for number, key, reason in rows:
        if ":" in key:
            print(f"left  {key}: a row of the sign-off command")
        elif key not in results:
            print(f"left  {key}: not a check of this run")
        elif results[key] == "pass":
            print(f"FAIL  pending row {key} ({args.pending} line {number}): its check passed in this run, "
                  f"so the row must be removed")
            failed += 1
        elif results[key] == "fail":
            print(f"open  {key}: {reason}")
            passed += 1
        else:
            print(f"left  {key}: its check did not run")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
