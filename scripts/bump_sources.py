#!/usr/bin/env python3
"""Write the supply feed points of sign-off's IR check into signoff/bime.toml.

The specification's bump array: VDD and VSS bumps on M9, each net on a 40 um grid, the VSS grid
offset by 20 um in x and y, the whole array of 7 by 4 bumps a net centred on the die (die width
and height in um are the arguments). Each bump is a 16 um square pad centred on an
M9 strap of its own net (2 um wide, the power grid's M9 mesh). Its vias to the strap are the feed
points: three columns across the strap and nine rows 2 um apart along it, inside the pad.

The lines between the two marker comments of the [power] table are replaced; the rest of the
file is left as it is. With --check the file is only compared, and the script ends with 1 when
it differs from what it would write.
"""

import argparse
import sys

PITCH = 40.0
COLUMNS = 7
ROWS = 4
PAD = 16.0
STRAP_OFFSETS = (-0.8, 0.0, 0.8)
ROW_STEP = 2.0

BEGIN = "# Feed points: begin (written by scripts/bump_sources.py)"
END = "# Feed points: end"


def origins(width, height):
    """Centres of the south-west VDD and VSS bumps."""
    span_x = PITCH * (COLUMNS - 1) + PITCH / 2
    span_y = PITCH * (ROWS - 1) + PITCH / 2
    vdd = (width / 2 - span_x / 2, height / 2 - span_y / 2)
    vss = (vdd[0] + PITCH / 2, vdd[1] + PITCH / 2)
    return vdd, vss


def points(origin):
    result = []
    for i in range(COLUMNS):
        for j in range(ROWS):
            x_centre = origin[0] + PITCH * i
            y_centre = origin[1] + PITCH * j
            steps = int(PAD / ROW_STEP) + 1
            for k in range(steps):
                y = y_centre - PAD / 2 + ROW_STEP * k
                for dx in STRAP_OFFSETS:
                    result.append((x_centre + dx, y))
    return result


def block(width, height):
    lines = [BEGIN, "[power]"]
    for net, origin in zip(("VDD", "VSS"), origins(width, height)):
        items = ['["M9", %.3f, %.3f]' % point for point in points(origin)]
        lines.append("sources.%s = [" % net)
        for start in range(0, len(items), 4):
            lines.append("  " + ", ".join(items[start:start + 4]) + ",")
        lines[-1] = lines[-1].rstrip(",")
        lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("toml")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open(args.toml) as handle:
        text = handle.read().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        print("bump_sources: %s must hold each marker line once" % args.toml, file=sys.stderr)
        return 1
    first = text.index(BEGIN)
    last = text.index(END)
    if last < first:
        print("bump_sources: the end marker comes before the begin marker", file=sys.stderr)
        return 1
    new = text[:first] + block(*args.die) + text[last + 1:]
    if args.check:
        if new != text:
            print("bump_sources: %s differs from the generated feed points" % args.toml)
            return 1
        print("bump_sources: %s holds the generated feed points" % args.toml)
        return 0
    with open(args.toml, "w") as handle:
        handle.write("\n".join(new) + "\n")
    vdd, vss = origins(*args.die)
    print("bump_sources: %d feed points a net written, first VDD bump at (%.3f, %.3f), first VSS bump at (%.3f, %.3f)"
          % (len(points(vdd)), vdd[0], vdd[1], vss[0], vss[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
