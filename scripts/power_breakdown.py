#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import Counter, defaultdict

from netlist import NetlistError, read_lef, read_netlist

RUNS = ("workload", "partial", "idle")
CLASSES = ("clock_tree", "clock_gate", "register", "logic")


def named_unit(instance):
    head = instance.split(".", 1)[0]
    return head if head.startswith("u_") and "." in instance else None


# Synthesis names only registers and clock gates after their unit. Every other cell takes the unit
# that most of the cells it drives belong to, repeated until nothing changes, and a cell that
# drives only ports belongs to the top.
def units_by_load(netlist_path, lef_paths):
    masters = read_lef(lef_paths)
    instances, _, _ = read_netlist(netlist_path)
    loads = defaultdict(list)
    outputs = {}
    for master, name, pins in instances:
        if master not in masters:
            raise NetlistError(f"{master} of {name} is in no LEF")
        outputs[name] = [net for pin, nets in pins.items() if pin in masters[master]["outputs"] for net in nets if net]
        for pin, nets in pins.items():
            if pin not in masters[master]["outputs"]:
                for net in nets:
                    if net:
                        loads[net].append(name)
    units = {name: named_unit(name) for name in outputs}
    changed = True
    while changed:
        changed = False
        for name, nets in outputs.items():
            if units[name]:
                continue
            found = Counter(units[load] for net in nets for load in loads[net] if units[load])
            if found:
                units[name] = found.most_common(1)[0][0]
                changed = True
    return {name: unit or "top" for name, unit in units.items()}


def read_run(path, units):
    by_class = defaultdict(float)
    by_unit = defaultdict(float)
    by_both = defaultdict(float)
    leakage = 0.0
    rows = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            total = float(row["total_mw"])
            unit = units.get(row["instance"]) or named_unit(row["instance"]) or "top"
            by_class[row["class"]] += total
            by_unit[unit] += total
            by_both[unit, row["class"]] += total
            leakage += float(row["leakage_mw"])
            rows += 1
    if not rows:
        raise ValueError(f"{path} lists no instance")
    unknown = set(by_class) - set(CLASSES)
    if unknown:
        raise ValueError(f"{path} has unknown classes {sorted(unknown)}")
    return by_class, by_unit, by_both, leakage


def main():
    parser = argparse.ArgumentParser(description="Power of the three runs by class of cell and by unit")
    parser.add_argument("instances", nargs=3, metavar="CSV", help="instance power of the workload, partial and idle runs")
    parser.add_argument("--netlist", required=True, help="the netlist whose cells the CSV files list")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell in the netlist")
    arguments = parser.parse_args()
    try:
        units = units_by_load(arguments.netlist, arguments.lef)
        runs = {run: read_run(path, units) for run, path in zip(RUNS, arguments.instances)}
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"power_breakdown: {error}")
        return 1

    full = sum(runs["workload"][0].values())
    print(f"{'class':<12}" + "".join(f"{run:>10}" for run in RUNS) + f"{'partial/full':>14}{'idle/full':>11}")
    for name in CLASSES + ("total",):
        values = [sum(runs[run][0].values()) if name == "total" else runs[run][0][name] for run in RUNS]
        print(f"{name:<12}" + "".join(f"{value:10.3f}" for value in values)
              + f"{100 * values[1] / full:13.1f}%{100 * values[2] / full:10.1f}%")
    print(f"{'leakage':<12}" + "".join(f"{runs[run][3]:10.3f}" for run in RUNS))
    print()

    units = sorted(runs["workload"][1], key=lambda unit: -runs["workload"][1][unit])
    print(f"{'unit':<14}" + "".join(f"{run:>10}" for run in RUNS) + f"{'partial/full':>14}"
          + "".join(f"{name:>12}" for name in CLASSES))
    for unit in units:
        values = [runs[run][1][unit] for run in RUNS]
        classes = [runs["partial"][2][unit, name] for name in CLASSES]
        print(f"{unit:<14}" + "".join(f"{value:10.3f}" for value in values)
              + f"{100 * values[1] / full:13.1f}%" + "".join(f"{value:12.3f}" for value in classes))
    print("Milliwatts at SS from extracted parasitics. Partial/full is each line's partial-load power as a share of "
          "the whole full-load power, and the class columns are partial load. Cells other than registers and clock "
          "gates are counted in the unit that most of their loads belong to.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
