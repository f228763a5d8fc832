# Floorplan check on bad inputs

import argparse
import fnmatch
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
    case.setdefault("edit", "orient")
    needed = {"orient": ("orient",), "unchain": (), "clock_spare": ("instance",)}
    if case["edit"] not in needed:
        raise ValueError(f"{path} asks for an unknown edit {case['edit']}")
    for key in ("level", "expect", *needed[case["edit"]]):
        if key not in case:
            raise ValueError(f"{path} gives no {key}")
    if case["edit"] == "orient" and "master" not in case and "instance" not in case:
        raise ValueError(f"{path} names no master or instance")
    return case


def edit_def(text, case):
    if case["edit"] == "unchain":
        return unchain_flop(text)
    if case["edit"] == "clock_spare":
        return clock_spare(text, case["instance"])
    return orient_component(text, case)


def masters(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M))


def net_blocks(text):
    """Each net of the NETS section: [name, start, end, pins], end at its semicolon."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    blocks = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        blocks.append([match.group(1), start + match.start(2), start + match.end(2), pins])
    return blocks


def move_pin(text, blocks, pin, source, target):
    """Take one pin off a net and put it on another, editing the later net first."""
    edits = []
    for block in (source, target):
        body = text[block[1]:block[2]]
        if block is source:
            body, count = re.subn(r"\(\s*" + re.escape(pin[0]) + r"\s+" + re.escape(pin[1]) + r"\s*\)\s*",
                                  "", body, count=1)
            if count != 1:
                raise ValueError(f"{pin} not found on {source[0]}")
        else:
            body = f" ( {pin[0]} {pin[1]} )" + body
        edits.append((block[1], block[2], body))
    for first, last, body in sorted(edits, reverse=True):
        text = text[:first] + body + text[last:]
    return text


def unchain_flop(text):
    """Take the first functional flop whose scan output feeds another flop off its chain: its successor's
    scan input moves to the net that fed it, and its own scan input is left open."""
    cells = masters(text)
    blocks = net_blocks(text)
    by_pin = {pin: block for block in blocks for pin in block[3]}
    flop = re.compile(r"^sg13g2_sdf")
    for block in blocks:
        for inst, pin in block[3]:
            if pin != "SCD" or not flop.match(cells.get(inst, "")):
                continue
            q_net = by_pin.get((inst, "Q"))
            if q_net is None:
                continue
            successors = [other for other, other_pin in q_net[3] if other_pin == "SCD" and flop.match(cells.get(other, ""))]
            if len(successors) != 1:
                continue
            successor = (successors[0], "SCD")
            edited = move_pin(text, blocks, successor, q_net, block)
            blocks = net_blocks(edited)
            own = next(item for item in blocks if (inst, "SCD") in item[3])
            start, end = own[1], own[2]
            body = re.sub(r"\(\s*" + re.escape(inst) + r"\s+SCD\s*\)\s*", "", edited[start:end], count=1)
            return edited[:start] + body + edited[end:], f"{inst} taken off its chain, {successor[0]} now follows {block[0]}"
    raise ValueError("no chained flop with a flop after it")


def clock_spare(text, pattern):
    """Move the clock pin of the first spare flop that matches onto the clock net of a functional flop."""
    cells = masters(text)
    blocks = net_blocks(text)
    flop = re.compile(r"^sg13g2_s?df")
    spare = next((name for name, master in cells.items() if fnmatch.fnmatchcase(name, pattern) and flop.match(master)),
                 None)
    if spare is None:
        raise ValueError(f"no flop matches {pattern}")
    tie = next(block for block in blocks if (spare, "CLK") in block[3])
    clock = next((block for block in blocks if any(pin == "CLK" and flop.match(cells.get(inst, ""))
                                                   and not fnmatch.fnmatchcase(inst, pattern)
                                                   for inst, pin in block[3])), None)
    if clock is None:
        raise ValueError("no functional flop has a clock net")
    return move_pin(text, blocks, (spare, "CLK"), tie, clock), f"{spare} clocked from {clock[0]} in place of {tie[0]}"


def orient_component(text, case):
    """Turn the first matching component to the case's orientation."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)(\w+)")
    for match in pattern.finditer(text, start, end):
        name, master = match.group(1), match.group(2)
        if case.get("instance") == name or case.get("master") == master:
            edited = text[:match.start(4)] + case["orient"] + text[match.end(4):]
            return edited, f"{name} turned from {match.group(4)} to {case['orient']}"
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
            edited, description = edit_def(open(good).read(), case)
            bad = os.path.join(args.build, f"{name}.def")
            with open(bad, "w") as out:
                out.write(edited)
            print(f"case {name}: {description} in {bad}", flush=True)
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
