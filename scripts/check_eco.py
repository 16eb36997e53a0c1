#!/usr/bin/env python3
"""Metal-only ECO of a level against the layout that it started from"""

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"FAIL check_eco {message}")
    sys.exit(1)


def statements(lines):
    """DEF statements of a section, one string each, without the closing semicolon."""
    found = []
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            text = " ".join(current)[:-1].strip()
            current = []
            if text.startswith("- "):
                found.append(text)
    if current:
        fail(f"unclosed statement '{' '.join(current)[:80]}'")
    return found


def read_def(path):
    """Frame lines, components and nets of a DEF file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    frame = []
    sections = {"COMPONENTS": [], "NETS": []}
    inside = None
    for line in lines:
        words = line.split()
        if inside is None and words and words[0] in sections:
            inside = words[0]
        elif inside is not None and words[:2] == ["END", inside]:
            inside = None
        elif inside is not None:
            sections[inside].append(line)
        else:
            frame.append(line)
    if not sections["COMPONENTS"] or not sections["NETS"]:
        fail(f"{path} has no components or no nets")

    components = {}
    for text in statements(sections["COMPONENTS"]):
        words = text.split()
        placement = PLACEMENT.search(text)
        if len(words) < 3 or not placement:
            fail(f"unparsed component in {path}: {text[:120]}")
        components[words[1]] = (words[2], placement.groups(), text)

    nets = {}
    for text in statements(sections["NETS"]):
        name = text.split()[1]
        head, _, routing = text.partition(" + ")
        pins = set(CONNECTION.findall(head))
        nets[name] = (pins, " ".join(routing.split()))
    return frame, components, nets


def read_table(path, columns):
    """Rows of a tab-separated report, comments left out."""
    rows = []
    try:
        for line in open(path).read().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != columns:
                fail(f"unparsed line in {path}: {line}")
            rows.append(fields)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return rows


def pin_nets(nets):
    placed = {}
    for name, (pins, _) in nets.items():
        for pin in pins:
            placed[pin] = name
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout that the ECO started from")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("reports", help="the ECO's reports folder")
    parser.add_argument("--start-map", help="map of the spares that earlier ECOs used")
    args = parser.parse_args()

    print(f"comparing {args.eco} with {args.start}", flush=True)
    start_frame, start_cells, start_nets = read_def(args.start)
    eco_frame, eco_cells, eco_nets = read_def(args.eco)
    try:
        touched = {line.strip() for line in open(f"{args.reports}/eco_nets.txt") if line.strip()}
    except OSError as error:
        fail(f"cannot read the touched nets: {error}")
    edits = read_table(f"{args.reports}/eco_edits.tsv", 4)
    used = read_table(f"{args.reports}/spares_used.tsv", 2)
    earlier = read_table(args.start_map, 2) if args.start_map else []
    failed = []

    # Outline, rows, tracks, ports and the supply grid
    differing = [index for index, (a, b) in enumerate(zip(start_frame, eco_frame)) if a != b]
    if differing or len(start_frame) != len(eco_frame):
        at = differing[0] if differing else min(len(start_frame), len(eco_frame))
        line = start_frame[at] if at < len(start_frame) else "the end"
        print(f"FAIL eco_frame: outside the cells and nets the DEF differs from line '{line.strip()[:100]}'")
        failed.append("eco_frame")
    else:
        print("PASS eco_frame: outline, rows, tracks, ports, vias and supply nets as they were")

    # Cells: none added, removed, resized or moved
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    resized = sorted(name for name in set(start_cells) & set(eco_cells) if start_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(eco_cells) if start_cells[name][1] != eco_cells[name][1])
    other = sorted(name for name in set(start_cells) & set(eco_cells) if start_cells[name][2] != eco_cells[name][2]
                   and name not in resized and name not in moved)
    counts = f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved"
    if added or removed or resized or moved or other:
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("changed", other)):
            for name in names[:10]:
                print(f"  {label} {name}")
        print(f"FAIL eco_cells: {counts}, {len(other)} changed otherwise, of {len(start_cells)}")
        failed.append("eco_cells")
    else:
        print(f"PASS eco_cells: {counts} of {len(start_cells)}")

    # Nets: only those that the ECO touched are wired or routed again
    rerouted = sorted(name for name in set(start_nets) | set(eco_nets) if start_nets.get(name) != eco_nets.get(name))
    outside = [name for name in rerouted if name not in touched]
    if outside:
        for name in outside[:10]:
            print(f"  routed again, not touched: {name}")
        print(f"FAIL eco_nets: {len(outside)} of {len(rerouted)} nets routed again outside the {len(touched)} touched")
        failed.append("eco_nets")
    else:
        print(f"PASS eco_nets: {len(rerouted)} nets routed again, each of them touched by the ECO ({len(touched)})")

    # Pins: each pin that changed net is in the edit log, as it moved
    before = pin_nets(start_nets)
    after = pin_nets(eco_nets)
    changed = {pin: (before.get(pin, "-"), after.get(pin, "-"))
               for pin in set(before) | set(after) if before.get(pin, "-") != after.get(pin, "-")}
    logged = {}
    for inst, pin, old, new in edits:
        key = (inst, pin)
        logged[key] = (logged[key][0] if key in logged else old, new)
    logged = {key: value for key, value in logged.items() if value[0] != value[1]}
    pin_faults = [f"{'/'.join(key)} from {value[0]} to {value[1]}, not in the edit log"
                  for key, value in sorted(changed.items()) if logged.get(key) != value]
    pin_faults += [f"{'/'.join(key)} logged from {value[0]} to {value[1]}, but on {after.get(key, '-')}"
                   for key, value in sorted(logged.items()) if changed.get(key) != value]
    if pin_faults:
        for fault in pin_faults[:10]:
            print(f"  {fault}")
        print(f"FAIL eco_pins: {len(pin_faults)} pins moved otherwise than the edit log says")
        failed.append("eco_pins")
    else:
        print(f"PASS eco_pins: {len(changed)} pins moved, each as the edit log says")

    # Spares: those wired anew are exactly the map's new entries
    if used[:len(earlier)] != earlier:
        print("FAIL eco_spares: the map drops or reorders the spares of earlier ECOs")
        failed.append("eco_spares")
    else:
        mapped = {name for name, _ in used[len(earlier):]}
        wired = {inst for inst, _ in changed if inst.startswith("spare_")}
        if mapped != wired:
            for name in sorted(wired - mapped):
                print(f"  {name} wired anew, not in the map")
            for name in sorted(mapped - wired):
                print(f"  {name} in the map, not wired anew")
            print(f"FAIL eco_spares: {len(wired)} spares wired anew, {len(mapped)} new in the map")
            failed.append("eco_spares")
        else:
            print(f"PASS eco_spares: {len(wired)} spares wired anew, as the map lists, "
                  f"and {len(earlier)} of earlier ECOs kept")

    if failed:
        print(f"FAIL check_eco {args.eco}: {' '.join(failed)}")
        return 1
    print(f"PASS check_eco {args.eco}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
