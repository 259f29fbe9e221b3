#!/usr/bin/env python3
"""Writes the [power] sources of signoff/mxq.design.toml: the feed points of the chip's bumps.

The bumps of each rail stand 50 um apart over the block (doc/integration.rst, Power), VSS offset by
half a pitch from VDD, each a 16 um pad on M9. A pad feeds every M9 strap of its net that lies
wholly under it, so each such strap gets feed points every 3.6 um along the pad. The M9 straps are
those of flow/mxq/pdn.tcl (width 1.6, pair spacing 0.8, pitch 21.6, offset 4.0) with the three
pairs that flow/mxq/grid_straps.tcl adds in each pitch: VSS centred at 4.0 + 5.4k um from y = 3.47
to 177.87 um, VDD at 6.4 + 5.4k um from y = 5.87 to 180.27 um."""

WIDTH, HEIGHT = 540.0, 195.48
BUMP_PITCH, PAD = 50.0, 16.0
STRAP_WIDTH, STRAP_PITCH = 1.6, 21.6 / 4
SPAN = {"VDD": (5.87, 180.27), "VSS": (3.47, 177.87)}
STEP = 3.6


def straps(first):
    centres = []
    x = first
    while x + STRAP_WIDTH / 2 <= WIDTH + 1e-9:
        centres.append(round(x, 3))
        x += STRAP_PITCH
    return centres


def points(first_x, centres, span):
    half = PAD / 2 - STRAP_WIDTH / 2
    rows = [25.0 + BUMP_PITCH * i for i in range(int(HEIGHT // BUMP_PITCH) + 1) if 25.0 + BUMP_PITCH * i < HEIGHT]
    feed = []
    x = first_x
    while x < WIDTH:
        for y in rows:
            for strap in centres:
                if abs(strap - x) > half + 1e-9:
                    continue
                offset = -half
                while offset <= half + 1e-9:
                    point = round(y + offset, 3)
                    if span[0] + STRAP_WIDTH / 2 <= point <= span[1] - STRAP_WIDTH / 2:
                        feed.append((strap, point))
                    offset += STEP
        x += BUMP_PITCH
    return feed


vdd = points(12.5, straps(6.4), SPAN["VDD"])
vss = points(37.5, straps(4.0), SPAN["VSS"])
print("# chip bumps at 50 um per rail, each a 16 um pad feeding the M9 straps of its net beneath it")
print("# (written by signoff/scripts/bump_sources.py)")
print("[power]")
for net, feed in (("VDD", vdd), ("VSS", vss)):
    print(f"sources.{net} = [")
    for x, y in feed:
        print(f'  ["M9", {x:.3f}, {y:.3f}],')
    print("]")
