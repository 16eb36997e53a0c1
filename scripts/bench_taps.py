#!/usr/bin/env python3
"""Testbench at other tap counts"""

import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time


def say(text):
    print(f"bench-taps: {text}", flush=True)


def run_logged(command, log):
    """Run a command with its output in a log, and give its exit status."""
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def tail(path, lines=5):
    try:
        text = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError:
        return
    for line in text[-lines:]:
        print(f"  {line}", flush=True)


def plant(rtl, sed_script, folder):
    """Copy every RTL file through the sed script, and give the copies and the changed names."""
    folder.mkdir(parents=True)
    copies = []
    changed = []
    for source in rtl:
        copy = folder / pathlib.Path(source).name
        with open(copy, "w") as handle:
            subprocess.run(["sed", "-f", sed_script, source], stdout=handle, check=True)
        if pathlib.Path(source).read_bytes() != copy.read_bytes():
            changed.append(copy.name)
        copies.append(str(copy))
    return copies, changed


def prepare(arguments, taps, folder, make):
    """Package copy, model runs and bench at one tap count; the RTL list, or None and the reason."""
    package = f"build/flow/taps{taps}/rtl/pcc_pkg.sv"
    rtl = [package if source == arguments.package else source for source in arguments.rtl]

    # Copy the package with this tap count
    say(f"TAPS={taps}, package {package}")
    if run_logged(make + [f"TAPS={taps}", package], folder / "package.log") != 0:
        tail(folder / "package.log")
        return None, "no package copy"

    # Plant the fault in a copy of the RTL
    if arguments.plant:
        say(f"TAPS={taps}, planting {arguments.plant} in a copy of the RTL")
        try:
            rtl, changed = plant(rtl, arguments.plant, folder / "rtl")
        except (OSError, subprocess.CalledProcessError) as error:
            return None, f"no plant, {error}"
        if not changed:
            return None, "fault never planted"
        say(f"TAPS={taps}, changed {' '.join(changed)}")

    # Write the model's runs at this tap count
    cases = folder / "cases"
    say(f"TAPS={taps}, model runs into {cases}, log {folder / 'generate.log'}")
    command = [sys.executable, "model/generate.py", "--taps", str(taps), "--out", str(cases)] + arguments.runs
    if run_logged(command, folder / "generate.log") != 0:
        tail(folder / "generate.log")
        return None, "model stopped"
    for name in arguments.runs:
        files = sorted((cases / name).glob("*.hex")) + sorted((cases / name).glob("events.txt"))
        if not files:
            return None, f"no model run {name}"
        for path in files:
            lines = path.read_text().splitlines()
            if len(lines) < 2 or not re.fullmatch(rf"(//|#) TAPS = {taps}", lines[1]):
                return None, f"{path} is not at {taps} taps"

    # Build the bench against the package copy
    bench = folder / "bench"
    say(f"TAPS={taps}, bench {bench}/obj/Vpcc_tb")
    status = subprocess.run(make + [f"TAPS={taps}", f"BENCH={bench}", f"BENCH_RTL={' '.join(rtl)}",
                                    f"{bench}/obj/Vpcc_tb"]).returncode
    if status != 0:
        return None, "no bench"
    sources = (bench / "Vpcc_tb.inputs").read_text().split()
    if rtl[0] not in sources or arguments.package in sources:
        return None, f"bench not built from {rtl[0]}"
    return rtl, None


def bench_run(arguments, taps, folder, rtl, name, make):
    """One run; its verdict, frames, matched outputs and seconds."""
    bench = folder / "bench"
    log = bench / "logs" / f"{name}.log"
    log.unlink(missing_ok=True)
    began = time.time()
    status = run_logged(make + [f"TAPS={taps}", f"BENCH={bench}", f"BENCH_RTL={' '.join(rtl)}",
                                f"BENCH_CASES={folder / 'cases'}", f"BENCH_PERIOD={arguments.period}",
                                f"TEST={name}", "bench-run"], folder / f"{name}.out")
    seconds = time.time() - began
    text = log.read_text(errors="replace") if log.exists() else ""
    summary = re.search(rf"^SUMMARY {name}: frame (\d+) at [0-9.]+ us, (\d+) valid outputs matched", text, re.M)
    frames, outputs = (int(summary.group(1)), int(summary.group(2))) if summary else (0, 0)
    verdict = (status == 0
               and re.search(rf"^PASS {name} ", (folder / f"{name}.out").read_text(), re.M) is not None
               and f"BENCH test {name} from {folder / 'cases' / name}, clk_dsp {arguments.period} ns" in text
               and summary is not None)
    return verdict, frames, outputs, seconds, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="the bench's RTL files")
    parser.add_argument("--package", required=True, help="the package among them")
    parser.add_argument("--period", required=True, help="clk_dsp period in ns, as the bench prints it")
    parser.add_argument("--plant", help="sed script applied to a copy of every RTL file")
    parser.add_argument("--make", default="make")
    arguments = parser.parse_args()
    if arguments.package not in arguments.rtl:
        parser.error(f"{arguments.package} is not among the RTL files")
    make = shlex.split(arguments.make) + ["--no-print-directory"]

    arguments.out.mkdir(parents=True, exist_ok=True)
    say(f"taps {' '.join(map(str, arguments.taps))}, runs {' '.join(arguments.runs)}, "
        f"clk_dsp {arguments.period} ns, folder {arguments.out}")
    results = []
    summaries = []
    for taps in arguments.taps:
        folder = arguments.out / f"taps{taps}"
        for stale in ("cases", "rtl", "bench/logs"):
            shutil.rmtree(folder / stale, ignore_errors=True)
        folder.mkdir(parents=True, exist_ok=True)

        rtl, reason = prepare(arguments, taps, folder, make)
        passed = 0
        frames = 0
        seconds = 0.0
        for name in arguments.runs:
            if rtl is None:
                line = f"FAIL {taps:2d} {name:<12} not run, {reason}"
            else:
                say(f"TAPS={taps}, run {name}")
                verdict, run_frames, outputs, run_seconds, log = bench_run(arguments, taps, folder, rtl, name, make)
                frames += run_frames
                seconds += run_seconds
                line = (f"{'PASS' if verdict else 'FAIL'} {taps:2d} {name:<12} {run_frames:5d} frames "
                        f"{outputs:6d} outputs {run_seconds:6.1f} s")
                if verdict:
                    passed += 1
                else:
                    line += f", log {log}"
            print(line, flush=True)
            results.append(line)
            if rtl is not None and not line.startswith("PASS"):
                text = log.read_text(errors="replace").splitlines() if log.exists() else []
                shown = [row for row in text if row.startswith(("MISMATCH", "ERROR", "%Error", "SUMMARY"))]
                for row in shown[:8] or text[-5:]:
                    print(f"  {row}", flush=True)
        summaries.append(f"TAPS {taps}: {passed} of {len(arguments.runs)} runs passed, {frames} frames, {seconds:.1f} s")

    (arguments.out / "results.txt").write_text("\n".join(results) + "\n")
    say(f"results in {arguments.out / 'results.txt'}")
    for summary in summaries:
        say(summary)
    failed = sum(1 for line in results if not line.startswith("PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
