#!/usr/bin/env python3

import argparse
import math
import re
import sys

# Not a check: an estimate of the partial-load and idle ratios at the proportions of the slot of
# 1080p60 (specification, Schedule and Power frames), from the breakdown by unit of the power frame.
# Each unit's power above idle is taken to follow the share of cycles in which its work runs, which
# holds for units behind their own clock gate and overstates the change for the rest.
SLOT_1080 = 36052
SETUP = 2300
MERGE_1080 = 6000
ITERATIONS_1080 = {2: 32, 3: 48, 4: 63, 5: 79, 6: 94}

PERIOD = 9600
SETUP_FRAME = 2283
MERGE_FRAME = 8200
WINDOW = 2 * PERIOD

# Units by the work that sets their activity
GROUPS = {
    "relaxation": re.compile(r"u_relax|u_sram_[fg]\d"),
    "merge": re.compile(r"u_warp_merge|u_infill|u_skid_mos|u_skid_bayer|u_sram_w\d"),
    "setup": re.compile(r"u_norm_grad|u_seed|u_skid_pyr|u_skid_flow_in|u_flow_out|u_skid_flow_out"),
}


def group_of(unit):
    for name, pattern in GROUPS.items():
        if pattern.fullmatch(unit):
            return name
    return "frame"


def read_units(path):
    units = {}
    in_units = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["unit"]:
            in_units = True
            continue
        if in_units and len(words) >= 4 and words[0].startswith(("u_", "top")):
            units[words[0]] = tuple(float(word) for word in words[1:4])
    if not units:
        raise ValueError(f"{path} holds no table of units")
    return units


def main():
    parser = argparse.ArgumentParser(description="Power ratios re-weighted to the slot of 1080p60")
    parser.add_argument("breakdown", help="output of make power_breakdown on the power frame")
    parser.add_argument("--lanes", type=int, required=True, choices=sorted(ITERATIONS_1080))
    parser.add_argument("--iteration-cycles", type=float, required=True, help="cycles of one iteration")
    arguments = parser.parse_args()

    try:
        units = read_units(arguments.breakdown)
    except (OSError, ValueError) as error:
        print(f"power_reweight: {error}", file=sys.stderr)
        return 1

    iterations = (PERIOD - 2400) // (math.ceil(2048 / arguments.lanes) + 16)
    relaxing = iterations * arguments.iteration_cycles / PERIOD
    relaxing_1080 = ITERATIONS_1080[arguments.lanes] * arguments.iteration_cycles / SLOT_1080
    factors = {
        "relaxation": relaxing_1080 / relaxing,
        "merge": (MERGE_1080 / SLOT_1080) / (MERGE_FRAME / WINDOW),
        "setup": (SETUP / SLOT_1080) / (SETUP_FRAME / PERIOD),
        "frame": 1.0,
    }

    totals = {"frame": [0.0, 0.0, 0.0], "1080p60": [0.0, 0.0, 0.0]}
    by_group = {}
    for unit, (full, partial, idle) in units.items():
        group = group_of(unit)
        factor = factors[group]
        scaled = (idle + (full - idle) * factor, idle + (partial - idle) * factor, idle)
        for index in range(3):
            totals["frame"][index] += (full, partial, idle)[index]
            totals["1080p60"][index] += scaled[index]
        sums = by_group.setdefault(group, [0.0] * 6)
        for index, value in enumerate((full, partial, idle) + scaled):
            sums[index] += value

    print(f"{'group':<12}{'factor':>8}{'full':>9}{'partial':>9}{'idle':>8}{'full':>9}{'partial':>9}   (frame, then 1080p60, mW)")
    for group, sums in sorted(by_group.items()):
        print(f"{group:<12}{factors[group]:8.3f}" + "".join(f"{value:9.3f}" for value in sums[:2]) + f"{sums[2]:8.3f}"
              + "".join(f"{value:9.3f}" for value in sums[3:5]))
    for name, (full, partial, idle) in totals.items():
        print(f"{name}: full {full:.3f} mW, partial {partial:.3f} mW ({100 * partial / full:.1f}%), "
              f"idle {idle:.3f} mW ({100 * idle / full:.1f}%)")
    print(f"Relaxation in {100 * relaxing:.1f}% of a relaxed slot of the frame and {100 * relaxing_1080:.1f}% at 1080p60, "
          f"setup in {100 * SETUP_FRAME / PERIOD:.1f}% and {100 * SETUP / SLOT_1080:.1f}%, "
          f"merge in {100 * MERGE_FRAME / WINDOW:.1f}% of the full-load window and {100 * MERGE_1080 / SLOT_1080:.1f}% of a slot.")
    print("An estimate from one seed's breakdown, not a measurement: each unit's power above idle scaled by its share of active cycles.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
