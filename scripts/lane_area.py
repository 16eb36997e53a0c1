#!/usr/bin/env python3
# Lane area by function

import argparse
import collections
import re
import sys

# Register groups and clock gates by function: pattern on the instance name
# without its bit index, unit, function, role. The first match wins.
FUNCTIONS = [
    # LMS replica filter
    (r"^u_lms\.g_delay\[\d+\]\.(entry|g_written)", "u_lms", "delay line, TAPS + 1 entries of 24 bits, with direct-write multiplexers", "storage"),
    (r"^u_lms\.(ring_[iq]|g_short_ring\.g_slot\[\d+\]\.slot_[iq])", "u_lms", "coefficient ring, with the update's adders and sat18", "storage"),
    (r"^u_lms\.coef_sum", "u_lms", "coefficient pre-add beside the ring's last slot", "pipeline"),
    (r"^u_lms\.replica_(u|sum|difference)", "u_lms", "replica operands, with the delay line's read multiplexer", "pipeline"),
    (r"^u_lms\.product_", "u_lms", "replica products", "pipeline"),
    (r"^u_lms\.partial_", "u_lms", "replica group sum", "pipeline"),
    (r"^u_lms\.(replica|accumulator)_[iq]$", "u_lms", "replica accumulator", "pipeline"),
    (r"^u_lms\.update_(u|difference)", "u_lms", "update operands, with the delay line's read multiplexer", "pipeline"),
    (r"^u_lms\.gradient_", "u_lms", "gradient products", "pipeline"),
    (r"^u_lms\.step_[iq]", "u_lms", "gradient sums and step shift", "pipeline"),
    (r"^u_lms\.(catch_|u_gate_(early|prompt|late))", "u_lms", "correlator tap catch, with the tap match", "pipeline"),
    (r"^u_lms\.corr_", "u_lms", "correlator tap hold through the output frame", "pipeline"),
    (r"^u_lms\.", "u_lms", "update control, ring turns and clock gates", "control"),
    # Farrow resampler
    (r"^u_farrow\.g_part\[\d\]\.(accumulator|t1|c3|c2)$", "u_farrow", "first Horner step (C3 mu + 1024 C2): weight products and accumulator, or C3 and C2 sums", "pipeline"),
    (r"^u_farrow\.g_part\[\d\]\.(q2|q3|t2|t_first)$", "u_farrow", "Horner multiplier and the later steps", "pipeline"),
    (r"^u_farrow\.g_part\[\d\]\.c1$", "u_farrow", "C1", "pipeline"),
    (r"^u_farrow\.g_part\[\d\]\.(x_m1|x_0|x_0_held)$", "u_farrow", "window samples", "storage"),
    (r"^u_farrow\.y_data", "u_farrow", "output, x[0] add and sat12", "pipeline"),
    (r"^u_farrow\.weight", "u_farrow", "weights from mu", "pipeline"),
    (r"^u_farrow\.", "u_farrow", "read addresses, mu and stage control", "control"),
    # Rotator
    (r"^u_rotator\.scaled_", "u_rotator", "products, with their sums and shift", "pipeline"),
    (r"^u_rotator\.(sine|cosine)", "u_rotator", "sine and cosine tables with sign", "pipeline"),
    (r"^u_rotator\.y_", "u_rotator", "operand register", "pipeline"),
    (r"^u_rotator\.out_data", "u_rotator", "output, sat12", "pipeline"),
    (r"^u_rotator\.", "u_rotator", "valid pipeline and clock gates", "control"),
    # Lane's own logic
    (r"^(step|first|next)_(position|phase)$", "lane", "refill positions and phases", "pipeline"),
    (r"^state_", "lane", "loop state at the frame start", "pipeline"),
    (r"^(hold|stage[123])_data$", "lane", "input sample hold and delay to the subtractor", "storage"),
    (r"^corr_", "lane", "correlator output registers", "pipeline"),
    (r"^g_queue", "lane", "start queue (angles and entries) and its multiplexers", "control"),
    (r"^u_subtract\.", "u_subtract", "subtraction, sat12, output and residual registers", "pipeline"),
    (r"^u_snapshot\.", "u_snapshot", "snapshot SRAM interface", "control"),
    (r"^u_refwin\.", "u_refwin", "window SRAM interface", "control"),
    (r"^", "lane", "frame, plan and refill control", "control"),
]

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbp|dfrbpq|sdfbbp|dlhq|dlhr|dllr|dlhrq|dllrq)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
AND_OR = re.compile(r"^sg13g2_(a22oi|a221oi|mux2)_")
DATA_PINS = {"D", "SCD", "SCE"}
GATE_PINS = {"GATE", "SCE"}


def progress(message):
    print(message, file=sys.stderr, flush=True)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        with open(lef) as handle:
            for line in handle:
                found = re.match(r"^\s*MACRO\s+(\S+)", line)
                if found:
                    master = found.group(1)
                    continue
                found = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if master and found:
                    sizes[master] = float(found.group(1)) * float(found.group(2))
                    master = None
    return sizes


def read_outputs(libraries):
    outputs = collections.defaultdict(set)
    for library in libraries:
        cell = None
        pin = None
        with open(library) as handle:
            for line in handle:
                found = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def split_expression(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        body = expression[1:expression.rindex("}")]
        nets = []
        for part in re.findall(r"\\\S+|[^,\s]+", body):
            nets.extend(split_expression(part, widths))
        return nets
    if re.match(r"^\d+'[bh]", expression):
        return []
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    found = re.match(r"^(\w+)\[(\d+):(\d+)\]$", expression)
    if found:
        name, high, low = found.group(1), int(found.group(2)), int(found.group(3))
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
    if expression in widths:
        high, low = widths[expression]
        step = 1 if high >= low else -1
        return [f"{expression}[{bit}]" for bit in range(high, low - step, -step)]
    return [expression]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    ports = {"input": [], "output": []}
    for kind, high, low, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                widths[name] = (int(high), int(low))
            if kind in ports:
                ports[kind].extend(split_expression(name, widths))
    instances = []
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = split_expression(expression, widths)
        instances.append((master, name.lstrip("\\"), pins))
    return ports, instances


def group_name(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def function_of(group):
    for pattern, unit, label, role in FUNCTIONS:
        if re.search(pattern, group):
            return unit, label, role
    raise ValueError(group)


def unit_of(name):
    first = name.split(".")[0]
    if first.startswith("u_") and first not in ("u_gate_correlator", "u_gate_first", "u_gate_frame", "u_gate_hold",
                                                 "u_gate_next", "u_gate_plan", "u_gate_step", "u_reset_sync"):
        return first
    return "lane"


def main():
    parser = argparse.ArgumentParser(description="Attribute a lane netlist's cells to functions by register cones")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stage", help="word-level stage of the same synthesis, for the multipliers")
    args = parser.parse_args()

    progress(f"reading cell sizes from {len(args.lef)} LEF files")
    sizes = read_sizes(args.lef)
    progress(f"reading pin directions from {len(args.liberty)} Liberty files")
    outputs = read_outputs(args.liberty)
    progress(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    progress(f"  {len(instances)} instances, {len(ports['input'])} input and {len(ports['output'])} output port bits")

    # Drivers and inputs of every instance
    driver = {}
    inputs = {}
    kinds = {}
    for index, (master, name, pins) in enumerate(instances):
        if master not in outputs:
            raise SystemExit(f"no Liberty cell for {master} ({name})")
        if SEQUENTIAL.match(master):
            kinds[index] = "register"
        elif CLOCK_GATE.match(master):
            kinds[index] = "gate"
        elif master.startswith("RM_"):
            kinds[index] = "macro"
        else:
            kinds[index] = "logic"
        inputs[index] = []
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    driver[net] = index
                else:
                    inputs[index].append((pin, net))

    # Sinks of each function: register data pins, gate enables, SRAM and port inputs
    sinks = collections.defaultdict(list)
    registers = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        kind = kinds[index]
        if kind == "register":
            key = function_of(group_name(name))
            registers[key].append(index)
            sinks[key].extend(net for pin, net in inputs[index] if pin in DATA_PINS)
        elif kind == "gate":
            key = function_of(group_name(name))
            sinks[key].extend(net for pin, net in inputs[index] if pin in GATE_PINS)
        elif kind == "macro":
            key = function_of(group_name(name))
            sinks[key].extend(net for pin, net in inputs[index])
    for net in ports["output"]:
        sinks[("lane", "buffers to the output ports", "control")].append(net)

    # Walk each function's cone back to registers, macros and ports
    progress(f"tracing the cones of {len(sinks)} functions")
    owners = collections.defaultdict(set)
    for key, nets in sinks.items():
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            index = driver.get(net)
            if index is None or kinds[index] != "logic" or index in seen:
                continue
            seen.add(index)
            owners[index].add(key)
            stack.extend(source for pin, source in inputs[index])

    # Sum flops and logic by function; shared logic is split evenly
    table = collections.defaultdict(lambda: {"flops": 0, "flop_area": 0.0, "logic": 0, "logic_area": 0.0, "shared": 0.0,
                                             "and_or": 0.0})
    units = collections.defaultdict(lambda: [0, 0.0])
    shared_pairs = collections.Counter()
    unowned = [0, 0.0]
    for index, (master, name, pins) in enumerate(instances):
        area = sizes.get(master, 0.0)
        kind = kinds[index]
        if kind == "macro":
            continue
        units[unit_of(name)][0] += 1
        units[unit_of(name)][1] += area
        units["total"][0] += 1
        units["total"][1] += area
        if kind == "register":
            entry = table[function_of(group_name(name))]
            entry["flops"] += 1
            entry["flop_area"] += area
        elif kind == "gate":
            entry = table[function_of(group_name(name))]
            entry["logic"] += 1
            entry["logic_area"] += area
        elif owners[index]:
            share = area / len(owners[index])
            for key in owners[index]:
                entry = table[key]
                entry["logic_area"] += share
                if AND_OR.match(master):
                    entry["and_or"] += 1 / len(owners[index])
                if len(owners[index]) == 1:
                    entry["logic"] += 1
                else:
                    entry["shared"] += share
            if len(owners[index]) > 1:
                shared_pairs[tuple(sorted(label for unit, label, role in owners[index]))] += area
        else:
            unowned[0] += 1
            unowned[1] += area

    # Print units, then functions by unit and area
    print("UNITS (cells named by module, SRAMs excluded)")
    print(f"{'unit':<14} {'cells':>7} {'area um2':>10}")
    for unit in sorted(units, key=lambda u: -units[u][1]):
        print(f"{unit:<14} {units[unit][0]:>7} {units[unit][1]:>10.0f}")
    print()
    print("FUNCTIONS (flops by name, logic by register cone, shared logic split evenly)")
    print(f"{'unit':<11} {'role':<8} {'flops':>6} {'flop um2':>9} {'logic':>6} {'logic um2':>10} {'shared':>8} {'total':>9}  function")
    order = {"u_lms": 0, "u_farrow": 1, "u_rotator": 2, "lane": 3, "u_subtract": 4, "u_snapshot": 5, "u_refwin": 6}
    total = 0.0
    for key in sorted(table, key=lambda k: (order.get(k[0], 9), -(table[k]["flop_area"] + table[k]["logic_area"]))):
        unit, label, role = key
        entry = table[key]
        area = entry["flop_area"] + entry["logic_area"]
        total += area
        print(f"{unit:<11} {role:<8} {entry['flops']:>6} {entry['flop_area']:>9.0f} {entry['logic']:>6} "
              f"{entry['logic_area']:>10.0f} {entry['shared']:>8.0f} {area:>9.0f}  {label}")
    print(f"{'unowned':<11} {'':<8} {'':>6} {'':>9} {unowned[0]:>6} {unowned[1]:>10.0f} {'':>8} {unowned[1]:>9.0f}  logic in no register's cone")
    print(f"{'total':<11} {'':<8} {'':>6} {'':>9} {'':>6} {'':>10} {'':>8} {total + unowned[1]:>9.0f}")
    print()
    print("ROLES")
    roles = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for (unit, label, role), entry in table.items():
        roles[role][0] += entry["flops"]
        roles[role][1] += entry["flop_area"]
        roles[role][2] += entry["logic_area"]
    for role, (flops, flop_area, logic_area) in sorted(roles.items()):
        print(f"{role:<9} {flops:>6} flops {flop_area:>9.0f} um2, logic in their cones {logic_area:>9.0f} um2")
    print()
    print("AND-OR CELLS (a22oi, a221oi, mux2) by function, shared cells split evenly")
    for key in sorted(table, key=lambda k: -table[k]["and_or"])[:12]:
        print(f"{table[key]['and_or']:>7.0f}  {key[0]}: {key[1]}")
    print()
    print("SHARED LOGIC (largest pairs)")
    for labels, area in shared_pairs.most_common(8):
        print(f"{area:>8.0f}  " + " | ".join(labels))

    # Multipliers of the word-level stage by operand widths
    if args.stage:
        progress(f"reading the multipliers of {args.stage}")
        with open(args.stage) as handle:
            text = handle.read()
        widths = collections.Counter()
        for a_width, b_width, y_width in re.findall(
                r"\\\$mul\s+#\(.*?\.A_WIDTH\(32'd(\d+)\).*?\.B_WIDTH\(32'd(\d+)\).*?\.Y_WIDTH\(32'd(\d+)\)\)", text):
            widths[(int(a_width), int(b_width), int(y_width))] += 1
        print()
        print("MULTIPLIERS (word-level stage)")
        for (a_width, b_width, y_width), count in sorted(widths.items(), key=lambda item: -item[0][0] * item[0][1]):
            print(f"{count:>3} x {a_width} x {b_width} -> {y_width}")
        print(f"{sum(widths.values()):>3} in all")
    progress("done")


if __name__ == "__main__":
    main()
