#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# NETLIST
def read_netlist(path):
    text = open(path).read()
    ports = set()
    for _, high, low, name in DECLARATION.findall(text):
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        cells[plain(name)] = (master, pins)
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = plain(name)
    return ports, cells, drivers


# The instance that drives a net through buffers and inverters, or the port that does.
def source(net, ports, cells, drivers):
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            if net in ports:
                return "port", net
            raise ValueError(f"net {net} has no driver")
        master, pins = cells[name]
        if master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = pins["A"]
        else:
            return "cell", name
    raise ValueError(f"net {net} is driven through more than 64 buffers")


# A register's clock port, through the tree's buffers and clock gates.
def clock_of(name, ports, cells, drivers):
    net = cells[name][1]["CLK"]
    for _ in range(16):
        kind, found = source(net, ports, cells, drivers)
        if kind == "port":
            return found
        master, pins = cells[found]
        if not master.startswith("ICG"):
            raise ValueError(f"the clock of {name} comes from {found} ({master})")
        net = pins["CLK"]
    raise ValueError(f"the clock of {name} passes more than 16 clock gates")


# CHAINS
# Each chain is traced back from its scan output to its scan input.
def trace(index, ports, cells, drivers):
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    entries = []
    net = scan_out
    while True:
        kind, found = source(net, ports, cells, drivers)
        if kind == "port":
            if found != scan_in:
                raise ValueError(f"chain {index} starts at {found}, not {scan_in}")
            break
        master, pins = cells[found]
        if master.startswith("SDFH"):
            entries.append(("flop", found, clock_of(found, ports, cells, drivers)))
            net = pins["SI"]
        elif master.startswith("DLL"):
            entries.append(("lockup", found, clock_of(found, ports, cells, drivers)))
            net = pins["D"]
        else:
            raise ValueError(f"chain {index} passes {found} ({master})")
        if len(entries) > len(cells):
            raise ValueError(f"chain {index} is a loop")
    entries.reverse()
    return scan_in, scan_out, entries


def stretches(entries):
    runs = []
    for kind, _, clock in entries:
        if kind != "flop":
            continue
        if runs and runs[-1][0] == clock:
            runs[-1][1] += 1
        else:
            runs.append([clock, 1])
    return " ".join(f"{clock}:{count}" for clock, count in runs)


def main():
    parser = argparse.ArgumentParser(description="Scan chain order traced through the netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains", type=int)
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        ports, cells, drivers = read_netlist(arguments.netlist)
        lines = []
        for index in range(arguments.chains):
            scan_in, scan_out, entries = trace(index, ports, cells, drivers)
            flops = sum(kind == "flop" for kind, _, _ in entries)
            lines.append(f"chain {index} {scan_in} {scan_out} flops {flops} stretches {stretches(entries)}")
            lines += [f"  lockup {name} {clock}" if kind == "lockup" else f"  {name} {clock}" for kind, name, clock in entries]
    except (OSError, KeyError, ValueError) as error:
        print(f"scan_chain_view: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
