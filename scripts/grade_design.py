#!/usr/bin/env python3
"""Fast-grade copy of a level's design description."""

import json
import sys

# Clock periods of the fast grade, in ns
FAST_PERIODS = {
    "clk_dsp": 7.7160,
    "clk_lane": 7.7160,
    "clk_ref": 23.148,
    "pclk": 20.0,
}

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    design = json.load(handle)

# Set every clock to its fast period
for clock in design["clocks"]:
    port = clock["port"]
    if port not in FAST_PERIODS:
        sys.exit(f"grade_design: no fast period for clock {port}")
    clock["period_ns"] = FAST_PERIODS[port]
    clock["target_ns"] = FAST_PERIODS[port]
    print(f"grade_design: {port} at {FAST_PERIODS[port]} ns")

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
