#!/usr/bin/env python3
"""Write the stimulus and expected results of every testbench run to tests/cases/."""

import argparse
import math
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pcc_model import (COMMAND_RESET, COMMAND_RESTART, COMMAND_STOP, FRAME_CYCLES, LANES, MASK32, SYNC_STAGES,
                       Faults, ModelError, address, check_taps, package_taps, set_window)
import pcc_model
import scenario
from scenario import (ARRIVAL_NS, EDGE_TOLERANCE_NS, LANE_READ_CYCLES, OUTPUT_PHASE, PCLK_NS, PCLK_OFFSET_NS,
                      PERIOD_NS, POSITION_NEXT_PHASE, Run, ScenarioError)

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Settings shared by the runs
GAIN_T = 6000                       # KP_T, KI_T = 0
GAIN_P = 8000 | 16 << 16            # KP_P, KI_P
DOPPLER = 1_431_655                 # about one turn in 3000 frames
STEP_SHIFT = 12
MAIN_TAP = 12
ECHO_DELAY = 12.3

# Echo gains in Q15 and angles in 1/1024 turn, near +1, -1 and +j and one more
ECHOES = ((19660, 8), (16384, 507), (22938, 259), (13107, 700))

# Frames that a search for an access time tries before it stops the run
SEARCH_FRAMES = 24

# The reset_lane reads are placed in phases 0 to 9 of the frame before the
# reset frame, which keeps the locked runs as they are. The bridge keeps the
# lane closed through phase 11 of that frame.
RESET_READ_PHASES = 10


def lane_config(mu=STEP_SHIFT, main_tap=MAIN_TAP):
    return mu | main_tap << 8


def start(run, lag=0x0008_0000, gain_t=GAIN_T, gain_p=GAIN_P, freq=DOPPLER, reference=40,
          inputs=45, drift=0, lane_configs=None, delays=(ECHO_DELAY,) * LANES, last_input=None):
    """Reset release, settings, reference and lane traffic common to the runs."""
    run.release_resets()
    run.echo_lag = lag
    lane_configs = lane_configs or [lane_config()] * LANES
    values = [("LOOP_LAG", None, lag), ("LOOP_DRIFT0", None, drift), ("LOOP_FREQ0", None, freq),
              ("LOOP_GAIN_T", None, gain_t), ("LOOP_GAIN_P", None, gain_p)]
    values += [("LANE_CFG", lane, lane_configs[lane]) for lane in range(LANES)]
    values.append(("LOOP_CTRL", None, 1))
    run.comment(300.0, "settings")
    run.settings(300.0, values)
    run.reference(reference)
    for lane in range(LANES):
        run.inputs(lane, inputs, run.frames - 40 if last_input is None else last_input)
        magnitude, angle = ECHOES[lane]
        run.echo(lane, magnitude, angle, delays[lane], freq)


def read_seed(run, frame):
    run.read(run.time(frame, 2, 0.3), "LOOP_SEED")
    run.read(run.time(frame + 4, 2, 0.3), "LOOP_SEED_FRAME")


def pclk_edge_between(low, high):
    """A pclk edge in [low, high], or None."""
    edge = math.ceil((low - PCLK_OFFSET_NS) / PCLK_NS) * PCLK_NS + PCLK_OFFSET_NS
    return edge if edge <= high else None


def exact_time(run, frame, margin=0.5):
    """A request time whose clk_dsp arrival falls inside the frame before the given one,
    clear of its edges, so that a command takes effect at the given frame exactly."""
    low = run.time(frame - 1) + margin * PERIOD_NS - ARRIVAL_NS[0]
    high = run.time(frame) - margin * PERIOD_NS - ARRIVAL_NS[1]
    edge = pclk_edge_between(low, high)
    if edge is None:
        return None
    return edge - 0.25


def early_time(run, first, last):
    """A frame and a request time whose clk_dsp arrival window starts in the first
    half cycle of that frame, so that a setting reaches the clk_dsp side early in it."""
    for frame in range(first, last):
        low = run.time(frame) - ARRIVAL_NS[0] + 0.1
        high = run.time(frame) + 0.5 * PERIOD_NS - ARRIVAL_NS[0]
        edge = pclk_edge_between(low, high)
        if edge is not None:
            return frame, edge - 0.25
    raise ScenarioError(f"{run.name}: no frame from {first} to {last} takes an early setting")


def exact_frame(run, first):
    """The first frame from a given one that a command can take exactly."""
    for frame in range(first, first + SEARCH_FRAMES):
        if exact_time(run, frame) is not None:
            return frame
    raise ScenarioError(f"{run.name}: no frame from {first} to {first + SEARCH_FRAMES - 1} "
                        "takes a command exactly")


def reset_frame_time(run, frame):
    """A request time whose clk_dsp arrival falls inside phases 0 to 9 of the
    frame before a lane's reset frame, where the lane is closed to accesses."""
    low = run.time(frame - 1) - ARRIVAL_NS[0]
    high = run.time(frame - 1, RESET_READ_PHASES) - PERIOD_NS / 2 - ARRIVAL_NS[1]
    edge = pclk_edge_between(low, high)
    if edge is None:
        return None
    return edge - 0.25


def reset_executed_time(run, frame):
    """A request time whose access executes in phases 0 to 9 of the frame before
    a lane's reset frame."""
    last = run.time(frame - 1, RESET_READ_PHASES)
    edge = pclk_edge_between(run.time(frame - 1) - ARRIVAL_NS[1], last)
    while edge is not None and edge <= last:
        at = edge - 0.25
        edge += PCLK_NS
        try:
            cycle = run.execute_cycle(at)
        except ScenarioError:
            continue
        executed, phase = run.frame_of_cycle(cycle)
        if executed == frame - 1 and phase < RESET_READ_PHASES:
            return at
    return None


def reset_access(run, first):
    """The first frame from a given one at which a lane reset can meet a read in
    phases 0 to 9 of the frame before the reset frame, with the read's request
    time. A read whose whole arrival window lies in those phases is taken where
    one exists, because its outcome does not depend on the bridge's latency.
    At the fast grade the window is longer than the phases, so the read is
    placed by the cycle in which it executes."""
    frames = range(first, first + SEARCH_FRAMES)
    for frame in frames:
        at = reset_frame_time(run, frame)
        if at is not None:
            return frame, at
    for frame in frames:
        at = reset_executed_time(run, frame)
        if at is not None:
            return frame, at
    raise ScenarioError(f"{run.name}: no frame from {first} to {frames[-1]} takes a read in "
                        "phases 0 to 9 of the frame before a lane's reset frame")


# Runs

def workload(taps, frames=5400):
    run = Run("workload", frames, taps=taps, description="""
Sustained workload: four lanes with echoes near +1, -1, +j and at 246 degrees,
noise, LMS adapting and the loop running with non-zero gains. Each lane is
stopped and restarted 21 times while the other three run, after stops of 1 to
600 frames. Stops of one and two frames follow valid samples, so that the
restart refills the delay line while the update with the last residual is
still pending.
""")
    start(run)
    read_seed(run, 130)

    others = [2, 3, 4, 5, 6, 7, 8, 9, 12, 15, 20, 25, 30, 40, 50, 1, 2]
    plans = []
    for lane in range(LANES):
        rotated = others[4 * lane:] + others[:4 * lane]
        durations = rotated[:]
        for position, long_stop in zip((2 + lane, 7 + 2 * lane, 12 + lane, 17 - lane),
                                       (1, 10, 100, 600)):
            durations.insert(position, long_stop)
        plans.append(durations)

    frame = 160
    gap = 16
    stops = []
    for index in range(21):
        for lane in range(LANES):
            length = plans[lane][index]
            if length < 10:
                frame = exact_frame(run, frame)
            stops.append((lane, frame, length))
            frame += length + gap
    if frame + 60 > frames:
        raise ScenarioError(f"workload needs {frame + 60} frames")

    for lane, first, length in stops:
        restart = first + length
        run.mark(run.time(first - 14) - 1.0, f"lane{lane}_stop_{length}")
        run.command(run.time(first - 14), lane, COMMAND_STOP, first)
        if length < 10:
            run.write(run.time(first - 14) + 0.2, "LANE_STAMP", run.count(restart), lane)
            run.write(exact_time(run, first), "LANE_CMD", COMMAND_RESTART, lane, critical=True)
        else:
            run.command(run.time(first, 1), lane, COMMAND_RESTART, restart)
        if length == 600:
            run.read(run.time(first + 300), "LANE_STATE", lane, mask=0x3)
            run.read(run.time(first + 310), "LANE_CMD", lane)

    end = frames - 34
    for lane in range(LANES):
        run.read(run.time(end + 4 * lane), "LANE_DISCARD", lane)
    run.read(run.time(end + 17), "LATE_STATUS")
    run.read(run.time(end + 20), "LOOP_STATUS", mask=0x1F)
    return run, {"delay_frame": 100}


# Shortest rst_dsp_n pulse in test mode (specification, section Clocks, resets
# and modes), and the frames of the pulses that follow the earlier checks
TEST_RESET_NS = 4.2
TEST_RESET_FIRST = 1100
TEST_RESET_SPAN = 150
RESET_DSP_FRAMES = TEST_RESET_FIRST + 2 * TEST_RESET_SPAN + 40

# Settings written as the clk_dsp side leaves rst_dsp_n (release 1.8), after
# the earlier checks of reset_dsp. LOOP_LAG lands in the register file at a
# pclk edge 1 ns to one clk_dsp period less 1 ns after the first clk_dsp edge
# at which the clk_dsp side's reset has ended, with ENABLE set and the
# reference locked.
RACE_FRAMES = 200
RACE_LAG = 0x0014_0000

RACE_DESCRIPTION = """
Settings written as rst_dsp_n ends (release 1.8). After the checks above, the
loop runs at a lag of 8 slots, and rst_dsp_n is asserted again. A write of
LOOP_LAG with 20 slots lands in the register file at a pclk edge within one
clk_dsp period after the first clk_dsp edge at which the clk_dsp side is out
of reset. The clk_dsp side takes the settings by a request once its link is
up, so the loop seeds in frame 1 of the new grid at the new lag, and
LOOP_SEED and LOOP_SEED_FRAME are read.
"""


# Crossing reads waiting for the link as rst_dsp_n ends (release 1.9), after
# the settings race. Each rst_dsp_n is held for about 0.5 us and released
# 14.3 ns before the clk_dsp edge that begins frame 0, with the loop running
# at a lag of 20 slots and a sample in every lane in every frame. One read
# starts in each pulse, and its setup phase ends at the given time from the
# release, within ACCESS_TOLERANCE_NS: 4.4 ns after it for the LOOP_STATUS read
# that release 1.8 completed in the 17th cycle of its access phase, and 1, 2,
# 3 and 3.5 pclk cycles before it for the others. The pclk edges move against
# the frame grid from frame to frame, and a search over SEARCH_FRAMES frames
# finds one within the tolerance at both grades.
ACCESS_PULSE_NS = 500.0
ACCESS_RELEASE_NS = 14.3
ACCESS_TOLERANCE_NS = 0.5
ACCESS_SPAN = 40
ACCESS_LEAD = 20

# Setup end from the release in ns, register, lane and mask. The read executes
# between the link coming up in frame 0 or 1 and the 16-cycle bound, so only
# the bits that hold over that window are compared:
# * LOOP_STATUS running and window_ok change in phases 9 and 10 of frame 1,
#   before the seed, and ref_lost is read in the ref_lost run alone (mask 0x1C)
# * FRAME_COUNT is 1, 2 or 3 (mask 0xFFFF_FFFC)
# * LOOP_SEED_FRAME is 0 until the seed in phase 8 of frame 1 and 2 after it
#   (mask 0xFFFF_FFFD)
# The other registers are fixed from the release on. POWER_DATA reads word 0,
# which the clearing sweep after rst_dsp_n has set to 0 before any window closes.
ACCESS_READS = (
    (4.4, "LOOP_STATUS", None, 0x1C),
    (-20.0, "FRAME_COUNT", None, 0xFFFF_FFFC),
    (-40.0, "LOOP_SEED_FRAME", None, 0xFFFF_FFFD),
    (-60.0, "LATE_STATUS", None, MASK32),
    (-70.0, "LANE_STATE", 0, MASK32),
    (-20.0, "LANE_DISCARD", 1, MASK32),
    (-40.0, "LANE_CMD", 2, MASK32),
    (-60.0, "ID", None, MASK32),
    (-70.0, "LOOP_STATUS", None, 0x1C),
    (-70.0, "POWER_DATA", None, MASK32),
)
ACCESS_FRAMES = ACCESS_LEAD + len(ACCESS_READS) * (ACCESS_SPAN + SEARCH_FRAMES) + 40

ACCESS_DESCRIPTION = """
Crossing reads that wait for the link as rst_dsp_n ends (release 1.9). With
the loop running at a lag of 20 slots and a sample in every lane in every
frame, rst_dsp_n is asserted for about 0.5 us ten times and released 14.3 ns
before the clk_dsp edge that begins frame 0. In each pulse one read starts
while the reset is asserted: LOOP_STATUS with its setup phase from 15.6 ns
before the release to 4.4 ns after it, then reads whose setup phase ends 1,
2, 3 and 3.5 pclk cycles before the release. Each sees the link within nine
cycles, so it is answered, and it must complete within 16 pclk cycles of the
start of its access phase. The loop seeds in frame 1 of each new grid
(count 2), which LOOP_SEED and LOOP_SEED_FRAME show, and runs on after the
last pulse.
"""


def reset_dsp(taps, frames=RESET_DSP_FRAMES + RACE_FRAMES + ACCESS_FRAMES):
    run = Run("reset_dsp", frames, taps=taps, description="""
rst_dsp_n alone in mid-traffic. A read that needs the clk_dsp side is waiting
when the reset is asserted and must end with PSLVERR, and so must one issued
while the reset is held. A read of ID starts in the first pclk cycle after
the release. The frame grid restarts, the loop seeds again at frame count 2
and every lane is bit-exact again. Later rst_dsp_n is pulsed again with
test_mode 1 from a frame before the assertion to a frame after the release.
The reset then reaches every flop straight from the port, so the lanes lose
their coefficients as before, and the frame grid starts two cycles earlier,
in the cycle in which rst_dsp_n rises. Two more test-mode pulses follow, each
4.2 ns long, the shortest allowed: one that falls and rises between two
clk_dsp edges, while every lane gives valid outputs, and one across an edge.
Each starts the frame grid in the cycle in which rst_dsp_n rises, and each
lane's first out_valid after it must come in phase 4 of the frame that the
model gives.
""" + RACE_DESCRIPTION)
    start(run, last_input=RESET_DSP_FRAMES - 40)
    read_seed(run, 130)

    # Assert the reset 24 to 32 ns after the pclk edge that starts the read, so that the
    # read has left the setup phase but cannot have been answered
    for reset_frame in range(480, 520):
        assert_time = run.time(reset_frame, 6, 0.3)
        edge = pclk_edge_between(assert_time - 32.0, assert_time - 24.0)
        if edge is not None:
            break
    else:
        raise ScenarioError("reset_dsp: no frame from 480 to 519 takes the waiting read")
    run.event(edge - 0.5 - 0.001, "maxwait 16")
    run.comment(edge - 0.5, "this read is waiting for the clk_dsp side when rst_dsp_n falls")
    run.read_error(edge - 0.5, address("LOOP_SEED_FRAME"), critical=True)
    new_grid = run.reset_dsp(reset_frame, 2000.0)
    run.comment(assert_time + 600.0, "this read is issued while rst_dsp_n is held")
    run.read_error(assert_time + 600.0, address("FRAME_COUNT"))
    release = run.grids[-1].release_ns
    run.comment(release + 0.3, "access in the first pclk cycle after the release")
    run.read(release + 0.3, "ID", critical=True)
    run.event(release + 500.0, "maxwait 64")
    read_seed(run, new_grid + 60)
    run.read(run.time(new_grid + 80), "LANE_STATE", 0, mask=0xF)
    run.read(run.time(new_grid + 82), "FRAME_COUNT", mask=0xFFFF_FF00)

    # The same reset in test mode
    test_grid = run.reset_dsp(new_grid + 250, 1500.0, test_mode=True)
    read_seed(run, test_grid + 60)
    run.read(run.time(TEST_RESET_FIRST - 30), "LOOP_STATUS", mask=0x1F)

    # Shortest test-mode pulses, after the checks above. The lanes get samples
    # again from the first frame after them, so that lane 0 holds valid
    # samples in its pipeline when the first pulse falls.
    for lane in range(LANES):
        run.inputs(lane, TEST_RESET_FIRST - 39, TEST_RESET_FIRST - 1, present=False)
    grid = test_grid
    for fall_ns in (1.5, -2.0):
        pulse = grid + TEST_RESET_SPAN - 20 if grid != test_grid else TEST_RESET_FIRST + 30
        grid = run.test_reset_pulse(pulse, fall_ns, TEST_RESET_NS)
        for lane in range(LANES):
            run.first_valid(lane, grid)
        read_seed(run, grid + 60)
    run.read(run.time(RESET_DSP_FRAMES - 30), "LOOP_STATUS", mask=0x1F)
    settings_race_case(run, RESET_DSP_FRAMES)
    access_at_release_case(run, RESET_DSP_FRAMES + RACE_FRAMES)
    return run, {"delay_frame": 100}


def race_edge(run, release):
    """A pclk edge from 1 ns after the first clk_dsp edge that follows the end of the
    clk_dsp side's reset to 1 ns before the next, or None. The reset ends at the
    second edge after the release."""
    first = (run.first_edge_after(release) + SYNC_STAGES + 0.5) * PERIOD_NS
    return pclk_edge_between(first + 1.0, first + PERIOD_NS - 1.0)


def race_frame(run, first):
    """The first frame from a given one after whose rst_dsp_n of 1.5 us a write can
    land by race_edge, with the time of that pclk edge."""
    for frame in range(first, first + SEARCH_FRAMES):
        edge = race_edge(run, run.release_time(run.time(frame, 6, 0.3), 1500.0))
        if edge is not None:
            return frame, edge
    raise ScenarioError(f"{run.name}: no rst_dsp_n from frame {first} on lets a write land after "
                        "the first clk_dsp edge out of reset")


def settings_race_case(run, first):
    frame, edge = race_frame(run, first + 5)
    run.mark(run.time(frame, 6, 0.3) - 1.0, "settings_race")
    grid = run.reset_dsp(frame, 1500.0)
    run.comment(edge - PCLK_NS - 0.25, f"LOOP_LAG lands at {edge:.1f} ns, "
                                       f"{edge - (run.grids[-1].cycle + 1.5) * PERIOD_NS:.2f} ns after the "
                                       "first clk_dsp edge out of reset")
    run.write(edge - PCLK_NS - 0.25, "LOOP_LAG", RACE_LAG, critical=True, group="race_lag")
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    for lane in range(LANES):
        magnitude, angle = ECHOES[lane]
        run.echo_from(grid, lane, magnitude, angle, ECHO_DELAY, DOPPLER, lag=RACE_LAG)
        run.inputs(lane, grid + 5, first + RACE_FRAMES - 40)
    read_seed(run, grid + 30)
    seed_reads = run.reads[-2:]
    run.read(run.time(grid + 100), "LOOP_STATUS", mask=0x1F)
    run.settings_race = (grid, edge, (run.grids[-1].cycle + 1.5) * PERIOD_NS, seed_reads)
    run.case_checks.append(check_settings_race)


def check_settings_race(run):
    """The loop seeds in frame 1 of the new grid from the written lag, and every lane
    gives output again."""
    grid, edge, out_of_reset, (position, count) = run.settings_race
    slot = run.ref.crossed(run.cycle(grid + 1, 8))[1]
    seed = (((slot & 0xFFFF) << 16) - RACE_LAG) & MASK32
    if count.expect != 2 or position.expect != seed:
        raise ScenarioError(f"{run.name}: the loop seeds at count {count.expect} at "
                            f"0x{position.expect:08x}, expected count 2 (frame {grid + 2}) at 0x{seed:08x}")
    for lane in range(LANES):
        if not any(run.expected[frame][lane] for frame in range(grid, run.frames)):
            raise ScenarioError(f"{run.name}: lane {lane} gives no output after the settings race")
    old = (((run.ref.crossed(run.cycle(grid, 8))[1] & 0xFFFF) << 16) - 0x0008_0000) & MASK32
    return (f"LOOP_LAG lands {edge - out_of_reset:.2f} ns after the first "
            f"clk_dsp edge out of reset; seed 0x{seed:08x} in frame {grid + 2} (count 2), "
            f"0x{old:08x} in frame {grid + 1} with the old lag")


def access_pulse(run, first, offset):
    """The first frame from a given one after whose rst_dsp_n of about 0.5 us,
    released ACCESS_RELEASE_NS before the clk_dsp edge that begins frame 0, a pclk
    edge lies within ACCESS_TOLERANCE_NS of offset ns from the release; returns the
    frame, the release and that edge."""
    for frame in range(first, first + SEARCH_FRAMES):
        aligned = run.release_time(run.time(frame, 6, 0.3), ACCESS_PULSE_NS)
        release = (run.first_edge_after(aligned) + 1.5) * PERIOD_NS - ACCESS_RELEASE_NS
        edge = pclk_edge_between(release + offset - ACCESS_TOLERANCE_NS, release + offset + ACCESS_TOLERANCE_NS)
        if edge is not None:
            return frame, release, edge
    raise ScenarioError(f"{run.name}: no rst_dsp_n from frame {first} on puts a pclk edge "
                        f"{offset} ns from its release")


def access_at_release_case(run, first):
    mark = run.time(first) - 1.0
    run.mark(mark, "access_at_release")
    for line in ACCESS_DESCRIPTION.strip().splitlines():
        run.comment(mark, line)
    run.event(mark, "maxwait 16")
    for lane in range(LANES):
        run.inputs(lane, first, run.frames - 40)
    frame = first + ACCESS_LEAD
    pulses = []
    for offset, name, lane, mask in ACCESS_READS:
        frame, release, edge = access_pulse(run, frame, offset)
        grid = run.reset_dsp(frame, release - run.time(frame, 6, 0.3))
        if abs(run.grids[-1].release_ns - release) > EDGE_TOLERANCE_NS:
            raise ScenarioError(f"{run.name}: rst_dsp_n released at {run.grids[-1].release_ns:.3f} ns, "
                                f"not at {release:.3f} ns")

        # Start the setup phase a pclk cycle before the edge that ends it
        at = edge - PCLK_NS - 0.25
        frame_edge = run.time(grid) - run.grids[-1].release_ns
        run.comment(at, f"{name} read with its setup phase ending {edge - release:+.2f} ns from the "
                        f"release, which lies {frame_edge:.2f} ns before frame 0")
        run.read_at_release(at, name, lane, mask)
        read_seed(run, grid + 20)
        pulses.append((grid, name, edge - release))
        frame = grid + ACCESS_SPAN
    if frame > run.frames - 40:
        raise ScenarioError(f"{run.name}: the reads at the release end in frame {frame}, "
                            f"after frame {run.frames - 40}")
    run.read(run.time(frame), "LOOP_STATUS", mask=0x1F)
    run.access_pulses = pulses
    run.case_checks.append(check_access_at_release)


def check_access_at_release(run):
    """The loop seeds in frame 1 of each new grid and runs after the last pulse."""
    seeds = [read.expect for read in run.reads if read.addr == address("LOOP_SEED_FRAME")
             and read.mask == MASK32 and read.first > run.access_pulses[0][0]]
    if seeds != [2] * len(run.access_pulses):
        raise ScenarioError(f"{run.name}: LOOP_SEED_FRAME reads {seeds} after the reads at the release")
    if run.reads[-1].addr != address("LOOP_STATUS") or run.reads[-1].expect != 0x13:
        raise ScenarioError(f"{run.name}: the loop does not run after the last read at the release")
    offsets = ", ".join(f"{name} {offset:+.2f}" for _, name, offset in run.access_pulses)
    return f"reads at the release, setup phase ending (ns from the release): {offsets}; seeds at count 2"


RESET_REF_FRAMES = 1400


def reset_ref(taps, frames=None):
    long_fill = "long_fill" in CASES
    if frames is None:
        frames = RESET_REF_FRAMES + (LONG_FILL_FRAMES if long_fill else 0) + SHORT_REF_FRAMES
    run = Run("reset_ref", frames, taps=taps, description="""
rst_ref_n alone in mid-traffic, three times. The release falls at 0.4, 1.4
and 2.4 clk_dsp periods after a clk_ref edge, so that it sweeps one clk_ref
period. The reference keeps running during the reset, is held invalid from
two clk_ref cycles before the release until four or more cycles after the
synchronizer has released the input, and then restarts with carrier 2, 1 and
then 3, so that the first slot is not fully written. The loop seeds again each time, and every lane
keeps its coefficients and is bit-exact.
""" + (LONG_FILL_DESCRIPTION if long_fill else "") + SHORT_REF_DESCRIPTION)
    start(run, last_input=RESET_REF_FRAMES - 40)
    read_seed(run, 130)
    for count, (frame, offset, carrier) in enumerate(((300, 0.4, 2), (640, 1.4, 1), (980, 2.4, 3))):
        assert_time = run.time(frame, 2, 0.37)
        run.comment(assert_time, f"rst_ref_n alone ({count + 1} of 3), first sample on carrier {carrier}")
        seed_frame = ref_pulse(run, assert_time, offset, carrier)
        read_seed(run, seed_frame + 40)
        run.read(run.time(seed_frame + 48), "LOOP_STATUS", mask=0x17)
    first = RESET_REF_FRAMES
    if long_fill:
        long_fill_case(run, first)
        first += LONG_FILL_FRAMES
    short_ref_case(run, first)
    return run, {"delay_frame": 100}


# A short rst_ref_n (release 1.8), after the earlier checks of reset_ref: the
# loop runs at a lag of 20 slots, and rst_ref_n is low for 4.5 ns from the
# middle of phase 7 of frame F while the reference goes on without a pause.
# The crossed lock falls in phase 9. At the base grade a clk_ref edge lies in
# the middle of phase 8, so the pulse ends 4.2 ns before it and the crossed
# lock is back in phase 7 of F + 1. At the fast grade the next clk_ref edge
# after the pulse is in phase 10, so the lock is back in phase 9 of F + 1,
# and no pulse of 4.2 ns or more can keep it high in every phase 8.
SHORT_REF_FRAMES = 340
SHORT_REF_LAG = 0x0014_0000
SHORT_REF_NS = 4.5
SHORT_REF_PHASE = 7
SHORT_REF_FRACTION = 0.5
SHORT_REF_AFTER = 150

SHORT_REF_DESCRIPTION = """
Short rst_ref_n (release 1.8), after rst_dsp_n. The loop runs at a lag of 20
slots with every lane giving output, and rst_ref_n is low for 4.5 ns from the
middle of phase 7 of a frame F, with the reference going on. The crossed lock
falls in phase 9 of F and, at the base grade, is back in phase 7 of F + 1, so
that it reads 1 in every phase 8. The loop stops in phase 8 of F + 1 and
seeds again in phase 8 of F + 2 from the new slot count, which LOOP_SEED and
LOOP_SEED_FRAME show, and every lane gives output again once the window has
filled.
"""


def short_ref_case(run, first):
    run.comment(run.time(first - 25), "short rst_ref_n case settings")
    run.write(run.time(first - 25), "LOOP_LAG", SHORT_REF_LAG, group="short_ref_lag")
    run.mark(run.time(first + 5, 6, 0.3) - 1.0, "short_ref")
    grid = run.reset_dsp(first + 5, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    for lane in range(LANES):
        magnitude, angle = ECHOES[lane]
        run.echo_from(grid, lane, magnitude, angle, ECHO_DELAY, DOPPLER, lag=SHORT_REF_LAG)
        run.inputs(lane, grid + 5, run.frames - 40)
    read_seed(run, grid + 30)

    # Pulse rst_ref_n in the middle of phase 7
    frame = grid + SHORT_REF_AFTER
    start = run.time(frame, SHORT_REF_PHASE, SHORT_REF_FRACTION)
    run.comment(start, f"rst_ref_n low for {SHORT_REF_NS} ns from phase {SHORT_REF_PHASE} of frame {frame}")
    run.reset_ref(start, start + SHORT_REF_NS)
    run.expect_fall(run.cycle(frame, SHORT_REF_PHASE + 2))
    run.read(run.time(frame + 10), "LOOP_STATUS", mask=0x1F)
    read_seed(run, frame + 40)
    run.read(run.time(frame + 100), "LOOP_STATUS", mask=0x1F)
    run.short_ref = frame
    run.case_checks.append(check_short_ref)


def check_short_ref(run):
    """At the base grade the crossed lock is back by phase 8 of F + 1. The loop seeds
    again in frame F + 3 from the new slot count, and every lane gives output again."""
    frame = run.short_ref
    back = next(cycle for cycle in range(run.cycle(frame, SHORT_REF_PHASE + 2), run.cycle(frame + 2))
                if run.ref.crossed(cycle)[0])
    if PERIOD_NS == scenario.BASE_PERIOD_NS and back > run.cycle(frame + 1, 8):
        raise ScenarioError(f"{run.name}: the crossed lock is back in cycle {back}, after phase 8 "
                            f"of frame {frame + 1}")
    model = run.model
    slot = run.ref.crossed(run.cycle(frame + 2, 8))[1]
    seed = (((slot & 0xFFFF) << 16) - SHORT_REF_LAG) & MASK32
    if model.seed_frame != frame + 3 or model.seed_position != seed:
        raise ScenarioError(f"{run.name}: the loop seeds in frame {model.seed_frame} at "
                            f"0x{model.seed_position:08x}, expected frame {frame + 3} at 0x{seed:08x}")
    statuses = [read.expect for read in run.reads if read.addr == address("LOOP_STATUS")
                and read.first > frame]
    if statuses != [0x11, 0x13]:
        raise ScenarioError(f"{run.name}: LOOP_STATUS reads {[hex(value) for value in statuses]} after the "
                            "short rst_ref_n, expected 0x11 and 0x13")
    stopped = []
    lanes = []
    for lane in range(LANES):
        gap = next((later for later in range(frame, run.frames) if not run.expected[later][lane]), None)
        again = next((later for later in range(gap or run.frames, run.frames) if run.expected[later][lane]),
                     None)
        if not run.expected[frame][lane] or gap is None or again is None:
            raise ScenarioError(f"{run.name}: lane {lane} does not stop after the short rst_ref_n and give "
                                "output again")
        stopped.append(gap)
        lanes.append(again)
    relock = run.frame_of_cycle(back)
    return (f"short rst_ref_n in frame {frame}: lock back in phase {relock[1]} of frame {relock[0]}, "
            f"seed 0x{seed:08x} in frame {frame + 3}, no output from frame {min(stopped)}, "
            f"outputs again from frames {min(lanes)} to {max(lanes)}")


def ref_pulse(run, assert_time, offset, carrier):
    """rst_ref_n alone from a time, released offset clk_dsp periods after a clk_ref
    edge about 1.5 us later, with the reference restarting on a carrier; returns
    the frame in which the loop seeds again."""
    release_cycle = math.floor((assert_time + 1500.0) / PERIOD_NS / 3)
    release_time = (3 * release_cycle + 1 + offset) * PERIOD_NS
    run.reset_ref(assert_time, release_time)
    first_edge = math.floor((release_time / PERIOD_NS - 1) / 3) + 1
    resume = first_edge + 6
    resume += (carrier - resume) % 4
    run.quiet(release_cycle - 2, resume)
    seed_frame, _ = run.frame_at((3 * resume + 1) * PERIOD_NS)
    return seed_frame


RESET_APB_FRAMES = 800

# A crossing read cut by presetn (release 1.8), after the earlier checks of
# reset_apb. presetn is held for two pclk cycles.
CUT_FRAMES = 300
CUT_LAG = 0x0014_0000
CUT_AFTER = 150

CUT_DESCRIPTION = """
A read cut by presetn (release 1.8), after rst_dsp_n. The loop runs at a lag
of 20 slots, every lane gives output with an MU of 12, and a read of
FRAME_COUNT starts. presetn is asserted in the middle of the clk_dsp cycle
after the second clk_dsp edge that follows the pclk edge that ends its setup
phase, once the request toggle has crossed and before the clk_dsp side takes
the request, and held for two pclk cycles. No access follows for ten frames,
and the read's answer is lost. The clk_dsp side keeps its settings, so every
lane goes on giving output and LOOP_STATUS reads running, window_ok and
locked.
"""


# A crossing read that waits for the link after presetn while a settings write
# is owed (release 1.9), after the presetn cut. presetn is held for about 1 us.
# The lanes take no samples, because the transfer carries the register file's
# reset values with the write, which end the loop gains and the lanes' MU.
OWED_FRAMES = 60
OWED_AFTER = 10
OWED_RESET_NS = 1003.0

OWED_DESCRIPTION = """
A crossing read that waits for the link after presetn while settings are owed
(release 1.9). With the loop running and no lane samples, presetn is asserted
alone. In the first pclk cycle after the release LOOP_CTRL is written with
ENABLE 1, which completes before the link is up, so the settings are owed to
the clk_dsp side. A read of LOOP_STATUS follows at once and waits for the
link. It must complete within 16 pclk cycles of the start of its access
phase, and the loop runs on.
"""


def reset_apb(taps, frames=RESET_APB_FRAMES + CUT_FRAMES + OWED_FRAMES):
    run = Run("reset_apb", frames, taps=taps, description="""
presetn alone in mid-traffic. The first access after the release starts in
the first pclk cycle and reads a setting, which is back at its reset value.
It must complete in the cycle after the release has passed the reset
synchronizer, no earlier and no later. The clk_dsp side keeps its copy of
the settings, so traffic is not disturbed, and no setting is written after
the reset because a write would transfer the whole reset set. Before the
reset, lanes 1 and 0 get a new MU while they adapt. Each write reaches the
clk_dsp side early in a frame, and the coefficient update of that frame must
still use the old MU, which the lane took at the frame start.
""" + CUT_DESCRIPTION)
    start(run, lag=0x0009_0000, last_input=RESET_APB_FRAMES - 40)
    read_seed(run, 130)
    for lane, first, mu in ((1, 200, 11), (0, 240, 13)):
        frame, at = early_time(run, first, first + 20)
        run.comment(at, f"lane {lane}: MU {mu} reaches the clk_dsp side in frame {frame}, "
                        f"the lane uses it from frame {frame + 1}")
        run.write(at, "LANE_CFG", lane_config(mu=mu), lane, critical=True, exact=True)
    assert_time = run.time(400, 5, 0.2)
    release_time = assert_time + 1003.0
    run.comment(assert_time, "presetn alone")
    run.reset_apb(assert_time, release_time)
    run.comment(release_time + 0.2, "access in the first pclk cycle after the release")
    run.settings_cycles_after(release_time, release_time + 0.2)
    run.read(release_time + 0.2, "LOOP_LAG", critical=True)
    for index, (name, lane) in enumerate((("LANE_CFG", 0), ("LOOP_CTRL", None), ("LOOP_GAIN_T", None),
                                          ("LOOP_GAIN_P", None), ("LOOP_FREQ0", None),
                                          ("SNAP_ADDR", 2), ("POWER_ADDR", None))):
        run.read(release_time + 400.0 + 100.0 * index, name, lane)
    run.read(run.time(470), "LOOP_SEED")
    run.read(run.time(474), "LOOP_STATUS", mask=0x1F)
    run.read(run.time(RESET_APB_FRAMES - 30), "LOOP_STATUS", mask=0x1F)
    cut_read_case(run, RESET_APB_FRAMES)
    owed_settings_case(run, RESET_APB_FRAMES + CUT_FRAMES)
    return run, {"delay_frame": 100}


def cut_read_case(run, first):
    # Write every setting again, since presetn above left the register file at
    # its reset values
    values = [("LOOP_LAG", None, CUT_LAG), ("LOOP_DRIFT0", None, 0), ("LOOP_FREQ0", None, DOPPLER),
              ("LOOP_GAIN_T", None, GAIN_T), ("LOOP_GAIN_P", None, GAIN_P)]
    values += [("LANE_CFG", lane, lane_config()) for lane in range(LANES)]
    values.append(("LOOP_CTRL", None, 1))
    run.comment(run.time(first - 25), "presetn cut case settings")
    run.settings(run.time(first - 25), values, group="cut_settings")
    run.mark(run.time(first + 5, 6, 0.3) - 1.0, "presetn_cut")
    grid = run.reset_dsp(first + 5, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    for lane in range(LANES):
        magnitude, angle = ECHOES[lane]
        run.echo_from(grid, lane, magnitude, angle, ECHO_DELAY, DOPPLER, lag=CUT_LAG)
        run.inputs(lane, grid + 5, first + CUT_FRAMES - 40)
    read_seed(run, grid + 30)

    # Cut a FRAME_COUNT read with presetn before the clk_dsp side takes it, in
    # the first frame whose request toggles clear of the clk_dsp edges
    for frame in range(grid + CUT_AFTER, grid + CUT_AFTER + SEARCH_FRAMES):
        try:
            run.execute_cycle(run.time(frame))
            break
        except ScenarioError:
            continue
    else:
        raise ScenarioError(f"{run.name}: no frame from {grid + CUT_AFTER} on takes the cut read")
    run.comment(run.time(frame), "FRAME_COUNT read cut by presetn before the clk_dsp side takes it")
    after = run.read_cut(run.time(frame), "FRAME_COUNT", 2 * PCLK_NS)
    run.read(run.time(frame + 10), "LOOP_STATUS", mask=0x1F)
    run.read(run.time(frame + 14), "LOOP_SEED_FRAME")
    run.read(run.time(frame + 60), "LOOP_STATUS", mask=0x1F)
    run.read(run.time(frame + 64), "LOOP_LAG")
    run.cut_read = (frame, grid, after)
    run.case_checks.append(check_cut_read)


def check_cut_read(run):
    """Every lane gives output in every frame around the cut read, and the loop runs
    on with its seed from before."""
    frame, grid, after = run.cut_read
    for lane in range(LANES):
        missing = [later for later in range(frame - 10, frame + 60) if not run.expected[later][lane]]
        if missing:
            raise ScenarioError(f"{run.name}: lane {lane} gives no output in frames {missing[:4]} around the "
                                "cut read")
    statuses = [read.expect for read in run.reads if read.addr == address("LOOP_STATUS") and read.first > frame
                and read.time_ns <= run.time(frame + 60)]
    if statuses != [0x13, 0x13] or run.model.seed_frame != grid + 2:
        raise ScenarioError(f"{run.name}: LOOP_STATUS reads {[hex(value) for value in statuses]} after the cut "
                            f"read, seed in frame {run.model.seed_frame}")
    return (f"FRAME_COUNT read in frame {frame} cut by presetn {after:.2f} ns after its request toggles, "
            f"every lane gives output through frame {frame + 60}")


def owed_settings_case(run, first):
    mark = run.time(first) - 1.0
    run.mark(mark, "owed_settings")
    for line in OWED_DESCRIPTION.strip().splitlines():
        run.comment(mark, line)
    run.event(mark, "maxwait 16")
    assert_time = run.time(first + OWED_AFTER, 5, 0.2)
    release_time = assert_time + OWED_RESET_NS
    run.comment(assert_time, "presetn alone")
    run.reset_apb(assert_time, release_time)
    run.comment(release_time + 0.2, "LOOP_CTRL written before the link is up, then a read that waits for it")
    run.settings_cycles_after(release_time, release_time + 0.2)
    run.write(release_time + 0.2, "LOOP_CTRL", 1, group="owed_settings", link_wait=True)
    run.read(release_time + 0.3, "LOOP_STATUS", mask=0x1F, link_wait=True)
    run.read(run.time(first + OWED_AFTER + 20), "LOOP_STATUS", mask=0x1F)
    run.owed_settings = first + OWED_AFTER
    run.case_checks.append(check_owed_settings)


def check_owed_settings(run):
    """The loop runs through the case, and no lane takes a sample."""
    frame = run.owed_settings
    statuses = [read.expect for read in run.reads if read.addr == address("LOOP_STATUS") and read.first >= frame]
    if statuses != [0x13, 0x13]:
        raise ScenarioError(f"{run.name}: LOOP_STATUS reads {[hex(value) for value in statuses]} with "
                            "settings owed after presetn")
    if any(run.present[later][lane] for later in range(frame - 20, run.frames) for lane in range(LANES)):
        raise ScenarioError(f"{run.name}: a lane takes samples while the owed settings change its MU")
    return f"presetn in frame {frame} with LOOP_CTRL owed, LOOP_STATUS reads 0x13 before and after"


# Lane accesses around a lane reset at frame F, after the earlier checks of
# reset_lane: lane, register, frames before F and phase of the cycle in which
# the access executes. The last two are the reads on either side of the
# phase 7/8 boundary of frame F - 2.
LANE_CASES_FIRST = 1000
LANE_CASES = ((0, "SNAP_DATA", 1, 10), (1, "SNAP_DATA", 1, 11), (2, "SNAP_CTRL", 1, 10),
              (3, "SNAP_CTRL", 1, 11), (0, "LANE_STATE", 1, 10), (1, "LANE_STATE", 1, 11),
              (2, "SNAP_DATA", 2, 7), (3, "SNAP_DATA", 2, 8))
LANE_CASE_FRAMES = 40
LANE_CASES_READ_WORD = 5


def access_in_phase(run, frame, phase):
    """A request time whose access executes in a phase of a frame, or None."""
    last = run.time(frame + 1)
    edge = pclk_edge_between(run.time(frame - 1), last)
    while edge is not None and edge <= last:
        at = edge - 0.25
        edge += PCLK_NS
        try:
            cycle = run.execute_cycle(at)
        except ScenarioError:
            continue
        if run.frame_of_cycle(cycle) == (frame, phase):
            return at
    return None


def reset_meets_access(run, first, before, phase):
    """The first lane reset frame F from a given one for which an access can execute
    in a phase of frame F - before, with the access's request time."""
    for frame in range(first, first + SEARCH_FRAMES):
        at = access_in_phase(run, frame - before, phase)
        if at is not None:
            return frame, at
    raise ScenarioError(f"{run.name}: no frame from {first} to {first + SEARCH_FRAMES - 1} takes an "
                        f"access in phase {phase} of the frame {before} before a lane reset")


def lane_reset_cases(run):
    """Each access of LANE_CASES against its own lane reset, after an rst_dsp_n
    that starts the model afresh and snapshots that give the reads a word."""
    for lane in range(LANES):
        run.inputs(lane, LANE_CASES_FIRST - 39, LANE_CASES_FIRST + 40, present=False)
    grid = run.reset_dsp(LANE_CASES_FIRST + 5, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    for lane in range(LANES):
        run.inputs(lane, grid + 146, grid + 165, present=False)
    for lane in range(LANES):
        run.write(run.time(grid + 150 + 4 * lane, 6), "SNAP_CTRL", 1, lane, group=f"arm{lane}",
                  critical=True)
    for lane in {lane for lane, name, before, phase in LANE_CASES if name == "SNAP_DATA" and phase < 8}:
        run.write(run.time(grid + 190 + 4 * lane), "SNAP_ADDR", LANE_CASES_READ_WORD, lane,
                  group=f"snap_addr{lane}")
    first = grid + 220
    for lane, name, before, phase in LANE_CASES:
        frame, at = reset_meets_access(run, first, before, phase)
        run.command(run.time(frame - 20), lane, COMMAND_RESET, frame)
        where = f"phase {phase} of frame {frame - before}, lane {lane} reset at frame {frame}"
        if name == "LANE_STATE":
            run.comment(at, f"LANE_STATE reads 3 in {where}")
            run.read(at, "LANE_STATE", lane, mask=0x3, critical=True, exact=True)
        elif name == "SNAP_CTRL":
            run.comment(at, f"arm with PSLVERR that starts no capture, in {where}")
            run.write_error(at, address("SNAP_CTRL", lane), 1, lane=lane, critical=True)
            run.read(run.time(frame + 10), "LANE_STATE", lane, mask=0xF)
        elif before == 1 or phase >= 8:
            run.comment(at, f"SNAP_DATA read with PSLVERR, executed in {where}")
            run.read_error(at, address("SNAP_DATA", lane), lane=lane, critical=True)
        else:
            run.comment(at, f"SNAP_DATA read answered, executed in {where}")
            run.read(at, "SNAP_DATA", lane, critical=True)
        first = frame + LANE_CASE_FRAMES
    return first


def reset_lane(taps, frames=None, saturate=True, observer=None):
    if frames is None:
        frames = LANE_CASES_FIRST + 340 + LANE_CASE_FRAMES * len(LANE_CASES) if saturate else 1000
    run = Run("reset_lane", frames, taps=taps, observer=observer, description="""
The reset command of each lane in mid-traffic, with a sample presented in the
first frame after the reset frame. A SNAP_DATA read that reaches the lane in
its reset frame ends with PSLVERR. The coefficients are cleared, the delay
line refills and the lane is bit-exact again. Lane 2 is also reset while it
is stopped, and stays stopped until its restart. Last, every carrier's
reference turns into a tone near full scale, so that the resampler and the
rotator saturate in both signs, and then every lane receives large impulses,
so that the residual saturates in both signs on I and Q. After an rst_dsp_n
that starts the lanes afresh and a snapshot of each lane, eight more lane
resets each meet one access: SNAP_DATA reads, SNAP_CTRL arms and LANE_STATE
reads that execute in phases 10 and 11 of the frame before the reset frame,
which end with PSLVERR and data 0 or read 3, and SNAP_DATA reads that execute
in phases 7 and 8 two frames before it, of which the first is answered and
the second ends with PSLVERR at the end of phase 0 of the next frame.
""")
    start(run)
    read_seed(run, 130)
    for lane, first in enumerate((300, 360, 420, 480)):
        frame, at = reset_access(run, first)
        run.command(run.time(frame - 20), lane, COMMAND_RESET, frame)
        run.comment(at, f"lane {lane} is in its reset frame when this read arrives")
        run.read_error(at, address("SNAP_DATA", lane), lane=lane, critical=True)
        run.read(run.time(frame + 30), "LANE_DISCARD", lane)
    run.command(run.time(580), 2, COMMAND_STOP, 600)
    run.command(run.time(610), 2, COMMAND_RESET, 640)
    run.read(run.time(660), "LANE_STATE", 2, mask=0x3)
    run.command(run.time(670), 2, COMMAND_RESTART, 700)
    run.read(run.time(720), "LANE_DISCARD", 2)
    run.read(run.time(730), "LANE_CMD", 2)

    # Saturation in the resampler, the rotator and the subtractor
    if not saturate:
        return run, {"delay_frame": 100}
    for carrier in range(LANES):
        run.tone(carrier, run.cycle(710) // 12, 300)
    for frame in range(870, 950, 4):
        for lane in range(LANES):
            run.impulse(lane, frame + lane)

    # Accesses in the whole frame before a lane reset
    last = lane_reset_cases(run)
    if last + 20 > frames:
        raise ScenarioError(f"reset_lane needs {last + 20} frames")
    return run, {"delay_frame": 100}


def ref_gap(taps, frames=1300):
    run = Run("ref_gap", frames, taps=taps, description="""
The reference starts about 4,800 clk_dsp cycles after the reset. Carrier 1
then pauses for 37 samples, so its window holds zeros that the replica uses,
and its echo is silent for the same samples. One reference sample later
carries the wrong carrier index, which sets ref_order_error and leaves a zero
in that turn's window word. Lanes 2 and 3 have MAIN_TAP 31 and 0, which the
lanes clamp to TAPS - 1 and 1, so that lane 2's late correlator sample is the
oldest in its delay line.
""")
    configs = [lane_config(), lane_config(), lane_config(main_tap=31), lane_config(main_tap=0)]
    start(run, reference=400, inputs=405, lane_configs=configs)
    read_seed(run, 480)
    run.read(run.time(490), "LOOP_STATUS", mask=0x1F)
    gap_cycle = run.cycle(800) // 3
    run.carrier_gap(1, gap_cycle // 4, 37)
    wrong = run.cycle(1000) // 3
    wrong -= wrong % 4
    run.wrong_carrier(wrong + 2)
    run.read(run.time(1020), "LOOP_STATUS", mask=0x1F)
    run.write(run.time(1030), "LOOP_STATUS", 0x8, group="clear")
    run.read(run.time(1050), "LOOP_STATUS", mask=0x1F)
    return run, {"delay_frame": 480}


WINDOW_FRAMES = 1050


def window(taps, frames=None):
    long_lag = "long_lag" in CASES
    long_bounds = "long_bounds" in CASES
    if frames is None:
        frames = WINDOW_FRAMES + LONG_LAG_FRAMES * long_lag + LONG_BOUNDS_FRAMES * long_bounds
    words = pcc_model.WINDOW_WORDS
    description = f"""
Window errors. The lag first leaves the read one slot behind the slot being
written (3 slots, below the 4 needed), then {words + 88} slots, beyond the {words}
written. The lanes give no output in both cases, and LOOP_STATUS shows the
loop running with window_ok 0. A lag of exactly 4 slots then passes the
check and the outputs return bit-exact. The gains, drift and frequency are 0
and no sample is presented around these reseeds, so that the outputs do not
depend on the frame in which LOOP_CTRL arrives. None of these checks has
passed since its seed, so window_error stays 0. Last, a drift of 1/16 slot a
frame, seeded after a rst_ref_n pulse, carries the read position towards the
write position until the window is lost while the loop runs, which sets the
sticky window_error. A W1C write then clears it, and it stays 0 while the
check keeps failing.
"""
    if long_lag:
        description += LONG_LAG_DESCRIPTION
    if long_bounds:
        description += LONG_BOUNDS_DESCRIPTION
    run = Run("window", frames, taps=taps, description=description)
    start(run, lag=0x0003_0000, gain_t=0, gain_p=0, freq=0, last_input=WINDOW_FRAMES - 40)
    read_seed(run, 130)
    run.read(run.time(150), "LOOP_STATUS", mask=0x17)

    # Too large
    run.write(run.time(200), "LOOP_LAG", (words + 88) << 16, group="lag_large")
    run.write(run.time(210), "LOOP_CTRL", 0, group="disable_large")
    run.read(run.time(225), "LOOP_STATUS", mask=0x15)
    run.write(run.time(240), "LOOP_CTRL", 1, group="enable_large")
    run.read(run.time(280), "LOOP_STATUS", mask=0x17)

    # Recovery at the smallest lag that passes
    for lane in range(LANES):
        run.inputs(lane, 560, 699, present=False)
    run.write(run.time(600), "LOOP_LAG", 0x0004_0000, group="lag_good")
    run.write(run.time(610), "LOOP_CTRL", 0, group="disable_good")
    run.write(run.time(630), "LOOP_CTRL", 1, group="enable_good")
    run.write(run.time(680), "LOOP_STATUS", 0x4, group="clear_good")
    run.read(run.time(700), "LOOP_STATUS", mask=0x1F)

    # Window lost while the loop runs
    run.write(run.time(780), "LOOP_LAG", 0x0008_0000, group="lag_drift")
    run.write(run.time(784), "LOOP_DRIFT0", 0x0000_1000, group="drift")
    assert_time = run.time(800, 2, 0.37)
    release_time = assert_time + 1003.0
    run.comment(assert_time, "rst_ref_n pulse, so that the loop seeds again with the drift")
    run.reset_ref(assert_time, release_time)
    first_edge = math.floor((release_time / PERIOD_NS - 1) / 3) + 1
    resume = first_edge + 6
    resume += (2 - resume) % 4
    run.quiet(first_edge - 3, resume)
    seed_frame, _ = run.frame_at((3 * resume + 1) * PERIOD_NS)
    read_seed(run, seed_frame + 10)
    run.write(run.time(seed_frame + 45), "LOOP_STATUS", 0x4, group="clear_drift")
    run.read(run.time(seed_frame + 52), "LOOP_STATUS", mask=0x1F)
    run.read(run.time(seed_frame + 110), "LOOP_STATUS", mask=0x1F)
    run.write(run.time(seed_frame + 120), "LOOP_STATUS", 0x4, group="clear_lost")
    run.read(run.time(seed_frame + 130), "LOOP_STATUS", mask=0x1F)
    frame = WINDOW_FRAMES
    if long_lag:
        frame = long_lag_case(run, frame)
    if long_bounds:
        frame = long_bounds_case(run, frame)
    if frame > run.frames:
        raise ScenarioError(f"window needs {frame} frames")
    return run, {"delay_frame": 100}


# Lane commands and frame number loads timed to the cycle (apb, after its
# other checks). The bridge executes LANE_CMD and FRAME_COUNT writes only in
# phases 0 to 7, so a stop stamped for frame j + 1 acts there when its write
# executes by phase 7 of frame j - 1, and is late by a frame from phase 8 on.
COMMAND_PHASE_FRAMES = 1390
COMMAND_PHASE_LANES = (0, 2)
COMMAND_WRITE_PHASES = range(6, 12)
COUNT_WRITE_PHASES = (7, 8, 9)

COMMAND_PHASE_DESCRIPTION = """
After rst_dsp_n, stops of lanes 0 and 2 stamped for frame j + 1 whose
LANE_CMD write executes in each phase 6 to 11 of frame j - 1: the stop acts at
j + 1 from phases 6 and 7 and at j + 2 with its LATE_STATUS bit from phases
8 to 11. Then FRAME_COUNT loads of V that execute in phases 7, 8 and 9 while
stops stamped V + 1 are pending on both lanes, which act at V + 1 and are
not late. LATE_STATUS, LANE_STATE, LANE_CMD, LANE_STAMP, LANE_DISCARD and
FRAME_COUNT are read back after each.
"""


def phase_time(run, first, phase):
    """The first request time from a frame on whose access executes in a given
    phase, with the frame in which it executes, for an access that waits for no
    other."""
    last = run.time(first + SEARCH_FRAMES)
    edge = pclk_edge_between(max(run.time(first), run.apb_free_ns), last)
    while edge is not None and edge <= last:
        at = edge - 0.25
        edge += PCLK_NS
        try:
            frame, executed = run.frame_of_cycle(run.execute_cycle(at))
        except ScenarioError:
            continue
        if executed == phase:
            return at, frame
    raise ScenarioError(f"{run.name}: no access from frame {first} to {first + SEARCH_FRAMES - 1} "
                        f"executes in phase {phase}")


def command_phases(run, first):
    new_grid = run.reset_dsp(first, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    run.mark(run.time(new_grid), "command_phases")
    for lane in range(LANES):
        run.inputs(lane, new_grid + 5, run.frames - 40)
    read_seed(run, new_grid + 30)
    frame = new_grid + 40

    # Stops whose LANE_CMD write executes in each phase of the frame before last
    for lane in COMMAND_PHASE_LANES:
        for phase in COMMAND_WRITE_PHASES:
            at, before = phase_time(run, frame + 10, phase)
            target = before + 2
            stamp = run.count(target)
            stop = target if phase < scenario.COMMAND_PHASES else target + 1
            run.comment(run.time(frame), f"lane {lane}: stop stamped {stamp:08x} (frame {target}), "
                                         f"written in phase {phase} of frame {before}, acts at frame {stop}")
            run.write(run.time(frame), "LANE_STAMP", stamp, lane)
            run.write(at, "LANE_CMD", COMMAND_STOP, lane, group=f"stop{lane}_phase{phase}", critical=True,
                      exact=True)
            late_bit = 1 << lane if stop != target else 0
            run.read(run.time(stop + 6), "LATE_STATUS")
            run.read(run.time(stop + 10), "LANE_STATE", lane, mask=0x3)
            run.read(run.time(stop + 14), "LANE_CMD", lane)
            run.read(run.time(stop + 18), "LANE_STAMP", lane)
            if late_bit:
                run.write(run.time(stop + 22), "LATE_STATUS", late_bit, group="command_phases_late")
                run.read(run.time(stop + 26), "LATE_STATUS")
            run.command(run.time(stop + 30), lane, COMMAND_RESTART, stop + 40)
            run.read(run.time(stop + 56), "LANE_DISCARD", lane)
            frame = stop + 60

    # Frame number loads while a stop stamped for the frame after them is pending
    for phase in COUNT_WRITE_PHASES:
        value = (run.count(frame) + 0x1_0000) & ~0xFF | 0x10
        run.comment(run.time(frame), f"lanes {' and '.join(map(str, COMMAND_PHASE_LANES))}: stops stamped "
                                     f"{value + 1:08x}, pending across a FRAME_COUNT load of {value:08x}")
        for offset, lane in enumerate(COMMAND_PHASE_LANES):
            run.write(run.time(frame + 8 * offset), "LANE_STAMP", value + 1, lane)
            run.write(run.time(frame + 8 * offset) + 0.1, "LANE_CMD", COMMAND_STOP, lane)
        for offset, lane in enumerate(COMMAND_PHASE_LANES):
            run.read(run.time(frame + 20 + 4 * offset), "LANE_CMD", lane)
            run.read(run.time(frame + 28 + 4 * offset), "LANE_STAMP", lane)
        at, before = phase_time(run, frame + 40, phase)
        load = run.command_frame(before, phase)
        run.comment(at, f"FRAME_COUNT {value:08x} written in phase {phase} of frame {before}, loads at "
                        f"frame {load}, the stops act at frame {load + 1}")
        run.write(at, "FRAME_COUNT", value, critical=True, exact=True)
        run.read(run.time(load + 8), "LATE_STATUS")
        for offset, lane in enumerate(COMMAND_PHASE_LANES):
            run.read(run.time(load + 12 + 4 * offset), "LANE_CMD", lane)
            run.read(run.time(load + 20 + 4 * offset), "LANE_STATE", lane, mask=0x3)
        run.read(run.time(load + 30), "FRAME_COUNT", mask=0xFFFF_FF00)
        for offset, lane in enumerate(COMMAND_PHASE_LANES):
            run.command(run.time(load + 34 + 4 * offset), lane, COMMAND_RESTART, load + 60)
        for offset, lane in enumerate(COMMAND_PHASE_LANES):
            run.read(run.time(load + 80 + 4 * offset), "LANE_DISCARD", lane)
        frame = load + 90
    run.read(run.time(frame), "LOOP_STATUS", mask=0x1F)
    if frame + 40 > run.frames:
        raise ScenarioError(f"{run.name}: the command phase checks end at frame {frame}, "
                            f"past the run's {run.frames} frames less 40")


APB_FRAMES = 1610


def apb(taps, frames=APB_FRAMES + COMMAND_PHASE_FRAMES):
    run = Run("apb", frames, taps=taps, description="""
APB errors and lane accesses. Unmapped addresses and writes to read-only
registers end with PSLVERR. A snapshot of every lane's residuals is captured
and read back at addresses that set and clear each address bit. SNAP_DATA and
SNAP_CTRL accesses to a stopped lane (2), a lane that is stopping (3) and a
stopped lane in its reset frame (2) end with PSLVERR within 16 pclk cycles. A
read issued in the frame before lane 1 stops is answered normally. Power
history words are read back.
""" + COMMAND_PHASE_DESCRIPTION)
    start(run, last_input=APB_FRAMES - 40)
    read_seed(run, 130)
    run.read(run.time(140), "ID")

    # Address errors
    at = run.time(150)
    for offset, addr in enumerate((0x038, 0x0FC, 0x124, 0x1E0, 0x200, 0x3FC, 0x408, 0xFFC)):
        run.read_error(at + 400.0 * offset, addr)
    run.write_address(at + 3400.0, 0x03C, 0x1234_5678)
    for offset, (name, lane) in enumerate((("ID", None), ("LOOP_SEED", None), ("LOOP_SEED_FRAME", None),
                                           ("LOOP_POSITION", None), ("POWER_DATA", None),
                                           ("LANE_STATE", 1), ("LANE_DISCARD", 2),
                                           ("SNAP_DATA", 3))):
        run.write(at + 3800.0 + 400.0 * offset, name, 0xFFFF_FFFF, lane)
    run.read(run.time(195), "LOOP_POSITION", mask=0)
    run.read(run.time(196), "LOOP_PHASE", mask=0)

    # Snapshots of every lane, each armed while the lanes have no output
    for lane in range(LANES):
        run.inputs(lane, 300, 319, present=False)
    run.event(run.time(290), "maxwait 16")
    for lane in range(LANES):
        run.write(run.time(304 + 4 * lane, 6), "SNAP_CTRL", 1, lane, group=f"arm{lane}", critical=True)
    for lane in range(LANES):
        run.read(run.time(500 + 4 * lane), "LANE_STATE", lane, mask=0xF)
    for lane in range(LANES):
        run.read(run.time(852 + 4 * lane), "LANE_STATE", lane, mask=0xF)
    words = (0x000, 0x001, 0x0AA, 0x155, 0x100, 0x1FF)
    for lane in range(LANES):
        for index, word in enumerate(words):
            frame = 870 + 8 * (len(words) * lane + index)
            run.write(run.time(frame), "SNAP_ADDR", word, lane, group=f"snap_addr{lane}")
            run.read(run.time(frame + 4), "SNAP_DATA", lane)
    shift = 210

    # Stopped lane 2, reset while stopped, restarted
    run.command(run.time(shift + 920), 2, COMMAND_STOP, shift + 940)
    run.read(run.time(shift + 930), "LANE_CMD", 2)
    run.read(run.time(shift + 933), "LANE_STAMP", 2)
    run.read_error(run.time(shift + 980), address("SNAP_DATA", 2), lane=2)
    run.write_error(run.time(shift + 985), address("SNAP_CTRL", 2), 1, lane=2)
    run.read(run.time(shift + 990), "LANE_STATE", 2, mask=0x3)
    run.command(run.time(shift + 1000), 2, COMMAND_RESET, shift + 1030)
    run.comment(run.time(shift + 1029) - 20.0, "lane 2 is in its reset frame when this read arrives")
    run.read_error(run.time(shift + 1029) - 20.0, address("SNAP_DATA", 2), lane=2, critical=True)
    run.command(run.time(shift + 1040), 2, COMMAND_RESTART, shift + 1070)

    # Lane 3 stopping, with samples up to the stop
    run.command(run.time(shift + 1080), 3, COMMAND_STOP, shift + 1120)
    run.comment(run.time(shift + 1120) + 5.0, "lane 3 is stopping when this read arrives")
    run.read_error(run.time(shift + 1120) + 5.0, address("SNAP_DATA", 3), lane=3, critical=True)
    run.command(run.time(shift + 1130), 3, COMMAND_RESTART, shift + 1160)

    # Read issued in the frame before lane 1 stops
    run.write(run.time(shift + 1170), "SNAP_ADDR", 7, 1, group="snap_addr_stop")
    run.command(run.time(shift + 1180), 1, COMMAND_STOP, shift + 1220)
    run.comment(run.time(shift + 1219) - 20.0, "read issued in the frame before lane 1 stops")
    run.read(run.time(shift + 1219) - 20.0, "SNAP_DATA", 1, critical=True)
    run.command(run.time(shift + 1230), 1, COMMAND_RESTART, shift + 1260)
    run.event(run.time(shift + 1265), "maxwait 64")

    # Power history
    for index, word in enumerate((0, 1, 64, 130, 192 + 2, 0x100, 0x100 + 65, 0x100 + 200, 63)):
        run.write(run.time(shift + 1270 + 10 * index), "POWER_ADDR", word, group=f"power_addr{index}")
        run.read(run.time(shift + 1274 + 10 * index), "POWER_DATA")
    run.read(run.time(APB_FRAMES - 30), "LOOP_STATUS", mask=0x1F)
    command_phases(run, APB_FRAMES)
    return run, {"delay_frame": 100}


def count_load(run, first, last):
    """The first frame in a range that can take a FRAME_COUNT write exactly,
    with its request time; the counter loads at the frame after it."""
    for frame in range(first, last):
        low = run.time(frame) + 0.5 * PERIOD_NS - ARRIVAL_NS[0]
        high = run.time(frame + 1) - 0.5 * PERIOD_NS - ARRIVAL_NS[1]
        edge = pclk_edge_between(low, high)
        if edge is not None:
            return edge - 0.25, frame + 1
    raise ScenarioError(f"{run.name}: no frame from {first} to {last} takes a FRAME_COUNT write exactly")


# Frame counter wrap after the earlier checks of stamps: the counter is
# loaded WRAP_LEAD frames before it wraps to 0
WRAP_FIRST = 1300
WRAP_LEAD = 96


def exact_command(run, frame, lane, command, stamp, note):
    """A command whose LANE_CMD write the model takes in a known frame, with its stamp
    written ten frames earlier; a lead of 0 or less acts in the frame after it."""
    at = exact_time(run, frame)
    if at is None:
        raise ScenarioError(f"{run.name}: frame {frame} takes no command exactly")
    run.comment(run.time(frame - 10), note)
    run.write(run.time(frame - 10), "LANE_STAMP", stamp, lane)
    run.write(at, "LANE_CMD", command, lane, critical=True)


def wrap_cases(run):
    """Stamps near the wrap of the frame counter, after an rst_dsp_n that starts the
    model afresh, in lanes that get samples throughout."""
    for lane in range(LANES):
        run.inputs(lane, WRAP_FIRST - 39, WRAP_FIRST + 40, present=False)
    grid = run.reset_dsp(WRAP_FIRST + 5, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    read_seed(run, grid + 60)
    # Take the load whose last count before the wrap can take a command exactly
    value = (1 << 32) - WRAP_LEAD
    for first in range(grid + 100, grid + 100 + SEARCH_FRAMES):
        load_time, load_frame = count_load(run, first, first + SEARCH_FRAMES)
        wrap = load_frame + WRAP_LEAD
        if exact_time(run, wrap - 1) is not None:
            break
    else:
        raise ScenarioError(f"{run.name}: no FRAME_COUNT load leaves the last count before the wrap "
                            "exact for a command")
    run.comment(load_time, f"FRAME_COUNT loads {value:08x} at frame {load_frame}, so it wraps to 0 "
                           f"at frame {wrap}")
    run.write(load_time, "FRAME_COUNT", value, critical=True)
    run.read(run.time(load_frame + 10), "FRAME_COUNT", mask=0xFFFF_FF00)
    run.read(run.time(load_frame + 16), "LATE_STATUS")

    # Stamp just past zero, across the wrap
    run.command(run.time(wrap - 70), 1, COMMAND_STOP, wrap + 2,
                note=f"lane 1: stop at count 00000002 (frame {wrap + 2}), written at count "
                     f"{run.count(wrap - 70):08x}")

    # Stamp equal to the frame count, one frame past it, and passed across the wrap
    equal = exact_frame(run, wrap - 40)
    passed = exact_frame(run, wrap + 12)
    for lane, frame, stamp in ((2, equal, run.count(equal)), (3, wrap - 1, run.count(wrap)),
                               (0, passed, run.count(wrap - 1))):
        exact_command(run, frame, lane, COMMAND_STOP, stamp,
                      f"lane {lane}: stop with stamp {stamp:08x}, taken in frame {frame} at count "
                      f"{run.count(frame):08x}")
    run.read(run.time(wrap + 24), "LATE_STATUS")
    run.read(run.time(wrap + 28), "LANE_CMD", 1)
    run.read(run.time(wrap + 32), "FRAME_COUNT", mask=0xFFFF_FF00)
    for index, lane in enumerate((1, 2, 3, 0)):
        run.command(run.time(wrap + 40 + 6 * index), lane, COMMAND_RESTART, wrap + 70 + 6 * index)
    return wrap + 100


def stamps(taps, frames=WRAP_FIRST + 380):
    run = Run("stamps", frames, taps=taps, description="""
Frame stamps. A stop written after its stamp has passed acts in the next
schedulable frame and sets LATE_STATUS (lane 0 has no samples around it, so
the exact frame does not matter). A stop pending when rst_dsp_n falls must
never act, and neither must a stop whose LANE_CMD write is still on its way
to the clk_dsp side and ends with PSLVERR. After FRAME_COUNT is loaded 256
frames before the wrap, a stop before the wrap, a restart issued before the
wrap with a stamp after it, and a replaced command act at their stamps. Last,
a stop that is pending when FRAME_COUNT is loaded again, stamped for the
frame after the load, acts in that frame and is not late. After an rst_dsp_n
that starts the model afresh, FRAME_COUNT is loaded 96 frames before the
wrap. Lane 1 stops at a stamp just past zero, written before the wrap. Three
stops are taken in known frames: lane 2's with a stamp equal to the frame
count, which is late, lane 3's one frame past it, at the last count before
the wrap, which acts at count 0 and is not late, and lane 0's with the last
count before the wrap as its stamp, taken after the wrap, which is late.
""")
    start(run)
    read_seed(run, 130)

    # Passed stamp on lane 0
    run.inputs(0, 300, 338, present=False)
    run.command(run.time(310), 0, COMMAND_STOP, 305, note="lane 0: stop with a stamp that has passed")
    run.command(run.time(322), 0, COMMAND_RESTART, 340)
    run.read(run.time(330), "LATE_STATUS")
    run.write(run.time(350), "LATE_STATUS", 0x1, group="clear_late")
    run.read(run.time(360), "LATE_STATUS")

    # Stop pending across rst_dsp_n, and a stop written as rst_dsp_n falls.
    # Assert the reset 24 to 32 ns after the pclk edge that starts the LANE_CMD
    # write, so that the request has left the APB side but cannot have been taken.
    run.command(run.time(480), 2, COMMAND_STOP, 600, note="lane 2: stop at count 600, cleared by rst_dsp_n")
    stale = run.count(600)
    for reset_frame in range(520, 520 + SEARCH_FRAMES):
        assert_time = run.time(reset_frame, 6, 0.3)
        edge = pclk_edge_between(assert_time - 32.0, assert_time - 24.0)
        if edge is not None:
            break
    else:
        raise ScenarioError(f"stamps: no frame from 520 to {519 + SEARCH_FRAMES} takes the stop "
                            "written as rst_dsp_n falls")
    run.write(run.time(reset_frame - 10), "LANE_STAMP", run.count(reset_frame + 20), 0)
    run.event(edge - 0.5 - 0.001, "maxwait 16")
    run.comment(edge - 0.5, "lane 0: this stop is on its way to the clk_dsp side when rst_dsp_n "
                            "falls, ends with PSLVERR and never acts")
    run.write_error(edge - 0.5, address("LANE_CMD", 0), COMMAND_STOP, critical=True)
    new_grid = run.reset_dsp(reset_frame, 1500.0)
    run.comment(run.time(new_grid), f"lane 2 must keep running through count {stale} (frame {new_grid + stale})")
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    run.read(run.time(new_grid + 20), "LANE_CMD", 2)
    run.read(run.time(new_grid + 24), "LANE_CMD", 0)
    read_seed(run, new_grid + 60)

    # Frame count loaded near the wrap
    load_time, load_frame = count_load(run, new_grid + 100, new_grid + 140)
    run.comment(load_time, f"FRAME_COUNT loads 0xffffff00 at frame {load_frame}")
    run.write(load_time, "FRAME_COUNT", 0xFFFF_FF00, critical=True)
    run.read(run.time(load_frame + 20), "FRAME_COUNT", mask=0xFFFF_F000)
    wrap = load_frame + 256
    run.command(run.time(load_frame + 30), 1, COMMAND_STOP, wrap - 64)
    run.command(run.time(wrap - 50), 1, COMMAND_RESTART, wrap + 16,
                note="lane 1: restart written before the wrap, stamp after it")
    run.read(run.time(wrap - 30), "LANE_STAMP", 1)
    run.command(run.time(wrap - 40), 3, COMMAND_STOP, wrap + 10)
    run.command(run.time(wrap - 20), 3, COMMAND_STOP, wrap + 40, note="lane 3: replaces the pending stop")
    run.command(run.time(wrap + 50), 3, COMMAND_RESTART, wrap + 80)
    run.read(run.time(wrap + 30), "FRAME_COUNT", mask=0xFFFF_FF00)
    run.read(run.time(wrap + 100), "LATE_STATUS")

    # Stop stamped for the frame after a second load, written before the load.
    # The load value has bits set and clear from bit 0 up.
    value = 0x2AAA_AAAA
    load_time, load_frame = count_load(run, wrap + 130, wrap + 170)
    run.comment(run.time(load_frame - 30), f"lane 0: stop at count {value + 1:08x}, the frame after "
                                           f"the load in frame {load_frame}")
    run.write(run.time(load_frame - 30), "LANE_STAMP", value + 1, 0)
    run.write(run.time(load_frame - 30) + 0.1, "LANE_CMD", COMMAND_STOP, 0)
    run.comment(load_time, f"FRAME_COUNT loads {value:08x} at frame {load_frame}")
    run.write(load_time, "FRAME_COUNT", value, critical=True)
    run.read(run.time(load_frame + 10), "FRAME_COUNT", mask=0xFFFF_FF00)
    run.command(run.time(load_frame + 20), 0, COMMAND_RESTART, load_frame + 40)
    run.read(run.time(load_frame + 60), "LATE_STATUS")
    run.read(run.time(WRAP_FIRST - 30), "LOOP_STATUS", mask=0x1F)

    # Stamps across the wrap of the frame counter
    last = wrap_cases(run)
    if last + 20 > frames:
        raise ScenarioError(f"stamps needs {last + 20} frames")
    return run, {"delay_frame": 100}


# Start the latency step where the reference is steep. The first loop update
# moves the position by well under 1/1024 slot, and elsewhere lane 1's next
# residual can round it away, which the bench would read as a longer latency.
STEP_SAMPLE = 411


LATENCY_FRAMES = 520

# Second-order timing loop after the latency step: an echo delay that grows by
# 1/32 sample a frame, which the loop's drift must follow from its seed
DRIFT_RATE = 0x0000_0800
DRIFT_SEED = -0x0000_0400
DRIFT_GAIN_T = 6000 | 200 << 16
DRIFT_FRAMES = 1500

# Lane commands of the drift case: lane, command, stop length or reset
DRIFT_COMMANDS = ((1, COMMAND_STOP, 2), (2, COMMAND_RESET, 0), (3, COMMAND_STOP, 40),
                  (0, COMMAND_RESET, 0), (1, COMMAND_STOP, 1), (0, COMMAND_STOP, 6),
                  (2, COMMAND_STOP, 15), (3, COMMAND_RESET, 0))


def latency(taps, frames=LATENCY_FRAMES + DRIFT_FRAMES, step=True):
    first = STEP_SAMPLE
    run = Run("latency", frames, taps=taps, description=f"""
Loop latency. High loop gains and a step of +1500 on I in lane 0's input
from sample {first} to {first + 9}. Lane 1's echo sits on tap 0 with its main tap at 1,
so that a change of the loop state shows in its very next residual.
lanes_out_nostep.hex holds the same run without the step. Lane 0 leaves it
in frame {first + 2} and lane 1 in frame {first + 6}, whose sample took the state of frame
{first + 4}: 20 cycles after lane 0's residual left in phase 4 of frame {first + 2}.
Then the second-order timing loop, after rst_dsp_n in frame {LATENCY_FRAMES}. KI_T is
{DRIFT_GAIN_T >> 16}, LOOP_DRIFT0 is {DRIFT_SEED} and every echo's delay grows by
{DRIFT_RATE} (16.16) a frame, so the drift moves from its seed towards -{DRIFT_RATE}.
Lanes are stopped, restarted and reset while the drift is far from 0 and from
its seed, so that every refill extrapolates with it. The inputs end before
two LOOP_POSITION reads in known frames, between which the position moves by
exactly 0x10000 plus the drift each frame. The refill lines give each
refill's frame and drift, and the drift line the drift at the end.
""")
    configs = [lane_config(), lane_config(main_tap=1), lane_config(), lane_config()]
    start(run, gain_t=32767, gain_p=32767, lane_configs=configs,
          delays=(ECHO_DELAY, 0.3, ECHO_DELAY, ECHO_DELAY))
    read_seed(run, 130)
    if step:
        run.echo_changes.append((first - 1, first + 8, 0, 1500))
    for lane in range(LANES):
        run.inputs(lane, LATENCY_FRAMES - 39, frames, present=False)
    drift_case(run)
    return run, {"delay_frame": 100}


def position_request(run, after_ns):
    """A request time from a time on whose LOOP_POSITION read executes in a known
    cycle at least one cycle from the phase at which the read turns to the next
    frame's position."""
    edge = pclk_edge_between(after_ns, math.inf)
    last = after_ns + SEARCH_FRAMES * FRAME_CYCLES * PERIOD_NS
    while edge <= last:
        at = edge - 0.25
        edge += PCLK_NS
        try:
            cycle = run.execute_cycle(at)
        except ScenarioError:
            continue
        if run.frame_of_cycle(cycle)[1] not in (POSITION_NEXT_PHASE - 1, POSITION_NEXT_PHASE):
            return at
    raise ScenarioError(f"{run.name}: no LOOP_POSITION read from {after_ns:.1f} to {last:.1f} ns "
                        "executes clear of phases 6 and 7")


def drift_case(run):
    frames = run.frames

    # Settings of the drift case, written after the latency case's last output
    values = [("LOOP_DRIFT0", None, DRIFT_SEED & 0xFFFF_FFFF), ("LOOP_GAIN_T", None, DRIFT_GAIN_T),
              ("LOOP_GAIN_P", None, GAIN_P), ("LANE_CFG", 1, lane_config())]
    run.comment(run.time(LATENCY_FRAMES - 25), "drift case settings")
    run.settings(run.time(LATENCY_FRAMES - 25), values, group="drift_settings")
    for offset, name in enumerate(("LOOP_DRIFT0", "LOOP_GAIN_T", "LOOP_GAIN_P", "LOOP_FREQ0")):
        run.read(run.time(LATENCY_FRAMES - 20 + 4 * offset), name)

    # Fresh start of the clk_dsp side and the model
    grid = run.reset_dsp(LATENCY_FRAMES, 2000.0)
    for lane in range(LANES):
        magnitude, angle = ECHOES[lane]
        run.echo_from(grid, lane, magnitude, angle, ECHO_DELAY, DOPPLER, rate=DRIFT_RATE)
        run.inputs(lane, grid + 45, frames - 60)
    read_seed(run, grid + 60)
    run.read(run.time(grid + 70), "LOOP_DRIFT0")
    run.read(run.time(grid + 74), "LOOP_GAIN_T")

    # Stops, restarts and resets once the drift has left its seed
    frame = grid + 700
    gap = 60
    for lane, command, length in DRIFT_COMMANDS:
        if command == COMMAND_RESET:
            run.command(run.time(frame - 20), lane, COMMAND_RESET, frame)
            frame += gap
            continue
        if length < 10:
            frame = exact_frame(run, frame)
        restart = frame + length
        run.command(run.time(frame - 14), lane, COMMAND_STOP, frame)
        if length < 10:
            run.write(run.time(frame - 14) + 0.2, "LANE_STAMP", run.count(restart), lane)
            run.write(exact_time(run, frame), "LANE_CMD", COMMAND_RESTART, lane, critical=True)
        else:
            run.command(run.time(frame, 1), lane, COMMAND_RESTART, restart)
        frame += length + gap
    if frame + 80 > frames:
        raise ScenarioError(f"latency: the drift case needs {frame + 80 - run.frames} more frames")

    # Drift from two positions once the last residual has reached the loop
    first_read = position_request(run, run.time(frames - 45))
    run.comment(first_read, "drift from two LOOP_POSITION reads with no residual in the loop")
    run.read(first_read, "LOOP_POSITION", critical=True, exact=True)
    second_read = position_request(run, first_read + 500.0)
    run.read(second_read, "LOOP_POSITION", critical=True, exact=True)
    run.read(run.time(frames - 25), "LOOP_STATUS", mask=0x1F)
    run.refill_events = True
    run.before_write = check_drift


def check_drift(run):
    """The drift at the end is far from 0 and from its seed, the two position reads
    differ by whole steps of it, and refills took drifts away from the seed."""
    drift = run.model.drift
    if abs(drift) < 0x100 or abs(drift - DRIFT_SEED) < 0x100:
        raise ScenarioError(f"latency: the drift ends at {drift}, near 0 or its seed {DRIFT_SEED}")
    positions = [read for read in run.reads if read.addr == address("LOOP_POSITION")]
    first, second = positions[-2:]
    steps = second.first - first.first
    if (second.expect - first.expect) & 0xFFFF_FFFF != (steps * (0x1_0000 + drift)) & 0xFFFF_FFFF:
        raise ScenarioError(f"latency: positions {first.expect:08x} and {second.expect:08x} are not "
                            f"{steps} steps of the drift {drift} apart")
    moved = [refill for refill in run.model.refills if abs(refill[2] - DRIFT_SEED) >= 0x100]
    if len(moved) < len(DRIFT_COMMANDS):
        raise ScenarioError(f"latency: {len(moved)} refills with a drift away from its seed")


# The crossed lock falls in these phases, clear of the loop's sampling in phase 8
FALL_PHASES = (0, 1, 2, 3)


def exact_request(run, after_ns, fall_offset=0):
    """The first request time from a time on whose access executes in a known
    clk_dsp cycle, with that cycle plus fall_offset, if given, in one of FALL_PHASES."""
    edge = pclk_edge_between(after_ns, math.inf)
    last = after_ns + SEARCH_FRAMES * FRAME_CYCLES * PERIOD_NS
    while edge <= last:
        at = edge - 0.25
        edge += PCLK_NS
        try:
            cycle = run.execute_cycle(at)
        except ScenarioError:
            continue
        if fall_offset is None or run.frame_of_cycle(cycle + fall_offset)[1] in FALL_PHASES:
            return at, cycle
    raise ScenarioError(f"{run.name}: no request from {after_ns:.1f} to {last:.1f} ns executes in "
                        "a known cycle in the phases asked for")


def lose_lock(run, cycle, carrier):
    """Assert rst_ref_n alone so that the crossed lock falls in a clk_dsp cycle, and
    restart the reference with a carrier; returns the release time and the seed frame."""
    assert_time = (cycle - SYNC_STAGES + 0.5 + 0.37) * PERIOD_NS
    run.expect_fall(cycle)
    release_cycle = math.floor((assert_time + 1500.0) / PERIOD_NS / 3)
    release_time = (3 * release_cycle + 1 + 1.4) * PERIOD_NS
    run.reset_ref(assert_time, release_time)
    first_edge = math.floor((release_time / PERIOD_NS - 1) / 3) + 1
    resume = first_edge + 6
    resume += (carrier - resume) % 4
    run.quiet(release_cycle - 2, resume)
    seed_frame, _ = run.frame_at((3 * resume + 1) * PERIOD_NS)
    return release_time, seed_frame


def ref_lost(taps, frames=345):
    run = Run("ref_lost", frames, taps=taps, description="""
LOOP_STATUS bit 5, ref_lost. rst_ref_n alone in mid-traffic makes the crossed
lock fall and sets the bit, which stays set after the release and through a
write of 1 to every other bit, and is cleared by a write of 1 to bit 5. The
lanes keep their coefficients and are bit-exact again after the loop seeds.
An access executes in the third clk_dsp cycle after the first clk_dsp edge
that follows the pclk edge ending its setup phase. Exact accesses use this
cycle: a read in the cycle of a fall sees neither the lock nor ref_lost, a
W1C write in the cycle after a fall clears the bit, and one in the cycle of a
fall leaves it set. presetn alone leaves the bit set, and rst_dsp_n clears
it. A LOOP_STATUS read starts in the first pclk cycle after each reset.
rst_dsp_n follows presetn, so it copies the reset settings and the loop stays
off to the end.
""")
    start(run)

    # Lock lost in mid-traffic
    at, cycle = exact_request(run, run.time(90))
    run.comment(at, f"rst_ref_n alone; the crossed lock falls in cycle {cycle}, in which this read "
                    "executes")
    run.read(at, "LOOP_STATUS", mask=0x30, critical=True, exact=True)
    release, seed_frame = lose_lock(run, cycle, carrier=2)
    run.comment(release + 0.3, "access in the first pclk cycle after rst_ref_n rises")
    run.read(release + 0.3, "LOOP_STATUS", mask=0x3F, critical=True)
    run.comment(run.time(seed_frame + 48), "the loop runs again and ref_lost is still set")
    run.read(run.time(seed_frame + 48), "LOOP_STATUS", mask=0x3F)
    run.comment(run.time(seed_frame + 52), "W1C of every bit but ref_lost")
    run.write(run.time(seed_frame + 52), "LOOP_STATUS", 0xFFFF_FFDF)
    run.read(run.time(seed_frame + 56), "LOOP_STATUS", mask=0x3F)
    run.comment(run.time(seed_frame + 60), "W1C of ref_lost")
    run.write(run.time(seed_frame + 60), "LOOP_STATUS", 0x20)
    run.read(run.time(seed_frame + 64), "LOOP_STATUS", mask=0x3F)

    # Clear in the cycle after a fall
    at, cycle = exact_request(run, run.time(seed_frame + 70), fall_offset=-1)
    run.comment(at, f"the crossed lock falls in cycle {cycle - 1}, and this W1C of ref_lost "
                    f"executes in cycle {cycle}")
    run.write(at, "LOOP_STATUS", 0x20, critical=True, exact=True)
    release, seed_frame = lose_lock(run, cycle - 1, carrier=1)
    read_at, _ = exact_request(run, at + 400.0, fall_offset=None)
    run.read(read_at, "LOOP_STATUS", mask=0x30, critical=True, exact=True)

    # Clear in the cycle of a fall
    at, cycle = exact_request(run, run.time(seed_frame + 10))
    run.comment(at, f"the crossed lock falls in cycle {cycle}, in which this W1C of ref_lost "
                    "executes")
    run.write(at, "LOOP_STATUS", 0x20, critical=True, exact=True)
    release, seed_frame = lose_lock(run, cycle, carrier=3)
    read_at, _ = exact_request(run, at + 400.0, fall_offset=None)
    run.read(read_at, "LOOP_STATUS", mask=0x30, critical=True, exact=True)
    run.comment(run.time(seed_frame + 48), "the loop runs again and ref_lost is still set")
    run.read(run.time(seed_frame + 48), "LOOP_STATUS", mask=0x3F)

    # presetn alone
    assert_time = run.time(seed_frame + 50, 5, 0.2)
    release = assert_time + 1003.0
    run.comment(assert_time, "presetn alone, which leaves ref_lost set")
    run.reset_apb(assert_time, release)
    run.comment(release + 0.2, "access in the first pclk cycle after presetn rises")
    run.read(release + 0.2, "LOOP_STATUS", mask=0x3F, critical=True, link_wait=True)

    # rst_dsp_n alone
    run.reset_dsp(seed_frame + 70, 1500.0)
    release = run.grids[-1].release_ns
    run.comment(release + 0.3, "access in the first pclk cycle after rst_dsp_n rises, which has "
                               "cleared ref_lost")
    run.read(release + 0.3, "LOOP_STATUS", mask=0x2C, critical=True, link_wait=True)
    return run, {"delay_frame": 70}


# LMS cases after main_taps' own checks, each behind rst_dsp_n. The first
# gives every lane a late main tap and changes lane 1's MU at every write the
# bus allows around two stops. The second runs a full-scale reference with
# the loop gains at 0 and the phase stepping an eighth of a turn a frame.
REVIEW_TAPS_FRAMES = 860
LATE_MAIN_TAPS = (1, 14, 15, 31)
STEP_SHIFTS = (3, 9, 5, 12, 7, 10, 4, 11, 6, 13, 8, 2)
FULL_SCALE = (-2048, 2047)
FULL_SCALE_FREQ = 0x2000_0000
FULL_SCALE_LANE = 0
FULL_SCALE_RESTART_LANE = 1
STATE_READ_PHASES = (0, 4, 5, 6, 7, 11)

REVIEW_TAPS_DESCRIPTION = """
After rst_dsp_n, the lanes take main taps 1, 14, 15 and 31 (clamped to
TAPS - 1) with the loop running, and lane 1's MU changes at every LANE_CFG
write the bus allows while it stops twice, once with a new MU from the frame
after the stop and once from the frame after that, and restarts with its
coefficients kept. After a second rst_dsp_n, the loop gains are 0 and
LOOP_FREQ0 steps the phase by 128/1024 turn a frame. Lane 0's reference is
held at (-2048, 2047), which the rotator turns into u_I = -2048, with MU 1,
so that its coefficients reach the ends of their range. Lane 1 takes a
full-scale tone and is stopped and restarted, so that its refill crosses
the quadrants. LOOP_POSITION in the first part and LOOP_PHASE in the second
are read in phases 0, 4, 5, 6, 7 and 11, each read timed to its cycle.
"""


def config_time(run, first):
    """A request time from a frame on whose whole arrival window lies in one frame,
    for a LANE_CFG write that waits for no other, with that frame."""
    last = run.time(first + SEARCH_FRAMES)
    edge = pclk_edge_between(max(run.time(first) - ARRIVAL_NS[0], run.apb_free_ns), last)
    while edge is not None and edge <= last:
        arrival, _ = run.frame_at(edge + ARRIVAL_NS[0])
        if run.frame_at(edge + ARRIVAL_NS[1])[0] == arrival:
            return edge - 0.25, arrival
        edge += PCLK_NS
    raise ScenarioError(f"{run.name}: no LANE_CFG write from frame {first} to "
                        f"{first + SEARCH_FRAMES - 1} reaches the clk_dsp side inside one frame")


def config_fits(run, frame):
    """Whether a LANE_CFG write can reach the clk_dsp side inside a frame."""
    return pclk_edge_between(run.time(frame) - ARRIVAL_NS[0],
                             run.time(frame + 1) - ARRIVAL_NS[1] - 0.01) is not None


def late_taps(run, first):
    """Late main taps on every lane, and lane 1's MU changing around two stops."""
    for lane, main_tap in enumerate(LATE_MAIN_TAPS):
        run.write(run.time(first - 20 + 2 * lane), "LANE_CFG", lane_config(main_tap=main_tap), lane)
    new_grid = run.reset_dsp(first, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    run.mark(run.time(new_grid), "late_taps")
    for lane in range(LANES):
        run.inputs(lane, new_grid + 5, new_grid + 360)
    read_seed(run, new_grid + 30)

    # Stops at F whose last update takes a new MU at F + 1, then at F + 2
    lane = 1
    shifts = iter(STEP_SHIFTS * 8)

    def step_shift(at, arrival, stop):
        mu = next(shifts)
        run.comment(at, f"lane {lane}: MU {mu} from frame {arrival + 1} (stop at frame {stop})")
        run.write(at, "LANE_CFG", lane_config(mu=mu, main_tap=LATE_MAIN_TAPS[lane]), lane, critical=True,
                  exact=True)

    for planned, offset in ((new_grid + 120, 1), (new_grid + 220, 2)):
        stop = next((frame for frame in range(planned, planned + SEARCH_FRAMES)
                     if config_fits(run, frame + offset - 1)), None)
        if stop is None:
            raise ScenarioError(f"{run.name}: no stop from frame {planned} takes an MU write for "
                                f"the frame {offset} after it")
        run.command(run.time(stop - 60), lane, COMMAND_STOP, stop)
        target = stop + offset
        frame = stop - 40
        while True:
            at, arrival = config_time(run, frame)
            if arrival + 1 > target - 5:
                break
            step_shift(at, arrival, stop)
            frame = arrival + 1
        at, arrival = config_time(run, target - 1)
        if arrival != target - 1:
            raise ScenarioError(f"{run.name}: no MU write reaches lane {lane} for frame {target}")
        step_shift(at, arrival, stop)
        run.command(run.time(target + 4), lane, COMMAND_RESTART, stop + 14)
        frame = target + 8
        while True:
            at, arrival = config_time(run, frame)
            if arrival > target + 20:
                break
            step_shift(at, arrival, stop)
            frame = arrival + 1
    # Loop state that the late catches steered, on both sides of phase 7
    frame = new_grid + 260
    for phase in STATE_READ_PHASES:
        at, executed = phase_time(run, frame, phase)
        run.comment(at, f"LOOP_POSITION read in phase {phase} of frame {executed}")
        run.read(at, "LOOP_POSITION", critical=True, exact=True)
        frame = executed + 5
    for lane in range(LANES):
        run.read(run.time(new_grid + 300 + 4 * lane), "LANE_CFG", lane)
    run.read(run.time(new_grid + 330), "LOOP_STATUS", mask=0x1F)
    return new_grid + 400


def full_scale(run, first):
    """Full-scale reference with the phase stepping an eighth of a turn a frame."""
    start_at = run.time(first - 30)
    values = [("LOOP_GAIN_T", None, 0), ("LOOP_GAIN_P", None, 0), ("LOOP_FREQ0", None, FULL_SCALE_FREQ),
              ("LANE_CFG", FULL_SCALE_LANE, lane_config(mu=1))]
    run.settings(start_at, values, group="full_scale")
    new_grid = run.reset_dsp(first, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    run.mark(run.time(new_grid), "full_scale")

    # Reference samples of the carriers from a little before the reset on
    index = run.cycle(first) // 12 - 32
    count = run.cycle(run.frames) // 12 - index
    samples = run.transmit[FULL_SCALE_LANE].samples
    for position in range(index, min(index + count, len(samples))):
        samples[position] = FULL_SCALE
    run.tone(FULL_SCALE_RESTART_LANE, index, count)
    for lane in range(LANES):
        run.inputs(lane, new_grid + 5, run.frames - 40)
    read_seed(run, new_grid + 30)

    # Restart of a lane whose refill takes phases from every quadrant
    stop = new_grid + 150
    run.command(run.time(stop - 30), FULL_SCALE_RESTART_LANE, COMMAND_STOP, stop)
    run.command(run.time(stop + 2), FULL_SCALE_RESTART_LANE, COMMAND_RESTART, stop + 12)
    frame = new_grid + 200
    for phase in STATE_READ_PHASES:
        at, executed = phase_time(run, frame, phase)
        run.comment(at, f"LOOP_PHASE read in phase {phase} of frame {executed}")
        run.read(at, "LOOP_PHASE", critical=True, exact=True)
        frame = executed + 5
    run.read(run.time(new_grid + 300), "LOOP_STATUS", mask=0x1F)
    run.full_scale_frames = (new_grid, run.frames)
    run.full_scale_samples = {}

    # Keep one value a sample, since the checks of the access windows run the model again
    def observe(lane, frame, sample, position, phase, value):
        if lane == FULL_SCALE_LANE and frame >= new_grid:
            run.full_scale_samples[(frame, sample)] = value

    run.observer = observe
    if new_grid + 340 > run.frames:
        raise ScenarioError(f"{run.name}: the full-scale case needs frames up to {new_grid + 340}")


def check_full_scale(run):
    """The full-scale lane must reach u_I = -2048 and the ends of its coefficient range."""
    first, last = run.full_scale_frames
    rotated = [value for (frame, _), value in run.full_scale_samples.items() if first <= frame < last]
    if not any(value[0] == -2048 for value in rotated):
        raise ScenarioError(f"{run.name}: lane {FULL_SCALE_LANE} never rotates its reference to u_I = -2048")
    weights = run.model.lanes[FULL_SCALE_LANE].weights
    ends = sorted({value for weight in weights for value in weight if value in (-131072, 131071)})
    if -131072 not in [weight[0] for weight in weights] or -131072 not in [weight[1] for weight in weights]:
        raise ScenarioError(f"{run.name}: lane {FULL_SCALE_LANE} ends with no coefficient at -131072 "
                            f"in I and in Q ({weights[:4]})")
    count = sum(1 for value in rotated if value[0] == -2048)
    return (f"lane {FULL_SCALE_LANE}: {count} rotated samples with u_I = -2048, "
            f"coefficients at {', '.join(map(str, ends))}")


MAIN_TAPS_FRAMES = 1000


def main_taps(taps, frames=MAIN_TAPS_FRAMES + REVIEW_TAPS_FRAMES):
    last = taps - 1
    run = Run("main_taps", frames, taps=taps, description=f"""
Main taps and step sizes other than the default. Every lane starts with its
own main tap and MU, with its echo on that tap (lane 2 between taps {last - 1}
and {last}). Lane 0 then moves through main taps 1, 7, 31 (clamped to {last}),
0 (clamped to 1), 2, {last}, 5, 10 and 8, with MU 0 among its step sizes, and
lanes 1 to 3 each change once. Each LANE_CFG write reaches the clk_dsp side
early in a frame, and the lane takes the new fields at the next frame start.
Lane 0's prompt tap is thereby caught in every phase of the replica read but
phase 5, where the other runs catch main tap 12.
""" + REVIEW_TAPS_DESCRIPTION)
    configs = [lane_config(mu=12, main_tap=4), lane_config(mu=10, main_tap=7),
               lane_config(mu=14, main_tap=last), lane_config(mu=11, main_tap=9)]
    start(run, lane_configs=configs, delays=(4.3, 7.3, last - 0.7, 9.3), last_input=MAIN_TAPS_FRAMES - 40)
    read_seed(run, 130)

    changes = ((0, 250, 10, 1), (1, 290, 12, 3), (0, 330, 14, 7), (2, 370, 11, 8),
               (0, 410, 0, 31), (3, 450, 13, 6), (0, 490, 13, 0), (0, 570, 11, 2),
               (0, 650, 12, last), (0, 730, 12, 5), (0, 800, 11, 10), (0, 860, 13, 8))
    for lane, first, mu, main_tap in changes:
        frame, at = early_time(run, first, first + 20)
        run.comment(at, f"lane {lane}: MU {mu} and MAIN_TAP {main_tap} reach the clk_dsp side in "
                        f"frame {frame}, the lane uses them from frame {frame + 1}")
        run.write(at, "LANE_CFG", lane_config(mu=mu, main_tap=main_tap), lane, critical=True,
                  exact=True)
    for lane in range(LANES):
        run.read(run.time(920 + 4 * lane), "LANE_CFG", lane)
    run.read(run.time(MAIN_TAPS_FRAMES - 30), "LOOP_STATUS", mask=0x1F)
    frame = late_taps(run, MAIN_TAPS_FRAMES)
    full_scale(run, frame)
    return run, {"delay_frame": 100}


# Snapshot SAT flag (release 1.4.1). Each difference r - (Y >>> 15) is set by
# the received sample r, since with the loop gains at 0 and MU at 0 the replica
# Y does not depend on any residual.
SAT_LANE = 0
SAT_EDGES = (2047, 2048, -2048, -2049)
SAT_INSIDE = (0, 1, -1, 731, -1000, 2046, -2047)
SAT_TARGETS = ([(edge, SAT_INSIDE[index % len(SAT_INSIDE)]) for index, edge in enumerate(SAT_EDGES)]
               + [(SAT_INSIDE[(index + 3) % len(SAT_INSIDE)], edge) for index, edge in enumerate(SAT_EDGES)]
               + [(edge_i, edge_q) for edge_i in SAT_EDGES for edge_q in SAT_EDGES]
               + [(0, 0), (2046, -2047), (-2047, 2046), (1, -1), (-1, 1), (2300, 0), (-2400, 0),
                  (0, 2300), (0, -2400)])
SAT_SLOT = 8
SAT_READ_STEP = 8

# An exact read that executes in this phase reaches the SRAM in the cycle of
# the capture write, and one a phase earlier reaches it the cycle before
SAT_MEET_PHASE = OUTPUT_PHASE - LANE_READ_CYCLES


def outside12(value):
    return not -2048 <= value <= 2047


def sat_received(difference, replica):
    """Received sample that gives a difference against a scaled replica, or None."""
    value = (difference[0] + replica[0], difference[1] + replica[1])
    if outside12(value[0]) or outside12(value[1]):
        return None
    return value


def sat_clipped(replica):
    """A clipped difference that a scaled replica allows, on I if it can be."""
    for part in (0, 1):
        for edge in (2048, -2049):
            difference = [0, 0]
            difference[part] = edge
            difference[1 - part] = -replica[1 - part]
            if sat_received(difference, replica) is not None:
                return tuple(difference)
    return None


class SatCapture:
    """Words of one capture of the SAT lane, each with its frame, sample and scaled
    replica, and the differences set in them."""

    def __init__(self, probe, arm_frame, count=512):
        self.words = []
        frame = arm_frame + 1
        while frame < probe.frames and probe.outputs[frame][SAT_LANE] is None:
            frame += 1
        while frame < probe.frames and len(self.words) < count:
            result = probe.outputs[frame][SAT_LANE]
            if result is None:
                break
            received = probe.inputs_data[result.sample - 1][SAT_LANE]
            replica = (received[0] - result.difference[0], received[1] - result.difference[1])
            self.words.append((frame, result.sample, replica))
            frame += 1
        if len(self.words) < count:
            raise ScenarioError(f"snapshot_sat: {len(self.words)} outputs in a row after frame "
                                f"{arm_frame}, expected {count}")
        self.targets = {}

    def frame(self, word):
        return self.words[word][0]

    def place(self, word, difference):
        _, sample, replica = self.words[word]
        received = sat_received(difference, replica)
        if received is None:
            raise ScenarioError(f"snapshot_sat: difference {difference} is out of reach in word {word}")
        self.targets[word] = (sample, difference, received)

    def force_clipped(self, word):
        difference = sat_clipped(self.words[word][2])
        if difference is None:
            raise ScenarioError(f"snapshot_sat: word {word} has a replica of 0 and cannot clip")
        self.place(word, difference)

    def spread(self, targets, slots):
        """Spread the targets evenly over the slots, each in the first free slot from
        its own share on whose replica it can be reached."""
        slots = list(slots)
        for index, difference in enumerate(targets):
            first = index * len(slots) // len(targets)
            for word in slots[first:] + slots[:first]:
                if word not in self.targets and sat_received(difference, self.words[word][2]) is not None:
                    self.place(word, difference)
                    break
            else:
                raise ScenarioError(f"snapshot_sat: the difference {difference} finds no slot")

    def clipped(self, word):
        target = self.targets.get(word)
        return target is not None and (outside12(target[1][0]) or outside12(target[1][1]))

    def apply(self, run):
        for sample, difference, received in self.targets.values():
            run.receive(SAT_LANE, sample - 1, received)

    def check(self, run, lost=()):
        """The final run gives every set difference, with SAT where it lies outside,
        and no output for the words that a reset loses."""
        for word, (sample, difference, _) in sorted(self.targets.items()):
            result = run.outputs[self.frame(word)][SAT_LANE]
            if word in lost:
                if result is not None:
                    raise ScenarioError(f"snapshot_sat: word {word} is not lost to the reset")
                continue
            if result is None or result.sample != sample or result.difference != difference:
                raise ScenarioError(f"snapshot_sat: word {word} (sample {sample}) does not give the "
                                    f"difference {difference}")
            if result.clipped != (outside12(difference[0]) or outside12(difference[1])):
                raise ScenarioError(f"snapshot_sat: word {word} has SAT {int(result.clipped)} for "
                                    f"the difference {difference}")


def snapshot_read(run, frame, word):
    run.write(run.time(frame), "SNAP_ADDR", word, SAT_LANE, group="snap_addr")
    run.read(run.time(frame + SAT_READ_STEP // 2), "SNAP_DATA", SAT_LANE)


# Frames of the snapshot_sat run: the first capture's arm, the start of the
# second capture's gap after the first read-back, the reset from that gap, and
# the third capture's gap after the reset
SAT_FIRST_ARM = 268
SAT_FIRST_END = 800
SAT_SECOND = SAT_FIRST_END + 8 + SAT_READ_STEP * 512
SAT_RESET = SAT_SECOND + 68
SAT_THIRD = SAT_RESET + 300
SAT_THIRD_END = SAT_THIRD + 560


def snapshot_sat_run(taps, frames, plan):
    run = Run("snapshot_sat", frames, taps=taps, description="""
Snapshot word bit 24 (SAT, release 1.4.1). Lane 0 adapts and then stops with
MU 0, and the loop gains are 0, so that its replica depends on no residual.
Each received sample of a capture then sets the difference r - (Y >>> 15)
exactly: 2047, 2048, -2048 and -2049 in I alone, in Q alone and in both, and
differences inside the range, spread over the capture. Every word of that
capture is read back by APB. A second capture is cut by a lane reset after a
clipped residual, with the residuals lost to the reset clipped too, and the
words at the cut are read back: the lost ones still hold the first capture's
words. After the lane adapts again a third capture holds the same
differences. Two exact reads meet it: one reaches the SRAM in the cycle of its
word's write and returns the word just written, SAT included, and one a cycle
earlier returns the first capture's word.
""")
    start(run, gain_t=0, gain_p=0)
    read_seed(run, 130)
    for capture in plan.get("captures", ()):
        capture.apply(run)

    # Capture once and read back every word
    run.inputs(SAT_LANE, 250, SAT_FIRST_ARM + 11, present=False)
    run.write(run.time(256), "LANE_CFG", lane_config(mu=0), SAT_LANE, group="freeze_first")
    run.write(run.time(SAT_FIRST_ARM, 6), "SNAP_CTRL", 1, SAT_LANE, group="arm_first", critical=True)
    run.read(run.time(SAT_FIRST_END + 4), "LANE_STATE", SAT_LANE, mask=0xF)
    for word in range(512):
        snapshot_read(run, SAT_FIRST_END + 8 + SAT_READ_STEP * word, word)

    # Cut a second capture by a lane reset
    run.inputs(SAT_LANE, SAT_SECOND, SAT_SECOND + 19, present=False)
    run.write(run.time(SAT_SECOND + 12, 6), "SNAP_CTRL", 1, SAT_LANE, group="arm_second", critical=True)
    run.read(run.time(SAT_RESET - 24), "LANE_STATE", SAT_LANE, mask=0xF)
    if plan.get("reset", True):
        run.command(run.time(SAT_RESET - 20), SAT_LANE, COMMAND_RESET, SAT_RESET)
    run.inputs(SAT_LANE, SAT_RESET - 1, SAT_RESET + 79, present=False)
    run.read(run.time(SAT_RESET + 4), "LANE_STATE", SAT_LANE, mask=0xF)
    for index, word in enumerate(plan.get("cut_words", ())):
        snapshot_read(run, SAT_RESET + 8 + SAT_READ_STEP * index, word)

    # Adapt again and capture a third time
    run.write(run.time(SAT_RESET + 64), "LANE_CFG", lane_config(), SAT_LANE, group="adapt")
    run.inputs(SAT_LANE, SAT_THIRD, SAT_THIRD + 29, present=False)
    run.write(run.time(SAT_THIRD + 6), "LANE_CFG", lane_config(mu=0), SAT_LANE, group="freeze_third")
    run.write(run.time(SAT_THIRD + 18, 6), "SNAP_CTRL", 1, SAT_LANE, group="arm_third", critical=True)
    for at, word, phase in sorted(plan.get("exact", ())):
        run.write(at - SAT_READ_STEP * FRAME_CYCLES * PERIOD_NS, "SNAP_ADDR", word, SAT_LANE,
                  group="snap_addr")
        run.comment(at, f"word {word}: this read executes in phase {phase} of the frame of its write")
        run.read(at, "SNAP_DATA", SAT_LANE, critical=True, exact=True)
    run.read(run.time(SAT_THIRD_END + 4), "LANE_STATE", SAT_LANE, mask=0xF)
    for index, word in enumerate(plan.get("third_words", ())):
        snapshot_read(run, SAT_THIRD_END + 8 + SAT_READ_STEP * index, word)
    return run


def exact_snapshot_request(run, capture, words, phase, used):
    """An SNAP_DATA request that executes in a phase of the frame in which one of
    the words is written, with that word."""
    for word in words:
        if any(abs(word - other) < SAT_READ_STEP for other in used):
            continue
        frame = capture.frame(word)
        edge = pclk_edge_between(run.time(frame - 2), run.time(frame))
        while edge is not None and edge <= run.time(frame):
            at = edge - 0.25
            edge += PCLK_NS
            try:
                cycle = run.execute_cycle(at)
            except ScenarioError:
                continue
            if run.frame_of_cycle(cycle) == (frame, phase):
                return at, word
    raise ScenarioError(f"{run.name}: no SNAP_DATA request executes in phase {phase} of a word's frame")


def snapshot_sat(taps, frames=SAT_THIRD_END + 600):
    # Take the replicas of the first two captures from a run without the
    # reset, so that those of the residuals that the reset loses are known too
    probe = snapshot_sat_run(taps, frames, {"reset": False})
    probe.finish(None, variants=False, write=False, delay_frame=100)
    first = SatCapture(probe, SAT_FIRST_ARM)
    first.spread(SAT_TARGETS, list(range(0, 512, SAT_SLOT)) + [511])
    second = SatCapture(probe, SAT_SECOND + 12, count=8)
    last = SAT_RESET - 2 - second.frame(0)
    second = SatCapture(probe, SAT_SECOND + 12, count=last + 4)
    lost = [last + 1, last + 2, last + 3]
    for word in [last] + lost:
        second.force_clipped(word)
        if word in lost and first.clipped(word):
            raise ScenarioError(f"snapshot_sat: word {word}, lost to the reset, is clipped in the first "
                                "capture too")
    second.spread(SAT_TARGETS[:8], range(0, last, 2))

    # Take the replicas of the third capture, after the reset
    probe = snapshot_sat_run(taps, frames, {"captures": (first, second)})
    probe.finish(None, variants=False, write=False, delay_frame=100)
    third = SatCapture(probe, SAT_THIRD + 18)
    slots = list(range(0, 512, SAT_SLOT)) + [511]
    spare = [word for word in range(64, 500) if word % SAT_SLOT and not first.clipped(word)]
    exact = []
    used = set()
    for phase in (SAT_MEET_PHASE, SAT_MEET_PHASE - 1):
        at, word = exact_snapshot_request(probe, third, spare, phase, used)
        used.add(word)
        third.force_clipped(word)
        exact.append((at, word, phase))
    third.spread(SAT_TARGETS, slots)

    plan = {"captures": (first, second, third), "cut_words": [0, last - 1, last] + lost,
            "exact": exact, "third_words": slots + [word for _, word, _ in exact]}
    run = snapshot_sat_run(taps, frames, plan)
    run.sat_checks = ((first, ()), (second, lost), (third, ()))
    run.sat_exact = exact
    return run, {"delay_frame": 100}


def check_snapshot_sat(run):
    """Every set difference and its SAT as planned, and the exact reads on either side
    of their word's write: SAT 1 in the word just written, SAT 0 in the word before."""
    for capture, lost in run.sat_checks:
        capture.check(run, lost)
    expected = {read.time_ns: read.expect for read in run.reads if read.cycle is not None}
    for at, word, phase in run.sat_exact:
        sat = expected[at] >> 24
        if sat != (1 if phase == SAT_MEET_PHASE else 0):
            raise ScenarioError(f"snapshot_sat: the exact read of word {word} in phase {phase} "
                                f"expects SAT {sat}")
    words = [read.expect for read in run.reads if read.addr == address("SNAP_DATA", SAT_LANE)]
    clipped = sum(1 for word in words if word >> 24)
    return f"{len(words)} snapshot reads, {clipped} with SAT"


# Cases of the long-window derivative (release 1.7). Each follows every
# check of its run, behind a reset that starts the model afresh, so that the
# earlier part of the run is the same at both window depths. CASES names the
# cases that the runs take.
CASES = set()
DERIVATIVE_CASES = {"long_lag", "long_bounds", "long_fill"}

# The long-lag case: the loop seeds at 200 slots with a drift that lets the
# read position fall behind by 0.71875 slot a frame, past the base window's
# reach, and the echo's delay grows with it. The loop then seeds again at
# 990 slots, where lanes stop, restart and reset.
LONG_LAG_START = 200 << 16
LONG_LAG_DRIFT = -0xB800
LONG_LAG_HELD = 990 << 16
LONG_LAG_RESEED = 1107
LONG_LAG_READS = (400, 600, 900)
LONG_LAG_COMMANDS = ((0, COMMAND_STOP, 1), (1, COMMAND_STOP, 2), (3, COMMAND_STOP, 30), (2, COMMAND_RESET, 0))
LONG_LAG_FRAMES = 1460

LONG_LAG_DESCRIPTION = f"""
Long lag (release 1.7), after rst_dsp_n. The loop seeds at {LONG_LAG_START >> 16} slots with
LOOP_DRIFT0 = -0x{-LONG_LAG_DRIFT:04X} and KP_T = KI_T = 0, so the lag grows by
{-LONG_LAG_DRIFT / 65536} slot a frame, and every echo's delay grows with it. The
lag passes the base window's reach of 491 slots while the loop runs, which
the base product reports as window_error. LOOP_CTRL then seeds the loop
again at {LONG_LAG_HELD >> 16} slots, with no samples around it, and lanes 0, 1 and 3 stop
for 1, 2 and 30 frames and lane 2 is reset, so that every refill reads at
that lag. LOOP_STATUS is read at lags of 400, 600 and 900 slots and at the end.
"""

# The window check's bound on d_lo, met exactly: 1021 passes and 1022 fails
# at TAPS = 16, first from the seed and then while the loop runs
LONG_BOUND_DRIFT = -0x0400
LONG_BOUNDS_SPAN = 90
LONG_BOUNDS_FRAMES = 3 * LONG_BOUNDS_SPAN + 60

LONG_BOUNDS_DESCRIPTION = """
Bound of the window check (release 1.7), each part after rst_dsp_n, with
the loop gains, drift and frequency at 0. A lag whose integer position gives
d_lo = WINDOW_WORDS - 3 passes from the seed and the lanes are bit-exact. A
lag a quarter slot longer gives d_lo one more, which fails from the seed:
the loop runs with window_ok 0, the lanes give no output and window_error
stays 0. Last, the passing lag with a drift of -1/64 slot a frame reaches
that d_lo while the loop runs, which ends the outputs in that frame and sets
window_error, and a W1C write clears it.
"""

# Start-up fill after rst_ref_n alone at the longest lag that passes
LONG_FILL_FRAMES = 1240

LONG_FILL_DESCRIPTION = """
Start-up fill (release 1.7), after rst_dsp_n. LOOP_LAG is set to the longest
lag that passes the window check, and rst_ref_n alone resets the reference
in mid-traffic. The loop seeds at the lock, and the check passes only once
the oldest slot that a lane reads is written, about WINDOW_WORDS slots
later. The lanes give no output until then and are bit-exact after it.
"""


def bound_lag(taps, d_lo):
    """16.16 LOOP_LAG whose integer position gives a d_lo, a quarter slot short of the next."""
    return (d_lo - taps - 4) << 16 | 0x4000


def long_lag_case(run, first):
    values = [("LOOP_LAG", None, LONG_LAG_START), ("LOOP_DRIFT0", None, LONG_LAG_DRIFT & MASK32),
              ("LOOP_GAIN_T", None, 0), ("LOOP_GAIN_P", None, GAIN_P), ("LOOP_FREQ0", None, DOPPLER)]
    run.comment(run.time(first - 25), "long-lag case settings")
    run.settings(run.time(first - 25), values, group="long_lag_settings")
    grid = run.reset_dsp(first + 5, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    run.mark(run.time(grid), "long_lag")

    # Growing lag, with each echo's delay growing from the seed on
    seed = grid + scenario.COPY_FRAMES
    reseed = seed + LONG_LAG_RESEED
    for lane in range(LANES):
        magnitude, angle = ECHOES[lane]
        run.echo_from(seed, lane, magnitude, angle, ECHO_DELAY, DOPPLER, rate=-LONG_LAG_DRIFT,
                      lag=LONG_LAG_START)
        run.inputs(lane, grid + 5, reseed - 41)
    read_seed(run, grid + 30)
    for lag in LONG_LAG_READS:
        frame = seed + ((lag << 16) - LONG_LAG_START) // -LONG_LAG_DRIFT
        run.comment(run.time(frame), f"lag of about {lag} slots")
        run.read(run.time(frame), "LOOP_STATUS", mask=0x1F)

    # Seed again at the held lag, with no sample around it, so that the outputs
    # do not depend on the frame in which LOOP_CTRL arrives
    values = [("LOOP_LAG", None, LONG_LAG_HELD), ("LOOP_DRIFT0", None, 0), ("LOOP_GAIN_T", None, GAIN_T),
              ("LOOP_FREQ0", None, 0)]
    run.comment(run.time(reseed - 30), f"seed again at {LONG_LAG_HELD >> 16} slots")
    run.settings(run.time(reseed - 30), values, group="long_held_settings")
    run.write(run.time(reseed - 20), "LOOP_CTRL", 0, group="long_held_disable")
    run.write(run.time(reseed), "LOOP_CTRL", 1, group="long_held_enable")
    for lane in range(LANES):
        magnitude, angle = ECHOES[lane]
        run.echo_from(reseed - 39, lane, magnitude, angle, ECHO_DELAY, lag=LONG_LAG_HELD)
    run.read(run.time(reseed + 50), "LOOP_STATUS", mask=0x1F)

    # Refills at the held lag
    frame = reseed + 100
    refills = []
    for lane, command, length in LONG_LAG_COMMANDS:
        if command == COMMAND_RESET:
            run.command(run.time(frame - 20), lane, COMMAND_RESET, frame)
            refills.append((lane, frame))
            frame += 40
            continue
        if length < 10:
            frame = exact_frame(run, frame)
        restart = frame + length
        run.command(run.time(frame - 14), lane, COMMAND_STOP, frame)
        if length < 10:
            run.write(run.time(frame - 14) + 0.2, "LANE_STAMP", run.count(restart), lane)
            run.write(exact_time(run, frame), "LANE_CMD", COMMAND_RESTART, lane, critical=True)
        else:
            run.command(run.time(frame, 1), lane, COMMAND_RESTART, restart)
        refills.append((lane, restart))
        frame = restart + 40
    for lane in range(LANES):
        run.inputs(lane, reseed + 40, frame - 4)
    run.mark(run.time(frame) - 1.0, "long_lag_end")
    run.read(run.time(frame), "LOOP_STATUS", mask=0x1F)
    run.long_lag = {"seed": seed, "reseed": reseed, "refills": refills, "end": frame}
    run.case_checks.append(check_long_lag)
    return frame + 20


def check_long_lag(run):
    """At 1024 words every lane is bit-exact through the growing lag and each
    refill at the held lag gives output; at 512 the case ends in window_error."""
    plan = run.long_lag
    words = pcc_model.WINDOW_WORDS
    statuses = [read.expect for read in run.reads if read.addr == address("LOOP_STATUS")
                and plan["seed"] < read.first <= plan["end"] + 2]
    if words == 512:
        if not statuses or not statuses[-1] & 0x4:
            raise ScenarioError(f"{run.name}: the long-lag case does not end in window_error at 512 words "
                                f"(LOOP_STATUS {[hex(value) for value in statuses]})")
        return f"the long-lag case ends with LOOP_STATUS 0x{statuses[-1]:02x}"
    if any(value & 0x7 != 0x3 for value in statuses):
        raise ScenarioError(f"{run.name}: window_ok is not held through the long-lag case "
                            f"(LOOP_STATUS {[hex(value) for value in statuses]})")
    for lane in range(LANES):
        for lag in LONG_LAG_READS:
            frame = plan["seed"] + ((lag << 16) - LONG_LAG_START) // -LONG_LAG_DRIFT
            if not any(run.expected[near][lane] for near in range(frame - 4, frame + 4)):
                raise ScenarioError(f"{run.name}: lane {lane} has no output at a lag of {lag} slots")
    for lane, frame in plan["refills"]:
        if not any(refill[0] == lane and frame <= refill[1] <= frame + 2 for refill in run.model.refills):
            raise ScenarioError(f"{run.name}: lane {lane} does not refill after frame {frame}")
        if not any(run.expected[later][lane] for later in range(frame + 2, frame + 17)):
            raise ScenarioError(f"{run.name}: lane {lane} gives no output within 16 frames of its "
                                f"refill at frame {frame}")
    return f"window_ok held at lags up to {LONG_LAG_HELD >> 16} slots, {len(plan['refills'])} refills"


def long_bounds_case(run, first):
    taps = run.taps
    bound = pcc_model.WINDOW_WORDS - 3
    parts = ((bound, 0, "long_bounds"), (bound + 1, 0, None), (bound, LONG_BOUND_DRIFT, None))
    run.long_bounds = []
    frame = first
    for d_lo, drift, mark in parts:
        lag = bound_lag(taps, d_lo)
        values = [("LOOP_LAG", None, lag), ("LOOP_DRIFT0", None, drift & MASK32), ("LOOP_GAIN_T", None, 0),
                  ("LOOP_GAIN_P", None, 0), ("LOOP_FREQ0", None, 0)]
        run.comment(run.time(frame - 20), f"LOOP_LAG 0x{lag:08x} gives d_lo = {d_lo}"
                                          + (f", with a drift of {drift}" if drift else ""))
        run.settings(run.time(frame - 20), values, group=f"bound_{d_lo}_{-drift}")
        grid = run.reset_dsp(frame, 1500.0)
        run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
        if mark:
            run.mark(run.time(grid), mark)
        for lane in range(LANES):
            magnitude, angle = ECHOES[lane]
            run.echo_from(grid + scenario.COPY_FRAMES, lane, magnitude, angle, ECHO_DELAY, rate=-drift,
                          lag=lag)
            run.inputs(lane, grid + 5, grid + LONG_BOUNDS_SPAN - 30)
        read_seed(run, grid + 20)
        end = grid + LONG_BOUNDS_SPAN - 26
        run.read(run.time(end), "LOOP_STATUS", mask=0x1F)
        if drift:
            run.write(run.time(end + 4), "LOOP_STATUS", 0x4, group="bound_clear")
            run.read(run.time(end + 8), "LOOP_STATUS", mask=0x1F)
        run.long_bounds.append((d_lo, drift, grid, end))
        frame = grid + LONG_BOUNDS_SPAN - 10
    run.case_checks.append(check_long_bounds)
    return frame + 30


def check_long_bounds(run):
    """The passing bound gives output from the seed on, the failing one none, and the
    passing bound with a drift gives output until the frame in which it fails."""
    results = []
    for d_lo, drift, grid, end in run.long_bounds:
        frames = [frame for frame in range(grid, end) if any(run.expected[frame])]
        statuses = [read.expect for read in run.reads if read.addr == address("LOOP_STATUS")
                    and grid < read.first <= end + 10]
        passing = d_lo == pcc_model.WINDOW_WORDS - 3
        if passing and not drift:
            good = frames and statuses == [0x13]
        elif not passing:
            good = not frames and statuses == [0x11]
        else:
            good = frames and frames[-1] < end - 10 and statuses == [0x15, 0x11]
        if not good:
            raise ScenarioError(f"{run.name}: d_lo = {d_lo} with a drift of {drift} gives outputs in "
                                f"{len(frames)} frames and LOOP_STATUS {[hex(value) for value in statuses]}")
        results.append(f"d_lo {d_lo}{' with drift' if drift else ''}: "
                       + (f"outputs to frame {frames[-1]}" if frames else "no output"))
    return ", ".join(results)


def long_fill_case(run, first):
    lag = bound_lag(run.taps, pcc_model.WINDOW_WORDS - 3)
    grid = run.reset_dsp(first + 5, 1500.0)
    run.event(run.grids[-1].release_ns + 500.0, "maxwait 64")
    run.mark(run.time(grid), "long_fill")
    for lane in range(LANES):
        run.inputs(lane, grid + 5, first + LONG_FILL_FRAMES - 40)
    read_seed(run, grid + 30)
    run.comment(run.time(grid + 60), f"LOOP_LAG 0x{lag:08x}, taken at the next seed")
    run.write(run.time(grid + 60), "LOOP_LAG", lag, group="long_fill_lag")
    assert_time = run.time(grid + 80, 2, 0.37)
    run.comment(assert_time, "rst_ref_n alone, first sample on carrier 2")
    seed = ref_pulse(run, assert_time, 1.4, 2)
    for lane in range(LANES):
        magnitude, angle = ECHOES[lane]
        run.echo_from(grid + 81, lane, magnitude, angle, ECHO_DELAY, DOPPLER, lag=lag)
    read_seed(run, seed + 40)
    fill = pcc_model.WINDOW_WORDS
    run.long_fill = (seed, seed + fill + 40, [])
    for offset in (48, fill - 20, fill + 40):
        run.read(run.time(seed + offset), "LOOP_STATUS", mask=0x1F)
        run.long_fill[2].append(run.reads[-1])
    run.case_checks.append(check_long_fill)
    if seed + fill + 80 > first + LONG_FILL_FRAMES:
        raise ScenarioError(f"{run.name}: the fill case needs {seed + fill + 80 - first} frames")


def check_long_fill(run):
    """No lane gives output until the window has filled, and every lane does after it."""
    seed, end, reads = run.long_fill
    statuses = [read.expect for read in reads]
    if statuses != [0x11, 0x11, 0x13]:
        raise ScenarioError(f"{run.name}: LOOP_STATUS reads {[hex(value) for value in statuses]} through "
                            "the fill, expected 0x11, 0x11 and 0x13")
    firsts = []
    for lane in range(LANES):
        first = next((frame for frame in range(seed, end) if run.expected[frame][lane]), None)
        if first is None or first - seed < pcc_model.WINDOW_WORDS - 10:
            raise ScenarioError(f"{run.name}: lane {lane} gives its first output after the seed in frame "
                                f"{first}, seed {seed}")
        firsts.append(first - seed)
    return f"first outputs {min(firsts)} to {max(firsts)} frames after the seed in frame {seed}"


# Hold of the window check by full. The term L - S_first is taken as a
# signed 16-bit difference, so it reads negative from about 32,768 slots after
# the lock on, and only full keeps the check passing from there. The lanes
# take samples in the first frames only, the reference ends soon after, and
# the input stays locked and counts on. The files end with the last sample
# and output, and LOOP_STATUS reads judge the rest.
FULL_WRAP_INPUTS = 300
FULL_WRAP_REFERENCE = 400
FULL_WRAP_READS = (-60, 30, 120)

FULL_WRAP_DESCRIPTION = """
Hold of the window check by full (release 1.7). The lanes run bit-exact on
the reference from the first lock, with the lag at 8 slots, and their samples
end at frame 300. The reference ends at frame 400 and the input stays locked,
so the slot count runs on. From 32,768 slots past the lock on, L - S_first
reads negative as a 16-bit signed difference, and only full, set after
WINDOW_WORDS slots, keeps window_ok at 1. LOOP_STATUS is read 60 frames
before that point and 30 and 120 frames after it.
"""


def full_wrap_frame(run, lag, first_frame):
    """First frame from a frame on whose window check would fail without full."""
    for frame in range(first_frame, run.frames):
        _, slot, first, _ = run.ref.crossed(run.cycle(frame - 1, 8))
        integer = (((slot & 0xFFFF) << 16) - lag) >> 16 & 0xFFFF
        if signed16(integer - run.taps - 3 - first) < 0 and slot > pcc_model.WINDOW_WORDS:
            return frame
    return None


def signed16(value):
    value &= 0xFFFF
    return value - 0x1_0000 if value & 0x8000 else value


def full_wrap(taps, frames=None):
    lag = 0x0008_0000
    # The lock comes near frame 40, and the term turns negative 32,768 slots on
    turn = 40 + (1 << 15) + (lag >> 16) + taps + 4
    if frames is None:
        frames = turn + max(FULL_WRAP_READS) + 60
    run = Run("full_wrap", frames, taps=taps, description=FULL_WRAP_DESCRIPTION)
    run.trim_idle = True
    start(run, lag=lag, last_input=FULL_WRAP_INPUTS)
    read_seed(run, 130)
    run.read(run.time(FULL_WRAP_INPUTS + 20), "LOOP_STATUS", mask=0x1F)
    run.quiet(run.cycle(FULL_WRAP_REFERENCE) // 3, run.ref_cycles)
    run.mark(run.time(turn + min(FULL_WRAP_READS) + 10), "full_wrap")
    for offset in FULL_WRAP_READS:
        run.comment(run.time(turn + offset), f"{abs(offset)} frames {'before' if offset < 0 else 'after'} "
                                             "the term turns negative")
        run.read(run.time(turn + offset), "LOOP_STATUS", mask=0x1F)
    run.full_wrap = (lag, turn)
    run.case_checks.append(check_full_wrap)
    return run, {"delay_frame": 100}


def check_full_wrap(run):
    """The term turns negative where the reads expect it, and window_ok holds."""
    lag, turn = run.full_wrap
    frame = full_wrap_frame(run, lag, FULL_WRAP_REFERENCE)
    if frame is None or abs(frame - turn) > 2:
        raise ScenarioError(f"{run.name}: the window check's written-slot term turns negative in frame "
                            f"{frame}, not near {turn}")
    statuses = [read.expect for read in run.reads if read.addr == address("LOOP_STATUS")]
    if statuses != [0x13] * len(statuses):
        raise ScenarioError(f"{run.name}: LOOP_STATUS reads {[hex(value) for value in statuses]}")
    return f"the written-slot term reads negative from frame {frame}, window_ok held"


RUNS = {
    "workload": workload,
    "reset_dsp": reset_dsp,
    "reset_ref": reset_ref,
    "reset_apb": reset_apb,
    "reset_lane": reset_lane,
    "ref_gap": ref_gap,
    "window": window,
    "apb": apb,
    "stamps": stamps,
    "latency": latency,
    "ref_lost": ref_lost,
    "main_taps": main_taps,
    "snapshot_sat": snapshot_sat,
}


def latency_figure(with_step, without_step):
    first = {}
    for lane in (0, 1):
        for frame, (a, b) in enumerate(zip(with_step, without_step)):
            if a[lane] != b[lane]:
                first[lane] = frame
                break
    if 0 not in first or 1 not in first:
        raise ScenarioError("latency: the step does not reach lanes 0 and 1")
    cycles = 12 * (first[1] - 2) - (12 * first[0] + 4)
    return first, cycles


def restart_figures(run):
    latencies = []
    counts = [0] * LANES
    for lane, first, end in run.stops:
        if end >= run.frames:
            continue
        output = next((frame for frame in range(end, run.frames) if run.expected[frame][lane]), None)
        if output is None:
            continue
        latencies.append(output - end)
        counts[lane] += 1
    return max(latencies), min(counts)


def set_period(period_ns):
    """Time every run with another clk_dsp period, for the fast speed grade."""
    global PERIOD_NS
    PERIOD_NS = period_ns
    scenario.PERIOD_NS = period_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--no-variants", action="store_true",
                        help="skip the check that uncertain access times do not change results")
    parser.add_argument("--taps", type=int, help="taps per lane (default: TAPS in rtl/pcc_pkg.sv)")
    parser.add_argument("--period", type=float,
                        help="clk_dsp period in ns (default: the base grade's, from model/scenario.py)")
    parser.add_argument("--fault", action="append", default=[],
                        help="write the runs with a deliberate model fault, to see the testbench fail")
    parser.add_argument("--window", type=int, default=512,
                        help="words of each lane's reference window: 512, or 1024 for the long-window "
                             "derivative, whose own cases the runs then take")
    parser.add_argument("--long-lag", action="store_true",
                        help="append the derivative's long-lag case to the window run at any window depth")
    arguments = parser.parse_args()
    try:
        package = set_window(arguments.window)
        taps = package_taps(package) if arguments.taps is None else check_taps(arguments.taps)
        faults = Faults(**{fault: True for fault in arguments.fault})
    except (ModelError, ValueError) as error:
        parser.error(str(error))
    if arguments.window != 512:
        CASES.update(DERIVATIVE_CASES)
    if arguments.long_lag:
        CASES.add("long_lag")
    base_runs = (ROOT / "tests" / "cases", ROOT / "tests" / "cases" / "fast")
    if CASES and pathlib.Path(arguments.out).resolve() in base_runs:
        parser.error("runs of another window or with the derivative's cases never go to the base "
                     "product's runs; give --out")
    if arguments.fault and pathlib.Path(arguments.out).resolve() == ROOT / "tests" / "cases":
        parser.error("runs with a fault never go to tests/cases; give --out")
    if arguments.period is not None:
        if pathlib.Path(arguments.out).resolve() == ROOT / "tests" / "cases":
            parser.error("runs at another period never go to tests/cases itself; give --out")
        set_period(arguments.period)
    if "long_fill" in CASES:
        RUNS["full_wrap"] = full_wrap
    names = arguments.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error(f"unknown run {name}")

    total = time.time()
    source = "the command line" if arguments.taps is not None else package.relative_to(ROOT)
    print(f"generate: TAPS = {taps}, from {source}", flush=True)
    print(f"generate: window {pcc_model.WINDOW_WORDS} words, from {package.relative_to(ROOT)}", flush=True)
    if CASES:
        print(f"generate: cases {', '.join(sorted(CASES))}", flush=True)
    print(f"generate: clk_dsp period {PERIOD_NS} ns", flush=True)
    for fault in arguments.fault:
        print(f"generate: deliberate fault {fault}", flush=True)
    for name in names:
        began = time.time()
        print(f"generate: {name} ...", flush=True)
        run, options = RUNS[name](taps)
        run.faults = faults
        extra = {}
        if name == "latency":
            quiet, _ = latency(taps, step=False)
            quiet.faults = faults
            quiet.finish(arguments.out, variants=False, write=False, **options)
            extra["lanes_out_nostep.hex"] = quiet.expected
        run.finish(arguments.out, variants=not arguments.no_variants, extra=extra, **options)
        folder = pathlib.Path(arguments.out) / name
        if name == "snapshot_sat":
            print(f"generate: {name}: {check_snapshot_sat(run)}", flush=True)
        if name == "main_taps":
            print(f"generate: {name}: {check_full_scale(run)}", flush=True)
        for note in run.case_notes:
            print(f"generate: {name}: {note}", flush=True)
        figures = []
        if name == "workload":
            latency_frames, restarts = restart_figures(run)
            figures = [("cycles_per_sample", 12), ("restart_latency_samples", latency_frames),
                       ("restarts_per_lane", restarts)]
        if name == "latency":
            first, cycles = latency_figure(run.expected, extra["lanes_out_nostep.hex"])
            if first[0] != STEP_SAMPLE + 2 or first[1] != STEP_SAMPLE + 6:
                raise ScenarioError(f"latency: lanes 0 and 1 leave the step-free run in frames "
                                    f"{first[0]} and {first[1]}, expected {STEP_SAMPLE + 2} and "
                                    f"{STEP_SAMPLE + 6}; the first loop update may not show in lane 1")
            figures = [("loop_latency_cycles", cycles)]
        if figures:
            with open(folder / "figures.txt", "w") as handle:
                handle.write(f"# Generated by model/generate.py from the reference model; do not edit.\n")
                for figure, value in figures:
                    handle.write(f"FIGURE {figure} {value}\n")
        size = sum(path.stat().st_size for path in folder.iterdir())
        outputs = sum(1 for row in run.expected for word in row if word)
        print(f"generate: {name}: {run.frames} frames, {outputs} valid outputs, "
              f"{len(run.reads)} reads, variants {', '.join(run.checked_groups) or 'none'}, "
              f"{size / 1024:.0f} KiB, {time.time() - began:.1f} s", flush=True)
        for access, state in run.executed_accesses:
            print(f"generate: {name}: lane {access.lane} access at {access.time_ns:.1f} ns meets the "
                  f"lane in transition and finds it {state} in the cycle in which it executes")
        for figure, value in figures:
            print(f"generate: {name}: FIGURE {figure} {value}")
    print(f"generate: {len(names)} runs in {time.time() - total:.1f} s")


if __name__ == "__main__":
    main()
