#!/usr/bin/env python3
"""Frozen table of the release 1.1 ECO"""

import argparse
import json
import sys

# Share of cells that the released flow added to its synthesis for timing,
# slew, load and fanout repair, and the ECO's allowance of twice that, since
# its cones sit between locked cells whose sizes it may not change.
REPAIR_SHARE = 0.21
REPAIR_ALLOWANCE = 2 * REPAIR_SHARE


def def_name(name):
    """Instance name as the DEF and the sign-off command print it."""
    if "\\" in name:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prediction", required=True, help="the plan's counts, from cones.py")
    parser.add_argument("--removed", required=True, help="the cells that the ECO stage removed")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    print(f"frozen table: reading {args.prediction} and {args.removed}", flush=True)
    prediction = json.load(open(args.prediction))
    removed = sorted({line.strip() for line in open(args.removed) if line.strip()})
    if not removed:
        print("frozen table: the ECO stage removed no cell")
        return 1
    if len(removed) > prediction["released_cells_removed"]:
        print(f"frozen table: {len(removed)} cells removed, more than the plan's "
              f"{prediction['released_cells_removed']}")
        return 1

    # bounds from the plan
    cells = prediction["cone_cells"]
    registers = prediction["registers"]
    # one new leaf buffer for each new register at most, where no leaf within
    # reach has room
    leaf_buffers = registers
    cells_bound = int((cells + registers) * (1 + REPAIR_ALLOWANCE) + 0.999) + leaf_buffers
    nets = (prediction["cone_nets"] + registers + prediction["matched_loads"]
            + prediction["released_nets_losing_loads"] + 2 * registers)
    nets_bound = int(nets * (1 + REPAIR_ALLOWANCE) + 0.999)

    with open(args.output, "w") as handle:
        handle.write("# Frozen table of the release 1.1 ECO, written by flow/berm_txa_eco/frozen_table.py\n")
        handle.write("# (make eco-frozen-table) from the plan and the ECO stage's list of removed cells;\n")
        handle.write("# do not edit.\n#\n")
        handle.write(f"# plan: {cells} cone cells, {registers} new registers, at most {leaf_buffers} new leaf"
                     f" buffers, {prediction['released_cells_removed']} released cells left dead\n")
        handle.write(f"# cells added at most ({cells} + {registers}) x {1 + REPAIR_ALLOWANCE:.2f}"
                     f" + {leaf_buffers} = {cells_bound}\n")
        handle.write(f"# nets: {prediction['cone_nets']} cone nets, {registers} register outputs,"
                     f" {prediction['matched_loads']} loads on released nets,"
                     f" {prediction['released_nets_losing_loads']} released nets that lose loads,"
                     f" {2 * registers} clock and scan joins\n")
        handle.write(f"# nets rerouted at most {nets} x {1 + REPAIR_ALLOWANCE:.2f} = {nets_bound}\n\n")
        handle.write("[frozen]\n")
        handle.write('start = "build/berm_txa/final.def"\n')
        handle.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        handle.write("reason = " + toml_string(
            "placement: the released cells that the changed cones leave driving nothing are removed; "
            "clock_tree: the new registers of the skid buffers join the tree, with new leaf buffers "
            "(clkbuf_leaf_eco*) where no leaf within reach has room") + "\n")
        handle.write("except = [\n")
        handle.write("  # cells removed from the changed cones\n")
        for name in removed:
            handle.write(f"  {toml_string(def_name(name))},\n")
        handle.write("  # registers and leaf buffers added to the clock tree\n")
        for name in prediction["new_registers"]:
            handle.write(f"  {toml_string(def_name(name))},\n")
        handle.write('  "clkbuf_leaf_eco*",\n')
        handle.write("]\n\n")
        for figure, bound in (("cells_moved", 0), ("cells_removed", prediction["released_cells_removed"]),
                              ("cells_added", cells_bound), ("nets_rerouted", nets_bound)):
            handle.write(f"[[goal]]\nfigure = \"{figure}\"\nmax = {bound}\n\n")
    print(f"frozen table: {len(removed)} removed cells and {registers} registers excepted, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
