#!/usr/bin/env python3

import argparse
import re
import sys

SIGNAL_LAYERS = tuple(f"M{level}" for level in range(1, 8))
KEPT_LAYERS = ("M8", "M9")


# The abstract keeps every shape that the router drew. The signal layers are closed over the
# whole die instead, so that no wire of the chip passes between the block's own, and only the
# supply straps on M8 and M9 stay as drawn. Implant layers are left out.
def close_signal_layers(lines):
    size = None
    output = []
    layer = None
    in_obstruction = False
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (words[1], words[3])
        if words[:1] == ["OBS"]:
            if size is None:
                raise ValueError("OBS before SIZE")
            in_obstruction = True
            output.append(line)
            for signal_layer in SIGNAL_LAYERS:
                output.append(f"    LAYER {signal_layer} ;")
                output.append(f"     RECT  0 0 {size[0]} {size[1]} ;")
            continue
        if in_obstruction:
            if words[:1] == ["END"]:
                in_obstruction = False
            elif words[:1] == ["LAYER"]:
                layer = words[1]
                if layer not in KEPT_LAYERS:
                    continue
            elif layer not in KEPT_LAYERS:
                continue
        output.append(line)
    if size is None or not any(re.match(r"\s*OBS\b", line) for line in output):
        raise ValueError("no macro with an OBS section")
    return output


def main():
    parser = argparse.ArgumentParser(description="Closes the signal layers of a block's abstract")
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        lines = close_signal_layers(open(arguments.source).read().splitlines())
    except (OSError, ValueError) as error:
        print(f"abstract_lef: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
