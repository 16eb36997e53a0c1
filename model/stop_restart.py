#!/usr/bin/env python3
"""Lane stops and restarts of a testbench run."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from pcc_model import COMMAND_RESTART, COMMAND_STOP, LANES, address

ROOT = pathlib.Path(__file__).resolve().parent.parent


class EventsError(Exception):
    pass


def read_events(path):
    """Lane commands as (lane, command, stamp) and the restart events, in file order."""
    stamp_lane = {address("LANE_STAMP", lane): lane for lane in range(LANES)}
    command_lane = {address("LANE_CMD", lane): lane for lane in range(LANES)}
    stamps = [0] * LANES
    commands = []
    restarts = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if len(words) < 2:
            continue
        try:
            if words[1] == "wr":
                register = int(words[2], 16)
                value = int(words[3], 16)
                if register in stamp_lane:
                    stamps[stamp_lane[register]] = value
                elif register in command_lane:
                    lane = command_lane[register]
                    commands.append((lane, value & 3, stamps[lane]))
            elif words[1] == "restart":
                restarts.append((int(words[2]), int(words[3])))
        except (IndexError, ValueError):
            raise EventsError(f"{path}:{number}: cannot read '{line}'")
    return commands, restarts


def stop_intervals(commands, restarts):
    """Each stop as (lane, stop frame, restart frame), checked against the restart events."""
    intervals = []
    stopped = [None] * LANES
    for lane, command, frame in commands:
        if command == COMMAND_STOP:
            if stopped[lane] is not None:
                raise EventsError(f"lane {lane}: stop at frame {frame} while stopped since {stopped[lane]}")
            stopped[lane] = frame
        elif command == COMMAND_RESTART:
            if stopped[lane] is None:
                raise EventsError(f"lane {lane}: restart at frame {frame} without a stop")
            intervals.append((lane, stopped[lane], frame))
            stopped[lane] = None
        else:
            raise EventsError(f"lane {lane}: command {command} at frame {frame}, which this count does not follow")
    for lane in range(LANES):
        if stopped[lane] is not None:
            raise EventsError(f"lane {lane}: stopped at frame {stopped[lane]} and never restarted")

    # The restart events come from the model's own run flags
    for lane in range(LANES):
        commanded = [end for stop_lane, _, end in intervals if stop_lane == lane]
        modelled = [frame for event_lane, frame in restarts if event_lane == lane]
        if commanded != modelled:
            raise EventsError(f"lane {lane}: restart commands at frames {commanded}, "
                              f"restart events at {modelled}")
    return intervals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("events", nargs="?", default=str(ROOT / "tests" / "cases" / "workload" / "events.txt"))
    arguments = parser.parse_args()
    path = pathlib.Path(arguments.events)

    print(f"stop_restart: reading {path}", flush=True)
    try:
        commands, restarts = read_events(path)
        if not commands:
            raise EventsError(f"{path}: no lane command")
        intervals = stop_intervals(commands, restarts)
    except (OSError, EventsError) as error:
        print(f"stop_restart: ERROR {error}")
        return 1
    print(f"stop_restart: {len(commands)} lane commands, {len(restarts)} restart events")

    # A stop counts as one while the others run when no other lane is stopped
    # in any of its frames
    print("lane  stops  restarts  others_running  shortest_frames  longest_frames")
    for lane in range(LANES):
        own = [(first, end) for stop_lane, first, end in intervals if stop_lane == lane]
        alone = sum(1 for first, end in own
                    if not any(other != lane and other_first < end and first < other_end
                               for other, other_first, other_end in intervals))
        lengths = [end - first for first, end in own]
        print(f"{lane:4d}  {len(own):5d}  {len(own):8d}  {alone:14d}  "
              f"{min(lengths, default=0):15d}  {max(lengths, default=0):14d}")
    for lane in range(LANES):
        lengths = sorted(end - first for stop_lane, first, end in intervals if stop_lane == lane)
        print(f"lane {lane} stop lengths: {' '.join(str(length) for length in lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
