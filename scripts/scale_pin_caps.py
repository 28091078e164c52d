#!/usr/bin/env python3

import argparse
import re
import sys

PIN_CAPACITANCE = re.compile(r"^(\s*capacitance\s*:\s*)([0-9.eE+-]+)(\s*;)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Copy a macro's Liberty file with every pin capacitance scaled")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("scale", type=float)
    options = parser.parse_args()
    text = open(options.source).read()
    scaled, count = PIN_CAPACITANCE.subn(
        lambda match: f"{match.group(1)}{float(match.group(2)) * options.scale:.6g}{match.group(3)}", text)
    if not count:
        print(f"{options.source}: no pin capacitance found", file=sys.stderr)
        return 1
    open(options.copy, "w").write(scaled)
    print(f"{options.copy}: {count} pin capacitances scaled by {options.scale:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
