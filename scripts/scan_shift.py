# Scan shift simulation

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import Netlist  # noqa: E402

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
TAIL = 128
ROW_RE = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
CHAIN_LINE_RE = re.compile(r"^chain (\d+): length (\d+), (PASS|FAIL)")
SUMMARY_RE = re.compile(r"^SCAN SHIFT (PASS|FAIL): ")


class CheckError(Exception):
    pass


def read_report(spec):
    """Read the flow's scan report; return {port bit: length} with the offset added."""
    path, _, offset = spec.partition("@")
    offset = int(offset) if offset else 0
    if not os.path.isfile(path):
        raise CheckError(f"no scan report {path}")
    lengths = {}
    header = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("cells removed from the old scan outputs:"):
            continue
        if text.split()[:3] == ["chain", "domain", "flops"]:
            header = True
            continue
        match = ROW_RE.match(text)
        if match is None or not header:
            raise CheckError(f"{path}:{number}: line not understood: {text}")
        lengths[int(match.group(1)) + offset] = int(match.group(3))
    if not lengths:
        raise CheckError(f"{path} lists no chain")
    return lengths


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            key, value = (part.strip() for part in line.split("=", 1))
            case[key] = value
    for key in ("level", "swap", "expect"):
        if key not in case:
            raise CheckError(f"{path} gives no {key}")
    return case


def trace_chain(netlist, chain):
    """Return the flops of one chain in shift order, from scan_in to scan_out."""
    net = netlist.port_bit("scan_in", chain)
    flops = []
    seen = set()
    while True:
        loads = [(inst, pin, inverted) for inst, pin, inverted in netlist.loads_through_buffers(net)
                 if pin == "SCD"]
        if not loads:
            return flops
        if len(loads) > 1:
            names = " ".join(inst.name for inst, _, _ in loads)
            raise CheckError(f"chain {chain}: {net} reaches several scan inputs: {names}")
        inst = loads[0][0]
        if inst.name in seen:
            raise CheckError(f"chain {chain} closes a loop at {inst.name}")
        seen.add(inst.name)
        flops.append(inst)
        net = inst.pins["Q"]


def swap_links(netlist, case, path):
    """Write the netlist with the scan inputs of two chain positions exchanged."""
    places = []
    for item in case["swap"].split():
        chain, position = (int(part) for part in item.split(":"))
        flops = trace_chain(netlist, chain)
        if not 1 <= position <= len(flops):
            raise CheckError(f"chain {chain} has {len(flops)} flops, no position {position}")
        places.append((chain, position, flops[position - 1]))
    if len(places) != 2:
        raise CheckError("the case must swap exactly two links")
    (_, _, first), (_, _, second) = places
    edits = []
    netlist.set_pin(edits, first, "SCD", second.pins["SCD"])
    netlist.set_pin(edits, second, "SCD", first.pins["SCD"])
    netlist.write(path, edits)
    for chain, position, inst in places:
        print(f"scan-shift: chain {chain} position {position} is {inst.name}", flush=True)
    print(f"scan-shift: their scan inputs exchanged in {path}", flush=True)


def write_config(path, lengths):
    chains = len(lengths)
    values = ", ".join(str(lengths[bit]) for bit in range(chains))
    with open(path, "w") as handle:
        handle.write("// Chain lengths from the scan report, written by scripts/scan_shift.py\n\n")
        handle.write("package scan_shift_config;\n")
        handle.write(f"  localparam int CHAINS = {chains};\n")
        handle.write(f"  localparam int MAX_LENGTH = {max(lengths.values())};\n")
        handle.write(f"  localparam int TAIL = {TAIL};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{values}}};\n")
        handle.write("endpackage\n")


def write_harness(path, netlist, clocks, holds, chains):
    """Write the module that ties the level's ports for shift mode."""
    lines = []
    for port in netlist.port_order:
        kind, width = netlist.ports[port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif kind == "output":
            value = ""
        elif port in clocks:
            value = "clk"
        elif port in holds:
            value = f"{width}'b{holds[port] * width}"
        else:
            value = f"{width}'b0"
        lines.append(f"    .{port} ({value})")
    with open(path, "w") as handle:
        handle.write("// Shift-mode harness, written by scripts/scan_shift.py\n\n")
        handle.write("module scan_shift_dut (\n")
        handle.write("  input  wire clk,\n")
        handle.write(f"  input  wire [{chains - 1}:0] scan_in,\n")
        handle.write(f"  output wire [{chains - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {netlist.module} dut (\n")
        handle.write(",\n".join(lines))
        handle.write("\n  );\n\nendmodule\n")


def design_ports(path):
    """Return the clock ports and the inactive level of every reset of a design description."""
    with open(path) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design.get("clocks") or []]
    holds = {}
    resets = [design["reset"]] if design.get("reset") else []
    resets += design.get("more_resets") or []
    for reset in resets:
        holds[reset["port"]] = "1" if reset["active"] == "low" else "0"
    if not clocks:
        raise CheckError(f"{path} names no clock")
    return clocks, holds


def simulate(command, log_path, timeout):
    """Run the simulator, echo its lines and keep them in a log."""
    print(f"scan-shift: {' '.join(command)}", flush=True)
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
                if line.startswith(("scan shift", "chain ", "SCAN SHIFT")):
                    print(line, end="", flush=True)
            returncode = process.wait()
        finally:
            timer.cancel()
    if time.time() - started >= timeout:
        raise CheckError(f"the simulation ran past {timeout} s")
    print(f"scan-shift: simulation ended with exit {returncode} after {time.time() - started:.0f} s", flush=True)
    return returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True, help="design description with the clocks and resets")
    parser.add_argument("--netlist", required=True, help="scan-stitched netlist of the level")
    parser.add_argument("--source", action="append", default=[], help="partition netlists and cell models")
    parser.add_argument("--report", action="append", required=True, help="scan report[@offset of its chain numbers]")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--bad-input", help="case file: run on an edited netlist and expect its chains to fail")
    args = parser.parse_args()

    label = f"scan-shift {args.level}" + (" bad input" if args.bad_input else "")
    try:
        os.makedirs(args.work, exist_ok=True)
        for path in [args.netlist, args.design, *args.source]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")

        # chain lengths of every scan output
        lengths = {}
        for spec in args.report:
            for bit, length in read_report(spec).items():
                if bit in lengths:
                    raise CheckError(f"chain {bit} is listed twice")
                lengths[bit] = length
        print(f"scan-shift: {len(lengths)} chains in the reports, {min(lengths.values())} to "
              f"{max(lengths.values())} flops", flush=True)

        netlist = Netlist(args.netlist, args.level)
        if "scan_out" not in netlist.ports or "scan_in" not in netlist.ports:
            raise CheckError(f"{args.netlist} has no scan_in or scan_out port")
        chains = netlist.ports["scan_out"][1]
        if netlist.ports["scan_in"][1] != chains:
            raise CheckError("scan_in and scan_out differ in width")
        missing = [bit for bit in range(chains) if bit not in lengths]
        extra = [bit for bit in lengths if bit >= chains]
        if missing or extra:
            raise CheckError(f"scan_out has {chains} bits; no chain reported for {missing}, "
                             f"chains beyond the port: {extra}")

        # edited netlist for a bad input
        expected_failures = set()
        netlist_path = args.netlist
        if args.bad_input:
            case = read_case(args.bad_input)
            if case["level"] != args.level:
                raise CheckError(f"{args.bad_input} is for {case['level']}")
            expected_failures = {int(bit) for bit in case["expect"].split()}
            netlist_path = os.path.join(args.work, "bad_input.v")
            swap_links(netlist, case, netlist_path)

        # harness, chain lengths and file list
        clocks, holds = design_ports(args.design)
        for item in args.hold:
            port, value = item.split("=", 1)
            holds[port] = value
        for port in [*clocks, *holds]:
            if port not in netlist.ports:
                raise CheckError(f"{args.netlist} has no port {port}")
        print(f"scan-shift: clocks {' '.join(clocks)} run together; held "
              f"{' '.join(f'{port}={value}' for port, value in sorted(holds.items()))}", flush=True)
        config = os.path.join(args.work, "scan_shift_config.sv")
        harness = os.path.join(args.work, "scan_shift_dut.sv")
        write_config(config, lengths)
        write_harness(harness, netlist, clocks, holds, chains)
        file_list = os.path.join(args.work, "sources.f")
        with open(file_list, "w") as handle:
            for path in [*args.source, netlist_path, config, harness, TESTBENCH]:
                handle.write(os.path.abspath(path) + "\n")

        command = shlex.split(args.simulate.format(top="scan_shift_tb", files=file_list))
        returncode, lines = simulate(command, os.path.join(args.work, "simulation.log"), args.timeout)

        # results
        results = {}
        for line in lines:
            match = CHAIN_LINE_RE.match(line)
            if match:
                results[int(match.group(1))] = match.group(3)
        summary = [line for line in lines if SUMMARY_RE.match(line)]
        if len(summary) != 1 or len(results) != chains:
            raise CheckError(f"the simulation reported {len(results)} of {chains} chains and "
                             f"{len(summary)} summary lines (log {args.work}/simulation.log)")
        failing = {bit for bit, verdict in results.items() if verdict == "FAIL"}
        if args.bad_input:
            if failing != expected_failures:
                raise CheckError(f"chains {sorted(failing)} failed where {sorted(expected_failures)} should")
            if returncode == 0:
                raise CheckError("the simulator exited 0 on a failing shift")
            print(f"{label}: PASS (chains {' '.join(map(str, sorted(failing)))} rejected as expected)", flush=True)
        else:
            if failing or returncode != 0 or not summary[0].startswith("SCAN SHIFT PASS"):
                raise CheckError(f"{len(failing)} of {chains} chains failed, simulator exit {returncode}")
            print(f"{label}: PASS ({chains} chains)", flush=True)
        return 0
    except (CheckError, OSError, ValueError) as error:
        print(f"{label}: FAIL: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
