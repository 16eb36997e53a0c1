#!/usr/bin/env python3
"""Fast-grade copy of a level's design description."""

import json
import pathlib
import sys

# Clock periods of the fast grade, in ns
FAST_PERIODS = {
    "clk_dsp": 7.7160,
    "clk_lane": 7.7160,
    "clk_ref": 23.148,
    "pclk": 20.0,
}

# Stimulus and expected results timed at the fast period
FAST_CASES = "tests/cases/fast"
BASE_PERIOD_NS = 8.6805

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

# Run the bench on the runs that the model times at the fast period, from
# tests/cases/fast. A run that the model could not time there runs on its
# fixed data at the base period, which the first +period_ns sets, so that the
# mutants still meet it.
kept = []
for plusargs in design["bench"]["plusargs"]:
    test = plusargs.split()[0].split("=", 1)[1]
    if (pathlib.Path(FAST_CASES) / test / "events.txt").is_file():
        kept.append(f"{plusargs} +cases={FAST_CASES}")
    else:
        kept.append(f"{plusargs} +period_ns={BASE_PERIOD_NS}")
        print(f"grade_design: no run {test} in {FAST_CASES}, run on its fixed data at {BASE_PERIOD_NS} ns")
if not kept:
    sys.exit(f"grade_design: no run in {FAST_CASES}")
design["bench"]["plusargs"] = kept
fast_runs = sum(1 for plusargs in kept if FAST_CASES in plusargs)
print(f"grade_design: {fast_runs} of {len(kept)} runs from {FAST_CASES}")

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
