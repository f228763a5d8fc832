#!/usr/bin/env python3
# Register activity by unit

import argparse
import os
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_split  # noqa: E402
from power_split import InputError, matching_copies, measured_copy, progress, read_activity, say  # noqa: E402

BINS = (0.05, 0.25)
QUIET = 0.01
OVER_ONE = 1.02


class Unit:
    def __init__(self):
        self.loads = []
        self.free_loads = []
        self.gated = 0
        self.clocks = set()
        self.clock_part = 0.0


def measure(split, rates):
    netlist = split.netlist
    units = defaultdict(Unit)
    flops = []
    missing = []
    unclocked = []
    over = []
    for index, instance in enumerate(netlist.instances):
        kind = split.kinds[index]
        if kind not in ("gated", "free"):
            continue
        output = instance.cell.state_output()
        key = f"{instance.name}.{output}"
        root, gate = split.flop_clock(instance)
        if output is None or key not in rates:
            missing.append(key)
            continue
        if root is None:
            unclocked.append(instance.name)
            continue
        load = rates[key] * split.periods[root] * 1e-9
        if load > OVER_ONE:
            over.append(f"{instance.name} ({load:.3f})")
        milliwatts = split.rows[instance.name][1] * 1e3
        flops.append((index, split.units[index], kind, gate, load, milliwatts))
        unit = units[split.units[index]]
        unit.loads.append(load)
        unit.clocks.add(root)
        if kind == "gated":
            unit.gated += 1
        else:
            unit.free_loads.append(load)
    for what, items in (("flops whose Q pin has no activity entry", missing),
                        ("flops whose clock pin reaches no clock port", unclocked),
                        (f"flops that load in over {OVER_ONE:.2f} of their cycles", over)):
        if items:
            print(f"FAIL {len(items)} {what}:")
            for item in items:
                print(f"  {item}")
    if missing or unclocked or over:
        raise InputError("activity does not cover every flop")
    progress(f"measured {len(flops)} flops")
    return units, flops


def main():
    parser = argparse.ArgumentParser(description="Count how often each unit's registers load in the workload run.")
    power_split.arguments(parser)
    parser.add_argument("--partition-signoff", help="the partition's sign-off run, to name the copy it measured")
    parser.add_argument("--top-signoff", help="the top's sign-off run, to name the copy that this partition's run measured")
    args = parser.parse_args()
    try:
        split = power_split.Split(args.signoff, args.netlist, args.spare_prefix, args.repair_prefix)
        activity = os.path.join(args.signoff, "activity", "activity.tcl")
        rates = read_activity(activity)
        progress(f"read {len(rates)} activity entries from {activity}")
        failed = report(split, rates, args)
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failed else 0


def report(split, rates, args):
    netlist = split.netlist
    units, flops = measure(split, rates)
    cells = {index: netlist.instances[index].cell.name for index, *_ in flops}

    # Clock power of a flop, from the quiet free-running flops of its cell
    quiet = defaultdict(list)
    free = defaultdict(list)
    for index, _, kind, _, load, milliwatts in flops:
        if kind == "free":
            free[cells[index]].append(milliwatts)
            if load < QUIET:
                quiet[cells[index]].append(milliwatts)
    clock_mw = {cell: statistics.median(quiet[cell]) if quiet[cell] else min(free[cell]) for cell in free}
    for index, unit, kind, _, _, milliwatts in flops:
        if kind == "free":
            units[unit].clock_part += min(milliwatts, clock_mw[cells[index]])

    # Tree cells that reach only one unit's free-running flops
    only_free = defaultdict(float)
    for index, instance in enumerate(netlist.instances):
        if split.kinds[index] == "tree":
            label = split.label_of(index)
            if label and label[1] == "free" and label[0] in units:
                only_free[label[0]] += split.rows[instance.name][1] * 1e3

    # Existing clock gates: how long each is open against its flops' loads
    gates = []
    behind = defaultdict(list)
    for index, unit, kind, gate, load, _ in flops:
        if gate:
            behind[gate].append(load)
    gate_mw = []
    for index, instance in enumerate(netlist.instances):
        if split.kinds[index] != "gate":
            continue
        gate_mw.append(split.rows[instance.name][1] * 1e3)
        output = instance.cell.pins_of("output")[0]
        key = f"{instance.name}.{output}"
        root = split.clock_root(next(net for pin, net in instance.inputs if pin == instance.cell.clock_pin()))[0]
        if key not in rates or root is None:
            raise InputError(f"clock gate {instance.name} has no activity on {output} or no clock port")
        is_open = rates[key] * split.periods[root] * 1e-9 / 2
        loads = behind.get(instance.name, [])
        gates.append((instance.name, len(loads), is_open, max(loads, default=0.0),
                      statistics.mean(loads) if loads else 0.0))
    gate_cost = statistics.mean(gate_mw) if gate_mw else 0.0

    print()
    say(f"Register activity of {split.level} in the workload run, from "
        f"{os.path.join(split.signoff, 'activity', 'activity.tcl')}. The load fraction of a flop is its Q toggles "
        "per second over its clock frequency. A load of the same value leaves Q unchanged and counts as no "
        "load, so every fraction here is a lower bound of how often the register is written.")
    if split.partition_share is not None:
        say("The partitions' flops are not in this netlist. Their figures are in the partition's own table, "
            "which rests on the activity of one copy (see the copies below).")
    print()
    width = max(12, max(len(unit) for unit in units) + 1)
    print(f"{'unit':<{width}}{'flops':>6}{'gated':>14} {'clocks':<17}{'mean':>6}{'<5%':>6}{'5-25%':>6}"
          f"{'>25%':>6}{'max':>6}{'flop mW':>9}{'tree mW':>9}{'own mW':>8}{'bound':>8}{'estimate':>9}")
    sums = defaultdict(float)
    for name in sorted(units, key=lambda name: -sum(split.power[name].get(kind, 0.0) for kind in ("gated", "free"))):
        unit = units[name]
        count = len(unit.loads)
        low = sum(1 for load in unit.loads if load < BINS[0])
        high = sum(1 for load in unit.loads if load > BINS[1])
        gated = "all" if unit.gated == count else "none" if unit.gated == 0 else f"{unit.gated} of {count}"
        flop_mw = split.power[name].get("gated", 0.0) + split.power[name].get("free", 0.0)
        free_mw = split.power[name].get("free", 0.0)
        tree_mw = split.power[name].get("tree", 0.0)
        top_load = max(unit.free_loads, default=1.0)
        bound = (free_mw + only_free[name]) * (1 - top_load)
        is_open = min(1.0, 2 * top_load)
        cost = gate_cost if unit.free_loads else 0.0
        estimate = max(0.0, (unit.clock_part + only_free[name]) * (1 - is_open) - cost)
        for key, value in (("flops", count), ("flop", flop_mw), ("tree", tree_mw), ("own", only_free[name]),
                           ("bound", bound), ("estimate", estimate)):
            sums[key] += value
        print(f"{name:<{width}}{count:6d}{gated:>14} {'+'.join(sorted(unit.clocks)):<17}"
              f"{statistics.mean(unit.loads):6.3f}{low:6d}{count - low - high:6d}{high:6d}"
              f"{max(unit.loads):6.3f}{flop_mw:9.3f}{tree_mw:9.3f}{only_free[name]:8.3f}{bound:8.3f}{estimate:9.3f}")
    print(f"{'total':<{width}}{int(sums['flops']):6d}{'':14} {'':<17}{'':30}"
          f"{sums['flop']:9.3f}{sums['tree']:9.3f}{sums['own']:8.3f}{sums['bound']:8.3f}{sums['estimate']:9.3f}")
    print()
    say("Columns: gated tells how many of the unit's flops take their clock from a clock gate. mean and max "
        "are load fractions. flop mW is the unit's flop power and tree mW its clock tree power in the split by "
        "unit and kind. own mW is the part of the tree that reaches the unit's free-running flops and nothing "
        "else, which a gate at the unit's subtrees could stop.")
    say("bound = (free-running flop power + own tree) x (1 - max load of the free-running flops). A gate "
        "must be open in at least the max load fraction of the cycles, so this is an upper bound of what one "
        "gate for the unit could save.")
    say(f"estimate = (clock part of the free-running flops + own tree) x (1 - min(1, 2 x max load)) - one "
        f"clock gate ({gate_cost * 1e3:.1f} uW, the mean of this level's gates). The clock part of a flop is "
        f"the median power of the quiet free-running flops (load under {QUIET:.0%}) of its cell, so data power "
        "is never counted as saved. The max load is doubled because a bit that takes random new values "
        "changes in only half of its loads, and a load of the same value is not seen. Registers of one unit "
        "that load in different cycles keep the gate open for longer still, so the estimate can be high for "
        "a unit with several independent registers.")
    say("Clock power of a quiet free-running flop by cell: " +
        ", ".join(f"{cell} {clock_mw[cell] * 1e3:.2f} uW ({len(quiet[cell])} flops)" for cell in sorted(clock_mw)) + ".")

    # Existing gates
    print()
    say("Existing clock gates: the fraction of cycles in which each is open (its gated clock's toggles over "
        "twice the clock frequency) against the loads of the flops behind it.")
    gate_width = max(len(name) for name, *_ in gates) + 1 if gates else 10
    print(f"{'gate':<{gate_width}}{'flops':>6}{'open':>7}{'max':>7}{'mean':>7}{'2 x max':>9}")
    above = 0
    for name, count, is_open, top_load, mean in sorted(gates):
        above += is_open > min(1.0, 2 * top_load) + 1e-9
        print(f"{name:<{gate_width}}{count:6d}{is_open:7.3f}{top_load:7.3f}{mean:7.3f}{min(1.0, 2 * top_load):9.3f}")
    say(f"{above} of {len(gates)} gates are open longer than twice the max load of their flops. For such a "
        "group the estimate's model would overstate the saving.")

    # Partition copies
    failed = copy_note(split, rates, args)
    print()
    print(f"PASS activity: {len(flops)} flops, every Q pin with an activity entry and a clock port")
    return failed


def copy_note(split, rates, args):
    failed = False
    copies = [instance.name for index, instance in enumerate(split.netlist.instances)
              if split.kinds[index] == "partition"]
    measured = None
    if args.partition_signoff and copies:
        matched, compared, ports = measured_copy(split, args.partition_signoff, rates)
        measured = matched[0] if len(matched) == 1 else None
        print()
        say(f"The partition's run measured {measured or 'no single copy'}: its {ports} input port rates equal the "
            f"pins of {' and '.join(matched) or 'no copy'} in this run, of the copies {', '.join(sorted(compared))}. "
            "The top's power counts every copy with that copy's activity.")
        failed |= measured is None
    if args.top_signoff:
        top_rates = read_activity(os.path.join(args.top_signoff, "activity", "activity.tcl"))
        matched, compared, ports = matching_copies(
            rates, top_rates, lambda key: split.netlist.ports.get(key) == "input")
        print()
        say(f"This run's {ports} input port rates equal the pins of {' and '.join(matched) or 'no copy'} in the "
            f"top's run, of the copies {', '.join(sorted(compared)) or 'none found'}. The other copies' flops "
            "toggle with their own data, which no table here measures, and the top's power counts every copy "
            "at this run's figure.")
        failed |= len(matched) != 1
    if copies:
        cell = split.netlist.instances[split.kinds.index("partition")].cell
        clock = cell.clock_pin()
        totals = {}
        for copy in copies:
            incoming = outgoing = 0.0
            for key, rate in rates.items():
                instance, _, pin = key.rpartition(".")
                if instance != copy:
                    continue
                base = pin.split("[", 1)[0]
                way = cell.pins.get(base, (None,))[0]
                if base == clock:
                    continue
                if way == "input":
                    incoming += rate
                elif way == "output":
                    outgoing += rate
            totals[copy] = (incoming, outgoing)
        reference = measured or copies[0]
        say("Toggles on the copies' pins in this run, summed over the pins other than the clock, "
            f"relative to {reference}:")
        for copy in copies:
            incoming, outgoing = totals[copy]
            base_in, base_out = totals[reference]
            print(f"  {copy:<10} inputs {incoming / 1e9:7.3f} G/s ({incoming / base_in if base_in else 0:5.2f}), "
                  f"outputs {outgoing / 1e9:7.3f} G/s ({outgoing / base_out if base_out else 0:5.2f})")
    if failed:
        print("FAIL copy: no single partition copy has the activity of the partition's run")
    return failed


if __name__ == "__main__":
    sys.exit(main())
