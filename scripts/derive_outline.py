#!/usr/bin/env python3
# Lane outline and die from a routed lane's measured area

import argparse
import math
import sys

SITE = 0.48
ROW = 3.78
LANE_MARGIN_X = 7.68
LANE_MARGIN_Y = 7.56
DIE_MARGIN = 20.16
LANE_GAP = 20.16
SPINE = 360.48
LANES = 4
CORE_FLOOR = 671.59


def fail(message):
    print(f"FAIL derive_outline {message}")
    sys.exit(1)


def read_report(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("core_um", "die_um") and len(words) == 4 and words[2] == "x":
            figures[words[0]] = (float(words[1]), float(words[3]))
        elif words[0] in ("core_area_um2", "cell_area_um2", "macro_area_um2", "utilization_pct", "cells"):
            figures[words[0]] = float(words[1])
        else:
            fail(f"unparsed line in {path}: {line}")
    for key in ("core_um", "cell_area_um2", "macro_area_um2", "utilization_pct"):
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def up(value, step):
    return math.ceil(round(value / step, 6)) * step



parser = argparse.ArgumentParser()
parser.add_argument("report", help="the routed lane's utilization report")
parser.add_argument("--target", type=float, default=0.52)
parser.add_argument("--min-ratio", type=float, default=2.8)
parser.add_argument("--max-ratio", type=float, default=3.2)
parser.add_argument("--lane-goal", type=float, default=1504167.0, help="locked lane die-area ceiling, um2")
parser.add_argument("--die-goal", type=float, default=7944277.0, help="locked die-area ceiling, um2")
args = parser.parse_args()

# Measured area
figures = read_report(args.report)
cells = figures["cell_area_um2"]
macros = figures["macro_area_um2"]
core_width, core_height = figures["core_um"]
print(f"measured: {cells:,.0f} um2 of cells, spares included, and {macros:,.0f} um2 of SRAMs "
      f"in a core of {core_width:.2f} x {core_height:.2f} um ({figures['utilization_pct']:.2f}%)")

# Core at the target, shrunk in both dimensions
core_area = (cells + macros) / args.target
scale = math.sqrt(core_area / (core_width * core_height))
new_width = round(round(core_width * scale / SITE) * SITE, 2)
new_height = max(up(core_area / new_width, ROW), up(CORE_FLOOR, ROW))
rows = round(new_height / ROW)
print(f"core area = ({cells:,.0f} + {macros:,.0f}) / {args.target} = {core_area:,.0f} um2, "
      f"{scale:.4f} of the present core in each dimension")
print(f"core = {new_width:.2f} um wide (site grid) x {new_height:.2f} um ({rows} rows)")

# Lane and die
lane_width = round(new_width + 2 * LANE_MARGIN_X, 2)
lane_height = round(new_height + 2 * LANE_MARGIN_Y, 2)
lane_area = lane_width * lane_height
die_width = up(DIE_MARGIN + lane_width + SPINE, SITE)
die_height = up(LANES * lane_height + (LANES - 1) * LANE_GAP + 2 * DIE_MARGIN, ROW)
die_area = die_width * die_height
ratio = die_height / die_width
utilization = (cells + macros) / (new_width * new_height)
print(f"lane = {lane_width:.2f} x {lane_height:.2f} um = {lane_area:,.0f} um2, "
      f"{args.lane_goal - lane_area:,.0f} um2 inside the lane ceiling")
print(f"die  = {die_width:.2f} x {die_height:.2f} um = {die_area:,.0f} um2, "
      f"{args.die_goal - die_area:,.0f} um2 inside the die ceiling, {ratio:.3f} times as tall as wide")
print(f"the measured area fills {100 * utilization:.2f}% of the new core")
print(f"FIGURE lane_width {lane_width:.2f}")
print(f"FIGURE lane_height {lane_height:.2f}")
print(f"FIGURE lane_area_um2 {lane_area:.0f}")
print(f"FIGURE die_width {die_width:.2f}")
print(f"FIGURE die_height {die_height:.2f}")
print(f"FIGURE die_area_um2 {die_area:.0f}")

failed = []
if not args.min_ratio <= ratio <= args.max_ratio:
    failed.append(f"the die is {ratio:.3f} times as tall as wide, outside {args.min_ratio} to {args.max_ratio}")
if lane_area > args.lane_goal:
    failed.append("the lane is over its ceiling")
if die_area > args.die_goal:
    failed.append("the die is over its ceiling")
if failed:
    fail("; ".join(failed))
print("PASS derive_outline")
