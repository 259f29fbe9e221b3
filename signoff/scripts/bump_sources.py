#!/usr/bin/env python3
"""Writes the [power] sources of signoff/mxq.design.toml: one feed point per bump of the chip's array.

The bumps of each rail stand 50 um apart over the block (doc/integration.rst, Power), VSS offset by
half a pitch from VDD. Each point is moved onto the nearest M9 strap of its net. With the grid of
flow/mxq/pdn.tcl (width 1.6, spacing 0.8, pitch 21.6, offset 4.0) the routed top holds the first
VSS strap centred at 4.0 um and the first VDD strap at 6.4 um."""

WIDTH, HEIGHT = 540.0, 195.48
PITCH, WIDTH_M9, SPACING_M9, PITCH_M9, OFFSET_M9 = 50.0, 1.6, 0.8, 21.6, 4.0


def strap_centres(first):
    centres = []
    x = first
    while x + WIDTH_M9 / 2 <= WIDTH:
        centres.append(round(x, 3))
        x += PITCH_M9
    return centres


def points(first_x, straps):
    rows = [25.0 + PITCH * i for i in range(int(HEIGHT // PITCH) + 1) if 25.0 + PITCH * i < HEIGHT]
    columns = []
    x = first_x
    while x < WIDTH:
        columns.append(min(straps, key=lambda strap: abs(strap - x)))
        x += PITCH
    return [(x, y) for x in columns for y in rows]


vss_first = OFFSET_M9
vdd_first = OFFSET_M9 + WIDTH_M9 + SPACING_M9
vdd = points(12.5, strap_centres(vdd_first))
vss = points(37.5, strap_centres(vss_first))
print("# chip bumps at 50 um per rail, each on its nearest M9 strap (written by signoff/scripts/bump_sources.py)")
print("[power]")
for net, feed in (("VDD", vdd), ("VSS", vss)):
    print(f"sources.{net} = [")
    for x, y in feed:
        print(f'  ["M9", {x:.3f}, {y:.3f}],')
    print("]")
