#!/usr/bin/env python3
"""Cells of a DEF that another DEF lacks"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    names = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = COMPONENT.match(line)
            if match:
                names[match.group(1)] = match.group(2)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    start = components(args.start)
    final = components(args.final)
    if not start or not final:
        print("new cells: a DEF has no components")
        return 1
    added = sorted(name for name, master in final.items()
                   if name not in start and not master.startswith("sg13g2_fill"))
    with open(args.output, "w") as handle:
        for name in added:
            handle.write(f"{name} {final[name]}\n")
    print(f"new cells: {len(added)} of {len(final)} in {args.final}, fill left out")
    return 0 if added else 1


if __name__ == "__main__":
    sys.exit(main())
