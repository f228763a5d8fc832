# Flat timing on a bad input

import argparse
import os
import re
import shlex
import subprocess
import sys


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    for key in ("corner", "scale", "expect"):
        if key not in case:
            raise ValueError(f"{path} gives no {key}")
    return case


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
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    output = result.stdout + result.stderr
    if not re.search(r"^flat timing \w+: \d+ passed, \d+ failed$", output, re.M):
        raise RuntimeError(f"the check printed no summary:\n{output[-3000:]}")
    return result.returncode, output


def wns(output, name):
    match = re.search(rf"^(?:PASS|FAIL)\s+{re.escape(name)}: WNS (-?[\d.]+) ns", output, re.M)
    if match is None:
        raise RuntimeError(f"no result for {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Show that flat timing fails on slowed top-level parasitics.")
    parser.add_argument("--run", required=True, help="command that runs the flat timing script")
    parser.add_argument("--build", required=True)
    parser.add_argument("case")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    name = os.path.splitext(os.path.basename(args.case))[0]
    command = shlex.split(args.run)
    ok = False
    try:
        case = read_case(args.case)
        corner = case["corner"]
        variable = f"FLAT_TOP_SPEF_{corner.upper()}"
        original = os.environ[variable]
        mode = os.environ["FLAT_MODE"]
        item = f"{mode}/{corner}/{case['expect']}"

        print(f"case {name}: the check on {original}", flush=True)
        baseline_env = dict(os.environ, FLAT_REPORTS=os.path.join(args.build, "baseline"))
        code, output = run(command, baseline_env)
        before = wns(output, item)
        print(f"baseline: exit {code}, {item} WNS {before:.3f} ns", flush=True)

        bad = os.path.join(args.build, f"{name}.spef")
        scale_spef(original, bad, float(case["scale"]))
        print(f"case {name}: capacitance of {original} times {case['scale']}; wrote {bad}", flush=True)
        bad_env = dict(os.environ, FLAT_REPORTS=os.path.join(args.build, "bad"))
        bad_env[variable] = bad
        code, output = run(command, bad_env)
        after = wns(output, item)
        failed_line = re.search(rf"^FAIL\s+{re.escape(item)}:", output, re.M) is not None
        ok = code != 0 and failed_line and after < 0 and after < before
        print(f"{'PASS' if ok else 'FAIL'}  {name}: exit {code}, {item} WNS {before:.3f} -> {after:.3f} ns, "
              f"{'reported' if failed_line else 'not reported'} as a failure", flush=True)
    except Exception as error:
        print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
    print(f"flat timing bad input: {int(ok)} passed, {int(not ok)} failed", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
