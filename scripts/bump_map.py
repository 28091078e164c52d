#!/usr/bin/env python3
"""Print the [power] sources of a sign-off configuration for the chip's bump array over a layout."""
import argparse
import re
import sys

PAD_UM = 16.0


def straps(text, net):
    """Centres (um) of the vertical M9 straps of a special net in a DEF."""
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('SPECIALNETS'):]
    found = re.search(r'^\s*- ' + net + r'\b.*?;\s*$', section, re.S | re.M)
    if not found:
        sys.exit(f'bump_map: no special net {net}')
    centres = set()
    for x1, y1, x2, y2 in re.findall(r'M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)', found.group(0)):
        if x2 in ('*', x1):
            centres.add(int(x1) / units)
    if not centres:
        sys.exit(f'bump_map: {net} has no vertical M9 strap')
    return sorted(centres)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--pitch', type=float, default=50.0)
    parser.add_argument('--vdd', type=float, nargs=2, default=[23.6, 25.0], help='first VDD bump x y (um)')
    parser.add_argument('--offset', type=float, default=25.0, help='VSS bumps lie this far from VDD in x and y')
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]

    # A bump counts where its whole pad lies on the die. It feeds the strap of its net nearest
    # its centre and the two beside that one.
    first = {'VDD': args.vdd, 'VSS': [args.vdd[0] + args.offset, args.vdd[1] + args.offset]}
    for net in ('VDD', 'VSS'):
        centres = straps(text, net)
        points = []
        x = first[net][0]
        while x + PAD_UM / 2 <= width:
            index = min(range(len(centres)), key=lambda i: (abs(centres[i] - x), centres[i]))
            index = min(max(index, 1), len(centres) - 2)
            y = first[net][1]
            while y + PAD_UM / 2 <= height:
                points += [f'["M9", {centres[i]:.3f}, {y:.1f}]' for i in (index - 1, index, index + 1)]
                y += args.pitch
            x += args.pitch
        print(f'sources.{net} = [{", ".join(points)}]')
        print(f'# {net}: {len(points) // 3} bumps', file=sys.stderr)


if __name__ == '__main__':
    main()
