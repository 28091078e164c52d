#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

CHECKED = (".lef", "_slow.lib", "_fast.lib", "_func_slow.sdc", "_func_fast.sdc", "_shift_slow.sdc", "_shift_fast.sdc", "_scan_chains.txt")


class CaseError(Exception):
    pass


def move_pin(lines, pin, dx, dy):
    start = lines.index(f"  PIN {pin}") if f"  PIN {pin}" in lines else None
    if start is None:
        raise CaseError(f"pin {pin} is not in the abstract")
    end = lines.index(f"  END {pin}", start)
    for number in range(start, end):
        words = lines[number].split()
        if words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            lines[number] = f"        RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"
    return lines


def drop_arc(lines, pin, kind):
    start = next((number for number, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        raise CaseError(f"pin {pin} is not in the Liberty file")
    for number in range(start + 1, len(lines)):
        if lines[number].strip().startswith("pin("):
            break
        if lines[number].strip() == "timing() {" and f"timing_type : {kind};" in lines[number + 2]:
            depth = 0
            for end in range(number, len(lines)):
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    return lines[:number] + lines[end + 1:]
    raise CaseError(f"pin {pin} has no {kind} arc")


def change_delay(lines, old, new):
    for number, line in enumerate(lines):
        if re.search(rf"-max {re.escape(old)}\s", line):
            lines[number] = re.sub(rf"-max {re.escape(old)}(\s)", rf"-max {new}\1", line, count=1)
            return lines
    raise CaseError(f"no delay of {old}")


def swap_entries(lines, chain, first, second):
    header = next((number for number, line in enumerate(lines) if line.startswith(f"chain {chain} ")), None)
    if header is None:
        raise CaseError(f"chain {chain} is not in the chain order")
    lines[header + 1 + first], lines[header + 1 + second] = lines[header + 1 + second], lines[header + 1 + first]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copies the views with the faults that a bad case lists")
    parser.add_argument("case")
    parser.add_argument("views")
    parser.add_argument("output")
    parser.add_argument("design")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.output, exist_ok=True)
        for suffix in CHECKED:
            shutil.copy(f"{arguments.views}/{arguments.design}{suffix}", arguments.output)
        changes = 0
        for line in open(arguments.case).read().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["lef", "move"] and len(words) == 5:
                suffix, edit = ".lef", lambda lines: move_pin(lines, words[2], float(words[3]), float(words[4]))
            elif words[0] == "liberty" and words[1] == "drop" and len(words) == 5:
                suffix, edit = f"_{words[2]}.lib", lambda lines: drop_arc(lines, words[3], words[4])
            elif words[:2] == ["sdc", "delay"] and len(words) == 5:
                suffix, edit = f"_{words[2]}.sdc", lambda lines: change_delay(lines, words[3], words[4])
            elif words[:2] == ["chains", "swap"] and len(words) == 5:
                suffix, edit = "_scan_chains.txt", lambda lines: swap_entries(lines, *(int(word) for word in words[2:5]))
            else:
                raise CaseError(f"{arguments.case}: line not understood: {line}")
            path = f"{arguments.output}/{arguments.design}{suffix}"
            lines = edit(open(path).read().splitlines())
            with open(path, "w") as output:
                output.write("\n".join(lines) + "\n")
            print(f"{os.path.basename(path)}: {line}")
            changes += 1
        if not changes:
            raise CaseError(f"{arguments.case} asks for no change")
    except (OSError, ValueError, IndexError, CaseError) as error:
        print(f"break_views: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
