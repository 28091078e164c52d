#!/usr/bin/env python3
"""Functional patch for a routed database: what the netlist of the changed RTL adds to the netlist
of the frozen RTL, written as cells and connections on the nets of the routed netlist."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
from netlist import NetlistError, read_lef, read_netlist

BOUNDARY = ("DFF", "SDF", "ICG", "DLL", "DHL", "fakeram")
PATCH_PREFIX = "eco"
PATTERN_BITS = 8192


def base_name(instance):
    # Synthesis appends the kind of register it inferred, which an enable or reset can change.
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def function_of(master):
    name = master.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+f?$", "", name)


def is_boundary(master):
    return master.startswith(BOUNDARY)


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        raise NetlistError("no cell function found in the Liberty files")
    return functions


COMPILED = {}


def compile_function(text):
    if text not in COMPILED:
        expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ").strip()
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        COMPILED[text] = (names, compile(expression, text, "eval"))
    return COMPILED[text]


class Netlist:
    def __init__(self, path, masters):
        instances, assigns, inputs = read_netlist(path)
        if assigns:
            raise NetlistError(f"{path} has assign statements, which the patch does not follow")
        self.path = path
        self.masters = masters
        self.cells = {}
        self.by_base = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in instances:
            if master not in masters:
                raise NetlistError(f"{path}: {master} of {name} is in no LEF")
            self.cells[name] = (master, pins)
            if is_boundary(master):
                self.by_base[base_name(name)] = name
            outputs = masters[master]["outputs"]
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    if net is None:
                        continue
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]"
                    if pin in outputs:
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        # Bus inputs are declared by name, and their bits appear as NAME[INDEX].
        nets = set(self.driver) | set(self.loads)
        self.inputs = {net for net in nets if net in inputs or net.split("[")[0] in inputs}
        self.values = {}

    def pin_net(self, name, bit_pin):
        master, pins = self.cells[name]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit_pin)
        if match and match.group(1) in pins and len(pins[match.group(1)]) > 1:
            nets = pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        nets = pins.get(bit_pin)
        return nets[0] if nets else None

    def input_pins(self, name):
        master, pins = self.cells[name]
        inputs = []
        for pin in sorted(pins):
            if pin in self.masters[master]["outputs"]:
                continue
            nets = pins[pin]
            if len(nets) == 1:
                inputs.append(pin)
            else:
                inputs.extend(f"{pin}[{len(nets) - 1 - offset}]" for offset in range(len(nets)))
        return inputs

    # The value of a net over random patterns, with every register, clock gate and macro output
    # and every input port drawn from its name, so that both netlists see the same patterns.
    def value(self, net, functions):
        mask = (1 << PATTERN_BITS) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current is None or current in self.inputs or current not in self.driver:
                label = f"port {current}" if current in self.inputs else f"undriven {current}"
                self.values[current] = drawn(label)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            if is_boundary(master):
                self.values[current] = drawn(f"leaf {base_name(name)}/{pin}")
                stack.pop()
                continue
            inputs = {pin_name: self.pin_net(name, pin_name) for pin_name in self.input_pins(name)}
            pending = [item for item in inputs.values() if item not in self.values]
            if pending:
                stack.extend(pending)
                continue
            text = functions.get(master, {}).get(pin)
            if text is None:
                raise NetlistError(f"{master} has no function for pin {pin}")
            names, code = compile_function(text)
            scope = {pin_name: self.values[inputs[pin_name]] for pin_name in names}
            self.values[current] = eval(code, {}, scope) & mask
            stack.pop()
        return self.values[net]


def drawn(label):
    return random.Random(hashlib.sha256(label.encode()).hexdigest()).getrandbits(PATTERN_BITS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--patch", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        functions = read_functions(arguments.liberty)
        frozen = Netlist(arguments.frozen, masters)
        changed = Netlist(arguments.changed, masters)
        routed = Netlist(arguments.routed, masters)

        # CHANGED ENDPOINTS
        # Every input pin of a register, clock gate or macro whose value over the patterns differs.
        # Synthesis restructures logic far from a change, so the cones are compared by function,
        # and a change that the patterns miss is left to the equivalence check.
        endpoints = []
        added_boundary = []
        for name, (master, pins) in changed.cells.items():
            if not is_boundary(master):
                continue
            old = frozen.by_base.get(base_name(name))
            if old is None:
                added_boundary.append(name)
            for pin in changed.input_pins(name):
                net = changed.pin_net(name, pin)
                if old is None:
                    endpoints.append((name, pin, net))
                    continue
                old_net = frozen.pin_net(old, pin)
                if old_net is None or frozen.value(old_net, functions) != changed.value(net, functions):
                    endpoints.append((name, pin, net))
        removed_boundary = [name for base, name in frozen.by_base.items() if base not in changed.by_base]
    except (OSError, NetlistError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    # CONES
    # Each changed endpoint gets the cone of the changed netlist back to registers, clock gates,
    # macros and ports, which are found in the routed netlist by name, or to nets that the routed
    # netlist already has. Buffers are left out, since the layout repairs the new nets.
    new_cells = {}
    new_nets = {}
    mapping = {}

    # A net of the frozen netlist with the same value over every pattern stands in for a new one,
    # where its driver is still in the routed netlist. Nets that are almost always 0 or 1 are not
    # matched, because the patterns cannot tell such functions apart.
    frozen_by_value = {}
    for net, (name, pin) in frozen.driver.items():
        master = frozen.cells[name][0]
        if is_boundary(master) or function_of(master) == "BUF" or name not in routed.cells:
            continue
        value = frozen.value(net, functions)
        ones = bin(value).count("1")
        if PATTERN_BITS // 64 <= ones <= PATTERN_BITS - PATTERN_BITS // 64:
            frozen_by_value.setdefault(value, (name, pin))

    def matched_net(net):
        found = frozen_by_value.get(changed.value(net, functions))
        if found is None:
            return None
        routed_net = routed.pin_net(*found)
        return ("routed", routed_net) if routed_net is not None else None

    def leaf_net(net):
        if net in changed.inputs:
            return ("routed", net) if net in routed.inputs else None
        name, pin = changed.driver[net]
        target = routed.by_base.get(base_name(name))
        if target is None:
            return ("new", new_nets.setdefault(net, f"{PATCH_PREFIX}_net_{len(new_nets)}"))
        found = routed.pin_net(target, pin)
        return ("routed", found) if found is not None else None

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapping:
                stack.pop()
                continue
            if current is None or (current not in changed.driver and current not in changed.inputs):
                raise NetlistError(f"net {current} of the changed netlist has no driver")
            if current in changed.inputs or is_boundary(changed.cells[changed.driver[current][0]][0]):
                found = leaf_net(current)
                if found is None:
                    raise NetlistError(f"net {current} of the changed netlist has no routed net")
                mapping[current] = found
                stack.pop()
                continue
            found = matched_net(current)
            if found is not None:
                mapping[current] = found
                stack.pop()
                continue
            name, pin = changed.driver[current]
            master = changed.cells[name][0]
            inputs = [changed.pin_net(name, pin_name) for pin_name in changed.input_pins(name)]
            if function_of(master) == "BUF" and len(inputs) == 1:
                if inputs[0] not in mapping:
                    stack.append(inputs[0])
                    continue
                mapping[current] = mapping[inputs[0]]
                stack.pop()
                continue
            pending = [item for item in inputs if item not in mapping]
            if pending:
                stack.extend(pending)
                continue
            cell = new_cells.setdefault(name, {"master": master, "name": f"{PATCH_PREFIX}_cell_{len(new_cells)}",
                                               "pins": {}})
            for pin_name, item in zip(changed.input_pins(name), inputs):
                cell["pins"][pin_name] = mapping[item]
            for pin_name in masters[master]["outputs"]:
                out = changed.pin_net(name, pin_name)
                if out is not None:
                    label = ("new", new_nets.setdefault(out, f"{PATCH_PREFIX}_net_{len(new_nets)}"))
                    cell["pins"][pin_name] = label
                    mapping[out] = label
            stack.pop()
        return mapping[net]

    try:
        connections = []
        for name, pin, net in endpoints:
            connections.append((name, pin, resolve(net)))
        # New registers and clock gates drive new nets, read wherever the changed netlist reads them.
        added = []
        for name in added_boundary:
            master, pins = changed.cells[name]
            entry = {"master": master, "name": name, "pins": {}}
            for pin_name in masters[master]["outputs"]:
                out = changed.pin_net(name, pin_name)
                if out is not None:
                    entry["pins"][pin_name] = ("new", new_nets.setdefault(out, f"{PATCH_PREFIX}_net_{len(new_nets)}"))
            added.append(entry)
    except NetlistError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    # PATCH
    def tcl_net(label):
        return f"{{{label[0]} {{{label[1]}}}}}"

    with open(arguments.patch, "w") as patch:
        patch.write("set eco_cells {\n")
        for cell in new_cells.values():
            pins = " ".join(f"{{{pin} {tcl_net(label)}}}" for pin, label in sorted(cell["pins"].items()))
            patch.write(f"  {{{cell['master']} {{{cell['name']}}} {{{pins}}}}}\n")
        patch.write("}\nset eco_registers {\n")
        for entry in added:
            pins = " ".join(f"{{{pin} {tcl_net(label)}}}" for pin, label in sorted(entry["pins"].items()))
            patch.write(f"  {{{entry['master']} {{{entry['name']}}} {{{pins}}}}}\n")
        patch.write("}\nset eco_connections {\n")
        for name, pin, label in connections:
            target = routed.by_base.get(base_name(name), name) if name else ""
            patch.write(f"  {{{{{target}}} {{{pin}}} {tcl_net(label)}}}\n")
        patch.write("}\nset eco_removed {\n")
        for name in removed_boundary:
            target = routed.by_base.get(base_name(name))
            if target:
                patch.write(f"  {{{target}}}\n")
        patch.write("}\n")

    functions = Counter(function_of(cell["master"]) for cell in new_cells.values())
    with open(arguments.report, "w") as report:
        report.write(f"changed endpoints {len(endpoints)}\n")
        for name, pin, net in endpoints:
            report.write(f"  {name or 'port'} {pin}\n")
        report.write(f"new registers and clock gates {len(added)}\n")
        for entry in added:
            report.write(f"  {entry['master']} {entry['name']}\n")
        report.write(f"removed registers and clock gates {len(removed_boundary)}\n")
        for name in removed_boundary:
            report.write(f"  {name}\n")
        report.write(f"new logic cells {len(new_cells)}: " + ", ".join(f"{function} {count}"
                     for function, count in functions.most_common()) + "\n")
        report.write(f"new nets {len(new_nets)}\n")
    print(open(arguments.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
