#!/usr/bin/env python3
# Power split and register activity on bad inputs

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SPLIT = [sys.executable, os.path.join(HERE, "power_split.py")]
ACTIVITY = [sys.executable, os.path.join(HERE, "register_activity.py")]
PERIOD_NS = 6.4

CELLS = """library (small) {
  cell (small_buf) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (small_inv) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!(A)"; }
  }
  cell (small_nand2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (small_dff) {
    ff (IQ,IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (small_icg) {
    clock_gating_integrated_cell : "latch_posedge";
    pin (CLK) { direction : input; clock : true; }
    pin (GATE) { direction : input; }
    pin (GCLK) { direction : output; function : "CLK * int_GATE"; }
  }
  cell (small_tie) {
    pin (L) { direction : output; function : "0"; }
  }
  cell (small_antenna) {
    pin (A) { direction : input; }
  }
  cell (small_fill) {
    area : 1.0;
  }
}
"""

MEMORY = """library (small_ram) {
  cell (small_ram) {
    memory () { type : ram; }
    pin (CLK) { direction : input; clock : true; }
    bus (D) { bus_type : d4; direction : input; }
    bus (Q) { bus_type : d4; direction : output; }
  }
}
"""

# Instance, cell, connections and power in mW. The clock root reaches u_a,
# u_b's gate and the level's own flop, and _12_ reaches u_a and u_b.
INSTANCES = [
    ("clkbuf_0_core_clk", "small_buf", ".A(core_clk), .X(clk0)", 20.0),
    ("clkbuf_leaf_0_core_clk", "small_buf", ".A(clk0), .X(clk_a)", 10.0),
    ("u_b.u_gate.u_cell", "small_icg", ".CLK(clk0), .GATE(en_q), .GCLK(gclk)", 5.0),
    ("clkbuf_leaf_1__gclk_", "small_inv", ".A(gclk), .Y(clk_b)", 4.0),
    ("en_q$_DFF_", "small_dff", ".CLK(clk0), .D(en), .Q(en_q)", 6.0),
    ("u_a.r[0]$_DFF_", "small_dff", ".CLK(clk_a), .D(n1), .Q(\\u_a.r[0] )", 7.0),
    ("u_a.r[1]$_DFF_", "small_dff", ".CLK(clk_a), .D(\\u_a.r[0] ), .Q(\\u_a.r[1] )", 7.0),
    ("u_a.t$_DFF_", "small_dff", ".CLK(clk_a), .D(n6), .Q(a_t)", 6.0),
    ("u_b.s$_DFF_", "small_dff", ".CLK(clk_b), .D(n2), .Q(b0)", 3.0),
    ("u_b.u_ram.u_macro", "small_ram", ".CLK(clk_b), .D({n5, n5, din[1], din[0]}), .Q({q3, q2, q1, q0})", 50.0),
    ("_10_", "small_nand2", ".A(din[0]), .B(\\u_a.r[1] ), .Y(n1)", 2.0),
    ("_11_", "small_inv", ".A(\\u_a.r[1] ), .Y(n3)", 1.0),
    ("rebuffer5", "small_buf", ".A(n3), .X(n2)", 1.5),
    ("_12_", "small_nand2", ".A(b0), .B(q0), .Y(n4)", 2.5),
    ("fanout7", "small_buf", ".A(n4), .X(n5)", 1.0),
    ("_13_", "small_inv", ".A(n4), .Y(n6)", 0.5),
    ("output9", "small_buf", ".A(b0), .X(dout)", 0.75),
    ("spare_g01_tielo_0", "small_tie", ".L(spare_net)", 0.0),
    ("spare_g01_nand2_1_0", "small_nand2", ".A(spare_net), .B(spare_net), .Y(spare_out)", 0.25),
    ("ANTENNA_1", "small_antenna", ".A(din[0])", 0.0),
    ("FILLER_0_0", "small_fill", "", 0.0),
]

# Expected rows of the good input's table: unit, column, mW
EXPECTED_SPLIT = [
    ("u_a", "tree", 10.0), ("u_a", "flop-f", 20.0), ("u_a", "logic", 2.5), ("u_a", "total", 32.5),
    ("u_b", "tree", 4.0), ("u_b", "gates", 5.0), ("u_b", "flop-g", 3.0), ("u_b", "logic", 1.0),
    ("u_b", "rebuf", 1.5), ("u_b", "flowbuf", 1.0), ("u_b", "sram", 50.0), ("u_b", "total", 65.5),
    ("(shared)", "tree", 20.0), ("(shared)", "logic", 2.5), ("small", "flop-f", 6.0),
    ("(ports)", "flowbuf", 0.75), ("(none)", "spare", 0.25),
]

# Load fractions of each flop, and how long the gate is open
LOADS = {"en_q$_DFF_": 0.1, "u_a.r[0]$_DFF_": 0.02, "u_a.r[1]$_DFF_": 0.02, "u_a.t$_DFF_": 0.3, "u_b.s$_DFF_": 0.1}
GATE_OPEN = 0.2

# Expected rows of the good input's activity table: unit, flops, mean, <5%, 5-25%, >25%
EXPECTED_ACTIVITY = [("u_a", 3, 0.113, 2, 0, 1), ("u_b", 1, 0.1, 0, 1, 0), ("small", 1, 0.1, 0, 1, 0)]


def escape(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def write_run(folder):
    """Write a small level with its sign-off run, and return the netlist's path."""
    power = os.path.join(folder, "signoff", "power")
    activity = os.path.join(folder, "signoff", "activity")
    os.makedirs(power)
    os.makedirs(activity)
    libraries = []
    for name, text in (("small.lib", CELLS), ("small_ram.lib", MEMORY)):
        libraries.append(os.path.join(folder, name))
        with open(libraries[-1], "w") as stream:
            stream.write(text)
    with open(os.path.join(power, "power.tcl"), "w") as stream:
        stream.write("set ::so::libs [list " + " ".join(f'"{path}"' for path in libraries) + "]\n")

    # Netlist
    lines = ["module small (core_clk,", "    en,", "    din,", "    dout);", " input core_clk;", " input en;",
             " input [1:0] din;", " output dout;", ""]
    for name, cell, connections, _ in INSTANCES:
        lines.append(f" {cell} {escape(name)} ({connections});")
    lines.append("endmodule")
    netlist = os.path.join(folder, "final.v")
    with open(netlist, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Instance list and report
    with open(os.path.join(power, "instances.tsv"), "w") as stream:
        stream.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, _, milliwatts in INSTANCES:
            watts = milliwatts / 1e3
            stream.write(f"{name}\t{cell}\t{watts * 0.5!r}\t{watts * 0.4!r}\t{watts * 0.1!r}\t{watts!r}\n")
    macro_mw = sum(milliwatts for name, cell, _, milliwatts in INSTANCES if cell == "small_ram")
    power_mw = sum(milliwatts for _, _, _, milliwatts in INSTANCES)
    figures = {"power_mw": power_mw, "macro_power_mw": macro_mw, "period_ns": PERIOD_NS,
               "period_core_clk_ns": PERIOD_NS}
    with open(os.path.join(folder, "signoff", "report.json"), "w") as stream:
        json.dump({"figures": figures}, stream)

    # Activity of the workload
    frequency = 1e9 / PERIOD_NS
    rates = {"core_clk": 2 * frequency, "u_b.u_gate.u_cell.GCLK": 2 * GATE_OPEN * frequency}
    rates.update({f"{name}.Q": load * frequency for name, load in LOADS.items()})
    with open(os.path.join(activity, "activity.tcl"), "w") as stream:
        for key, rate in rates.items():
            key = re.sub(r"([\[\]$])", r"\\\1", key)
            stream.write(f'set "::so::activity({key})" {{{rate:g} 0.5}}\n')
        stream.write("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {\n"
                     "}\n")
    return netlist


def edit(path, change):
    with open(path) as stream:
        text = stream.read()
    with open(path, "w") as stream:
        stream.write(change(text))


def table_rows(output):
    """Return {unit: {column: value}} from the first table of an output."""
    rows = {}
    columns = None
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["unit"] and columns is None:
            columns = fields[1:]
        elif columns and fields:
            if fields[0] == "total":
                break
            rows[fields[0]] = dict(zip(columns, fields[1:]))
    return rows


def check_split(output):
    rows = table_rows(output)
    wrong = []
    for unit, column, value in EXPECTED_SPLIT:
        found = rows.get(unit, {}).get(column)
        if found is None or abs(float(found) - value) > 5e-4:
            wrong.append(f"{unit} {column} {found} where {value:.3f} is due")
    return wrong


def check_activity(output):
    rows = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) > 9 and fields[1].isdigit():
            rows[fields[0]] = fields
    wrong = []
    for unit, flops, mean, low, middle, high in EXPECTED_ACTIVITY:
        fields = rows.get(unit)
        if fields is None:
            wrong.append(f"no row {unit}")
            continue
        at = fields.index(next(field for field in fields[2:] if re.fullmatch(r"\d+\.\d+", field)))
        found = (int(fields[1]), float(fields[at]), *map(int, fields[at + 1:at + 4]))
        if found[0] != flops or abs(found[1] - mean) > 5e-4 or found[2:] != (low, middle, high):
            wrong.append(f"{unit} gives {found} where {(flops, mean, low, middle, high)} is due")
    return wrong


def remove_file(*parts):
    return lambda folder: os.remove(os.path.join(folder, *parts))


def edit_file(change, *parts):
    return lambda folder: edit(os.path.join(folder, *parts), change)


def last_line_cut(text):
    lines = text.rstrip("\n").split("\n")
    lines[-1] = lines[-1][:len(lines[-1]) // 2]
    return "\n".join(lines) + "\n"


def change_row(name, change):
    def apply(text):
        lines = text.split("\n")
        for number, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == name:
                fields[5] = change(fields[5])
                lines[number] = "\t".join(fields)
        return "\n".join(lines)
    return apply


def add_share(name, share):
    """Add a share of the level's power to one row's total."""
    total_mw = sum(milliwatts for _, _, _, milliwatts in INSTANCES)
    return change_row(name, lambda field: repr(float(field) + share * total_mw / 1e3))


# Name, script, edit of the good run, text that the output must hold (a
# failing case must also end with exit 1)
CASES = [
    ("good_split", SPLIT, None, "PASS total"),
    ("missing_list", SPLIT, remove_file("signoff", "power", "instances.tsv"), "FAIL instance list"),
    ("truncated_line", SPLIT, edit_file(last_line_cut, "signoff", "power", "instances.tsv"), "FAIL instance list"),
    ("garbled_line", SPLIT, edit_file(change_row("_12_", lambda field: "n/a"),
                                      "signoff", "power", "instances.tsv"), "FAIL instance list"),
    ("totals_disagree", SPLIT, edit_file(add_share("u_b.s$_DFF_", 0.015),
                                         "signoff", "power", "instances.tsv"), "FAIL total"),
    ("totals_within_limit", SPLIT, edit_file(add_share("u_b.s$_DFF_", 0.005),
                                             "signoff", "power", "instances.tsv"), "PASS total"),
    ("list_without_instance", SPLIT, edit_file(lambda text: text.replace("fanout7\t", "fanout8\t"),
                                               "signoff", "power", "instances.tsv"), "FAIL 1 instances"),
    ("missing_netlist", SPLIT, remove_file("final.v"), "FAIL netlist"),
    ("garbled_netlist", SPLIT, edit_file(lambda text: text.replace(".A(n3),", ".A(n3) +"), "final.v"),
     "FAIL netlist"),
    ("missing_report", SPLIT, remove_file("signoff", "report.json"), "FAIL report"),
    ("report_without_power", SPLIT, edit_file(lambda text: text.replace('"power_mw"', '"energy_mw"'),
                                              "signoff", "report.json"), "FAIL report"),
    ("missing_liberty", SPLIT, remove_file("small_ram.lib"), "FAIL Liberty"),
    ("good_activity", ACTIVITY, None, "PASS activity"),
    ("flop_without_activity", ACTIVITY, edit_file(lambda text: re.sub(r".*u_a\.r\\\[1\\\].*\n", "", text),
                                                  "signoff", "activity", "activity.tcl"), "  u_a.r[1]$_DFF_.Q"),
    ("missing_activity", ACTIVITY, remove_file("signoff", "activity", "activity.tcl"), "FAIL activity"),
    ("garbled_activity", ACTIVITY, edit_file(lambda text: text.replace("{", "(", 1),
                                             "signoff", "activity", "activity.tcl"), "FAIL activity"),
]


def main():
    parser = argparse.ArgumentParser(description="Show that the power split and register activity reject bad inputs.")
    parser.parse_args()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as temporary:
        for name, script, change, expect in CASES:
            folder = os.path.join(temporary, name)
            netlist = write_run(folder)
            if change:
                change(folder)
            result = subprocess.run(script + ["--signoff", os.path.join(folder, "signoff"), "--netlist", netlist],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            good = name.startswith("good") or expect.startswith("PASS")
            problems = []
            if result.returncode != (0 if good else 1):
                problems.append(f"exit {result.returncode}")
            if not any(line.startswith(expect) for line in output.splitlines()):
                problems.append(f"no line {expect!r}")
            if name == "good_split":
                problems += check_split(output)
            if name == "good_activity":
                problems += check_activity(output)
            tool = os.path.basename(script[1])
            if problems:
                failed += 1
                print(f"FAIL {name}: {tool} " + "; ".join(problems))
                print("\n".join("  | " + line for line in output.splitlines()[-15:]))
            else:
                passed += 1
                shown = next(line for line in output.splitlines() if line.startswith(expect))
                print(f"PASS {name}: {tool} exit {result.returncode}, {shown.strip()[:110]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
