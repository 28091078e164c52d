#!/usr/bin/env python3
"""Writes the design description of the patched RTL copy: the same design with each RTL file
taken from the copy's folder."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the frozen RTL")
    parser.add_argument("folder", help="folder that holds the patched copy of rtl/")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    files = []
    for path in design["files"]:
        copy = os.path.join(arguments.folder, path)
        if not os.path.isfile(copy):
            print(f"eco_design: {copy} is missing from the patched copy", file=sys.stderr)
            return 1
        files.append(copy)
    design["files"] = files
    with open(arguments.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
