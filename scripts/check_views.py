#!/usr/bin/env python3

import argparse
import math
import re
import sys
import tomllib

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SIGNAL_LAYERS = tuple(f"M{level}" for level in range(1, 8))
SUPPLY_LAYER = "M9"
SLACK_TOLERANCE_PS = 1.0


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path} can't be read: {error}")


# LEF
def check_lef(table_path):
    lef_pins, def_pins, lef_supply, def_straps, obstructions = {}, {}, {}, {}, {}
    size = die = None
    for line in read_lines(table_path):
        words = line.split()
        if words[:2] == ["lef", "size"]:
            size = (int(words[2]), int(words[3]))
        elif words[:2] == ["def", "die"]:
            die = tuple(int(word) for word in words[2:6])
        elif words[:2] in (["lef", "pin"], ["def", "pin"]):
            shape = (words[4], *(int(word) for word in words[5:9]))
            pins = lef_pins if words[0] == "lef" else def_pins
            if words[3] in ("POWER", "GROUND"):
                pins = lef_supply if words[0] == "lef" else {}
            pins.setdefault(words[2], []).append(shape)
        elif words[:2] == ["def", "strap"]:
            if words[3] == SUPPLY_LAYER:
                def_straps.setdefault(words[2], []).append(tuple([words[3]] + [int(word) for word in words[4:8]]))
        elif words[:2] == ["lef", "obs"]:
            obstructions.setdefault(words[2], set()).add(tuple(int(word) for word in words[3:7]))
        else:
            raise CheckError(f"{table_path}: line not understood: {line}")
    if size is None or die is None:
        raise CheckError(f"{table_path} has no {'abstract size' if size is None else 'die area'}")

    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        problems.append(f"the abstract is {size[0]} x {size[1]}, the die {width} x {height}")
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            problems.append(f"{name} is only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        placed = sorted((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for layer, x0, y0, x1, y1 in def_pins[name])
        if sorted(lef_pins[name]) != placed:
            problems.append(f"{name} is {sorted(lef_pins[name])} in the LEF and {placed} in the DEF")
        for layer, x0, y0, x1, y1 in lef_pins[name]:
            if layer not in SIGNAL_LAYERS or not (x0 == 0 or y0 == 0 or x1 == width or y1 == height):
                problems.append(f"{name} on {layer} at ({x0}, {y0}) is not on an edge in {', '.join(SIGNAL_LAYERS)}")
    for net in ("VDD", "VSS"):
        shapes = sorted(lef_supply.get(net, []))
        if not shapes or {shape[0] for shape in shapes} != {SUPPLY_LAYER}:
            problems.append(f"supply pin {net} is not on {SUPPLY_LAYER} alone")
        elif shapes != sorted(def_straps.get(net, [])):
            problems.append(f"supply pin {net} has {len(shapes)} shapes against {len(def_straps.get(net, []))} {SUPPLY_LAYER} straps in the DEF")
    open_layers = [layer for layer in SIGNAL_LAYERS if (0, 0, width, height) not in obstructions.get(layer, ())]
    if open_layers:
        problems.append(f"no obstruction over the die on {', '.join(open_layers)}")
    summary = (f"die {width / 1000:g} x {height / 1000:g} um, {len(def_pins)} pins on their edge and layer as in the DEF, "
               f"VDD and VSS on the {SUPPLY_LAYER} straps, obstructions over the die on M1 to M7 and as drawn on {', '.join(sorted(set(obstructions) - set(SIGNAL_LAYERS)))}")
    return problems, summary


# LIBERTY
def read_liberty(path):
    ports, current, related = {}, None, None
    for line in read_lines(path):
        line = line.strip()
        if line.startswith("bus("):
            current = None
        match = re.match(r'pin\("?([^")]+)"?\)', line)
        if match:
            current = ports.setdefault(match.group(1), {"direction": None, "clock": False, "arcs": set()})
            continue
        match = re.match(r'(direction|clock|related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', line)
        if not match or current is None:
            continue
        key, value = match.groups()
        if key == "direction":
            current["direction"] = value
        elif key == "clock":
            current["clock"] = value == "true"
        elif key == "related_pin":
            related = value
        else:
            current["arcs"].add((related, value))
    if not ports:
        raise CheckError(f"{path} has no pins")
    return ports


def exempt_ports(sdc_path, config_path):
    held, unheld = set(), set()
    for line in read_lines(sdc_path):
        match = re.match(r"set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^]}]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
        match = re.match(r"set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{?([^]}]+)\}?\]", line)
        if match:
            unheld.update(match.group(1).split())
    try:
        config = tomllib.load(open(config_path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{config_path} can't be read: {error}")
    unread = {name for entry in config.get("allow", []) if entry.get("what") == "unread_input" for name in entry["names"]}
    return held, unheld, unread


def check_liberty(table_path, liberty_paths, sdc_path, config_path):
    names = {line.split()[2] for line in read_lines(table_path) if line.startswith("def pin ") and line.split()[3] == "SIGNAL"}
    if not names:
        raise CheckError(f"{table_path} lists no signal ports")
    held, unheld, unread = exempt_ports(sdc_path, config_path)
    libraries = {path: read_liberty(path) for path in liberty_paths}
    problems, without, related_clocks = [], {}, set()
    for path, ports in libraries.items():
        clocks = {name for name, port in ports.items() if port["clock"]}
        for name in sorted(names):
            port = ports.get(name)
            if port is None:
                problems.append(f"{name} is not in {path}")
                continue
            types = {kind for clock, kind in port["arcs"] if clock in clocks}
            related_clocks |= {clock for clock, kind in port["arcs"] if clock in clocks}
            if port["clock"]:
                without[name] = "clock"
                continue
            wanted = {"rising_edge"} if port["direction"] == "output" else {"setup_rising", "hold_rising"}
            if name in unheld:
                wanted.discard("hold_rising")
                without[name] = "no hold, by a false path in the constraints"
            lacking = wanted - types
            if not lacking:
                continue
            if name in held or name in unread:
                without[name] = "held by case analysis" if name in held else "not read by the design"
                continue
            problems.append(f"{name} has no {' or '.join(sorted(lacking))} arc to a clock in {path}")
    first, second = liberty_paths
    for name in sorted(names & set(libraries[first]) & set(libraries[second])):
        if libraries[first][name]["arcs"] != libraries[second][name]["arcs"]:
            problems.append(f"{name} has other arcs in {first} than in {second}")
    if related_clocks != {"clk", "cfg_clk"}:
        problems.append(f"the arcs are related to {', '.join(sorted(related_clocks)) or 'no clock'}, not to clk and cfg_clk")
    reasons = {}
    for name, reason in without.items():
        reasons.setdefault(reason, []).append(name)
    for reason, ports in sorted(reasons.items()):
        print(f"  without arcs ({reason}): {' '.join(sorted(ports))}")
    return problems, f"{len(names)} ports in both files, {len(without)} of them without some arc as listed"


# CONSTRAINTS
def read_slacks(path, corner):
    slacks = {}
    for line in read_lines(path):
        words = line.split()
        if words[0] == "corner" and words[1:] != [corner]:
            raise CheckError(f"{path} is from corner {words[1]}, not {corner}")
        if words[0] == "port":
            slacks[words[1]] = tuple(float(word) if word != "INF" else math.inf for word in words[2:4])
    if not slacks or all(math.isinf(value) for pair in slacks.values() for value in pair):
        raise CheckError(f"{path} has no constrained port")
    return slacks


def check_sdc(project_dir, views_dir, view_sdcs):
    problems, compared, worst = [], 0, 0.0
    for path in view_sdcs:
        for number, line in enumerate(read_lines(path), 1):
            if re.match(r"\s*(source|include|read_sdc)\s", line):
                problems.append(f"{path}:{number} reads another file: {line.strip()}")
    for mode in MODES:
        for corner in CORNERS:
            project = read_slacks(f"{project_dir}/{mode}_{corner}.txt", corner)
            view = read_slacks(f"{views_dir}/{mode}_{corner}.txt", corner)
            if set(project) != set(view):
                problems.append(f"{mode} at {corner}: the ports differ")
                continue
            for port in sorted(project):
                for check, ours, theirs in zip(("setup", "hold"), project[port], view[port]):
                    gap = 0.0 if ours == theirs else abs(ours - theirs)
                    worst = max(worst, gap)
                    compared += 1
                    if gap > SLACK_TOLERANCE_PS:
                        problems.append(f"{mode} at {corner}: {check} slack of {port} is {theirs} against {ours} ps")
    return problems, f"{compared} port slacks within {worst:.2f} ps of the project's constraints (at most {SLACK_TOLERANCE_PS:g})"


# SCAN CHAINS
def read_chains(path):
    chains = []
    for line in read_lines(path):
        words = line.split()
        if words[0] == "chain":
            chains.append({"ports": tuple(words[2:4]), "stated": int(words[5]), "stretches": words[7:], "entries": []})
        elif not chains:
            raise CheckError(f"{path}: entry before the first chain")
        elif words[0] == "lockup":
            chains[-1]["entries"].append(("lockup", words[1], words[2]))
        else:
            chains[-1]["entries"].append(("flop", words[0], words[1]))
    return chains


def check_chains(view_path, shifted_path, count):
    view, shifted = read_chains(view_path), read_chains(shifted_path)
    problems = []
    if len(view) != count or len(shifted) != count:
        problems.append(f"{len(view)} chains in the view and {len(shifted)} shifted, not {count}")
    for index, (ours, theirs) in enumerate(zip(view, shifted)):
        flops = [entry for entry in ours["entries"] if entry[0] == "flop"]
        runs = []
        for _, _, clock in flops:
            if runs and runs[-1][0] == clock:
                runs[-1][1] += 1
            else:
                runs.append([clock, 1])
        if ours["stated"] != len(flops) or ours["stretches"] != [f"{clock}:{length}" for clock, length in runs]:
            problems.append(f"chain {index}: the header does not match its {len(flops)} flops")
        if ours["ports"] != theirs["ports"]:
            problems.append(f"chain {index} runs between {ours['ports']} in the view and {theirs['ports']} in the shift")
        for position, (mine, other) in enumerate(zip(ours["entries"], theirs["entries"])):
            if mine != other:
                problems.append(f"chain {index} position {position}: {mine[1]} in the view, {other[1]} in the shift")
                break
        if len(ours["entries"]) != len(theirs["entries"]):
            problems.append(f"chain {index} has {len(ours['entries'])} entries in the view, {len(theirs['entries'])} in the shift")
    total = sum(len(chain["entries"]) for chain in view)
    return problems, f"{len(view)} chains, {total} flops and lockup latches in the order that the scan shift reads"


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views to the routed layout")
    parser.add_argument("--lef-table", required=True, help="abstract and DEF as lef_pins.tcl lists them")
    parser.add_argument("--liberty", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--model-sdc", required=True, help="the constraints that the timing models were written from")
    parser.add_argument("--config", required=True, help="the sign-off configuration, for the inputs that the design does not read")
    parser.add_argument("--sdc", nargs="+", required=True, help="the stand-alone constraints")
    parser.add_argument("--slacks", nargs=2, required=True, metavar=("PROJECT", "VIEWS"), help="folders of port slack tables")
    parser.add_argument("--chains", nargs=2, required=True, metavar=("VIEW", "SHIFTED"))
    parser.add_argument("--chain-count", type=int, required=True)
    arguments = parser.parse_args()

    items = {
        "lef": lambda: check_lef(arguments.lef_table),
        "liberty": lambda: check_liberty(arguments.lef_table, arguments.liberty, arguments.model_sdc, arguments.config),
        "sdc": lambda: check_sdc(*arguments.slacks, arguments.sdc),
        "chains": lambda: check_chains(*arguments.chains, arguments.chain_count),
    }
    failed = 0
    for item, check in items.items():
        try:
            problems, summary = check()
        except (CheckError, ValueError, IndexError, KeyError) as error:
            problems, summary = [f"can't run: {error}"], ""
        if problems:
            failed += 1
            print(f"FAIL {item}: {problems[0]}")
            for problem in problems[1:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            print(f"PASS {item}: {summary}")
    print(f"check_views: {len(items) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
