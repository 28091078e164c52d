#!/usr/bin/env python3
"""Marks the cells of the ECO on a picture of the layout. The picture's die is centred in the
image at the picture's resolution, which is how the layout tool draws a whole die."""

import argparse
import subprocess
import sys

COLOURS = {"added": "red", "clock_sink": "blue", "removed": "orange"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("cells", help="the ECO's cell list: kind, name, master, x and y in um")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel")
    arguments = parser.parse_args()

    try:
        size = subprocess.run(["identify", "-format", "%w %h", arguments.picture], check=True,
                              capture_output=True, text=True).stdout.split()
        width, height = int(size[0]), int(size[1])
        cells = [line.split() for line in open(arguments.cells) if line.strip()]
    except (OSError, subprocess.CalledProcessError, ValueError, IndexError) as error:
        print(f"mark_picture: {error}", file=sys.stderr)
        return 1

    scale = 1.0 / arguments.resolution
    left = (width - arguments.die[0] * scale) / 2
    bottom = height - (height - arguments.die[1] * scale) / 2
    draws = []
    counts = {}
    for words in cells:
        kind = words[0]
        if kind not in COLOURS:
            continue
        x = left + float(words[3]) * scale
        y = bottom - float(words[4]) * scale
        draws += ["-stroke", COLOURS[kind], "-strokewidth", "2", "-fill", "none",
                  "-draw", f"circle {x:.1f},{y:.1f} {x + 5:.1f},{y:.1f}"]
        counts[kind] = counts.get(kind, 0) + 1
    if not draws:
        print(f"mark_picture: {arguments.cells} lists no cell to mark", file=sys.stderr)
        return 1
    try:
        subprocess.run(["convert", arguments.picture, *draws, arguments.output], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"mark_picture: {error}", file=sys.stderr)
        return 1
    print("marked: " + ", ".join(f"{count} {kind} ({COLOURS[kind]})" for kind, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
