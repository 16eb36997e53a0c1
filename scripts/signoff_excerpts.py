#!/usr/bin/env python3
"""Signoff excerpts

Writes the recovery and removal items, and the power and drop items, of one
sign-off run's report.json into runs/excerpts/, so that the committed excerpts
name their run. Usage: signoff_excerpts.py LEVEL REPORT_JSON RUN_NAME
"""
import json
import os
import re
import sys


def items_of(report, check, test):
    if check not in report["checks"]:
        sys.exit(f"FAIL signoff_excerpts: no check '{check}' in the report")
    return [item for item in report["checks"][check]["items"] if test(item["name"])]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: signoff_excerpts.py LEVEL REPORT_JSON RUN_NAME")
    level, path, run = sys.argv[1:]
    with open(path) as file:
        report = json.load(file)
    if report.get("name") != level:
        sys.exit(f"FAIL signoff_excerpts: {path} is of {report.get('name')}, not {level}")

    # Verdict and check lines
    with open(f"runs/excerpts/signoff_{level}.txt", "w") as file:
        file.write(f"# Check lines, figures and verdict of {run} (report.json);"
                   " written by scripts/signoff_excerpts.py\n")
        for name, check in report["checks"].items():
            items = check.get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            if check["status"] == "n/a":
                text = "; ".join(check.get("notes", [])) or "nothing to judge"
            else:
                text = f"{passed} of {len(items)} items passed, {check['seconds']:.0f} s"
            file.write(f"{check['status'].upper():5s} {name:12s} {text}\n")
            for item in items:
                if item["status"] != "pass":
                    file.write(f"        {item['status']} {item['name']}: {item['text']}\n")
        file.write("figures: " + " ".join(f"{key}={value:.5g}" if isinstance(value, float) else f"{key}={value}"
                                          for key, value in report.get("figures", {}).items()) + "\n")
        file.write(f"verdict {report['verdict']}, release bars {'held' if report.get('release') else 'not asked'}\n")
    print(f"wrote runs/excerpts/signoff_{level}.txt")

    # Recovery and removal, every mode and corner
    resets = items_of(report, "slack", lambda name: name.split("/")[0] in ("recovery", "removal"))
    modes = {name.split("/")[1] for name in (item["name"] for item in resets)}
    kinds = {item["name"].split("/")[0] for item in resets}
    if kinds != {"recovery", "removal"} or not {"func", "shift"} <= modes:
        sys.exit(f"FAIL signoff_excerpts: recovery and removal in both modes expected, found {sorted(kinds)} in {sorted(modes)}")
    with open(f"runs/excerpts/recovery_removal_{level}.txt", "w") as file:
        file.write(f"# Recovery and removal on reset pins, from {run} (report.json, check slack);"
                   " written by scripts/signoff_excerpts.py\n")
        for item in sorted(resets, key=lambda item: (item["name"].split("/")[1], item["name"].split("/")[2], item["name"])):
            file.write(f"{item['name']} {item['status']} {item['text']}\n")
    print(f"wrote runs/excerpts/recovery_removal_{level}.txt: {len(resets)} items")

    # Worst recovery and removal of each class of reset pin, from the timing
    # tables of the run: by check, launching reset and the endpoint's unit,
    # with a reset synchronizer's own flops as a class of their own
    run_dir = os.path.dirname(path)
    rows = []
    for mode in sorted(modes):
        for corner in sorted(os.listdir(os.path.join(run_dir, "timing", mode))):
            table = os.path.join(run_dir, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(table):
                continue
            classes = {}
            with open(table) as file:
                for line in file:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack" or len(fields) < 7 or fields[2] not in ("recovery", "removal"):
                        continue
                    check, slack, endpoint, start = fields[2], float(fields[4]), fields[5], fields[6]
                    source = start.rsplit("/", 1)[0] if "/" in start else start
                    source = source.split(".stage")[0] if "reset_sync" in source else source
                    if "reset_sync" in endpoint:
                        unit = endpoint.split(".stage")[0] + " (synchronizer)"
                    elif "." in endpoint.rsplit("/", 1)[0]:
                        unit = endpoint.split(".")[0].split("/")[0]
                    else:
                        unit = f"{level}'s own registers"
                    key = (check, source, unit)
                    worst = classes.get(key)
                    if worst is None or slack < worst[0]:
                        classes[key] = (slack, endpoint, (worst[2] if worst else 0) + 1)
                    else:
                        classes[key] = (worst[0], worst[1], worst[2] + 1)
            if not classes:
                sys.exit(f"FAIL signoff_excerpts: no recovery or removal rows in {table}")
            for (check, source, unit), (slack, endpoint, count) in sorted(classes.items()):
                rows.append(f"{mode} {corner} {check} from {source} to {unit}: {count} pins, worst {slack:+.3f} ns at {endpoint}")
    if not rows:
        sys.exit("FAIL signoff_excerpts: no timing tables in the run")
    with open(f"runs/excerpts/recovery_removal_{level}_classes.txt", "w") as file:
        file.write(f"# Worst recovery and removal of each class of reset pin (check, launching reset, unit), from {run}"
                   " (timing/MODE/CORNER/sta.tsv); written by scripts/signoff_excerpts.py\n")
        for row in rows:
            file.write(row + "\n")
    print(f"wrote runs/excerpts/recovery_removal_{level}_classes.txt: {len(rows)} classes")

    # Transition rate of each clock port in the workload's activity, which
    # shows the grade that the power was judged at
    activity_path = os.path.join(os.path.dirname(path), "activity", "activity.tcl")
    if not os.path.exists(activity_path):
        sys.exit(f"FAIL signoff_excerpts: no activity file {activity_path}")
    clock_rates = []
    pattern = re.compile(r'^set "::so::activity\((clk_\w+|pclk)\)" \{(\S+) (\S+)\}$')
    with open(activity_path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if match:
                name, rate, duty = match.group(1), float(match.group(2)), float(match.group(3))
                clock_rates.append(f"# activity {name}: {rate:.4g} transitions a second "
                                   f"({rate / 2e6:.2f} MHz of whole cycles), high {duty:.3f} of the time")
    if not clock_rates:
        sys.exit(f"FAIL signoff_excerpts: no clock port in {activity_path}")

    # Power and static drop
    lines = []
    for check in ("power", "ir"):
        if check not in report["checks"]:
            sys.exit(f"FAIL signoff_excerpts: no check '{check}' in the report")
        for item in report["checks"][check]["items"]:
            lines.append(f"{check} {item['name']} {item['status']} {item['text']}")
    figures = report.get("figures", {})
    wanted = [key for key in figures if key.startswith(("power", "ir_"))]
    with open(f"runs/excerpts/power_{level}.txt", "w") as file:
        file.write(f"# Power and static drop, from {run} (report.json, checks power and ir);"
                   " written by scripts/signoff_excerpts.py\n")
        for line in lines:
            file.write(line + "\n")
        file.write("# figures " + " ".join(f"{key}={figures[key]}" for key in wanted) + "\n")
        for line in clock_rates:
            file.write(line + "\n")
    print(f"wrote runs/excerpts/power_{level}.txt: {len(lines)} items, {len(clock_rates)} clock rates")


if __name__ == "__main__":
    main()
