#!/usr/bin/env python3
"""Route check"""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def router_violations(report):
    text = Path(report).read_text()
    return len(re.findall(r"^violation type:", text, re.M))


def worst_slack(report):
    for line in Path(report).read_text().splitlines():
        match = re.match(r"worst slack max\s+(-?[0-9.]+)", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{report}: no 'worst slack max' line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the checker's report of the last detailed route and the final
    # timing. The ECO stage routes again only when it repairs something, so
    # its report counts only when it is newer than the route stage's.
    reports = Path(args.reports)
    drc_report = reports / "route.drc.rpt"
    eco_report = reports / "eco.drc.rpt"
    if eco_report.is_file() and (not drc_report.is_file()
                                 or eco_report.stat().st_mtime >= drc_report.stat().st_mtime):
        drc_report = eco_report
    timing_report = reports / "final.timing.rpt"
    for report in (drc_report, timing_report):
        if not report.is_file():
            print(f"FAIL route check {args.level}: {report} is missing")
            return 1
    try:
        violations = router_violations(drc_report)
        slack = worst_slack(timing_report)
    except ValueError as error:
        print(f"FAIL route check {args.level}: {error}")
        return 1
    print(f"route check {args.level}: {violations} router violations in {drc_report.name}, "
          f"worst setup slack {slack:+.3f} ns")

    # hold each miss to its pending row
    pending = pending_keys(args.pending)
    failed = 0
    for key, missed in ((f"route-drc-{args.level}", violations > 0),
                        (f"route-slack-{args.level}", slack < 0.0)):
        if missed and key not in pending:
            print(f"FAIL {key}: missed and not listed in {args.pending}")
            failed += 1
        elif missed:
            print(f"open {key}: {pending[key]}")
        elif key in pending:
            print(f"FAIL {key}: met, so its pending row must be removed")
            failed += 1
    print(f"{'FAIL' if failed else 'PASS'} route check {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
