#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

RUNS = ("workload", "partial", "idle")
LIMITS = {"partial": 0.60, "idle": 0.15}
FIELDS = ("cell_total_mw", "cell_internal_mw", "cell_switching_mw", "cell_leakage_mw", "clock_total_mw")
MAX_RISE = 0.01


# A result's run is RUN, or RUN_sSEED for a run from drawn register and memory contents.
def split_case(name):
    match = re.fullmatch(r"(workload|partial|idle)(?:_s(\w+))?", name or "")
    if not match:
        raise ValueError(f"run {name} is not one of {', '.join(RUNS)}, with or without _sSEED")
    return match.group(1), match.group(2) or "-"


def read_result(path, run=None):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"{path} can't be read: {error}")
    values = {}
    for line in lines:
        words = line.split(maxsplit=1)
        if len(words) == 2:
            values[words[0]] = words[1]
    case_run, seed = split_case(values.get("run"))
    if run is not None and case_run != run:
        raise ValueError(f"{path} is the result of run {values.get('run')}, not {run}")
    values["case_run"] = case_run
    values["seed"] = seed
    for field in FIELDS:
        if field not in values:
            raise ValueError(f"{path} has no {field}")
        values[field] = float(values[field])
    if values["cell_total_mw"] <= 0:
        raise ValueError(f"{path} gives no power")
    return values


# {seed: {run: values}}, with all three runs for every seed.
def read_cases(paths):
    seeds = defaultdict(dict)
    for path in paths:
        values = read_result(path)
        if values["case_run"] in seeds[values["seed"]]:
            raise ValueError(f"{path} repeats run {values['run']}")
        seeds[values["seed"]][values["case_run"]] = values
    for seed, runs in seeds.items():
        missing = [run for run in RUNS if run not in runs]
        if missing:
            raise ValueError(f"seed {seed} has no result of {', '.join(missing)}")
    return dict(seeds)


def spread(values):
    mean = sum(values) / len(values)
    return mean, min(values), max(values)


def parse_limit(text):
    match = re.fullmatch(r"(partial|idle)=(0?\.\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not partial=SHARE or idle=SHARE")
    return match.group(1), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Partial-load and idle power against full load")
    parser.add_argument("results", nargs="+", metavar="RESULT",
                        help="power results of the workload, partial and idle runs, for one or more seeds")
    parser.add_argument("--limit", type=parse_limit, action="append", default=[],
                        help="RUN=SHARE: a tighter limit than the specification's")
    parser.add_argument("--reference", help="a folder of the same results of an earlier build: full load and idle "
                        f"may not rise by more than {100 * MAX_RISE:.0f}% over it, as means over the seeds")
    arguments = parser.parse_args()

    limits = dict(LIMITS)
    try:
        for run, share in arguments.limit:
            if share > LIMITS[run]:
                raise ValueError(f"the limit {run}={share} is looser than the specification's {LIMITS[run]}")
            limits[run] = share
        seeds = read_cases(arguments.results)
        reference = None
        if arguments.reference:
            reference = read_cases([os.path.join(arguments.reference, f"{run}{'' if seed == '-' else '_s' + seed}.power")
                                    for seed in seeds for run in RUNS])
    except ValueError as error:
        print(f"FAIL setup: {error}")
        print("check_power: 0 passed, 1 failed")
        return 1

    print("run        seed  total_mw  internal_mw  switching_mw  leakage_mw  clock_mw  parasitics")
    for seed, runs in seeds.items():
        for run in RUNS:
            values = runs[run]
            print(f"{run:<10} {seed:>4}  {values['cell_total_mw']:8.3f}  {values['cell_internal_mw']:11.3f}  "
                  f"{values['cell_switching_mw']:12.3f}  {values['cell_leakage_mw']:10.3f}  "
                  f"{values['clock_total_mw']:8.3f}  {values.get('parasitics', 'unknown')}")
    print("Standard cells only, at SS. The figures are estimates, because the SRAM read data in the "
          "simulation come from abstract macro models.")
    if any(not values.get("parasitics", "").startswith("extracted") for runs in seeds.values() for values in runs.values()):
        print("Parasitics are estimated, not extracted, so these are development figures.")
    if "-" not in seeds:
        print(f"Each seed draws the start contents of the registers and SRAM words; {len(seeds)} seeds.")

    checks = 0
    failed = 0
    for run in RUNS:
        mean, low, high = spread([runs[run]["cell_total_mw"] for runs in seeds.values()])
        print(f"{run}: {mean:.3f} mW mean, {low:.3f} to {high:.3f} over the seeds ({100 * (high - low) / mean:.1f}% spread)")
    for run, limit in limits.items():
        ratios = [runs[run]["cell_total_mw"] / runs["workload"]["cell_total_mw"] for runs in seeds.values()]
        worst = [seed for seed, ratio in zip(seeds, ratios) if ratio > limit]
        mean, low, high = spread(ratios)
        checks += 1
        failed += bool(worst)
        print(f"{'FAIL' if worst else 'PASS'} {run}: {100 * mean:.1f}% of full load, {100 * low:.1f}% to {100 * high:.1f}% "
              f"over {len(ratios)} seed(s) (at most {100 * limit:.0f}% with every seed)"
              + (f", missed with seed {', '.join(worst)}" if worst else ""))
    if reference:
        for run in ("workload", "idle"):
            now = spread([runs[run]["cell_total_mw"] for runs in seeds.values()])[0]
            before = spread([runs[run]["cell_total_mw"] for runs in reference.values()])[0]
            rise = now / before - 1
            checks += 1
            failed += rise > MAX_RISE
            print(f"{'FAIL' if rise > MAX_RISE else 'PASS'} {run}_rise: {now:.3f} mW against {before:.3f} mW before, "
                  f"{100 * rise:+.2f}% (at most {100 * MAX_RISE:+.0f}%)")
        before = spread([runs["partial"]["cell_total_mw"] for runs in reference.values()])[0]
        now = spread([runs["partial"]["cell_total_mw"] for runs in seeds.values()])[0]
        print(f"partial load: {now:.3f} mW against {before:.3f} mW before, {100 * (now / before - 1):+.2f}%")
    print(f"check_power: {checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
