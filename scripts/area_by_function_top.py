#!/usr/bin/env python3
# Area of the top's own logic by function

import argparse
import collections
import re
import sys

NAME = "area_by_function_top"
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TIE = re.compile(r"^sg13g2_tie")
BLACK_BOX = "pcc_lane"
MACRO = re.compile(r"^RM_")
IGNORED_PINS = {"VDD", "VSS"}

# Each register of the top by name: unit, function and role. Roles are
# storage (values that the function keeps), pipeline (a value carried from
# one cycle to a later one of the schedule) and control.
CORRELATOR = r"u_fusion\.gen_lane\[\d\]\.u_correlator\."
COMBINER = r"u_fusion\.u_combiner\."
LOOP = r"u_fusion\.u_loop\."
POWER = r"u_fusion\.u_power\."
APB = r"u_apb_regs\."
DSP = r"u_apb_regs\.u_dsp_side\."
CONTROL = r"u_clock_reset\."
LANE_CONTROL = r"u_clock_reset\.u_lane_control\d\."
REFIN = r"u_refin\."

UNITS = [
    ("correlators", "fusion correlators, four lanes"),
    ("combiner", "fusion lane weighting"),
    ("loop", "fusion loop"),
    ("power", "fusion power history and weights"),
    ("apb", "register file, APB side"),
    ("dsp", "register file, clk_dsp side"),
    ("control", "clock and reset controller"),
    ("refin", "reference input"),
    ("top", "top level"),
]

REGISTERS = [
    (CORRELATOR + r"(residual|prompt|coef|difference_[iq]|contributes)$", "correlators", "spine input register", "pipeline"),
    (CORRELATOR + r"(product[01]|product_sum)$", "correlators", "multipliers with operand multiplexers", "pipeline"),
    (CORRELATOR + r"(select_\w+|subtract\w*|left_\w+|right_\w+|add_\w+_window)$", "correlators", "operand selects", "control"),
    (CORRELATOR + r"(cross_\w+|scaled_sum)$", "correlators", "scaled sums A', B'", "pipeline"),
    (CORRELATOR + r"(phase_term|timing_term|term)$", "correlators", "error terms tP, tT", "pipeline"),
    (CORRELATOR + r"weight$", "correlators", "lane weight", "storage"),
    (CORRELATOR + r"(residual|reference)_power$", "correlators", "window power accumulators", "storage"),
    (CORRELATOR + r"window_count$", "correlators", "window count", "control"),
    (COMBINER + r"product_[ab]$", "combiner", "lane weight multipliers", "pipeline"),
    (COMBINER + r"pair_sum$", "combiner", "pair sum", "pipeline"),
    (COMBINER + r"error$", "combiner", "weighted error", "pipeline"),
    (COMBINER + r"select_\w+$", "combiner", "lane pair selects", "control"),
    (LOOP + r"(gain|correction)$", "loop", "gain multiplier", "pipeline"),
    (LOOP + r"(position|drift|nco_phase|nco_freq)$", "loop", "loop state and shared adder", "storage"),
    (LOOP + r"(stage|loop)_(position|drift|phase|freq)$", "loop", "broadcast stages", "pipeline"),
    (LOOP + r"stat_seed(_frame)?$", "loop", "seed record", "storage"),
    (LOOP + r"sampled_\w+$", "loop", "slot count sample", "pipeline"),
    (LOOP + r"(running|seed_age|seed_frame_pending|locked_prev|lock_fell|window_ok|stat_window_error|stage_valid|loop_valid)$",
     "loop", "run, seed and window check", "control"),
    (POWER + r"gen_history\[\d\]\.(residual|reference)_total$", "power", "history sums HE, HX", "storage"),
    (POWER + r"gen_weight\[\d\]\.lane_weight$", "power", "lane weights", "storage"),
    (POWER + r"next_weight$", "power", "pending weights", "storage"),
    (POWER + r"(remainder|quotient|numerator_low)$", "power", "divider datapath", "pipeline"),
    (POWER + r"(division_\w+|commit_delay)$", "power", "divider and commit control", "control"),
    (POWER + r"(pointer|history_full|window_done)$", "power", "window pointers", "control"),
    (POWER + r"(sweep_addr|sweeping)$", "power", "clearing sweep", "control"),
    (POWER + r"(request_\w+|read_\w+|sweep_ack)$", "power", "APB reads of the power memories", "control"),
    (r"u_fusion\.u_power_(residual|reference)\.(rdata|read_taken)$", "power", "memory read registers", "pipeline"),
    (DSP + r"cfg_\w+$", "dsp", "settings copy", "storage"),
    (DSP + r"(op_q|lane_q|data_q)$", "dsp", "taken request", "pipeline"),
    (DSP + r"(response_q|error_q)$", "dsp", "response", "pipeline"),
    (DSP + r"(window_error_q|order_error_q|locked_q|ref_lost_q|late_q)$", "dsp", "status bits", "storage"),
    (DSP + r"(snap_arm_q|snap_req_q|power_req_q)$", "dsp", "lane and power requests", "control"),
    (DSP + r"(state_q|ready_q|pending_q|want_q|ack_q|u_\w+_sync\.\w+)$", "dsp", "link and engine", "control"),
    (APB + r"(loop_\w+_q|lane_mu_q|lane_main_tap_q|snap_addr_q|power_addr_q)$", "apb", "settings", "storage"),
    (APB + r"hold_(op|copy|lane|data)_q$", "apb", "held request", "pipeline"),
    (APB + r"hold_(enable|lag|drift0|freq0|gain_t|gain_p|mu|main_tap)_q$", "apb", "held settings", "pipeline"),
    (APB + r"(rdata_q|ready_q|slverr_q)$", "apb", "response", "pipeline"),
    (APB + r"(apb_alive_q|request_q|transfer_open_q|resend_q|written_q|waiting_q|handled_q|hold_count_q|u_\w+_sync\.\w+)$",
     "apb", "transfer control", "control"),
    (LANE_CONTROL + r"(stamp_q|command_stamp_q)$", "control", "lane stamps", "storage"),
    (LANE_CONTROL + r"(discard_q|discard_hit_q)$", "control", "discard counters", "storage"),
    (LANE_CONTROL + r"\w+$", "control", "lane commands and run state", "control"),
    (CONTROL + r"frame_q$", "control", "frame counter", "storage"),
    (CONTROL + r"load_value_q$", "control", "frame load value", "storage"),
    (CONTROL + r"(target_q|early_reached|early_passed)$", "control", "command target frame", "pipeline"),
    (CONTROL + r"(phase_q|frame_start_q|load_pending_q|settled_q|u_\w+_reset_sync\.\w+)$", "control", "frame phase and resets",
     "control"),
    (REFIN + r"(data_q|carrier_q|valid_q)$", "refin", "port register", "pipeline"),
    (REFIN + r"window_\w+_q$", "refin", "window write register", "pipeline"),
    (REFIN + r"slot_q$", "refin", "slot count", "storage"),
    (REFIN + r"(slot_gray_q|slot_count_q|u_slot_sync\.\w+)$", "refin", "slot count crossing", "pipeline"),
    (REFIN + r"\w+(\.\w+)?$", "refin", "lock, order and synchronizers", "control"),
]

# Functions that take the cells shared with another function of their unit
ARITHMETIC = {"multipliers with operand multiplexers", "lane weight multipliers", "gain multiplier"}

# Inputs of the lanes and outputs of the top by the unit that drives them
SINK_PINS = [
    (r"lane:loop_\w+$", "loop", "broadcast stages", "pipeline"),
    (r"lane:(cfg_run|clk_lane|rst_lane_n|frame_start)$", "control", "lane commands and run state", "control"),
    (r"lane:(cfg_mu|cfg_main_tap)$", "dsp", "settings copy", "storage"),
    (r"lane:snap_\w+$", "dsp", "lane and power requests", "control"),
    (r"lane:(ref_\w+|clk_ref|rst_ref_n)$", "refin", "window write register", "pipeline"),
    (r"lane:(scan_\w+|test_mode)$", "top", "test controls", "control"),
    (r"port:apb_\w+$", "apb", "response", "pipeline"),
    (r"port:scan_out$", "top", "test controls", "control"),
    (r"macro:u_fusion\.u_power_(residual|reference)$", "power", "memory ports", "control"),
]

# Products by shape (A, B and result width) and the unit that holds them
MULTIPLIERS = {
    (18, 14, 31): ("correlators", 8),
    (15, 9, 23): ("combiner", 2),
    (18, 16, 34): ("loop", 1),
}


def fail(reason):
    print(f"FAIL {NAME}: {reason}", flush=True)
    sys.exit(1)


def progress(text):
    print(f"{NAME}: {text}", file=sys.stderr, flush=True)


def read_lef(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].lower()
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, directions


def read_box_ports(path):
    ports = {}
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                ports[match.group(3)] = match.group(1)
    if not ports:
        fail(f"no ports of {BLACK_BOX} in {path}")
    return ports


TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\[\d+\])?|[{},]")


def expand(text, buses, where):
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if "'" in token and not token.startswith("\\"):
            width = int(token.split("'")[0])
            bits.extend(["const"] * width)
        elif token in buses:
            high, low = buses[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(token.rstrip())
    leftover = TOKEN.sub("", text).strip()
    if leftover:
        fail(f"cannot read the connection '{text}' at {where}")
    return bits


def read_netlist(path):
    instances = {}
    ports = {}
    buses = {}
    lines = open(path).read().split("\n")
    header = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\($")
    pin_line = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
    declaration = re.compile(r"^\s+(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = declaration.match(line)
        if match:
            kind, high, low, name = match.groups()
            if high is not None:
                buses[name] = (int(high), int(low))
            if kind in ("input", "output"):
                ports[name] = kind
            index += 1
            continue
        match = header.match(line)
        if match and match.group(1) not in ("module",):
            master, name = match.group(1), match.group(2).lstrip("\\")
            pins = {}
            index += 1
            while not lines[index].strip().startswith(");"):
                pin = pin_line.match(lines[index])
                if not pin:
                    fail(f"cannot read line {index + 1} of {path}: {lines[index].strip()[:80]}")
                pins[pin.group(1)] = expand(pin.group(2), buses, f"line {index + 1}")
                index += 1
            instances[name] = (master, pins)
        elif line.strip().startswith("assign"):
            fail(f"an assign at line {index + 1} of {path}, which the attribution does not follow")
        index += 1
    if not instances:
        fail(f"no instances in {path}")
    return instances, ports, buses


def register_group(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def classify(group, table):
    for pattern, unit, function, role in table:
        if re.search(pattern, group):
            return (unit, function, role)
    return None


def read_products(path):
    shapes = collections.Counter()
    pattern = re.compile(r"\\\$mul\s+#\(.*?\.A_WIDTH\(32'd(\d+)\).*?\.B_WIDTH\(32'd(\d+)\).*?\.Y_WIDTH\(32'd(\d+)\)")
    with open(path) as file:
        for line in file:
            if "\\$mul" in line:
                match = pattern.search(line)
                if not match:
                    fail(f"cannot read the product '{line.strip()[:100]}' in {path}")
                shapes[tuple(int(value) for value in match.groups())] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Area of the top's own logic by function")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-rtl", required=True)
    parser.add_argument("--words", help="the word-level stage of synthesis, for the products' shapes")
    parser.add_argument("--title", default="Top's own logic by function")
    arguments = parser.parse_args()

    progress("reading the cell views")
    sizes, directions = read_lef(arguments.lef)
    directions[BLACK_BOX] = read_box_ports(arguments.lane_rtl)
    progress(f"reading {arguments.netlist}")
    instances, ports, buses = read_netlist(arguments.netlist)
    progress(f"{len(instances)} instances")

    # Drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"{name} is a {master}, which no view describes")
        for pin, nets in pins.items():
            if pin in IGNORED_PINS:
                continue
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} (instance {name})")
            for net in nets:
                if net == "const":
                    continue
                if direction == "output":
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def kind_of(master):
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "gate"
        if TIE.match(master):
            return "tie"
        if master == BLACK_BOX:
            return "box"
        if MACRO.match(master):
            return "macro"
        return "logic"

    kinds = {name: kind_of(master) for name, (master, _) in instances.items()}
    if not any(kind == "flop" for kind in kinds.values()):
        fail("no flip-flops in the netlist")

    # Registers by group and class
    progress("classifying the registers")
    classes = {}
    unknown = []
    group_of = {}
    for name, kind in kinds.items():
        if kind != "flop":
            continue
        group = register_group(name)
        group_of[name] = group
        if group not in classes:
            found = classify(group, REGISTERS)
            if found is None:
                unknown.append(group)
            classes[group] = found
    if unknown:
        fail(f"{len(unknown)} register groups without a class, first {', '.join(sorted(unknown)[:5])}")

    def output_nets(name):
        master, pins = instances[name]
        return [net for pin, nets in pins.items() if directions[master].get(pin) == "output" for net in nets]

    # Groups of the flops behind each clock gate, through any buffers
    def clocked_groups(gate):
        groups = set()
        stack = list(output_nets(gate))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if kinds[load] == "flop":
                    groups.add(("reg", group_of[load]))
                elif kinds[load] in ("logic", "gate"):
                    stack.extend(output_nets(load))
        return frozenset(groups)

    gate_groups = {name: clocked_groups(name) for name, kind in kinds.items() if kind == "gate"}

    # Sinks that each logic cell reaches through logic alone
    progress("following the logic cones")
    output_ports = {port for port, kind in ports.items() if kind == "output"}
    sinks = {}

    def cell_sinks(start):
        if start in sinks:
            return sinks[start]
        # Walk without recursion, children first
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in sinks:
                continue
            children = [load for net in output_nets(name) for load, _ in loads.get(net, []) if kinds[load] == "logic"]
            if not expanded:
                stack.append((name, True))
                stack.extend((child, False) for child in children if child not in sinks)
            else:
                found = set()
                for net in output_nets(name):
                    for load, pin in loads.get(net, []):
                        kind = kinds[load]
                        if kind == "flop":
                            found.add(("reg", group_of[load]))
                        elif kind == "gate":
                            found |= gate_groups[load]
                        elif kind == "box":
                            found.add(("pin", f"lane:{pin}"))
                        elif kind == "macro":
                            found.add(("pin", "macro:" + re.sub(r"\.[^.]*$", "", load)))
                        elif kind == "logic":
                            found |= sinks.get(load, set())
                    base = re.sub(r"\[\d+\]$", "", net)
                    if base in output_ports:
                        found.add(("pin", f"port:{base}"))
                sinks[name] = frozenset(found)
        return sinks[start]

    def sink_class(sink):
        kind, name = sink
        if kind == "reg":
            return classes[name]
        found = classify(name, SINK_PINS)
        if found is None:
            fail(f"no class for the sink {name}")
        return found

    # Attribute every cell to a row: its own function where all its sinks
    # share one, else the unit's shared logic, else the top's
    progress("attributing the cells")
    rows = collections.defaultdict(lambda: {"flops": 0, "flop_area": 0.0, "cells": 0, "area": 0.0})
    for name, kind in kinds.items():
        master = instances[name][0]
        if kind in ("box", "macro"):
            continue
        area = sizes.get(master)
        if area is None:
            fail(f"no size for {master}")
        if kind == "flop":
            key = classes[group_of[name]]
            rows[key]["flops"] += 1
            rows[key]["flop_area"] += area
        else:
            if kind == "gate":
                found = gate_groups[name]
            elif kind == "tie":
                found = set()
            else:
                found = cell_sinks(name)
            keys = {sink_class(sink) for sink in found}
            # A multiplier's tree that also feeds an accumulator counts with the multiplier
            arithmetic = {key for key in keys if key[1] in ARITHMETIC}
            if len({key[0] for key in keys}) == 1 and len(arithmetic) == 1:
                keys = arithmetic
            if len(keys) == 1:
                key = keys.pop()
            else:
                units = {key[0] for key in keys}
                if len(units) == 1:
                    key = (units.pop(), "shared decode and control", "control")
                elif not keys:
                    key = ("top", "ties and unread logic", "control")
                else:
                    key = ("top", "logic shared between units", "control")
        rows[key]["cells"] += 1
        rows[key]["area"] += area

    total_cells = sum(row["cells"] for row in rows.values())
    total_area = sum(row["area"] for row in rows.values())
    own = [name for name, kind in kinds.items() if kind not in ("box", "macro")]
    if total_cells != len(own):
        fail(f"attributed {total_cells} cells of {len(own)}")

    # Products by shape
    products = []
    if arguments.words:
        progress(f"reading the products of {arguments.words}")
        shapes = read_products(arguments.words)
        for shape, count in sorted(shapes.items()):
            if shape not in MULTIPLIERS:
                fail(f"a product of shape {shape[0]} x {shape[1]} to {shape[2]} bits that no unit is known to hold")
            unit, expected = MULTIPLIERS[shape]
            if count != expected:
                fail(f"{count} products of shape {shape}, where {unit} holds {expected}")
            products.append((unit, shape, count))

    # Report
    progress("writing the tables")
    units = dict(UNITS)
    print(arguments.title)
    print("~" * len(arguments.title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    print("     - Function")
    print("     - Role")
    print("     - Flops")
    print("     - Cells")
    print("     - Area (um2)")
    roles = {"storage": 0, "pipeline": 1, "control": 2}
    for unit, _ in UNITS:
        keys = sorted((key for key in rows if key[0] == unit), key=lambda key: (roles[key[2]], -rows[key]["area"]))
        if not keys:
            continue
        for index, key in enumerate(keys):
            row = rows[key]
            print(f"   * - {units[unit] if index == 0 else ''}")
            print(f"     - {key[1]}")
            print(f"     - {key[2]}")
            print(f"     - {row['flops']}")
            print(f"     - {row['cells']:,}")
            print(f"     - {row['area']:,.0f}")
        print("   * - ")
        print("     - **unit total**")
        print("     - ")
        print(f"     - {sum(rows[key]['flops'] for key in keys)}")
        print(f"     - {sum(rows[key]['cells'] for key in keys):,}")
        print(f"     - {sum(rows[key]['area'] for key in keys):,.0f}")
    print("   * - **top's own logic**")
    print("     - ")
    print("     - ")
    print(f"     - {sum(row['flops'] for row in rows.values())}")
    print(f"     - {total_cells:,}")
    print(f"     - {total_area:,.0f}")
    print()
    by_role = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for key, row in rows.items():
        entry = by_role[key[2]]
        entry[0] += row["flops"]
        entry[1] += row["cells"]
        entry[2] += row["flop_area"]
        entry[3] += row["area"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Role")
    print("     - Flops")
    print("     - Flop area (um2)")
    print("     - Cells")
    print("     - Area (um2)")
    for role in roles:
        flops, cells, flop_area, area = by_role[role]
        print(f"   * - {role}")
        print(f"     - {flops}")
        print(f"     - {flop_area:,.0f}")
        print(f"     - {cells:,}")
        print(f"     - {area:,.0f}")
    print()
    if products:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Unit")
        print("     - Products")
        print("     - Operands (bits, signed)")
        print("     - Result (bits)")
        for unit, shape, count in products:
            print(f"   * - {units[unit]}")
            print(f"     - {count}")
            print(f"     - {shape[0]} x {shape[1]}")
            print(f"     - {shape[2]}")
        print()
    progress(f"PASS: {total_cells} cells, {total_area:,.0f} um2 in {len(rows)} rows")


if __name__ == "__main__":
    main()
