#!/usr/bin/env python3
import math
import sys

# Prints the power sources of the sign-off configuration for a die of the
# given width and height in um. Pads are 16 um on one 50 um array centred on
# the die, VDD and VSS alternating in both directions. Each source point lies
# on an M9 strap under its pad: VDD straps are centred on x = 4k, VSS straps
# on x = 2 + 4k, both 1.5 um wide, and the first straps are VSS on 6 um and
# VDD on 8 um.
PITCH = 50.0
PAD = 16.0
STRAP_PITCH = 4.0
STRAP_HALF_WIDTH = 0.75

width, height = (float(value) for value in sys.argv[1:3])
columns = int((width - PAD) // PITCH) + 1
rows = int((height - PAD) // PITCH) + 1
left = (width - PITCH * (columns - 1)) / 2
bottom = (height - PITCH * (rows - 1)) / 2

pads = {"VDD": [], "VSS": []}
for row in range(rows):
    for column in range(columns):
        x, y = left + PITCH * column, bottom + PITCH * row
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        first = 8.0 if net == "VDD" else 6.0
        k = max(0, math.ceil((x - PAD / 2 + STRAP_HALF_WIDTH - first) / STRAP_PITCH))
        points = []
        while first + STRAP_PITCH * k + STRAP_HALF_WIDTH <= x + PAD / 2:
            points += [(first + STRAP_PITCH * k, round(y + offset, 3)) for offset in (-6, -2, 2, 6)]
            k += 1
        pads[net].append(points)

for net, found in pads.items():
    print(f"sources.{net} = [")
    for points in found:
        print("    " + ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points) + ",")
    print("]")
