#!/usr/bin/env python3

import argparse
import re
import sys

CHAIN_COUNT = 16


class ChainError(Exception):
    pass


# CHAIN ORDER
def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ChainError(f"{path} can't be read: {error}")
    chains = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) < 6 or words[4] != "flops" or int(words[1]) != len(chains):
                raise ChainError(f"{path}:{number}: chain header not understood")
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "stated": int(words[5]), "flops": [], "lockups": []})
        elif not chains:
            raise ChainError(f"{path}:{number}: entry before the first chain")
        elif words[0] == "lockup":
            chains[-1]["lockups"].append(words[1])
        else:
            chains[-1]["flops"].append(words[0])
    if len(chains) != CHAIN_COUNT:
        raise ChainError(f"{path} lists {len(chains)} chains, not {CHAIN_COUNT}")
    for chain in chains:
        if not chain["flops"] or len(chain["flops"]) != chain["stated"]:
            raise ChainError(f"chain {chain['index']} lists {len(chain['flops'])} flops against {chain['stated']} stated")
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            raise ChainError(f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")
    return chains


def write_table(chains, path):
    # Every scan flop of the kit has only an inverted output, so a chain inverts once per flop.
    # A lockup latch neither inverts nor adds a shift cycle.
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    with open(path, "w") as table:
        table.write("package scan_chains_pkg;\n")
        table.write(f"  localparam int CHAIN_COUNT = {len(chains)};\n")
        table.write(f"  localparam int CHAIN_LENGTH [{len(chains)}] = '{{{lengths}}};\n")
        table.write("endpackage\n")
    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['flops'])} flops, {len(chain['lockups'])} lockup latches")


# BROKEN COPY
def instance_span(text, name):
    match = re.search(r"\\" + re.escape(name) + r"\s+\(", text)
    if not match:
        match = re.search(r"\s" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise ChainError(f"instance {name} is not in the netlist")
    end = text.index(";", match.end())
    return match.start(), end


def scan_input(text, span):
    match = re.compile(r"\.SI\(\s*([^)]*?)\s*\)").search(text, span[0], span[1])
    if not match:
        raise ChainError(f"no SI connection at {text[span[0]:span[0] + 60]!r}")
    return match


def break_netlist(chains, case_path, netlist_path, output_path):
    try:
        text = open(netlist_path).read()
        case = open(case_path).read().splitlines()
    except OSError as error:
        raise ChainError(str(error))
    swaps = 0
    for line in case:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "swap" or len(words) != 5:
            raise ChainError(f"{case_path}: line not understood: {line}")
        chain_a, position_a, chain_b, position_b = (int(word) for word in words[1:])
        name_a = chains[chain_a]["flops"][position_a]
        name_b = chains[chain_b]["flops"][position_b]
        first = scan_input(text, instance_span(text, name_a))
        second = scan_input(text, instance_span(text, name_b))
        if first.start() > second.start():
            first, second = second, first
        text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
                + first.group(1) + text[second.end(1):])
        print(f"scan inputs of {name_a} (chain {chain_a}) and {name_b} (chain {chain_b}) swapped")
        swaps += 1
    if not swaps:
        raise ChainError(f"{case_path} asks for no change")
    with open(output_path, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description="Chain lengths for the scan shift testbench, or a copy of the netlist with broken chains")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("chains")
    table.add_argument("output")
    broken = commands.add_parser("break")
    broken.add_argument("chains")
    broken.add_argument("case")
    broken.add_argument("netlist")
    broken.add_argument("output")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        if arguments.command == "table":
            write_table(chains, arguments.output)
        else:
            break_netlist(chains, arguments.case, arguments.netlist, arguments.output)
    except (ChainError, ValueError, IndexError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
