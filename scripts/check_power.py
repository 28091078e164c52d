#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

RUNS = ("workload", "partial", "idle")
# The runs of each set of power frames, by role: full load, partial load and idle. The present
# frames are those of releases 1.0 to 1.3, and the load frames those of the verification notes'
# Power runs since release 1.4. One check reads one set.
FRAME_SETS = {"present": ("workload", "partial", "idle"), "load": ("power_full", "power_partial", "power_idle")}
ROLES = {name: (frames, role) for frames, names in FRAME_SETS.items() for role, name in zip(RUNS, names)}
LIMITS = {"partial": 0.60, "idle": 0.15}
FIELDS = ("cell_total_mw", "cell_internal_mw", "cell_switching_mw", "cell_leakage_mw", "clock_total_mw")
MAX_RISE = 0.01


# A result's run is RUN, or RUN_sSEED for a run from drawn register and memory contents. It gives
# the run's role and its set of frames.
def split_case(name):
    match = re.fullmatch(r"(\w+?)(?:_s(\w+))?", name or "")
    if not match or match.group(1) not in ROLES:
        raise ValueError(f"run {name} is not one of {', '.join(ROLES)}, with or without _sSEED")
    frames, role = ROLES[match.group(1)]
    return role, match.group(2) or "-", frames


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
    case_run, seed, frames = split_case(values.get("run"))
    if run is not None and case_run != run:
        raise ValueError(f"{path} is the result of run {values.get('run')}, not {run}")
    values["case_run"] = case_run
    values["seed"] = seed
    values["frames"] = frames
    for field in FIELDS:
        if field not in values:
            raise ValueError(f"{path} has no {field}")
        values[field] = float(values[field])
    if values["cell_total_mw"] <= 0:
        raise ValueError(f"{path} gives no power")
    return values


# {seed: {role: values}}, with all three runs for every seed, all of one set of frames.
def read_cases(paths):
    seeds = defaultdict(dict)
    sets = set()
    for path in paths:
        values = read_result(path)
        sets.add(values["frames"])
        if len(sets) > 1:
            raise ValueError(f"{path} is a run of the {values['frames']} frames, and the others are not")
        if values["case_run"] in seeds[values["seed"]]:
            raise ValueError(f"{path} repeats run {values['run']}")
        seeds[values["seed"]][values["case_run"]] = values
    for seed, runs in seeds.items():
        missing = [run for run in RUNS if run not in runs]
        if missing:
            raise ValueError(f"seed {seed} has no result of {', '.join(missing)}")
    return dict(seeds)


def frame_set(seeds):
    return next(iter(next(iter(seeds.values())).values()))["frames"]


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
            names = FRAME_SETS[frame_set(seeds)]
            reference = read_cases([os.path.join(arguments.reference, f"{name}{'' if seed == '-' else '_s' + seed}.power")
                                    for seed in seeds for name in names])
    except ValueError as error:
        print(f"FAIL setup: {error}")
        print("check_power: 0 passed, 1 failed")
        return 1

    print(f"Power frames: {frame_set(seeds)} ({', '.join(FRAME_SETS[frame_set(seeds)])})")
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
