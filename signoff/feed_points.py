#!/usr/bin/env python3
"""Prints the [power] sources of signoff/cqt_top.toml: the parent die's bumps as 10 um pads."""

# The bump map of the parent die: rows at y = 20 + 40j um, VDD at
# x = 20 + 40i um and VSS at x = 40 + 40i um, up to x = 380 and 360 um under
# the strip and up to 180 and 160 um in the rows north of the notch. A pad
# touches the M9 strap under its centre along 8 um and the rail's two side
# straps 5 um away along their inner edge, so each bump is five points on M9.
PAD_POINTS = [(0.0, 0.0), (0.0, -4.0), (0.0, 4.0), (-4.5, 0.0), (4.5, 0.0)]
ROWS = [(y, {"VDD": 380, "VSS": 360}) for y in range(20, 181, 40)] + \
       [(y, {"VDD": 180, "VSS": 160}) for y in range(220, 341, 40)]


def bumps(net, first_x):
    for y, last in ROWS:
        for x in range(first_x, last[net] + 1, 40):
            yield x, y


for net, first_x in (("VDD", 20), ("VSS", 40)):
    points = [(x + dx, y + dy) for x, y in bumps(net, first_x) for dx, dy in PAD_POINTS]
    print(f"sources.{net} = [")
    for start in range(0, len(points), 5):
        row = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in points[start:start + 5])
        print(f"  {row},")
    print("]")
