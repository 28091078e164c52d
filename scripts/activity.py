#!/usr/bin/env python3

import argparse
import re
import sys

sys.dont_write_bytecode = True
from netlist import NetlistError, read_netlist


class ActivityError(Exception):
    pass


# VALUE CHANGE DUMP
def read_header(stream, scope):
    # Returns {code: [bit names, most significant first]} for the variables directly in scope.
    path = []
    codes = {}
    timescale_ps = None
    text = ""
    for line in stream:
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words[1:-1]))
            if not match:
                raise ActivityError(f"timescale {' '.join(words[1:-1])} not understood")
            scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            timescale_ps = int(match.group(1)) * scale
        elif words[0] == "$var" and ".".join(path) == scope:
            width = int(words[2])
            code = words[3]
            name = words[4]
            bits = [name]
            if width > 1:
                match = re.match(r"\[(\d+):(\d+)\]$", words[5]) if len(words) > 6 else None
                if not match:
                    raise ActivityError(f"vector {name} has no range")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                if len(bits) != width:
                    raise ActivityError(f"vector {name} is {width} bits wide with range {words[5]}")
            codes.setdefault(code, []).extend(bits)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        raise ActivityError("no timescale")
    if not codes:
        raise ActivityError(f"no variable in scope {scope}")
    return codes, timescale_ps


def measure(stream, codes, start, end):
    names = []
    slots = {}
    for code, bits in codes.items():
        slots[code] = list(range(len(names), len(names) + len(bits)))
        names.extend(bits)
    count = len(names)
    value = ["x"] * count
    since = [start] * count
    durations = {"0": [0] * count, "1": [0] * count, "x": [0] * count}
    toggles = [0] * count
    time = 0

    def change(index, new):
        old = value[index]
        if new == old:
            return
        if time > start:
            held = min(time, end) - max(since[index], start)
            if held > 0:
                durations[old][index] += held
        if start < time <= end and old != "x" and new != "x":
            toggles[index] += 1
        value[index] = new
        since[index] = time

    for line in stream:
        if not line or line[0] == "$":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if time > end:
                break
        elif head in "01xXzZ":
            code = line[1:].strip()
            if code in slots:
                change(slots[code][0], "x" if head in "xXzZ" else head)
        elif head in "bB":
            bits, code = line[1:].split()
            if code not in slots:
                continue
            indices = slots[code]
            fill = bits[0] if bits[0] in "xXzZ" else "0"
            bits = bits.rjust(len(indices), fill)
            for index, bit in zip(indices, bits[-len(indices):]):
                change(index, "x" if bit in "xXzZ" else bit)
        elif head in "rR":
            raise ActivityError("real values are not expected in a netlist dump")

    if time < end:
        raise ActivityError(f"the dump ends at {time} before the window ends at {end}")
    time = end
    for index in range(count):
        held = end - max(since[index], start)
        if held > 0:
            durations[value[index]][index] += held
    return names, durations, toggles


# SAIF
# The power analysis looks a SAIF net up as a pin of its enclosing instance, so a flat netlist's
# own nets only count where they are listed under every cell pin that they reach.
# Only brackets are escaped, because the reader keeps the backslash of any other escaped character.
def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def saif_entry(name, index, durations, toggles):
    return (f"({saif_name(name)} (T0 {durations['0'][index]}) (T1 {durations['1'][index]}) "
            f"(TX {durations['x'][index]}) (TC {toggles[index]}) (IG 0))")


def cell_pins(instances, bit_index):
    # {instance: [(pin, bit)]} for each cell pin on a dumped net, bus pins bit by bit.
    cells = {}
    for _, instance, pins in instances:
        listed = []
        for pin, nets in pins.items():
            if len(nets) == 1:
                if nets[0] in bit_index:
                    listed.append((pin, bit_index[nets[0]]))
            elif None not in nets:
                for offset, net in enumerate(nets):
                    if net in bit_index:
                        listed.append((f"{pin}[{len(nets) - 1 - offset}]", bit_index[net]))
        if listed:
            cells[instance] = listed
    return cells


def write_saif(path, scope, names, durations, toggles, duration, cells):
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "activity.py")\n')
        saif.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        levels = scope.split(".")
        for depth, level in enumerate(levels):
            saif.write("  " * depth + f"(INSTANCE {level}\n")
        indent = "  " * len(levels)
        saif.write(indent + "(NET\n")
        for index, name in enumerate(names):
            saif.write(f"{indent}  {saif_entry(name, index, durations, toggles)}\n")
        saif.write(indent + ")\n")
        for instance, pins in cells.items():
            saif.write(f"{indent}(INSTANCE {saif_name(instance)}\n{indent}  (NET\n")
            for pin, index in pins:
                saif.write(f"{indent}    {saif_entry(pin, index, durations, toggles)}\n")
            saif.write(f"{indent}  )\n{indent})\n")
        for depth in reversed(range(len(levels))):
            saif.write("  " * depth + ")\n")
        saif.write(")\n")


def window(log_path):
    figures = {}
    passed = False
    try:
        for line in open(log_path):
            match = re.match(r"FIGURE (load_start_ns|load_end_ns) (\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            if line.startswith("BENCH PASS"):
                passed = True
    except OSError as error:
        raise ActivityError(f"{log_path} can't be read: {error}")
    if not passed:
        raise ActivityError(f"{log_path} has no BENCH PASS, so its activity is not used")
    if len(figures) != 2 or figures["load_end_ns"] <= figures["load_start_ns"]:
        raise ActivityError(f"{log_path} gives no load window")
    return figures["load_start_ns"], figures["load_end_ns"]


def main():
    parser = argparse.ArgumentParser(description="SAIF over the load window of a testbench run, from its value change dump")
    parser.add_argument("dump")
    parser.add_argument("log", help="the run's log, with FIGURE load_start_ns and load_end_ns")
    parser.add_argument("netlist", help="the simulated netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", default="fb_tb.dut", help="the dumped instance whose nets are read")
    parser.add_argument("--saif-scope", default="fb_tb.dut", help="the instance under which the SAIF lists them, as the "
                        "power analysis reads it")
    parser.add_argument("--max-unknown", type=int, help="fail where more nets than this are unknown for more than "
                        "half the window")
    parser.add_argument("--unknown-list", help="write the nets unknown for more than half the window to this file")
    arguments = parser.parse_args()

    try:
        start_ns, end_ns = window(arguments.log)
        with open(arguments.dump) as stream:
            codes, timescale_ps = read_header(stream, arguments.scope)
            start = round(start_ns * 1000 / timescale_ps)
            end = round(end_ns * 1000 / timescale_ps)
            names, durations, toggles = measure(stream, codes, start, end)
        instances, _, _ = read_netlist(arguments.netlist)
    except (OSError, ActivityError, NetlistError, ValueError) as error:
        print(f"activity: {error}", file=sys.stderr)
        return 1

    scale = round(timescale_ps)
    if scale < 1:
        print("activity: dumps finer than 1 ps are not handled", file=sys.stderr)
        return 1
    durations = {key: [held * scale for held in values] for key, values in durations.items()}
    duration = (end - start) * scale
    bit_index = {name.lstrip("\\"): index for index, name in enumerate(names)}
    cells = cell_pins(instances, bit_index)
    pins = sum(len(listed) for listed in cells.values())
    if not pins:
        print("activity: no cell pin of the netlist is on a dumped net", file=sys.stderr)
        return 1
    write_saif(arguments.output, arguments.saif_scope, names, durations, toggles, duration, cells)
    unknown = [name for name, held in zip(names, durations["x"]) if held > duration // 2]
    busy = sum(1 for count in toggles if count)
    print(f"activity: {len(names)} nets and {pins} pins of {len(cells)} cells from {start_ns} to {end_ns} ns, "
          f"{busy} nets toggle, {len(unknown)} are unknown for more than half the window")
    if arguments.unknown_list:
        with open(arguments.unknown_list, "w") as listing:
            listing.writelines(f"{name}\n" for name in unknown)
    if arguments.max_unknown is not None and len(unknown) > arguments.max_unknown:
        print(f"activity: {len(unknown)} nets are unknown for more than half the window, more than "
              f"{arguments.max_unknown}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
