#!/usr/bin/env python3
"""Sorts the nets that a four-state power run left unknown by the kind of cell that drives them and
by unit: register outputs, SRAM read data, or logic that an unknown reaches."""

import argparse
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
from netlist import NetlistError, read_lef, read_netlist
from power_breakdown import units_by_load

SRAM_PREFIX = "fakeram"


def kind_of(master, masters):
    if master.startswith(SRAM_PREFIX):
        return "SRAM read data"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "register or latch output" if not master.startswith("ICG") else "clock gate output"
    if master.startswith("TIE"):
        return "tie cell"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", nargs="+", help="RUN=FILE: the unknown nets of each run, one a line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        instances, _, inputs = read_netlist(arguments.netlist)
        units = units_by_load(arguments.netlist, arguments.lef)
    except (OSError, NetlistError, ValueError) as error:
        print(f"unknown_nets: {error}", file=sys.stderr)
        return 1

    drivers = {}
    for master, name, pins in instances:
        outputs = masters[master]["outputs"]
        for pin, nets in pins.items():
            if pin in outputs:
                for net in nets:
                    if net:
                        drivers[net] = (master, name)

    runs = {}
    for item in arguments.listing:
        run, _, path = item.partition("=")
        if not path:
            print(f"unknown_nets: {item} is not RUN=FILE", file=sys.stderr)
            return 1
        try:
            runs[run] = [line.strip().lstrip("\\") for line in open(path) if line.strip()]
        except OSError as error:
            print(f"unknown_nets: {error}", file=sys.stderr)
            return 1

    for run, nets in runs.items():
        by_kind = Counter()
        by_unit = defaultdict(Counter)
        undriven = 0
        for net in nets:
            if net in drivers:
                master, name = drivers[net]
                kind = kind_of(master, masters)
                unit = units.get(name, "top")
            elif net in inputs:
                kind, unit = "input port", "top"
            else:
                undriven += 1
                kind, unit = "no driver in the netlist", "top"
            by_kind[kind] += 1
            by_unit[unit][kind] += 1
        print(f"{run}: {len(nets)} nets unknown for more than half the window")
        for kind, count in by_kind.most_common():
            print(f"  {kind:<26} {count:6d}")
        print("  by unit (registers, SRAM data, logic):")
        for unit, kinds in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
            print(f"    {unit:<20} {sum(kinds.values()):6d}  ({kinds['register or latch output']}, "
                  f"{kinds['SRAM read data']}, {kinds['logic']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
