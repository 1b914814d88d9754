#!/usr/bin/env python3
"""Write the top's bump feed points into its sign-off configuration.

Each rail has 16 um pads on a 50 um grid. A pad feeds every M9 strap of its
rail that lies wholly under it, at three points 5 um apart. The strap
positions follow the top grid in flow/scripts/pdn_top.tcl: M9 straps 2 um
wide with 1 um between them, a VSS and VDD pair every 6 um, the first VSS
strap centred 1 um from the core's west edge.
"""

import argparse
import re
import sys

CORE_X = 1.08
DIE_X = 581.04
STRAP_WIDTH = 2.0
STRAP_SPACING = 1.0
STRAP_PITCH = 6.0
STRAP_OFFSET = 1.0
PAD_SIZE = 16.0
PAD_PITCH = 50.0
PAD_FIRST = {"VDD": 34.28, "VSS": 56.08}
PAD_ROWS = (14.38, 64.38, 114.38)
POINT_OFFSETS = (-5.0, 0.0, 5.0)


def strap_centres(net):
    first = CORE_X + STRAP_OFFSET
    if net == "VDD":
        first += STRAP_WIDTH + STRAP_SPACING
    centres = []
    x = first
    while x + STRAP_WIDTH / 2 <= DIE_X - CORE_X:
        centres.append(round(x, 3))
        x += STRAP_PITCH
    return centres


def feed_points(net):
    points = []
    pad = PAD_FIRST[net]
    while pad + PAD_SIZE / 2 <= DIE_X:
        for centre in strap_centres(net):
            if centre - STRAP_WIDTH / 2 >= pad - PAD_SIZE / 2 and centre + STRAP_WIDTH / 2 <= pad + PAD_SIZE / 2:
                for row in PAD_ROWS:
                    for offset in POINT_OFFSETS:
                        points.append((centre, round(row + offset, 3)))
        pad += PAD_PITCH
    return points


def toml_lines(net):
    points = feed_points(net)
    lines = [f"sources.{net} = ["]
    for index in range(0, len(points), 9):
        row = points[index:index + 9]
        text = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in row)
        last = index + 9 >= len(points)
        lines.append(f"  {text}{'' if last else ','}")
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the top's sign-off configuration, rewritten in place")
    arguments = parser.parse_args()

    with open(arguments.config) as handle:
        text = handle.read()
    block = "\n".join(toml_lines("VDD") + toml_lines("VSS")) + "\n"
    pattern = re.compile(r"^sources\.VDD = \[\n.*?^\]\nsources\.VSS = \[\n.*?^\]\n", re.S | re.M)
    if not pattern.search(text):
        sys.exit(f"{arguments.config}: no sources.VDD and sources.VSS lists to replace")
    text = pattern.sub(lambda match: block, text, count=1)
    with open(arguments.config, "w") as handle:
        handle.write(text)
    for net in ("VDD", "VSS"):
        print(f"{net}: {len(feed_points(net))} feed points")


if __name__ == "__main__":
    main()
