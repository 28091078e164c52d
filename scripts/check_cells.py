#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
from netlist import NetlistError, read_lef, read_netlist

SLVT_MAX_PCT = 35.0
GATED_MIN_PCT = 90.0

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}


# MEASURES
def measure(instances, assigns, inputs, masters):
    unknown = sorted({master for master, _, _ in instances if master not in masters})
    if unknown:
        raise NetlistError(f"{len(unknown)} cells are not in the LEF files: {', '.join(unknown[:4])}")

    flavours = Counter()
    macros = 0
    skipped = 0
    for master, _, _ in instances:
        kind = masters[master]["class"]
        if kind in SKIPPED_CLASSES:
            skipped += 1
        elif kind.startswith("BLOCK"):
            macros += 1
        else:
            match = FLAVOUR.search(master)
            flavours[match.group(1) if match else "other"] += 1

    driver = {}
    for master, name, pins in instances:
        for pin, nets in pins.items():
            if pin in masters[master]["outputs"]:
                for net in nets:
                    driver[net] = (master, name, pins)
    for targets, sources in assigns:
        if len(targets) == 1 and len(sources) == 1:
            driver[targets[0]] = ("assign", targets[0], {"A": sources})

    def gated(net):
        for _ in range(64):
            if net in inputs or net not in driver:
                return False
            master, _, pins = driver[net]
            if CLOCK_GATE.match(master):
                return True
            if master == "assign" or REPEATER.match(master):
                sources = [nets for pin, nets in pins.items() if master == "assign" or pin in masters[master]["inputs"]]
                if len(sources) != 1 or len(sources[0]) != 1:
                    return False
                net = sources[0][0]
                continue
            return False
        return False

    flops = 0
    gated_flops = 0
    ungated = Counter()
    for master, name, pins in instances:
        if not FLOP.match(master):
            continue
        flops += 1
        clock = pins.get("CLK", [])
        if len(clock) == 1 and gated(clock[0]):
            gated_flops += 1
        else:
            ungated[name.split(".")[0]] += 1
    return flavours, macros, skipped, flops, gated_flops, ungated


def main():
    parser = argparse.ArgumentParser(description="SLVT share and clock-gated flop share of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        instances, assigns, inputs = read_netlist(arguments.netlist)
        flavours, macros, skipped, flops, gated_flops, ungated = measure(instances, assigns, inputs, masters)
    except NetlistError as error:
        print(f"FAIL setup: {error}")
        print("check_cells: 0 passed, 1 failed")
        return 1

    cells = sum(flavours.values())
    results = []
    slvt_pct = 100.0 * flavours["SL"] / cells if cells else 100.0
    results.append(("slvt", cells > 0 and slvt_pct <= SLVT_MAX_PCT,
                    f"{slvt_pct:.1f}% SLVT (at most {SLVT_MAX_PCT:g}%) of {cells} cells: "
                    f"{flavours['SL']} SLVT, {flavours['L']} LVT, {flavours['R']} RVT, {flavours['other']} other, "
                    f"with {skipped} taps and fillers and {macros} macros left out"))
    gated_pct = 100.0 * gated_flops / flops if flops else 0.0
    worst = ", ".join(f"{unit} {count}" for unit, count in ungated.most_common(4))
    results.append(("clock_gating", flops > 0 and gated_pct >= GATED_MIN_PCT,
                    f"{gated_pct:.1f}% of {flops} flops behind a clock gate (at least {GATED_MIN_PCT:g}%)"
                    + (f", ungated by unit: {worst}" if ungated else "")))

    failed = 0
    for item, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
        failed += not passed
    print(f"check_cells: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
