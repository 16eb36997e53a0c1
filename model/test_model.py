#!/usr/bin/env python3
"""Self-tests of the reference model, each also run once with a deliberate fault that must fail it."""

import math
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pcc_model
from pcc_model import (COMMAND_RESET, COMMAND_RESTART, COMMAND_STOP, LANES, Faults, LaneResult, ModelError,
                       PccModel, RefInput, Settings, address, farrow, package_taps, pack24, saturate,
                       set_window, unpack24)
from scenario import ARRIVAL_NS, EXACT_MARGIN_NS, PCLK_NS, PERIOD_NS, Run, ScenarioError
import scenario
from stimulus import Transmit, gain
import generate

TAPS = package_taps()


class Failure(Exception):
    pass


def check(condition, text):
    if not condition:
        raise Failure(text)


# Loop error of one lane

def timing_errors(faults, lanes, delay=0.3, samples=600):
    """Mean weighted timing error of the estimator for lanes whose echoes have the given
    angles (1/1024 turn), each with its main coefficient equal to the echo and a small
    delay error, so that the residual holds only the error."""
    model = PccModel(RefInput([], [], 8), TAPS, faults)
    model.reset_dsp(0, 13, Settings())
    transmit = Transmit(7, samples + 16)
    fraction = int(delay * 1024)
    main = 12
    for lane in range(LANES):
        model.weight[lane] = 255 if lane < len(lanes) else 0
    total = 0
    for sample in range(main + 2, samples):
        frame = sample + 2
        results = []
        for lane in range(LANES):
            model.run[lane][frame] = True
            if lane >= len(lanes):
                results.append(None)
                continue
            coefficient = gain(24000, lanes[lane])
            prompt = transmit.samples[sample - main]
            words = [transmit.samples[sample - main + offset] for offset in (-1, 0, 1, 2)]
            delayed = farrow(words, fraction)
            echo = ((coefficient[0] * delayed[0] - coefficient[1] * delayed[1]) >> 15,
                    (coefficient[0] * delayed[1] + coefficient[1] * delayed[0]) >> 15)
            replica = ((coefficient[0] * prompt[0] - coefficient[1] * prompt[1]) >> 15,
                       (coefficient[0] * prompt[1] + coefficient[1] * prompt[0]) >> 15)
            residual = (saturate(echo[0] - replica[0], 12), saturate(echo[1] - replica[1], 12))
            results.append(LaneResult(sample, residual, transmit.samples[sample - main + 1], prompt,
                                      transmit.samples[sample - main - 1], coefficient))
        model.fuse(frame, results)
        total += model.errors[sample][0]
    return total / (samples - main - 2)


def test_error_sign(faults):
    """The loop's timing error has one sign for echoes at +1, -1, +j and -j."""
    means = {angle: timing_errors(faults, [angle]) for angle in (0, 512, 256, 768)}
    text = ", ".join(f"{angle}: {mean:+.1f}" for angle, mean in means.items())
    check(all(mean > 0 for mean in means.values()) or all(mean < 0 for mean in means.values()),
          f"timing error signs differ by echo phase ({text})")
    check(min(abs(mean) for mean in means.values()) > 10, f"timing error too small ({text})")
    return text


def test_no_cancel(faults):
    """Two lanes with echoes at +1 and -1 add their errors."""
    plus = timing_errors(faults, [0])
    minus = timing_errors(faults, [512])
    together = timing_errors(faults, [0, 512])
    text = f"+1 alone {plus:+.1f}, -1 alone {minus:+.1f}, together {together:+.1f}"
    check(abs(together) > 0.8 * (abs(plus) + abs(minus)), f"the lanes cancel ({text})")
    return text


# Runs of the whole model

def short_run(name, frames, faults=None, observer=None, taps=TAPS, tap_observer=None, **options):
    run = Run(name, frames, taps=taps, faults=faults, observer=observer, tap_observer=tap_observer)
    generate.start(run, **options)
    return run


def test_paused_carrier(faults):
    """A paused carrier leaves zeros in its window, so the paused samples add nothing to the replica."""
    seen = {}

    def observer(lane, frame, sample, position, phase, value):
        if lane == 1 and sample == frame:
            seen[frame] = (position, value)

    run = short_run("pause", 420, faults, observer)
    gap = run.cycle(250) // 12
    run.carrier_gap(1, gap, 37)
    run.finish(None, variants=False, delay_frame=100, write=False)
    epoch = run.ref.epochs[0]
    offset = (epoch.lock_cycle - 1 - epoch.carrier) // 4

    # Samples whose four Farrow words all lie in the gap
    inside = [frame for frame, (position, _) in seen.items()
              if gap <= (position >> 16) - 1 + offset and (position >> 16) + 2 + offset < gap + 37]
    check(len(inside) > 20, f"only {len(inside)} samples lie inside the gap")
    used = [frame for frame in inside if run.expected[frame + 2][1]]
    check(len(used) > 20, "the lane gives no output while the paused samples are in its delay line")
    nonzero = [frame for frame in inside if seen[frame][1] != (0, 0)]
    check(not nonzero, f"{len(nonzero)} of {len(inside)} paused samples are not 0, "
                       f"first {seen[nonzero[0]][1] if nonzero else None}")
    return f"{len(inside)} rotated samples from the 37-sample gap are 0, so W*u adds nothing"


def test_refill_positions(faults):
    """Refilled samples take the positions and phases that the loop had in their frames."""
    actual = {}
    refilled = {}

    def observer(lane, frame, sample, position, phase, value):
        if lane == 0 and sample == frame:
            actual[frame] = (position, phase)
        if lane == 2 and sample != frame:
            refilled[sample] = (position, phase)

    run = short_run("refill", 420, faults, observer, gain_t=0, gain_p=0, drift=0x0000_0180,
                    freq=0x0123_4567)
    run.command(run.time(300), 2, COMMAND_STOP, 320)
    run.command(run.time(330), 2, COMMAND_RESTART, 340)
    run.finish(None, variants=False, delay_frame=100, write=False)
    samples = [sample for sample in refilled if 340 - 30 <= sample < 340]
    # The refill frames' own samples and the older ones make up TAPS + 1
    expected = TAPS + 1 - math.ceil((TAPS + 1) / 3)
    check(len(samples) == expected, f"{len(samples)} samples refilled, expected {expected}")
    wrong = [sample for sample in samples if refilled[sample] != actual[sample]]
    check(not wrong, f"{len(wrong)} refilled samples differ from the loop state, first {min(wrong, default=0)}")
    return (f"{len(samples)} refilled samples at the positions and phases of frames {min(samples)} "
            f"to {max(samples)}")


def test_restart_latency(faults):
    """A restarted lane gives valid output within 16 frames with the package's taps and with 32."""
    latencies = []
    for taps in sorted({TAPS, 32}):
        run = short_run(f"latency{taps}", 460, faults, taps=taps)
        run.command(run.time(300), 1, COMMAND_STOP, 320)
        run.command(run.time(330), 1, COMMAND_RESTART, 360)
        run.finish(None, variants=False, delay_frame=100, write=False)
        first = next(frame for frame in range(360, run.frames) if run.expected[frame][1])
        latencies.append((taps, first - 360))
    text = ", ".join(f"{taps} taps: {frames} frames" for taps, frames in latencies)
    check(all(frames <= 16 for _, frames in latencies), f"restart latency above 16 ({text})")
    return text


def test_stamp_wrap(faults):
    """Commands stamped across the wrap of the frame counter act at their stamps."""
    model = PccModel(RefInput([], [], 2000), TAPS, faults)
    model.reset_dsp(0, 13, Settings())
    model.load_frame_count(0, 0xFFFF_FF00)
    model.write_stamp(1, 0x0000_0010)
    model.write_command(1, COMMAND_STOP)
    model.write_stamp(2, 0xFFFF_FFF0)
    model.write_command(2, COMMAND_STOP)
    stopped = {}
    for frame in range(400):
        if frame == 0x108:
            model.write_stamp(2, 0x0000_0030)
            model.write_command(2, COMMAND_RESTART)
        model.step(frame, [None] * LANES)
        for lane in (1, 2):
            running = model.run[lane][frame]
            if lane not in stopped and not running:
                stopped[lane] = frame
            if lane == 2 and lane in stopped and running and "restart" not in stopped:
                stopped["restart"] = frame
    expected = {1: 0x110, 2: 0xF0, "restart": 0x130}
    check(stopped == expected, f"commands act at frames {stopped}, expected {expected}")
    check(model.late == 0, "a stamp across the wrap was taken as late")
    return "stop at 0xfffffff0, stop at 0x10 and restart at 0x30 act at their stamps"


def test_update_across_refill(faults):
    """The update with a residual uses the samples of its replica, although a refill that
    starts before the update has replaced them in the delay line."""
    replicas = {}
    updates = {}
    refill_starts = set()

    def observer(lane, frame, sample, position, phase, value):
        if lane == 1 and sample != frame:
            refill_starts.add(frame)

    def tap_observer(lane, frame, sample, step, samples):
        if lane != 1:
            return
        if step == "replica":
            replicas[sample] = (frame, samples)
        else:
            updates[sample] = (frame, samples)

    # Lane 1 stops for one frame right after a valid sample
    run = short_run("update_refill", 360, faults, observer, tap_observer=tap_observer)
    run.command(run.time(280), 1, COMMAND_STOP, 300)
    run.write(run.time(280) + 0.2, "LANE_STAMP", run.count(301), 1)
    run.write(generate.exact_time(run, 300), "LANE_CMD", COMMAND_RESTART, 1, critical=True)
    run.finish(None, variants=False, delay_frame=100, write=False)

    crossing = [sample for sample, (frame, _) in updates.items()
                if any(replicas[sample][0] < start <= frame for start in refill_starts)]
    check(crossing == [299], f"updates across a refill start for samples {crossing}, expected [299]")
    wrong = [sample for sample, (_, samples) in updates.items() if samples != replicas[sample][1]]
    check(not wrong, f"the updates of samples {wrong} use other samples than their replicas")
    start = min(start for start in refill_starts if start > replicas[299][0])
    return (f"{len(updates)} updates use their replicas' samples, including that of sample 299 in "
            f"frame {updates[299][0]}, after the refill start in frame {start}")


def test_window_error(faults):
    """window_error is set when window_ok falls while the loop runs, not while the window
    is still filling after the seed, and a W1C write clears it for good."""
    frames = 200
    words = [1 << 26 | (cycle % 4) << 24 | pack24((cycle % 7, -(cycle % 5))) for cycle in range(900)]
    model = PccModel(RefInput(words, [], 4 * frames + 16), TAPS, faults)
    settings = Settings()
    settings.enable = 1
    settings.drift0 = 0x0000_1000
    model.reset_dsp(0, 13, settings)
    history = []
    cleared = None
    for frame in range(frames):
        if cleared is None and model.window_error:
            cleared = frame
            model.clear_status(0x4)
        model.step(frame, [None] * LANES)
        history.append((model.running, model.window_ok, model.window_error))
    seed = next(frame for frame, (running, _, _) in enumerate(history) if running)
    passed = next(frame for frame, (_, ok, _) in enumerate(history) if ok)
    lost = next(frame for frame in range(passed, frames) if not history[frame][1])
    text = f"seed in frame {seed}, window_ok from {passed} to {lost - 1}"
    check(seed < passed, f"the window check passes at the seed ({text})")
    check(not any(error for _, _, error in history[:lost]),
          f"window_error is set before window_ok falls ({text})")
    check(history[lost][2], f"window_error is not set when window_ok falls ({text})")
    check(cleared == lost + 1 and all(running and not ok and not error
                                      for running, ok, error in history[cleared:]),
          f"window_error is set again after the W1C write ({text})")
    return f"{text}, window_error set in frame {lost} only"


def window_history(faults, lag, frames):
    """Running and window_ok of each frame from the first lock, at a LOOP_LAG."""
    words = [1 << 26 | (cycle % 4) << 24 | pack24((cycle % 7, -(cycle % 5))) for cycle in range(4 * frames)]
    model = PccModel(RefInput(words, [], 4 * frames + 16), TAPS, faults)
    settings = Settings()
    settings.enable = 1
    settings.lag = lag
    model.reset_dsp(0, 13, settings)
    history = []
    for frame in range(frames):
        model.step(frame, [None] * LANES)
        history.append((model.running, model.window_ok, model.slot16))
    return history


def test_long_window(faults):
    """At 1024 words the check passes d_lo = 1021 once the window has filled, and never
    passes d_lo = 1022."""
    set_window(1024)
    try:
        passing = window_history(faults, generate.bound_lag(TAPS, 1021), 1100)
        failing = window_history(faults, generate.bound_lag(TAPS, 1022), 1100)
    finally:
        set_window(512)
    passed = next((frame for frame, (_, ok, _) in enumerate(passing) if ok), None)
    check(passed is not None, "d_lo = 1021 never passes")
    slot = passing[passed][2]
    check(slot >= 1021 and all(ok for _, ok, _ in passing[passed:]),
          f"d_lo = 1021 passes at slot {slot}, before the window has filled, or not to the end")
    check(all(running and not ok for running, ok, _ in failing[passed:]), "d_lo = 1022 passes")
    return f"d_lo = 1021 passes from slot {slot} on, d_lo = 1022 never"


def test_ref_lost(faults):
    """ref_lost is set in the cycle after the crossed lock falls, survives a W1C write in
    the cycle of the fall, is cleared by one in the next cycle and by rst_dsp_n."""
    words = [1 << 26 | (cycle % 4) << 24 for cycle in range(400)]
    ref = RefInput(words, [(600.37, 750.0)], 400, faults)
    check(ref.lock_falls == [601], f"the crossed lock falls in cycles {ref.lock_falls}, expected [601]")
    status = address("LOOP_STATUS")

    def read(model, cycle):
        return model.read_register(status, cycle) & 0x30

    model = PccModel(ref, TAPS, faults)
    model.reset_dsp(0, 13, Settings())
    seen = [read(model, cycle) for cycle in (600, 601, 602)]
    check(seen == [0x10, 0x00, 0x20], f"bits 4 and 5 read {seen} in cycles 600 to 602")
    kept = []
    for clear in (600, 601, 602):
        model.clear_status(0x20, clear)
        kept.append(read(model, 610) >> 5)
    check(kept == [1, 1, 0], f"ref_lost after a W1C write in cycles 600 to 602 reads {kept}")
    model.clear_status(0x20, 600)
    model.reset_dsp(60, 733, Settings())
    check(read(model, 760) == 0, "rst_dsp_n leaves ref_lost set")
    return "fall in cycle 601 read from 602, kept by a W1C write in 601, cleared by one in 602"


def test_settings_copy(faults):
    """After rst_dsp_n the loop seeds in frame 1 of the new grid, when the settings
    copy that the clk_dsp side asks for has come, with a LOOP_LAG that lands in
    the register file as the reset ends."""
    run = short_run("settings_copy", 420, faults)
    frame, edge = generate.race_frame(run, 300)
    grid = run.reset_dsp(frame, 1500.0)
    run.write(edge - PCLK_NS - 0.25, "LOOP_LAG", 0x0014_0000, critical=True)
    try:
        run.finish(None, variants=False, delay_frame=100, write=False)
    except (ModelError, ScenarioError) as error:
        raise Failure(str(error))
    model = run.model
    slot = run.ref.crossed(run.cycle(grid + 1, 8))[1]
    check(model.seed_frame == grid + 2 and model.seed_count == 2,
          f"the loop seeds in frame {model.seed_frame} (count {model.seed_count}), expected {grid + 2} (count 2)")
    check(model.seed_position == ((slot << 16) - 0x0014_0000) & 0xFFFF_FFFF,
          f"the seed 0x{model.seed_position:08x} is not from the written lag")
    return f"seed in frame {grid + 2} (count 2) at 0x{model.seed_position:08x}"


def test_short_ref(faults):
    """A fall of the crossed lock that is back before the next phase 8 stops the loop
    there, and the loop seeds again a frame later from the new slot count."""
    run = short_run("short_ref", 420, faults)
    frame = 300
    start = run.time(frame, generate.SHORT_REF_PHASE, generate.SHORT_REF_FRACTION)
    run.reset_ref(start, start + generate.SHORT_REF_NS)
    try:
        run.finish(None, variants=False, delay_frame=100, write=False)
    except (ModelError, ScenarioError) as error:
        raise Failure(str(error))
    model = run.model
    fall = run.ref.lock_falls[-1]
    low = [cycle for cycle in range(fall, run.cycle(frame + 2)) if not run.ref.crossed(cycle)[0]]
    check(low and low[-1] < run.cycle(frame + 1, 8),
          f"the crossed lock is low in cycles {low[:1]} to {low[-1:]}, not only between two phase-8 cycles")
    slot = run.ref.crossed(run.cycle(frame + 2, 8))[1]
    check(model.seed_frame == frame + 3 and model.seed_position == ((slot << 16) - 0x0008_0000) & 0xFFFF_FFFF,
          f"the loop seeds in frame {model.seed_frame} at 0x{model.seed_position:08x}, expected frame "
          f"{frame + 3} from slot {slot}")
    return f"lock low in cycles {low[0]} to {low[-1]}, seed in frame {frame + 3} from slot {slot}"


def transition_request(run, frame, phases):
    """A request time whose arrival window starts before a frame and whose access
    executes in one of the given phases of that frame."""
    edge = generate.pclk_edge_between(run.time(frame) - ARRIVAL_NS[1], run.time(frame))
    while edge is not None and edge + ARRIVAL_NS[0] < run.time(frame):
        at = edge - 0.25
        edge += PCLK_NS
        try:
            cycle = run.execute_cycle(at)
        except ScenarioError:
            continue
        if run.frame_of_cycle(cycle) in [(frame, phase) for phase in phases]:
            return at
    raise Failure(f"no request meets the lane's transition into frame {frame}")


def test_lane_transition(faults):
    """A lane access whose arrival window meets a lane's stop or reset takes the lane
    state of the cycle in which it executes."""
    run = short_run("transition", 420, faults)
    try:
        run.command(run.time(280), 1, COMMAND_STOP, 300)
        stop_at = transition_request(run, 300, range(0, 12))
        run.read_error(stop_at, address("SNAP_DATA", 1), lane=1, critical=True)
        run.command(run.time(310), 1, COMMAND_RESTART, 340)
        run.command(run.time(330), 2, COMMAND_RESET, 360)
        reset_at = transition_request(run, 359, range(0, 10))
        run.write_error(reset_at, address("SNAP_CTRL", 2), 1, lane=2, critical=True)
        run.finish(None, variants=False, delay_frame=100, write=False)
    except ScenarioError as error:
        raise Failure(str(error))
    decided = [(access.lane, state) for access, state in run.executed_accesses]
    check(decided == [(1, "stopped"), (2, "reset")],
          f"accesses decided by their cycle: {decided}, expected lane 1 stopped and lane 2 reset")
    return (f"a read at {stop_at:.1f} ns finds lane 1 stopped and a write at {reset_at:.1f} ns "
            "finds lane 2 in reset, in the cycles in which they execute")


def phase_request(run, first, offset, phase):
    """A lane reset frame from a given one, and a request time whose access executes
    in a phase of the frame that lies offset frames from the reset frame."""
    for reset in range(first, first + generate.SEARCH_FRAMES):
        frame = reset + offset
        edge = generate.pclk_edge_between(run.time(frame) - ARRIVAL_NS[1], run.time(frame + 1))
        while edge is not None and edge < run.time(frame + 1):
            at = edge - 0.25
            edge += PCLK_NS
            try:
                cycle = run.execute_cycle(at)
            except ScenarioError:
                continue
            if run.frame_of_cycle(cycle) == (frame, phase):
                return reset, at
    raise Failure(f"no reset frame from {first} takes an access in phase {phase} of frame F{offset:+d}")


def test_reset_frame_access(faults):
    """A lane reset at frame F closes the lane to accesses for the whole of frame
    F - 1: a read in phase 10 and an arm in phase 11 end with PSLVERR, and an
    access in phase 0 of frame F gets the normal answer."""
    run = short_run("reset_frame", 420, faults)
    cases = ((1, 10, "read"), (2, 11, "arm"), (3, 0, "write"))
    placed = []
    first = 260
    try:
        for lane, phase, kind in cases:
            offset = 0 if kind == "write" else -1
            reset, at = phase_request(run, first, offset, phase)
            run.command(run.time(reset - 20), lane, COMMAND_RESET, reset)
            if kind == "read":
                run.read_error(at, address("SNAP_DATA", lane), lane=lane, critical=True)
            elif kind == "arm":
                run.write_error(at, address("SNAP_CTRL", lane), 1, lane=lane, critical=True)
            else:
                run.write(at, "SNAP_CTRL", 0, lane, critical=True)
            placed.append(f"lane {lane} {kind} in phase {phase} of F{offset:+d} (F = {reset})")
            first = reset + 30
        run.finish(None, variants=False, delay_frame=100, write=False)
    except ScenarioError as error:
        raise Failure(str(error))
    decided = [(access.lane, state) for access, state in run.executed_accesses]
    check(decided == [(1, "reset"), (2, "reset"), (3, "running")],
          f"accesses decided by their cycle: {decided}, expected lanes 1 and 2 in reset and lane 3 "
          "running")
    return ", ".join(placed)


def test_read_across_reset(faults):
    """A snapshot read that the lane takes before its reset frame is answered if the
    lane acknowledges it before that frame begins (executed in phase 7 of frame
    F - 2), and ends with PSLVERR if not (executed in phase 8)."""
    run = short_run("read_across_reset", 420, faults)
    cases = ((7, False), (8, True), (11, True))
    placed = []
    try:
        run.write(run.time(100, 6), "SNAP_CTRL", 1, 1, critical=True)
        first = 200
        for phase, error in cases:
            reset, at = phase_request(run, first, -2, phase)
            run.command(run.time(reset - 20), 1, COMMAND_RESET, reset)
            if error:
                run.read_error(at, address("SNAP_DATA", 1), lane=1, critical=True)
            else:
                run.read(at, "SNAP_DATA", 1, critical=True)
            placed.append(f"phase {phase} {'PSLVERR' if error else 'answered'} (F = {reset})")
            first = reset + 30
        run.finish(None, variants=False, delay_frame=100, write=False)
    except ScenarioError as error:
        raise Failure(str(error))
    decided = [state for _, state in run.executed_accesses]
    check(decided == ["running", "reset", "reset"],
          f"reads decided by their cycles: {decided}, expected the lane running for the first "
          "and in reset for the other two")
    return "reads in frame F - 2: " + ", ".join(placed)


def test_snapshot_sat(faults):
    """Snapshot word bit 24 is 1 where sat12 clipped e_I or e_Q, and a lane reset
    loses a clipped residual still in flight together with its flag."""
    model = PccModel(RefInput([], [], 8), TAPS, faults)
    model.reset_dsp(0, 13, Settings())
    lane = model.lanes[0]

    # A unit main coefficient, so that the scaled replica is the rotated sample
    lane.weights = [(1 << 15, 0)] + [(0, 0)] * (TAPS - 1)
    replica = (-700, 600)
    cases = [((2047, 5), 0), ((2048, 5), 1), ((-2048, 5), 0), ((-2049, 5), 1),
             ((5, 2047), 0), ((5, 2048), 1), ((5, -2048), 0), ((5, -2049), 1),
             ((2048, -2049), 1), ((-2048, 2047), 0), ((0, 0), 0)]
    model.arm_snapshot(0)
    frame = 40

    def present(difference):
        sample = frame - 1
        lane.valid.add(sample)
        lane.received[sample] = (difference[0] + replica[0], difference[1] + replica[1])
        for tap in range(TAPS):
            lane.rotated[sample - tap] = replica if tap == 0 else (0, 0)

    for difference, _ in cases:
        present(difference)
        for step in (frame, frame + 1):
            model.run[0][step] = True
            model.step_lane(lane, step)
        frame += 2
    words = []
    for word in range(len(cases)):
        model.settings.snap_addr[0] = word
        words.append(model.read_register(address("SNAP_DATA", 0)))
    for (difference, sat), word in zip(cases, words):
        residual = (saturate(difference[0], 12), saturate(difference[1], 12))
        check(word == sat << 24 | pack24(residual),
              f"difference {difference}: word {word:08x}, expected SAT {sat} and {pack24(residual):06x}")

    # A reset frame drops the clipped residual that waits for its output
    present((2048, -2049))
    model.run[0][frame] = True
    model.step_lane(lane, frame)
    model.reset_frame[0] = frame + 1
    model.run[0][frame + 1] = True
    model.step_lane(lane, frame + 1)
    check(lane.snapshot[len(cases)] is None and lane.snap_index is None,
          "the lane reset did not drop the residual in flight or end the capture")
    return f"{len(cases)} words with SAT {''.join(str(word >> 24) for word in words)}"


# Stimulus of the runs, each check seen to fail without the stimulus it needs

def check_saturation(saturate):
    """The reset_lane run brings every lane's rotated samples to full scale and
    within 15 of it in both signs on I and Q, and saturates its residuals."""
    rotated = set()

    def observer(lane, frame, sample, position, phase, value):
        for part, component in enumerate(value):
            if component in (2047, -2048):
                rotated.add((lane, part, "full", component > 0))
            elif 2033 <= abs(component) <= 2046:
                rotated.add((lane, part, "near", component > 0))

    run, options = generate.reset_lane(TAPS, saturate=saturate, observer=observer)
    run.finish(None, variants=False, write=False, **options)
    residual = set()
    for row in run.expected:
        for lane, word in enumerate(row):
            if word and word >> 24:
                for part, component in enumerate(unpack24(word)):
                    if component in (2047, -2048):
                        residual.add((lane, part, component > 0))
    missing = [f"lane {lane} {'IQ'[part]} {kind} {'+' if positive else '-'}"
               for lane in range(LANES) for part in (0, 1) for kind in ("full", "near")
               for positive in (True, False) if (lane, part, kind, positive) not in rotated]
    missing += [f"lane {lane} residual {'IQ'[part]} {'+' if positive else '-'}"
                for lane in range(LANES) for part in (0, 1) for positive in (True, False)
                if (lane, part, positive) not in residual]
    check(not missing, f"{len(missing)} cases not reached, first {missing[:3]}")
    return f"{len(rotated)} rotator and {len(residual)} residual cases reached"


# Guards of the model, each seen to stop a run on a bad input

def guard_window(bad):
    """A lane that reads a window word overwritten by a new lock stops the run. The
    loop stops within a frame of a short rst_ref_n, and the new lock writes from
    address 0, so the bad run puts lane 0's read position on address 1 in the
    frame after the pulse."""
    frames = 640
    positions = {}

    def observer(lane, frame, sample, position, phase, value):
        if lane == 0 and sample == frame:
            positions[frame] = position >> 16

    probe = short_run("guard_window", frames, observer=observer)
    probe.finish(None, variants=False, delay_frame=100, write=False)
    frame = 300
    if bad:
        frame = next(frame for frame in range(300, frames - 40)
                     if positions.get(frame + 1, 0) % pcc_model.WINDOW_WORDS == 1)
    run = short_run("guard_window", frames)
    start = run.time(frame, 9, 0.5)
    run.reset_ref(start, start + 30.0)
    run.finish(None, variants=False, delay_frame=100, write=False)


def guard_settings_copy(bad):
    """A clk_dsp period at which the settings copy after rst_dsp_n can come after phase
    8 of frame 1 stops the generator, since the seed would then move a frame."""
    period = scenario.PERIOD_NS
    scenario.PERIOD_NS = 5.0 if bad else period
    try:
        run = short_run("guard_settings_copy", 400)
        run.reset_dsp(300, 1500.0)
        run.settings_copy(run.grids[-1])
    finally:
        scenario.PERIOD_NS = period


def guard_copy_write(bad):
    """A settings write that lands while the settings request after rst_dsp_n may be
    toggling stops the generator, since the copy may or may not hold it."""
    run = short_run("guard_copy_write", 400)
    grid = run.reset_dsp(300, 1500.0)
    request = run.time(grid, scenario.LINK_READY_PHASE) + (scenario.COPY_REQUEST_EDGES - 1) * PCLK_NS
    at = request + (0.0 if bad else 200.0)
    edge = generate.pclk_edge_between(at - 2 * PCLK_NS, at)
    run.write(edge - 0.25, "LOOP_LAG", 0x0014_0000)
    run.settings_copy(run.grids[-1])


def guard_cut_read(bad):
    """A read cut by presetn that never crosses to clk_dsp stops the generator."""
    run = short_run("guard_cut_read", 400)
    run.read_cut(run.time(300), "ID" if bad else "FRAME_COUNT", 2 * PCLK_NS)


def guard_exact_setting(bad):
    """A LANE_CFG write said to reach the lane in a known frame stops the generator
    when its arrival window crosses a frame start."""
    run = short_run("guard_exact_setting", 300)
    frame, at = generate.early_time(run, 200, 220)
    if bad:
        at = run.time(frame, 11) - 30.0
    run.write(at, "LANE_CFG", generate.lane_config(mu=11), 1, critical=True, exact=True)


def guard_test_mode(bad):
    """An APB access that may still run while test_mode is 1 stops the generator."""
    run = short_run("guard_test_mode", 400)
    if bad:
        run.read(run.time(299), "LOOP_STATUS")
    run.reset_dsp(300, 1500.0, test_mode=True)


def guard_exact_access(bad):
    """An exact access whose request toggles close to a clk_dsp edge stops the generator."""
    run = short_run("guard_exact_access", 300)
    at, _ = generate.exact_request(run, run.time(200), fall_offset=None)
    while bad:
        toggle = at + 0.25 + PCLK_NS
        distance = (toggle / PERIOD_NS - 0.5) % 1.0 * PERIOD_NS
        if min(distance, PERIOD_NS - distance) < EXACT_MARGIN_NS:
            break
        at += PCLK_NS
    run.read(at, "LOOP_STATUS", mask=0x30, critical=True, exact=True)


def guard_fall_cycle(bad):
    """A rst_ref_n whose crossed lock does not fall in the cycle that the run
    expects stops the generator."""
    run = short_run("guard_fall_cycle", 360)
    at, cycle = generate.exact_request(run, run.time(300))
    run.write(at, "LOOP_STATUS", 0x20, critical=True, exact=True)
    run.expect_fall(cycle)
    start = (cycle - 2 + 0.5 + 0.37 + (1 if bad else 0)) * PERIOD_NS
    run.reset_ref(start, start + 1500.0)
    run.finish(None, variants=False, delay_frame=100, write=False)


def guard_transition_edge(bad):
    """A lane access that meets a lane's stop and whose request toggles close to a
    clk_dsp edge stops the generator, because its cycle is not known."""
    run = short_run("guard_transition_edge", 360)
    run.command(run.time(280), 1, COMMAND_STOP, 300)
    edge = generate.pclk_edge_between(run.time(300) - ARRIVAL_NS[1], run.time(300))
    while edge + ARRIVAL_NS[0] < run.time(300):
        at = edge - 0.25
        edge += PCLK_NS
        toggle = at + 0.25 + PCLK_NS
        distance = (toggle / PERIOD_NS - 0.5) % 1.0 * PERIOD_NS
        if (min(distance, PERIOD_NS - distance) < EXACT_MARGIN_NS) != bad:
            continue
        try:
            if run.frame_of_cycle(run.execute_cycle(at))[0] == 300:
                break
        except ScenarioError:
            break
    run.read_error(at, address("SNAP_DATA", 1), lane=1, critical=True)
    run.finish(None, variants=False, delay_frame=100, write=False)


def guard_reset_search(bad):
    """The search for a read in the frame before a lane's reset frame gives up after
    its last frame. With no phase of that frame open to the placement, it must stop
    the run."""
    run = short_run("guard_reset_search", 400)
    phases = generate.RESET_READ_PHASES
    if bad:
        generate.RESET_READ_PHASES = 0
    try:
        generate.reset_access(run, 300)
    finally:
        generate.RESET_READ_PHASES = phases


def guard_test_pulse(bad):
    """A test-mode rst_dsp_n pulse that rises within 1 ns of a clk_dsp edge stops the
    generator, since the recovery and removal of the flops decide its frame 0."""
    run = short_run("guard_test_pulse", 400)
    width = PERIOD_NS - 1.5 - 0.5 if bad else generate.TEST_RESET_NS
    run.test_reset_pulse(300, 1.5, width)


def guard_link_hold(bad):
    """A read that starts while rst_dsp_n is asserted and can still find the link down
    after nine cycles of its access phase stops the generator, since it would end
    with PSLVERR. Its setup phase ends 3.5 pclk cycles before the release in the good
    run and 4 in the bad one."""
    run = short_run("guard_link_hold", 400)
    frame, release, edge = generate.access_pulse(run, 300, -80.0 if bad else -70.0)
    run.reset_dsp(frame, release - run.time(frame, 6, 0.3))
    run.read_at_release(edge - PCLK_NS - 0.25, "ID")


GUARDS = ((guard_window, ModelError), (guard_settings_copy, ScenarioError), (guard_copy_write, ScenarioError),
          (guard_cut_read, ScenarioError), (guard_exact_setting, ScenarioError),
          (guard_test_mode, ScenarioError), (guard_exact_access, ScenarioError),
          (guard_fall_cycle, ScenarioError), (guard_transition_edge, ScenarioError),
          (guard_reset_search, ScenarioError), (guard_test_pulse, ScenarioError),
          (guard_link_hold, ScenarioError))


TESTS = (
    (test_error_sign, "no_conjugate"),
    (test_no_cancel, "no_coefficient"),
    (test_paused_carrier, "hold_paused"),
    (test_refill_positions, "refill_without_drift"),
    (test_restart_latency, "refill_one_per_frame"),
    (test_stamp_wrap, "unsigned_stamps"),
    (test_update_across_refill, "update_from_line"),
    (test_window_error, "window_error_level"),
    (test_ref_lost, "ref_lost_clear_wins"),
    (test_lane_transition, "lane_state_at_arrival"),
    (test_reset_frame_access, "reset_frame_open_late"),
    (test_read_across_reset, "read_in_flight_kept"),
    (test_snapshot_sat, "sat_after_clip"),
    (test_long_window, "base_window_bound"),
    (test_settings_copy, "settings_at_release"),
    (test_short_ref, "lock_fall_missed"),
)


def main():
    failed = 0
    began = time.time()
    for test, fault in TESTS:
        name = test.__name__
        try:
            detail = test(Faults())
            print(f"test_model: {name}: pass ({detail})", flush=True)
        except Failure as error:
            print(f"test_model: {name}: FAIL: {error}", flush=True)
            failed += 1
        try:
            detail = test(Faults(**{fault: True}))
            print(f"test_model: {name} with fault {fault}: FAIL, the test did not see the fault "
                  f"({detail})", flush=True)
            failed += 1
        except Failure as error:
            print(f"test_model: {name} with fault {fault}: fails as it should: {error}", flush=True)
    try:
        detail = check_saturation(True)
        print(f"test_model: check_saturation: pass ({detail})", flush=True)
    except Failure as error:
        print(f"test_model: check_saturation: FAIL: {error}", flush=True)
        failed += 1
    try:
        detail = check_saturation(False)
        print(f"test_model: check_saturation without the tone and impulses: FAIL, the check "
              f"passes ({detail})", flush=True)
        failed += 1
    except Failure as error:
        print(f"test_model: check_saturation without the tone and impulses: fails as it "
              f"should: {error}", flush=True)
    for guard, error in GUARDS:
        name = guard.__name__
        try:
            guard(False)
            print(f"test_model: {name}: the good run passes", flush=True)
        except (ModelError, ScenarioError) as stop:
            print(f"test_model: {name}: FAIL, the good run stops: {stop}", flush=True)
            failed += 1
        try:
            guard(True)
            print(f"test_model: {name}: FAIL, the bad run does not stop", flush=True)
            failed += 1
        except error as stop:
            print(f"test_model: {name}: the bad run stops as it should: {stop}", flush=True)
    print(f"test_model: TAPS = {TAPS}, {len(TESTS)} tests, a stimulus check and {len(GUARDS)} guards, "
          f"{failed} failures, "
          f"{time.time() - began:.1f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
