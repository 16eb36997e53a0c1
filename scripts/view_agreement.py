#!/usr/bin/env python3
"""View-based slack against flat slack at the top's ports and the lanes' pins."""

import argparse
import csv
import fnmatch
import math
import sys

CLASSES = ("top_input", "top_output", "lane_input", "lane_output")


def fail(name, reason):
    print(f"FAIL {name} {reason}")
    sys.exit(1)


def load(name, path):
    slacks = {}
    try:
        with open(path, newline="") as file:
            rows = csv.DictReader(file, delimiter="\t")
            if rows.fieldnames != ["class", "point", "delay", "slack_ns"]:
                fail(name, f"{path} has the columns {rows.fieldnames}")
            for row in rows:
                if row["class"] not in CLASSES or row["delay"] not in ("max", "min"):
                    fail(name, f"{path} has an unknown row {row}")
                slack = float(row["slack_ns"])
                if not math.isfinite(slack):
                    fail(name, f"{path} has a slack of {row['slack_ns']}")
                slacks[(row["class"], row["point"], row["delay"])] = slack
    except (OSError, ValueError) as error:
        fail(name, f"cannot read {path}: {error}")
    if not slacks:
        fail(name, f"{path} holds no slack")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--exclude", action="append", default=[],
                        help="DELAY:POINT pattern left out of the bound, with its figures still printed")
    args = parser.parse_args()
    name = args.name

    view = load(name, args.view)
    flat = load(name, args.flat)

    def is_excluded(key):
        return any(fnmatch.fnmatchcase(f"{key[2]}:{key[1]}", pattern) for pattern in args.exclude)

    # Every point of the view must be timed flat, and the reverse, unless it
    # is excluded
    only_view = sorted(key for key in set(view) - set(flat) if not is_excluded(key))
    only_flat = sorted(key for key in set(flat) - set(view) if not is_excluded(key))
    missing_excluded = 0
    for key in sorted(set(flat) - set(view)):
        if is_excluded(key):
            print(f"EXCLUDED {key[0]} {key[1]} {key[2]}: flat {flat[key]:.4f} ns, not in the view")
            missing_excluded += 1
    for key in only_view[:10]:
        print(f"MISSING flat {key[0]} {key[1]} {key[2]}")
    for key in only_flat[:10]:
        print(f"MISSING view {key[0]} {key[1]} {key[2]}")

    excluded = []
    outside = []
    print(f"{'class':12} {'delay':5} {'points':>6} {'view worst':>11} {'flat worst':>11} "
          f"{'optimism ps':>11} {'pessimism ps':>12}")
    for group in CLASSES:
        for delay in ("max", "min"):
            keys = [key for key in view if key in flat and key[0] == group and key[2] == delay]
            if not keys:
                fail(name, f"no {delay} slack of class {group} in both files")
            judged = []
            for key in keys:
                difference = (view[key] - flat[key]) * 1000.0
                if is_excluded(key):
                    excluded.append((key, difference))
                    continue
                judged.append((difference, key))
                if abs(difference) > args.tolerance_ps:
                    outside.append((key, view[key], flat[key], difference))
            worst_view = min(view[key] for key in keys)
            worst_flat = min(flat[key] for key in keys)
            optimism = max([difference for difference, _ in judged] + [0.0])
            pessimism = max([-difference for difference, _ in judged] + [0.0])
            print(f"{group:12} {delay:5} {len(keys):6d} {worst_view:11.4f} {worst_flat:11.4f} "
                  f"{optimism:11.1f} {pessimism:12.1f}")

    for key, difference in excluded:
        print(f"EXCLUDED {key[0]} {key[1]} {key[2]}: view {view[key]:.4f} ns, flat {flat[key]:.4f} ns, "
              f"{difference:+.1f} ps")
    for key, view_slack, flat_slack, difference in outside[:20]:
        print(f"OUTSIDE {key[0]} {key[1]} {key[2]}: view {view_slack:.4f} ns, flat {flat_slack:.4f} ns, "
              f"{difference:+.1f} ps")

    if only_view or only_flat:
        fail(name, f"{len(only_view)} points timed only in the view, {len(only_flat)} only flat")
    if outside:
        fail(name, f"{len(outside)} slacks differ by more than {args.tolerance_ps:g} ps")
    judged_count = sum(1 for key in view if key in flat) - len(excluded)
    print(f"PASS {name} {judged_count} slacks within {args.tolerance_ps:g} ps, "
          f"{len(excluded) + missing_excluded} excluded")


if __name__ == "__main__":
    main()
