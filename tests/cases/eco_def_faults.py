#!/usr/bin/env python3
"""ECO DEF with planted faults: a wider die, a moved cell, an untouched net rerouted, a spare wired off the map"""

import re
import sys

# Arguments: the ECO's DEF, its touched nets, the output DEF
source, touched_file, output = sys.argv[1:]
touched = {line.strip() for line in open(touched_file) if line.strip()}
lines = open(source).read().splitlines()
faults = []

# Widen the die by one site
for index, line in enumerate(lines):
    found = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", line)
    if found:
        lines[index] = f"DIEAREA ( 0 0 ) ( {int(found.group(1)) + 480} {found.group(2)} ) ;"
        faults.append("wider die")
        break

# Move the first register one site east
for index, line in enumerate(lines):
    found = re.match(r"(\s*- (\S+) sg13g2_sdfrbp\w* \+ PLACED \( )(\d+) (\d+ \).*)$", line)
    if found and not found.group(2).startswith("spare_"):
        lines[index] = f"{found.group(1)}{int(found.group(3)) + 480} {found.group(4)}"
        faults.append(f"moved {found.group(2)}")
        break

# Shift one wire of the first routed net that the ECO did not touch
net = None
for index, line in enumerate(lines):
    found = re.match(r"\s*- (\S+) ", line)
    if found:
        net = found.group(1)
    elif net and net not in touched and not net.startswith("spare_"):
        wire = re.match(r"(\s*\+ ROUTED \S+ \( )(\d+)( .*)$", line)
        if wire:
            lines[index] = f"{wire.group(1)}{int(wire.group(2)) + 140}{wire.group(3)}"
            faults.append(f"rerouted {net}")
            break

# Move a free spare's input from its cluster's first tie net to the next
for index, line in enumerate(lines):
    found = re.match(r"\s*- (spare_(r\d+c\d+)_tie_0) ", line)
    if not found or found.group(1) in touched:
        continue
    pins = [pin for pin in re.findall(r"\( (spare_\S+) (\w+) \)", line) if "tielo" not in pin[0]]
    if not pins:
        continue
    spare, port = pins[0]
    text = f" ( {spare} {port} )"
    lines[index] = line.replace(text, "", 1)
    target = f"- spare_{found.group(2)}_tie_1 "
    for other, candidate in enumerate(lines):
        if candidate.lstrip().startswith(target):
            lines[other] = candidate.replace(target, f"{target}( {spare} {port} ) ", 1)
            faults.append(f"wired {spare}/{port}")
            break
    break

if len(faults) != 4:
    print(f"FAIL case: planted {len(faults)} of 4 faults: {', '.join(faults)}")
    sys.exit(1)
open(output, "w").write("\n".join(lines) + "\n")
print(f"case: {', '.join(faults)}")
