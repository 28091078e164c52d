#!/usr/bin/env python3

import argparse
import sys

RUNS = ("workload", "partial", "idle")
LIMITS = {"partial": 0.60, "idle": 0.15}
FIELDS = ("cell_total_mw", "cell_internal_mw", "cell_switching_mw", "cell_leakage_mw", "clock_total_mw")


def read_result(path, run):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"{path} can't be read: {error}")
    values = {}
    for line in lines:
        words = line.split(maxsplit=1)
        if len(words) == 2:
            values[words[0]] = words[1]
    if values.get("run") != run:
        raise ValueError(f"{path} is the result of run {values.get('run')}, not {run}")
    for field in FIELDS:
        if field not in values:
            raise ValueError(f"{path} has no {field}")
        values[field] = float(values[field])
    if values["cell_total_mw"] <= 0:
        raise ValueError(f"{path} gives no power")
    return values


def main():
    parser = argparse.ArgumentParser(description="Partial-load and idle power against full load")
    parser.add_argument("results", nargs=3, metavar="RESULT", help="power results of the workload, partial and idle runs")
    arguments = parser.parse_args()

    try:
        results = {run: read_result(path, run) for run, path in zip(RUNS, arguments.results)}
    except ValueError as error:
        print(f"FAIL setup: {error}")
        print("check_power: 0 passed, 1 failed")
        return 1

    print("run        total_mw  internal_mw  switching_mw  leakage_mw  clock_mw  parasitics")
    for run, values in results.items():
        print(f"{run:<10} {values['cell_total_mw']:8.3f}  {values['cell_internal_mw']:11.3f}  "
              f"{values['cell_switching_mw']:12.3f}  {values['cell_leakage_mw']:10.3f}  "
              f"{values['clock_total_mw']:8.3f}  {values.get('parasitics', 'unknown')}")
    print("Standard cells only, at SS. The figures are estimates, because the SRAM read data in the "
          "simulation come from abstract macro models.")
    if any(not values.get("parasitics", "").startswith("extracted") for values in results.values()):
        print("Parasitics are estimated, not extracted, so these are development figures.")

    failed = 0
    full = results["workload"]["cell_total_mw"]
    for run, limit in LIMITS.items():
        ratio = results[run]["cell_total_mw"] / full
        passed = ratio <= limit
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {run}: {100 * ratio:.1f}% of full load "
              f"(at most {100 * limit:.0f}%), {results[run]['cell_total_mw']:.3f} against {full:.3f} mW")
    print(f"check_power: {len(LIMITS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
