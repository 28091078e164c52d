#!/usr/bin/env python3

import argparse
import sys

from check_power import FRAME_SETS, LIMITS, RUNS, frame_set, read_cases, spread

NAMES = {"workload": "Full load", "partial": "Partial load", "idle": "Idle"}
FRAME_LINES = {
    "load": ["The runs are those of the power frame (Flameback-HDR specification, Power frames): full load relaxes",
             "two level-0 tiles with the merge of the first beside the relaxation of the second, partial load",
             "relaxes one slot of two with the merge idle, and idle runs the clocks with no traffic."],
    "present": ["The runs are the power frames of releases 1.0 to 1.3, whose full-load run relaxes a tile that lies",
                "mostly past the level's right edge."],
}
SRAM_STATED_MW = 18.0


def main():
    parser = argparse.ArgumentParser(description="The power figures for the hand-off")
    parser.add_argument("results", nargs="+", metavar="RESULT",
                        help="power results of the workload, partial and idle runs, for one or more seeds")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        seeds = read_cases(arguments.results)
    except ValueError as error:
        print(f"power_view: {error}", file=sys.stderr)
        return 1
    if any(not values.get("parasitics", "").startswith("extracted") for runs in seeds.values() for values in runs.values()):
        print("power_view: the results rest on estimated parasitics, not on the extracted ones", file=sys.stderr)
        return 1

    def mean(run, field):
        return spread([runs[run][field] for runs in seeds.values()])[0]

    rows = []
    for run in RUNS:
        limit = f"at most {100 * LIMITS[run]:.0f}%" if run in LIMITS else "reference"
        ratios = [runs[run]["cell_total_mw"] / runs["workload"]["cell_total_mw"] for runs in seeds.values()]
        _, low, high = spread(ratios)
        share = f"{100 * spread(ratios)[0]:.1f}%" + (f" ({100 * low:.1f} to {100 * high:.1f})" if len(ratios) > 1 else "")
        rows.append((NAMES[run], f"{mean(run, 'cell_total_mw'):.2f}", f"{mean(run, 'clock_total_mw'):.2f}",
                     f"{mean(run, 'cell_leakage_mw'):.2f}", share, limit))
    rows.append(("SRAMs, stated", f"{SRAM_STATED_MW:.2f}", "", "", "", "not in the ratios"))
    header = ("Run", "Cells (mW)", "Clock (mW)", "Leakage (mW)", "Of full load", "Target")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)

    if "-" in seeds:
        seed_lines = ["The simulation starts from unknown register and SRAM contents."]
    else:
        seed_lines = [f"Each figure is the mean over {len(seeds)} simulations, each from register and SRAM contents",
                      "drawn from its own seed, and the share gives the lowest and highest ratio in brackets."]
    lines = [
        "Flameback-HDR power",
        "===================",
        "",
        "Standard-cell power at the slow corner (SS, 0.63 V, 100 C), from simulation of the routed netlist",
        "with its extracted parasitics. Each run is under 30,000 cycles, and all three use the same slot",
        "period and iteration count. The clock column is the clock network's share of the cell power.",
        *FRAME_LINES[frame_set(seeds)],
        f"Testbench runs: {', '.join(FRAME_SETS[frame_set(seeds)])}.",
        *seed_lines,
        "",
        *table,
        "",
        "These figures are estimates, because the SRAM read data in the simulation come from abstract",
        "macro models. The cell figures and their ratios leave the ten SRAMs out. Their stated power is",
        f"{SRAM_STATED_MW:g} mW in all, 3 mW for each 256x256, 2 mW for each 256x128 and 1 mW for each 256x64 macro.",
    ]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
