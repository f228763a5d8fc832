# Clock figures on a bad input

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
    for key in ("scale", "limit_ns"):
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
    if not re.search(r"^clock figures \S+: \d+ passed, \d+ failed$", output, re.M):
        raise RuntimeError(f"the check printed no summary:\n{output[-3000:]}")
    slews = re.findall(r"^(PASS|FAIL)\s+\S+/clock_slew: worst ([\d.]+) ns.*, (\d+) over the limit", output, re.M)
    if not slews:
        raise RuntimeError(f"the check judged no clock slew:\n{output[-3000:]}")
    return result.returncode, slews


def main():
    parser = argparse.ArgumentParser(description="Show that the clock figures fail where a clock slew is over the limit.")
    parser.add_argument("--run", required=True, help="command that runs the clock figures script")
    parser.add_argument("--build", required=True)
    parser.add_argument("case")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    name = os.path.splitext(os.path.basename(args.case))[0]
    command = shlex.split(args.run)
    ok = False
    try:
        case = read_case(args.case)
        spef = os.environ["CLOCK_SPEF"]
        sdc = os.environ["CLOCK_SDC"]

        # The level's own constraints with a clock-path limit added
        limited = os.path.join(args.build, f"{name}.sdc")
        with open(limited, "w") as stream:
            stream.write(f"source {os.path.abspath(sdc)}\n")
            stream.write(f"set_max_transition -clock_path {case['limit_ns']} [all_clocks]\n")
        print(f"case {name}: {sdc} with a clock-path limit of {case['limit_ns']} ns in {limited}", flush=True)

        baseline_env = dict(os.environ, CLOCK_SDC=limited, CLOCK_REPORTS=os.path.join(args.build, "baseline"))
        code, slews = run(command, baseline_env)
        print(f"baseline: exit {code}, clock slew {slews}", flush=True)
        baseline_ok = code == 0 and all(verdict == "PASS" for verdict, _, _ in slews)

        bad = os.path.join(args.build, f"{name}.spef")
        scale_spef(spef, bad, float(case["scale"]))
        print(f"case {name}: capacitance of {spef} times {case['scale']}; wrote {bad}", flush=True)
        bad_env = dict(baseline_env, CLOCK_SPEF=bad, CLOCK_REPORTS=os.path.join(args.build, "bad"))
        code, slews = run(command, bad_env)
        over = sum(int(count) for _, _, count in slews)
        ok = baseline_ok and code != 0 and any(verdict == "FAIL" for verdict, _, _ in slews) and over > 0
        print(f"{'PASS' if ok else 'FAIL'}  {name}: baseline {'passes' if baseline_ok else 'fails'}, bad input exit "
              f"{code}, {over} clock pins over {case['limit_ns']} ns, clock slew {slews}", flush=True)
    except Exception as error:
        print(f"FAIL  {name}: could not run ({type(error).__name__}: {error})", flush=True)
    print(f"clock figures bad input: {int(ok)} passed, {int(not ok)} failed", flush=True)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
