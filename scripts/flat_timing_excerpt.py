#!/usr/bin/env python3
"""Flat timing excerpt

Writes the verdict lines of make check-flat-timing and of its bad case, and
the worst setup and hold path of each session, into runs/excerpts/flat_timing.txt.
Usage: flat_timing_excerpt.py CHECKS_FOLDER RUN_NAME
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flat_timing_excerpt.py CHECKS_FOLDER RUN_NAME")
    folder, run = sys.argv[1:]
    lines = [f"# Flat timing of {run} ({folder}/flat_timing/*.log and *.paths, and the bad case);"
             " written by scripts/flat_timing_excerpt.py"]
    sessions = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
    for mode, corner in sessions:
        with open(f"{folder}/flat_timing/{mode}_{corner}.log") as file:
            verdicts = [line.rstrip() for line in file if line.startswith(("PASS flat_timing_", "FAIL flat_timing_"))]
        if not verdicts:
            sys.exit(f"FAIL flat_timing_excerpt: no verdict in {mode}_{corner}.log")
        lines.append(verdicts[-1])
    with open(f"{folder}/cases/flat_timing/func_slow.log") as file:
        case = [line.rstrip() for line in file if line.startswith(("PASS flat_timing_", "FAIL flat_timing_"))]
    if not case:
        sys.exit("FAIL flat_timing_excerpt: no verdict in the bad case's log")
    lines.append("bad case: " + case[-1])
    lines.append("# worst paths: mode, corner, check, slack (ns, as the report rounds it), startpoint -> endpoint")
    for mode, corner in sessions:
        with open(f"{folder}/flat_timing/{mode}_{corner}.paths") as file:
            text = file.read()
        worst = {}
        for block in re.split(r"\n(?=Startpoint:)", text):
            start = re.search(r"Startpoint: (\S+)", block)
            end = re.search(r"Endpoint: (\S+)", block)
            kind = re.search(r"Path Type: (max|min)", block)
            slack = re.search(r"(-?[0-9.]+)\s+slack", block)
            if not (start and end and kind and slack):
                continue
            check = "setup" if kind.group(1) == "max" else "hold"
            value = float(slack.group(1))
            if check not in worst or value < worst[check][0]:
                worst[check] = (value, start.group(1), end.group(1))
        if set(worst) != {"setup", "hold"}:
            sys.exit(f"FAIL flat_timing_excerpt: no setup or hold path in {mode}_{corner}.paths")
        for check in ("setup", "hold"):
            value, start, end = worst[check]
            lines.append(f"{mode} {corner} {check} {value:.2f} {start} -> {end}")
    with open("runs/excerpts/flat_timing.txt", "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"wrote runs/excerpts/flat_timing.txt: {len(lines)} lines")


if __name__ == "__main__":
    main()
