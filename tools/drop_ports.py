#!/usr/bin/env python3

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The dropped port stays as a wire, so the cells and assigns on it still read.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
        if count != 1:
            raise ValueError(f"{port} is not declared as an output of {top}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports of its top.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()
    with open(options.netlist) as handle:
        text = handle.read()
    try:
        text = drop_ports(text, options.top, options.port)
    except ValueError as fault:
        print(f"drop_ports: {fault}", file=sys.stderr)
        return 1
    with open(options.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
