#!/usr/bin/env python3
# Synthesized area against the release's goals

import sys


def fail(message):
    print(f"FAIL check_area {message}")
    sys.exit(1)


def level_figures(path, level):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if len(words) >= 4 and words[0] == "level":
            if words[1] != level:
                fail(f"{path} counts level {words[1]}, not {level}")
            try:
                return int(words[2]), int(words[3])
            except ValueError:
                fail(f"unparsed level line in {path}: {line}")
    fail(f"no level line in {path}")


# Arguments: level, cell count report, area goal in um2, cell goal or -
if len(sys.argv) != 5:
    fail("usage: check_area.py LEVEL CELLS_REPORT MAX_AREA_UM2 MAX_CELLS|-")
level, report, max_area, max_cells = sys.argv[1:]
cells, area = level_figures(report, level)
print(f"{level}: {cells} cells, {area} um2 of logic ({report})")

failed = False
if area > float(max_area):
    print(f"  area {area} um2 is over the goal of {max_area} um2")
    failed = True
else:
    print(f"  area {area} um2 is within the goal of {max_area} um2, {float(max_area) - area:.0f} um2 to spare")
if max_cells != "-":
    if cells > int(max_cells):
        print(f"  {cells} cells are over the goal of {max_cells}")
        failed = True
    else:
        print(f"  {cells} cells are within the goal of {max_cells}, {int(max_cells) - cells} to spare")
if failed:
    fail(f"{level} misses its area goals")
print(f"PASS check_area {level}")
