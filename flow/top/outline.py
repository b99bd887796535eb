#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline.py  top die and slice positions from the slice LEF
# ----------------------------------------------------------------------------

import argparse
import math
import re

# x positions share one grid with the site (54 nm) and the M3, M5, M7 pitches
X_GRID = 1.728
Y_GRID = 0.270

STRIP   = 40.0
CHANNEL = 10.0
SPINE   = 60.0

# Rows keep clear of the die edge, where pdngen drops the vias of a rail
CORE_MARGIN = 1.08


def slice_size(lef):
    text = open(lef).read()
    found = re.search(r"MACRO\s+rob_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise SystemExit(f"{lef}: no SIZE for MACRO rob_slice")
    return float(found.group(1)), float(found.group(2))


def scan_x(lef):
    """Mean x of the slice's scan pins, from its west edge."""
    text = open(lef).read()
    xs = []
    for found in re.finditer(r"PIN\s+(scan_(?:in|out)\[\d+\])\s.*?RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", text, re.S):
        xs.append((float(found.group(2)) + float(found.group(3))) / 2)
    if not xs:
        raise SystemExit(f"{lef}: no scan pins")
    return sum(xs) / len(xs)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def outline(lef):
    width, height = slice_size(lef)
    west  = round(STRIP / X_GRID) * X_GRID
    step  = snap_down(width + CHANNEL, X_GRID)
    north = snap_up(height + SPINE, Y_GRID)
    die_x = snap_up(west + 3 * step + width + STRIP, X_GRID)
    die_y = north + height
    slices = []
    for index in range(8):
        column = index % 4
        x = west + column * step
        if index < 4:
            slices.append((index, x, north, "R0"))
        else:
            slices.append((index, x, 0.0, "MX"))
    return {"slice": (width, height), "die": (die_x, die_y), "step": step,
            "channel": step - width, "spine": north - height, "slices": slices}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("what", choices=["die", "core", "slices", "gaps", "scan_x", "summary"])
    args = parser.parse_args()
    plan = outline(args.lef)
    if args.what == "die":
        print("0 0 %.3f %.3f" % plan["die"])
    elif args.what == "core":
        die_x, die_y = plan["die"]
        print("%.3f %.3f %.3f %.3f" % (CORE_MARGIN, CORE_MARGIN, die_x - CORE_MARGIN, die_y - CORE_MARGIN))
    elif args.what == "scan_x":
        print("%.3f" % scan_x(args.lef))
    elif args.what == "gaps":
        # the x spans with no slice under them, west to east: the west strip,
        # the three channels and the east strip
        width = plan["slice"][0]
        edges = [0.0]
        for index, x, y, orient in plan["slices"][:4]:
            edges += [x, x + width]
        edges.append(plan["die"][0])
        for low, high in zip(edges[0::2], edges[1::2]):
            print("%.3f %.3f" % (low, high))
    elif args.what == "slices":
        for index, x, y, orient in plan["slices"]:
            print("%d %.3f %.3f %s" % (index, x, y, orient))
    else:
        print("slice    %.3f x %.3f um" % plan["slice"])
        print("die      %.3f x %.3f um" % plan["die"])
        print("aspect   %.3f" % (plan["die"][0] / plan["die"][1]))
        print("channel  %.3f um" % plan["channel"])
        print("spine    %.3f um" % plan["spine"])


if __name__ == "__main__":
    main()
