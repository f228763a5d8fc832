# Equivalence of a netlist with the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from scan_shift_netlist import Netlist  # noqa: E402

SCAN_OUTPUT = "scan_out"
HELD_INPUTS = {"scan_en": 0, "test_mode": 0}
VERDICT_RE = re.compile(r"Verdict: (.*)$")

# Cells that swap for one another pin for pin but compute another function
TWIN_CELLS = {
    "nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2",
    "nand3": "nor3", "nor3": "nand3", "and3": "or3", "or3": "and3",
    "nand4": "nor4", "nor4": "nand4", "and4": "or4", "or4": "and4",
    "a21oi": "o21ai", "o21ai": "a21oi",
}
CELL_RE = re.compile(r"^sg13g2_([a-z0-9]+)_(\d+)$")


class CheckError(Exception):
    pass


def run(command, log_path, timeout, cwd=None):
    """Run one tool, keep its output in a log and return its exit code and last lines."""
    print(f"equiv: {' '.join(command)}", flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s (log {log_path})")
    with open(log_path) as log:
        lines = log.read().splitlines()
    print(f"equiv: {command[0]} ended with exit {result.returncode} after {time.time() - started:.0f} s", flush=True)
    return result.returncode, lines


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    for key in ("level", "behind"):
        if key not in case:
            raise CheckError(f"{path} gives no {key}")
    return case


def twin_of(cell):
    match = CELL_RE.match(cell)
    if match and match.group(1) in TWIN_CELLS:
        return f"sg13g2_{TWIN_CELLS[match.group(1)]}_{match.group(2)}"
    return None


def change_gate(netlist, port, cells):
    """Find the flop behind an output port and the nearest gate before its D pin that has a twin."""
    driver = netlist.driver_through_buffers(port)
    if driver is None or "D" not in driver[0].pins:
        raise CheckError(f"{port} is not driven by a flop")
    flop = driver[0]
    queue = [flop.pins["D"]]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        found = netlist.driver_through_buffers(net)
        if found is None or "CLK" in found[0].pins:
            continue
        gate = found[0]
        twin = twin_of(gate.cell)
        if twin is not None and twin in cells:
            return flop, gate, twin
        queue.extend(net for pin, net in sorted(gate.pins.items()) if pin not in gate.output_pins())
    raise CheckError(f"no gate with a twin before {flop.name}")


def library_cells(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M))


def copy_netlist(source, target, top, case, cells):
    """Copy the netlist without the scan output port, and with one gate changed for a bad input."""
    netlist = Netlist(source, top)
    if SCAN_OUTPUT not in netlist.ports:
        raise CheckError(f"{source} has no port {SCAN_OUTPUT}")
    edits = []
    if case is not None:
        flop, gate, twin = change_gate(netlist, case["behind"], cells)
        print(f"equiv: {gate.name} ({gate.cell}) before {flop.name} becomes {twin}", flush=True)
        netlist.set_cell(edits, gate, twin)
    netlist.write(target, edits)
    with open(target) as handle:
        text = handle.read()
    header = netlist.header
    ports = [name for name in netlist.port_order if name != SCAN_OUTPUT]
    new_header = f"module {top} (" + ",\n    ".join(ports) + ");"
    text = text.replace(header.group(0).strip(), new_header, 1)
    text, count = re.subn(r"^(\s*)output(\s*\[\s*\d+\s*:\s*\d+\s*\])?\s+" + SCAN_OUTPUT + r"\s*;",
                          r"\1wire\2 " + SCAN_OUTPUT + ";", text, count=1, flags=re.M)
    if count != 1:
        raise CheckError(f"the declaration of {SCAN_OUTPUT} in {source} was not found")
    with open(target, "w") as handle:
        handle.write(text)


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, top, libs, clocks, wall, threads, golden_x="free"):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted_list(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted_list(clocks)}",
    ]
    # Turn the rule on control pulses off with several clocks, since it judges
    # one clock alone. Glitches and crossings then go unchecked.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    held = ", ".join(f"{name}: {value}" for name, value in HELD_INPUTS.items())
    lines += [
        f"constants: {{{held}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        "report_json: 'out/report.json'",
        "log_file: 'out/eqcheck.log'",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove(args, label, clocks, libs, cells, case, work):
    """Write the reference, the netlist copy and the job into one folder and run the proof."""

    # The checker refuses links and inputs in its own folder, so it runs
    # in the real path with every input one folder below.
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    os.makedirs(os.path.join(work, "out"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    print(f"{label}: reference from the RTL, {len(args.blackbox)} partitions as boxes", flush=True)
    command = ["gatesyn", "ref", "--top", args.level]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    command += ["--threads", str(args.threads), "--remove-port", SCAN_OUTPUT,
                "--findings", os.path.join(inputs, "ref.findings"),
                "-o", os.path.join(inputs, "ref.v"), *args.rtl.split()]
    code, _ = run(command, os.path.join(work, "out", "ref.log"), args.wall)
    if code != 0 or not os.path.isfile(os.path.join(inputs, "ref.v.boxes")):
        raise CheckError(f"the reference was not written (log {work}/out/ref.log)")

    print(f"{label}: netlist copy without {SCAN_OUTPUT}" + (", one gate changed" if case else ""), flush=True)
    copy_netlist(args.netlist, os.path.join(inputs, "net.v"), args.level, case, cells)

    write_job(os.path.join(work, "job.yaml"), args.level, libs, clocks, args.wall, args.threads, args.golden_x)
    print(f"{label}: clocks {' '.join(clocks)}, held "
          f"{' '.join(f'{name}={value}' for name, value in HELD_INPUTS.items())}", flush=True)
    code, lines = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "out", "eqcheck.out"),
                      args.wall + 300, cwd=work)
    verdicts = [match.group(1) for match in map(VERDICT_RE.search, lines) if match]
    verdict = verdicts[-1] if verdicts else f"no verdict printed (log {work}/out/eqcheck.out)"
    print(f"equiv: {verdict}", flush=True)
    return code, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="design description with the clocks")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the synthesis stages of the level")
    parser.add_argument("--rtl", required=True, help="RTL files, package first")
    parser.add_argument("--lib", action="append", required=True, help="Liberty, standard cells first")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad-input", help="case file: change one gate and expect a difference")
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free",
                        help="dont_care: an unknown of the RTL may match any value of the netlist")
    args = parser.parse_args()

    label = f"equiv {args.level}" + (" bad input" if args.bad_input else "")
    try:
        for path in [args.netlist, args.design, *args.lib, *args.rtl.split()]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        if not os.path.isfile(os.path.join(args.stages, "ladder.txt")):
            raise CheckError(f"{args.stages} holds no synthesis stages")
        with open(args.design) as handle:
            clocks = [clock["port"] for clock in json.load(handle).get("clocks") or []]
        if not clocks:
            raise CheckError(f"{args.design} names no clock")
        case = read_case(args.bad_input) if args.bad_input else None
        if case is not None and case["level"] != args.level:
            raise CheckError(f"{args.bad_input} is for {case['level']}")

        # note a netlist that is older than the RTL, the usual cause of a difference
        netlist_time = os.path.getmtime(args.netlist)
        newer = [path for path in args.rtl.split() if os.path.getmtime(path) > netlist_time]
        if newer:
            print(f"{label}: note: {args.netlist} is older than {' '.join(newer)}", flush=True)

        libs = [os.path.realpath(path) for path in args.lib]
        cells = library_cells(libs[0])
        work = os.path.realpath(args.work)
        shutil.rmtree(work, ignore_errors=True)

        # A bad input proves nothing unless the real netlist passes first.
        if case is None:
            code, verdict = prove(args, label, clocks, libs, cells, None, work)
            if code != 0:
                raise CheckError(f"exit {code}: {verdict}")
            print(f"{label}: PASS (equivalent, exit 0)", flush=True)
        else:
            code, verdict = prove(args, label, clocks, libs, cells, None, os.path.join(work, "real"))
            if code != 0:
                raise CheckError(f"the real netlist did not pass first, exit {code}: {verdict}")
            code, verdict = prove(args, label, clocks, libs, cells, case, os.path.join(work, "edited"))
            if code != 1:
                raise CheckError(f"exit {code} where a difference (exit 1) was expected: {verdict}")
            print(f"{label}: PASS (the real netlist passed and the changed gate was found, exit 1)", flush=True)
        return 0
    except (CheckError, OSError, ValueError) as error:
        print(f"{label}: FAIL: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
