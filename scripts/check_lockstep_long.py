#!/usr/bin/env python3
# Lockstep runs of the long-window derivative against their listed differences

import argparse
import os
import re
import sys

NAME = "check_lockstep_long"

# Reasons of a failing lockstep verdict that a listed difference can explain.
# Any other reason fails the run as it stands.
DIFFERENCE_REASONS = (
    re.compile(r"\d+ APB accesses differ in address, data or PSLVERR"),
    re.compile(r"\d+ failing differences in \d+ signals \(.*\), first .+"),
    re.compile(r"the bench's own verdict is BENCH FAIL"),
)
VERDICT = re.compile(r"^(PASS|FAIL) lockstep_(\S+)(?: (.*))?$")
DIFFERS = re.compile(r"^LOCKSTEP differs (\S+) window (\S+) value (\d+)/(\d+) design_unknown (\d+)/(\d+) "
                     r"reference_unknown (\d+)/(\d+) from \S+ ns \S+ (?:rise|fall) to \S+ ns failing (\d+) from (\S+)$")
APB_MISMATCH = re.compile(r"^LOCKSTEP apb mismatch access (\d+): design (rd|wr) 0x([0-9a-fA-F]+) .*$")
APB_SUMMARY = re.compile(r"^LOCKSTEP apb design \d+ reference \d+ compared \d+ differing (\d+) .*$")
FIRST_FAILING = re.compile(r"^LOCKSTEP mismatch at (\S+) ns (\S+ (?:rise|fall)): (\S+) design \S+ reference \S+ "
                           r"\((value|design_unknown|reference_unknown), (port|register|inside|outside|reported)\)$")
BENCH = re.compile(r"^BENCH (PASS|FAIL)$")
WINDOW = re.compile(r"^WINDOW design (\d+) address bits, reference (\d+) address bits$")


# Cause written with the differences seen, which a list must replace
UNKNOWN_CAUSE = "?"


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


# Read the listed differences, each keyed by its run, kind and signal or access
def read_differences(path, runs):
    listed = {}
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{path} line {number}"
            fields = line.split(None, 1)
            if fields[0] == "signal":
                parts = line.split(None, 7)
                if len(parts) < 8:
                    fail(f"{where}: a signal entry needs a run, a signal, a time, a clock, rise or fall, a count and a cause")
                _, run, signal, first, clock, edge, count, cause = parts
                if edge not in ("rise", "fall") or not re.fullmatch(r"\d+\.\d{3}", first) or not count.isdigit():
                    fail(f"{where}: '{first} {clock} {edge} {count}' is no time, clock edge and count")
                key = (run, "signal", signal)
                value = (first, f"{clock} {edge}", int(count))
            elif fields[0] == "apb":
                parts = line.split(None, 4)
                if len(parts) < 5 or not parts[2].isdigit() or not re.fullmatch(r"0x[0-9a-f]{3}", parts[3]):
                    fail(f"{where}: an apb entry needs a run, an access number, an address 0xNNN and a cause")
                _, run, access, address, cause = parts
                key = (run, "apb", int(access))
                value = address
            elif fields[0] == "bench":
                parts = line.split(None, 2)
                if len(parts) < 3:
                    fail(f"{where}: a bench entry needs a run and a cause")
                _, run, cause = parts
                key = (run, "bench", "")
                value = "FAIL"
            else:
                fail(f"{where}: unknown entry '{fields[0]}', expected signal, apb or bench")
            if cause.strip() == UNKNOWN_CAUSE:
                fail(f"{where}: no cause given")
            if run not in runs:
                fail(f"{where}: run {run} is not among the runs compared ({' '.join(runs)})")
            if key in listed:
                fail(f"{where}: {' '.join(map(str, key))} is listed twice")
            listed[key] = (value, cause, where)
    return listed


# The differences that one run shows, and the reasons why it could not be
# judged at all
def read_run(folder, run, window_bits):
    log = os.path.join(folder, f"{run}.log")
    verdict_path = os.path.join(folder, f"{run}.verdict")
    problems = []
    seen = {}
    for path in (log, verdict_path):
        if not os.path.isfile(path):
            return seen, [f"no file {path}"]

    # Verdict of the lockstep check: every reason must be a difference
    verdicts = []
    with open(verdict_path) as file:
        for line in file:
            match = VERDICT.match(line.rstrip("\n"))
            if match and match.group(2) == run:
                verdicts.append(match)
    if not verdicts:
        return seen, [f"no lockstep verdict in {verdict_path}"]
    if len(verdicts) > 1:
        problems.append(f"{len(verdicts)} lockstep verdicts in {verdict_path}")
    verdict = verdicts[-1]
    if verdict.group(1) == "FAIL":
        text = re.sub(r", log \S+$", "", verdict.group(3) or "")
        for reason in text.split("; "):
            if not any(pattern.fullmatch(reason) for pattern in DIFFERENCE_REASONS):
                problems.append(f"the lockstep check failed for a reason that no listed difference explains: {reason}")

    # Differing signals, APB accesses, the bench's verdict and both windows
    apb_differing = None
    bench = None
    window = None
    failing = {}
    first_edge = {}
    with open(log, errors="replace") as file:
        for raw in file:
            line = raw.rstrip("\n")
            match = DIFFERS.match(line)
            if match and int(match.group(9)) > 0:
                failing[match.group(1)] = (match.group(10), int(match.group(9)))
                continue
            match = FIRST_FAILING.match(line)
            if match and match.group(5) in ("port", "register", "outside") and match.group(3) not in first_edge:
                first_edge[match.group(3)] = (match.group(1), match.group(2))
                continue
            match = APB_MISMATCH.match(line)
            if match:
                seen[(run, "apb", int(match.group(1)))] = f"0x{match.group(3).lower()}"
                continue
            match = APB_SUMMARY.match(line)
            if match:
                apb_differing = int(match.group(1))
                continue
            match = BENCH.match(line)
            if match:
                bench = match.group(1)
                continue
            match = WINDOW.match(line)
            if match:
                window = (int(match.group(1)), int(match.group(2)))
    for signal, (first, count) in failing.items():
        time, edge = first_edge.get(signal, (None, None))
        if time is None or float(time) != float(first):
            problems.append(f"no printed difference of {signal} at its first failing time {first} ns; raise the detail limit")
            continue
        seen[(run, "signal", signal)] = (f"{float(first):.3f}", edge, count)
    if window != window_bits:
        problems.append(f"the log shows window addresses of {window} bits (design, reference), expected {window_bits}")
    if apb_differing is None:
        problems.append("no APB count in the log")
    elif apb_differing != sum(1 for key in seen if key[1] == "apb"):
        problems.append(f"{apb_differing} APB accesses differ but {sum(1 for key in seen if key[1] == 'apb')} are printed; "
                        "raise the detail limit")
    if bench is None:
        problems.append("the bench printed no verdict")
    elif bench == "FAIL":
        seen[(run, "bench", "")] = "FAIL"
    return seen, problems


def describe(key, value):
    run, kind, what = key
    if kind == "signal":
        first, edge, count = value
        return f"signal {run} {what} {first} {edge} {count}"
    if kind == "apb":
        return f"apb {run} {what} {value}"
    return f"bench {run}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--differences", required=True, help="the listed differences")
    parser.add_argument("--folder", required=True, help="RUN.log and RUN.verdict of every run")
    parser.add_argument("--window-bits", nargs=2, type=int, required=True, metavar=("DESIGN", "REFERENCE"),
                        help="address bits of each design's window")
    parser.add_argument("--write-seen", metavar="FILE",
                        help="also write every difference seen as list entries, each with the cause '?'")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    if not os.path.isfile(args.differences):
        fail(f"no file {args.differences}")
    listed = read_differences(args.differences, args.runs)
    print(f"{len(listed)} differences listed in {args.differences} for {len(args.runs)} runs")

    failed = []
    written = []
    for run in args.runs:
        seen, problems = read_run(args.folder, run, tuple(args.window_bits))
        written += [f"{describe(key, seen[key])} {UNKNOWN_CAUSE}" for key in sorted(seen, key=str)]
        expected = {key: entry for key, entry in listed.items() if key[0] == run}
        for key in sorted(set(expected) | set(seen), key=str):
            if key in expected and key in seen:
                value, cause, where = expected[key]
                if value == seen[key]:
                    print(f"  listed and seen: {describe(key, seen[key])} ({cause})")
                else:
                    problems.append(f"{describe(key, seen[key])} seen, but {where} lists {describe(key, value)}")
            elif key in expected:
                problems.append(f"{describe(key, expected[key][0])} listed in {expected[key][2]} but not seen")
            else:
                problems.append(f"{describe(key, seen[key])} seen but not listed")
        if problems:
            failed.append(run)
            print(f"FAIL lockstep_long_{run} {'; '.join(problems)}")
        else:
            print(f"PASS lockstep_long_{run} {len(seen)} differences, each as listed")

    if args.write_seen:
        with open(args.write_seen, "w") as file:
            file.write("".join(f"{line}\n" for line in written))
        print(f"{len(written)} differences seen, written to {args.write_seen}")
    if failed:
        fail(f"{len(failed)} of {len(args.runs)} runs differ from the list {args.differences}: {' '.join(failed)}")
    print(f"PASS {NAME} all {len(args.runs)} runs show exactly the {len(listed)} differences listed in {args.differences}")


if __name__ == "__main__":
    main()
