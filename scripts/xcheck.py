# Four-state check of the control outputs after reset

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import Netlist  # noqa: E402

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_tb.sv")
OUTPUT_LINE_RE = re.compile(r"^output (\w+): .*, (PASS|FAIL)$")
SUMMARY_RE = re.compile(r"^XCHECK (PASS|FAIL): ")
OUTPUTS = 12


class CheckError(Exception):
    pass


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    for key in ("level", "unreset", "expect"):
        if key not in case:
            raise CheckError(f"{path} gives no {key}")
    return case


def remove_reset(netlist_path, case, path):
    """Write the netlist with the flop behind one output port cut off from its reset."""
    netlist = Netlist(netlist_path, case["level"])
    port = case["unreset"]
    if port not in netlist.ports or netlist.ports[port][0] != "output":
        raise CheckError(f"{netlist_path} has no output {port}")
    driver = netlist.driver_through_buffers(port)
    if driver is None or "RESET_B" not in driver[0].pins:
        raise CheckError(f"{port} is not driven by a flop with a reset")
    flop = driver[0]
    edits = []
    netlist.set_pin(edits, flop, "RESET_B", "1'b1")
    netlist.write(path, edits)
    print(f"xcheck: {port} comes from {flop.name} ({flop.cell}); its reset pin tied high in {path}", flush=True)


def simulate(label, command, log_path, timeout):
    """Run the simulator, echo its lines and keep them in a log."""
    print(f"{label}: {' '.join(command)}", flush=True)
    started = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("xcheck", "output ", "XCHECK")):
                    print(line, end="", flush=True)
            returncode = process.wait()
        finally:
            timer.cancel()
    if time.time() - started >= timeout:
        raise CheckError(f"the simulation ran past {timeout} s")
    print(f"{label}: simulation ended with exit {returncode} after {time.time() - started:.0f} s", flush=True)
    return returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="rtl or netlist, for the messages")
    parser.add_argument("--source", action="append", required=True, help="design sources and cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bad-input", help="case file: run on an edited netlist and expect its outputs to fail")
    parser.add_argument("--netlist", help="the source that the case edits")
    args = parser.parse_args()

    label = f"xcheck {args.label}" + (" bad input" if args.bad_input else "")
    try:
        os.makedirs(args.work, exist_ok=True)
        for path in args.source:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        print(f"{label}: {len(args.source)} source files", flush=True)

        sources = list(args.source)
        expected = set()
        if args.bad_input:
            if args.netlist not in sources:
                raise CheckError("the netlist to edit is not among the sources")
            case = read_case(args.bad_input)
            expected = set(case["expect"].split())
            edited = os.path.join(args.work, "bad_input.v")
            remove_reset(args.netlist, case, edited)
            sources[sources.index(args.netlist)] = edited

        file_list = os.path.join(args.work, "sources.f")
        with open(file_list, "w") as handle:
            for path in [*sources, TESTBENCH]:
                handle.write(os.path.abspath(path) + "\n")
        command = shlex.split(args.simulate.format(top="xcheck_tb", files=file_list))
        returncode, lines = simulate(label, command, os.path.join(args.work, "simulation.log"), args.timeout)

        results = {}
        for line in lines:
            match = OUTPUT_LINE_RE.match(line)
            if match:
                results[match.group(1)] = match.group(2)
        summary = [line for line in lines if SUMMARY_RE.match(line)]
        if len(summary) != 1 or len(results) != OUTPUTS:
            raise CheckError(f"the simulation reported {len(results)} of {OUTPUTS} outputs and "
                             f"{len(summary)} summary lines (log {args.work}/simulation.log)")
        failing = {name for name, verdict in results.items() if verdict == "FAIL"}
        if args.bad_input:
            if not expected <= failing or not summary[0].startswith("XCHECK FAIL"):
                raise CheckError(f"outputs {sorted(expected - failing)} were not found unknown")
            if returncode == 0:
                raise CheckError("the simulator exited 0 on a failing check")
            print(f"{label}: PASS (unknown as expected: {' '.join(sorted(failing))})", flush=True)
        else:
            if failing or returncode != 0 or not summary[0].startswith("XCHECK PASS"):
                raise CheckError(f"{summary[0]}; simulator exit {returncode}")
            print(f"{label}: PASS ({OUTPUTS} outputs known after reset)", flush=True)
        return 0
    except (CheckError, OSError, ValueError) as error:
        print(f"{label}: FAIL: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
