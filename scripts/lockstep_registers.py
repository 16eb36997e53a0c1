#!/usr/bin/env python3
# Lockstep comparison list from both designs' RTL

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys

NAME = "lockstep_registers"
GATE_CELL = "sg13g2_slgcp_1"
GATE_PIN = "GCLK"
LANE_MODULE = "pcc_lane"
RESET_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
PLAIN_FLOPS = {"$dff", "$dffe"}
MEMORY_WRITE = "$memwr_v2"
DRIVER = re.compile(r"^\$driver\$(?P<name>.+?)(?:\$\d+)?$")
IDENTIFIER = r"[A-Za-z_]\w*"
PLAIN_PATH = re.compile(rf"{IDENTIFIER}(?:\[\d+\])*(?:\.{IDENTIFIER}(?:\[\d+(?::\d+)?\])*)*")

# APB ports. The bench's own master drives the reference's inputs, and the
# outputs are compared by transaction, not at clock edges.
APB_INPUTS = ("apb_addr", "apb_sel", "apb_enable", "apb_write", "apb_wdata")
APB_OUTPUTS = ("apb_rdata", "apb_ready", "apb_slverr")
APB_MASTER_PREFIX = "reference_"

# Synchronized reset of each clock of the top and of a lane, in the design,
# that opens the settle window of the registers without reset on that clock
# and holds off the comparison of a moved port on that clock. The window is
# counted in rising edges of that clock.
TOP_CLOCKS = ("clk_dsp", "clk_ref", "pclk")
TOP_RESETS = {"clk_dsp": "rst_dsp_sync_n", "clk_ref": "rst_ref_sync_n", "pclk": "rst_apb_sync_n"}
LANE_RESETS = {"clk_lane": "rst_n", "clk_ref": "rst_ref_n"}
MOVE_CLOCKS = TOP_CLOCKS + ("clk_lane",)


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


# Split a register name into its variable and trailing select, or None where
# it is no plain path
def split_path(name):
    if not PLAIN_PATH.fullmatch(name):
        return None
    head, _, last = name.rpartition(".")
    variable = last.split("[", 1)[0]
    return (f"{head}.{variable}" if head else variable), last[len(variable):]


# Read the table of intended changes: moved ports, ports compared in part of
# their bits and units whose registers are only reported
def read_changes(path):
    moves = []
    narrowed = []
    units = []
    with open(path) as file:
        for number, raw in enumerate(file, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            where = f"{path} line {number}"
            if fields[0] == "port":
                if len(fields) < 5:
                    fail(f"{where}: a port entry needs a pattern, a clock, cycles and a reason")
                _, pattern, clock, cycles, reason = fields
                if clock not in MOVE_CLOCKS:
                    fail(f"{where}: clock {clock} is none of {', '.join(MOVE_CLOCKS)}")
                if not re.fullmatch(r"[-+]?\d+", cycles) or int(cycles) == 0:
                    fail(f"{where}: the move '{cycles}' is no nonzero number of cycles")
                moves.append({"pattern": pattern, "clock": clock, "cycles": int(cycles), "reason": reason,
                              "where": where, "signals": []})
            elif fields[0] == "bits":
                if len(fields) < 4:
                    fail(f"{where}: a bits entry needs a pattern, a range and a reason")
                _, pattern, bits, reason = line.split(None, 3)
                match = re.fullmatch(r"(\d+):(\d+)", bits)
                if not match or int(match.group(1)) < int(match.group(2)):
                    fail(f"{where}: the range '{bits}' is no MSB:LSB")
                narrowed.append({"pattern": pattern, "msb": int(match.group(1)), "lsb": int(match.group(2)),
                                 "reason": reason, "where": where, "signals": []})
            elif fields[0] == "unit":
                fields = line.split(None, 2)
                if len(fields) < 3:
                    fail(f"{where}: a unit entry needs a pattern and a reason")
                _, pattern, reason = fields
                units.append({"pattern": pattern, "reason": reason, "where": where, "signals": []})
            else:
                fail(f"{where}: unknown entry '{fields[0]}', expected port, bits or unit")
    return moves, narrowed, units


# Elaborate one design twice, keeping its hierarchy for the ports and flat for
# the registers
def elaborate(label, top, files, liberty, work, defines=()):
    os.makedirs(work, exist_ok=True)
    hier = os.path.join(work, f"{label}_hier.json")
    flat = os.path.join(work, f"{label}_flat.json")
    libraries = "".join(f"read_liberty -lib {path}\n" for path in liberty)
    sources = " ".join([f"-D {define}" for define in defines] + list(files))
    script = os.path.join(work, f"{label}.ys")
    with open(script, "w") as file:
        file.write(libraries)
        file.write(f"read_slang --best-effort-hierarchy --top {top} {sources}\n")
        file.write(f"write_json {hier}\n")
        file.write("design -reset\n")
        file.write(libraries)
        file.write(f"read_slang --top {top} {sources}\n")
        file.write("proc\n")
        file.write(f"write_json {flat}\n")
    log = os.path.join(work, f"{label}.log")
    print(f"elaborating the {label} design ({top}, {len(files)} files), log {log}")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-5:]
        fail(f"elaboration of the {label} design failed (exit {result.returncode}), log {log}: {' | '.join(tail)}")
    try:
        with open(hier) as file:
            hier_json = json.load(file)
        with open(flat) as file:
            flat_json = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read the {label} design's JSON: {error}")
    return hier_json, flat_json


def port_table(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# Ports, clock gates and registers of one elaborated design
class Design:

    def __init__(self, label, top, hier_json, flat_json, suffix):
        self.label = label
        modules = hier_json["modules"]
        if top not in modules or top not in flat_json["modules"]:
            fail(f"the {label} design has no module {top}")
        self.ports = port_table(modules[top])

        # Collect the lane instances and their ports
        self.lanes = {}
        for cell, body in modules[top]["cells"].items():
            if body["type"].split("$", 1)[0] == LANE_MODULE + suffix:
                if body["type"] not in modules:
                    fail(f"the {label} design has no module {body['type']} for {cell}")
                self.lanes[cell] = port_table(modules[body["type"]])

        flat = flat_json["modules"][top]
        cells = flat["cells"]
        self.memories = {name.lstrip("\\"): body for name, body in flat.get("memories", {}).items()}
        self.netnames = {name: body for name, body in flat["netnames"].items() if not body.get("hide_name")}

        # Follow the buffers that the elaboration leaves between a driver and its names
        self.buffer = {}
        for body in cells.values():
            if body["type"] == "$buf":
                for output, source in zip(body["connections"]["Y"], body["connections"]["A"]):
                    self.buffer[output] = source

        # Find every clock gate by its output net, with the net of its clock
        self.gate_clock = {}
        self.gate_of_bit = {}
        for cell, body in cells.items():
            if body["type"] == GATE_CELL:
                output = body["connections"].get(GATE_PIN)
                clock = body["connections"].get("CLK")
                if not output or len(output) != 1 or not clock or len(clock) != 1:
                    fail(f"gate {cell} of the {label} design has no single {GATE_PIN} or CLK net")
                path = cell.rsplit(".", 1)[0]
                self.gate_clock[path] = self.root(clock[0])
                self.gate_of_bit[self.root(output[0])] = path

        # Collect the registers and memory writes by name, with their clock and
        # whether every cell of the name has a reset
        self.registers = {}
        self.drivers = collections.defaultdict(list)
        self.unnamed = []
        for cell, body in cells.items():
            kind = body["type"]
            if kind not in RESET_FLOPS and kind not in PLAIN_FLOPS and kind != MEMORY_WRITE:
                continue
            clock = body["connections"].get("CLK")
            if not clock:
                self.unnamed.append((cell, "no clock"))
                continue
            if kind == MEMORY_WRITE:
                name = body["parameters"]["MEMID"].lstrip("\\")
            else:
                match = DRIVER.match(cell)
                name = match.group("name") if match else cell
            parts = split_path(name)
            if parts is None:
                self.unnamed.append((cell, "no plain name"))
                continue
            self.drivers[parts[0]].append(None if kind == MEMORY_WRITE else name)
            entry = self.registers.setdefault(name, {
                "kind": "memory" if kind == MEMORY_WRITE else "register",
                "base": parts[0],
                "reset": True,
                "clocks": set(),
            })
            entry["reset"] = entry["reset"] and kind in RESET_FLOPS
            entry["clocks"].add(self.root(clock[0]))

    def root(self, bit):
        for _ in range(len(self.buffer) + 1):
            if bit not in self.buffer:
                return bit
            bit = self.buffer[bit]
        fail(f"a buffer loop in the {self.label} design")

    # Name the clock behind a clock bit, through any gates in front of it
    def domain(self, bit, clock_of_bit):
        for _ in range(len(self.gate_clock) + 2):
            if bit in clock_of_bit:
                return clock_of_bit[bit]
            gate = self.gate_of_bit.get(bit)
            if gate is None:
                return None
            bit = self.gate_clock[gate]
        fail(f"a loop of clock gates in the {self.label} design")

    def declaration(self, base):
        body = self.netnames.get(base)
        if body is None:
            return None
        return (len(body["bits"]), body.get("offset", 0), body.get("upto", 0))


# Name the expressions that compare a register with the register of the same
# name and shape in the reference
def twin(design, reference, name, base):
    if base in reference.memories and base in design.memories:
        shape = lambda body: (body["width"], body["size"], body["start_offset"])
        if shape(design.memories[base]) == shape(reference.memories[base]) and None in reference.drivers.get(base, []):
            memory = reference.memories[base]
            return [f"{base}[{index}]" for index in range(memory["start_offset"], memory["start_offset"] + memory["size"])]
        return None
    if base in reference.drivers and None not in reference.drivers[base] and name in reference.registers:
        if design.declaration(base) is not None and design.declaration(base) == reference.declaration(base):
            return [name]
    return None


# The bits entry that compares a port of two widths in a range that both
# hold, or None
def narrow(narrowed, name, design_port, reference_port):
    matches = [entry for entry in narrowed if fnmatch.fnmatchcase(name, entry["pattern"])]
    if not matches:
        return None
    if len(matches) > 1:
        fail(f"{name} matches the bits entries of {matches[0]['where']} and {matches[1]['where']}")
    entry = matches[0]
    if design_port is None or reference_port is None or design_port[0] != reference_port[0]:
        fail(f"{entry['where']}: {name} is not a port of the same direction in both designs")
    if entry["lsb"] != 0 or entry["msb"] + 1 > min(design_port[1], reference_port[1]):
        fail(f"{entry['where']}: the range {entry['msb']}:{entry['lsb']} is not the low bits of both {name} "
             f"({design_port[1]} and {reference_port[1]} bits)")
    return entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design-files", nargs="+", required=True)
    parser.add_argument("--design-defines", nargs="*", default=[], help="macros that the design's files are read with")
    parser.add_argument("--reference-list", required=True, help="file list written by lockstep_reference.py")
    parser.add_argument("--changes", required=True, help="table of moved ports, ports compared in part of their bits and units reported only")
    parser.add_argument("--registers", action="store_true",
                        help="also compare the registers and memories that both designs hold")
    parser.add_argument("--top", default="tridymite_pcc")
    parser.add_argument("--suffix", default="_reference")
    parser.add_argument("--liberty", nargs="+", required=True, help="views that make the kit cells black boxes")
    parser.add_argument("--bench-path", default="u_bench.dut")
    parser.add_argument("--reference-path", default="u_reference")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.design_files + args.liberty + [args.reference_list, args.changes]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(args.reference_list) as file:
        reference_files = [line.strip() for line in file if line.strip()]
    missing = [path for path in reference_files if not os.path.isfile(path)]
    if not reference_files or missing:
        fail(f"the reference file list {args.reference_list} is empty or names missing files {missing[:3]}")
    moves, narrowed, units = read_changes(args.changes)
    print(f"  {len(moves)} moved port entries, {len(narrowed)} bits entries and {len(units)} unit entries in {args.changes}")
    if units and not args.registers:
        fail(f"{units[0]['where']}: a unit entry needs the registers compared (--registers)")

    # Elaborate both designs
    reference_top = args.top + args.suffix
    design = Design("design", args.top,
                    *elaborate("design", args.top, args.design_files, args.liberty, args.work, args.design_defines), "")
    reference = Design("reference", reference_top,
                       *elaborate("reference", reference_top, reference_files, args.liberty, args.work), args.suffix)
    for side in (design, reference):
        print(f"  {side.label}: {len(side.ports)} top ports, lanes {' '.join(sorted(side.lanes))}, "
              f"{len(side.gate_clock)} clock gates, {len(side.registers)} register and memory names")
    if sorted(design.lanes) != sorted(reference.lanes) or len(design.lanes) != 4:
        fail(f"lane instances differ: design {sorted(design.lanes)}, reference {sorted(reference.lanes)}")

    compared = []
    not_compared = []

    # Drive every reference input from the bench's DUT port, and the APB
    # inputs from the bench's second master
    connections = []
    for port, (direction, width) in sorted(reference.ports.items()):
        if direction == "input":
            if design.ports.get(port) != (direction, width):
                fail(f"reference input {port} ({width} bits) has no equal input on the design's top: {design.ports.get(port)}")
            source = APB_MASTER_PREFIX + port if port in APB_INPUTS else f"{args.bench_path}.{port}"
            connections.append(f"    .{port} ({source})")
        else:
            connections.append(f"    .{port} ()")
    for port in APB_INPUTS + APB_OUTPUTS:
        if port not in reference.ports or reference.ports.get(port) != design.ports.get(port):
            fail(f"APB port {port} differs: design {design.ports.get(port)}, reference {reference.ports.get(port)}")
    for port, (direction, width) in sorted(design.ports.items()):
        if direction == "input" and port not in reference.ports:
            not_compared.append(("top input", port, "not a port of the reference, so not driven there"))

    # Compare the top outputs, but for APB
    for port, (direction, width) in sorted(design.ports.items()):
        if direction == "input" or port in APB_OUTPUTS:
            continue
        if reference.ports.get(port) == (direction, width):
            compared.append({"group": "top output", "label": port, "expression": port, "lane": None})
        else:
            not_compared.append(("top output", port, f"reference has {reference.ports.get(port)}"))
    for port, (direction, width) in sorted(reference.ports.items()):
        if direction != "input" and port not in design.ports:
            not_compared.append(("top output", port, "only in the reference"))

    # Compare every port of every lane
    for lane in sorted(design.lanes):
        design_ports = design.lanes[lane]
        reference_ports = reference.lanes[lane]
        for port in sorted(set(design_ports) | set(reference_ports)):
            name = f"{lane}.{port}"
            if design_ports.get(port) == reference_ports.get(port):
                compared.append({"group": "lane port", "label": name, "expression": name, "lane": lane})
                continue
            entry = narrow(narrowed, name, design_ports.get(port), reference_ports.get(port))
            if entry is None:
                not_compared.append(("lane port", name,
                                     f"design {design_ports.get(port)}, reference {reference_ports.get(port)}"))
                continue
            label = f"{name}[{entry['msb']}:{entry['lsb']}]"
            compared.append({"group": "lane port", "label": label, "expression": label, "lane": lane})
            for side, width in (("design", design_ports[port][1]), ("reference", reference_ports[port][1])):
                if width > entry["msb"] + 1:
                    not_compared.append(("lane port", f"{name}[{width - 1}:{entry['msb'] + 1}]",
                                         f"{side} bits above the compared range: {entry['reason']}"))
            entry["signals"].append(label)
    for entry in narrowed:
        if not entry["signals"]:
            fail(f"{entry['where']}: the pattern {entry['pattern']} matches no lane port of another width")

    # Give each moved port its entry, its clock and the reset that holds it off
    for entry in compared:
        matches = [move for move in moves if fnmatch.fnmatchcase(entry["label"], move["pattern"])]
        if len(matches) > 1:
            fail(f"{entry['label']} matches the moved port entries of {matches[0]['where']} and {matches[1]['where']}")
        if not matches:
            continue
        move = matches[0]
        lane = entry["lane"]
        if move["clock"] == "clk_lane":
            if lane is None:
                fail(f"{move['where']}: top output {entry['label']} has no clk_lane")
            clock, reset = f"{lane}.clk_lane", f"{lane}.{LANE_RESETS['clk_lane']}"
        elif lane is not None and move["clock"] in LANE_RESETS:
            clock, reset = f"{lane}.{move['clock']}", f"{lane}.{LANE_RESETS[move['clock']]}"
        else:
            clock, reset = move["clock"], TOP_RESETS[move["clock"]]
        for net in (clock, reset):
            if net not in design.netnames:
                fail(f"{move['where']}: the design has no net {net} for {entry['label']}")
        entry["move"] = move
        entry["clock"] = clock
        entry["reset"] = reset
        move["signals"].append(entry["label"])
    for move in moves:
        if not move["signals"]:
            fail(f"{move['where']}: the pattern {move['pattern']} matches no compared port")
        for port in APB_OUTPUTS:
            if fnmatch.fnmatchcase(port, move["pattern"]):
                fail(f"{move['where']}: {port} is compared by transaction and cannot move")

    # Name the clock nets that a register can sit on
    clock_of_bit = {}
    for clock in TOP_CLOCKS:
        if clock not in design.netnames:
            fail(f"the design has no clock net {clock}")
        clock_of_bit[design.root(design.netnames[clock]["bits"][0])] = (None, clock)
    for lane in sorted(design.lanes):
        net = f"{lane}.clk_lane"
        if net not in design.netnames:
            fail(f"the design has no clock net {net}")
        clock_of_bit[design.root(design.netnames[net]["bits"][0])] = (lane, "clk_lane")

    # Settle window of a register without reset: the synchronized reset of its
    # clock at its level
    windows = []
    window_clock = {}

    def window_of(name, entry):
        domains = {design.domain(bit, clock_of_bit) for bit in entry["clocks"]}
        if None in domains or len(domains) != 1:
            fail(f"register {name} is clocked by {len(domains)} clocks or by none of {', '.join(TOP_CLOCKS)} "
                 "or a lane clock")
        lane, clock = domains.pop()
        scope = name.split(".", 1)[0]
        if lane is None and scope in design.lanes:
            lane = scope
        if lane is not None and lane != scope:
            fail(f"register {name} sits on the clock of {lane}")
        resets = LANE_RESETS if lane else TOP_RESETS
        if clock not in resets:
            fail(f"register {name} of {lane or 'the top'} is on {clock}, which has no settle window")
        reset = f"{lane}.{resets[clock]}" if lane else resets[clock]
        if reset not in design.netnames:
            fail(f"the design has no reset {reset} for register {name}")
        if reset not in windows:
            counted = f"{lane}.{clock}" if lane else clock
            if counted not in design.netnames:
                fail(f"the design has no clock net {counted} to count the window of {reset}")
            windows.append(reset)
            window_clock[reset] = counted
        return windows.index(reset)

    # Compare every register and memory that the reference holds under the
    # same name and shape. One without reset in either design gets a window.
    for name, entry in sorted(design.registers.items() if args.registers else ()):
        expressions = twin(design, reference, name, entry["base"])
        if expressions is None:
            not_compared.append(("register", name, "no register or memory of that name and shape in the reference"))
            continue
        reset = entry["reset"] and reference.registers.get(name, {}).get("reset", False)
        window = None if reset else window_of(name, entry)
        matches = [unit for unit in units if fnmatch.fnmatchcase(name, unit["pattern"])]
        if len(matches) > 1:
            fail(f"register {name} matches the unit entries of {matches[0]['where']} and {matches[1]['where']}")
        for expression in expressions:
            compared.append({"group": "register", "label": expression, "expression": expression, "lane": None,
                             "window": window, "unit": matches[0] if matches else None})
        if matches:
            matches[0]["signals"].append(name)
    if args.registers:
        for name in sorted(set(reference.registers) - set(design.registers)):
            not_compared.append(("register", name, "only in the reference"))
        for side in (design, reference):
            for cell, reason in side.unnamed:
                not_compared.append(("register", f"{side.label}:{cell}", reason))

    # List the window of every synchronized reset, also with no register in
    # it, so that each run shows every reset asserted and released. The bench
    # also needs at least one window for its arrays.
    for lane in sorted(design.lanes):
        for clock, reset in LANE_RESETS.items():
            if f"{lane}.{reset}" not in windows:
                if f"{lane}.{reset}" not in design.netnames or f"{lane}.{clock}" not in design.netnames:
                    fail(f"the design has no net {lane}.{reset} or {lane}.{clock}")
                windows.append(f"{lane}.{reset}")
                window_clock[f"{lane}.{reset}"] = f"{lane}.{clock}"
    for clock, reset in TOP_RESETS.items():
        if reset not in windows:
            if reset not in design.netnames:
                fail(f"the design has no reset {reset}")
            windows.append(reset)
            window_clock[reset] = clock
    for unit in units:
        if not unit["signals"]:
            fail(f"{unit['where']}: the pattern {unit['pattern']} matches no compared register")

    # Keep each compared expression once. A register that is also a port stays
    # a port, so that it is compared strictly.
    seen = set()
    unique = []
    for entry in compared:
        if entry["expression"] in seen:
            continue
        seen.add(entry["expression"])
        unique.append(entry)
    compared = unique
    for index, entry in enumerate(compared):
        entry["index"] = index
    moved = [entry for entry in compared if "move" in entry]
    counts = collections.Counter(entry["group"] for entry in compared)
    registers = [entry for entry in compared if entry["group"] == "register"]
    windowed = sum(1 for entry in registers if entry["window"] is not None)
    reported = sum(1 for entry in registers if entry["unit"] is not None)
    skipped = collections.Counter(group for group, _, _ in not_compared)
    in_window = collections.Counter(entry["window"] for entry in registers if entry["window"] is not None)
    print(f"  compared: {counts['top output']} top outputs, {counts['lane port']} lane ports ({len(moved)} moved), "
          f"{counts['register']} registers and memory words ({counts['register'] - windowed} with reset, "
          f"{windowed} without, {reported} reported only); APB by transaction")
    if not args.registers:
        print(f"  registers and memories not compared: ports only, {len(design.registers)} register and memory "
              f"names in the design, {len(reference.registers)} in the reference")
    for move in moves:
        print(f"    port {move['pattern']} moves {move['cycles']:+d} {move['clock']} cycles "
              f"({len(move['signals'])} ports): {move['reason']}")
    for entry in narrowed:
        print(f"    bits {entry['pattern']} compared in {entry['msb']}:{entry['lsb']} "
              f"({len(entry['signals'])} ports): {entry['reason']}")
    for unit in units:
        print(f"    unit {unit['pattern']} reported only ({len(unit['signals'])} registers): {unit['reason']}")
    print(f"  {len(windows)} settle windows:")
    for index, reset in enumerate(windows):
        print(f"    {reset} ({window_clock[reset]}): {in_window[index]} registers without reset")
    print(f"  not compared: {len(not_compared)} "
          f"({', '.join(f'{count} {group}' for group, count in sorted(skipped.items())) or 'none'})")
    for group, label, reason in not_compared:
        print(f"    {group} {label}: {reason}")
    if not counts["top output"] or not counts["lane port"] or (args.registers and not counts["register"]):
        fail("no top output, lane port or register to compare")

    # Write the include of the lockstep bench
    def quote(text):
        return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'

    def sampled(path, expression):
        return f"$sampled({path}.{expression})"

    lines = [
        f"// Generated by scripts/lockstep_registers.py from the RTL, the reference copy and {args.changes}"
        + ("" if args.registers else ", ports only"),
        "",
        "// Reference design on the bench's inputs and the second APB master",
        f"{reference_top} {args.reference_path} (",
        ",\n".join(connections),
        "  );",
        "",
        f"localparam int LOCKSTEP_SIGNALS = {len(compared)};",
        f"localparam int LOCKSTEP_TOP_OUTPUTS = {counts['top output']};",
        f"localparam int LOCKSTEP_LANE_PORTS = {counts['lane port']};",
        f"localparam int LOCKSTEP_MOVED = {len(moved)};",
        f"localparam int LOCKSTEP_REGISTERS = {counts['register']};",
        f"localparam int LOCKSTEP_WINDOWED = {windowed};",
        f"localparam int LOCKSTEP_REPORTED = {reported};",
        f"localparam int LOCKSTEP_NOT_COMPARED = {len(not_compared)};",
        f"localparam int LOCKSTEP_WINDOWS = {len(windows)};",
        f"localparam int LOCKSTEP_CHANGES = {len(moves) + len(narrowed) + len(units)};",
        "",
        "function automatic string signal_name(int index);",
        "  case (index)",
    ]
    for entry in compared:
        lines.append(f"    {entry['index']}: return {quote(entry['label'])};")
    lines += [
        "    default: return \"?\";",
        "  endcase",
        "endfunction",
        "",
        "// Settle window of each register without reset, or -1",
        "function automatic int signal_window(int index);",
        "  case (index)",
    ]
    for entry in registers:
        if entry["window"] is not None:
            lines.append(f"    {entry['index']}: return {entry['window']};")
    lines += [
        "    default: return -1;",
        "  endcase",
        "endfunction",
        "",
        "// Kind of each signal: port, register with reset, register without reset",
        "// or register of a unit that is reported only",
        "function automatic int signal_kind(int index);",
        "  case (index)",
    ]
    for entry in registers:
        kind = "REPORTED" if entry["unit"] is not None else "UNRESET" if entry["window"] is not None else "RESET"
        lines.append(f"    {entry['index']}: return {kind};")
    lines += [
        "    default: return PORT;",
        "  endcase",
        "endfunction",
        "",
        "function automatic string window_name(int window);",
        "  case (window)",
    ]
    for index, reset in enumerate(windows):
        lines.append(f"    {index}: return {quote(reset)};")
    lines += [
        "    default: return \"?\";",
        "  endcase",
        "endfunction",
        "",
        "// Reset of each window in the design, as sampled before the edge",
        "function automatic logic window_reset_n(int window);",
        "  case (window)",
    ]
    for index, reset in enumerate(windows):
        lines.append(f"    {index}: return {sampled(args.bench_path, reset)};")
    lines += [
        "    default: return 1'bx;",
        "  endcase",
        "endfunction",
        "",
        "// Count each window in rising edges of its clock",
    ]
    for index, reset in enumerate(windows):
        lines.append(f"always @(posedge {args.bench_path}.{window_clock[reset]}) settle_edge({index});")
    lines += [
        "",
        "// List the windows, the intended changes and what is left out",
        "function automatic void report_coverage();",
    ]
    for index, reset in enumerate(windows):
        lines.append(f"  $display({quote(f'LOCKSTEP settle {reset} clock {window_clock[reset]} registers {in_window[index]}')});")
    for move in moves:
        text = (f"LOCKSTEP change port {move['pattern']} clock {move['clock']} cycles {move['cycles']} "
                f"signals {len(move['signals'])}: {move['reason']}")
        lines.append(f"  $display({quote(text)});")
    for entry in narrowed:
        text = (f"LOCKSTEP change bits {entry['pattern']} range {entry['msb']}:{entry['lsb']} "
                f"signals {len(entry['signals'])}: {entry['reason']}")
        lines.append(f"  $display({quote(text)});")
    for unit in units:
        text = f"LOCKSTEP change unit {unit['pattern']} registers {len(unit['signals'])}: {unit['reason']}"
        lines.append(f"  $display({quote(text)});")
    for entry in moved:
        text = (f"LOCKSTEP moved {entry['label']} clock {entry['clock']} cycles {entry['move']['cycles']} "
                f"reset {entry['reset']}")
        lines.append(f"  $display({quote(text)});")
    for group, label, reason in not_compared:
        lines.append(f"  $display({quote(f'LOCKSTEP not compared {group} {label}: {reason}')});")
    lines += [
        "endfunction",
        "",
        "// Compare every signal in its own cycle as sampled before the edge, bit by",
        "// bit where they differ",
        "function automatic void compare_signals(string clock_edge);",
    ]
    for entry in compared:
        if "move" in entry:
            continue
        ours = sampled(args.bench_path, entry["expression"])
        theirs = sampled(args.reference_path, entry["expression"])
        lines.append(f"  if ({ours} !== {theirs})")
        lines.append(f"    mismatch({entry['index']}, clock_edge, $sformatf(\"%b\", {ours}), $sformatf(\"%b\", {theirs}),")
        lines.append(f"             $sformatf(\"%h\", {ours}), $sformatf(\"%h\", {theirs}));")
    lines += [
        "endfunction",
        "",
        "// Moved ports: signal index and cycles of each",
        "function automatic int moved_signal(int move);",
        "  case (move)",
    ]
    for number, entry in enumerate(moved):
        lines.append(f"    {number}: return {entry['index']};")
    lines += [
        "    default: return -1;",
        "  endcase",
        "endfunction",
        "",
        "function automatic int moved_cycles(int move);",
        "  case (move)",
    ]
    for number, entry in enumerate(moved):
        lines.append(f"    {number}: return {entry['move']['cycles']};")
    lines += [
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "// Compare each moved port at both edges of its own clock",
    ]
    for number, entry in enumerate(moved):
        clock = f"{args.bench_path}.{entry['clock']}"
        reset = sampled(args.bench_path, entry["reset"])
        ours = sampled(args.bench_path, entry["expression"])
        theirs = sampled(args.reference_path, entry["expression"])
        for edge, word in (("posedge", "rise"), ("negedge", "fall")):
            lines.append(f"always @({edge} {clock})")
            lines.append(f"  moved_edge({number}, {quote(entry['clock'] + ' ' + word)}, {reset},")
            lines.append(f"             $sformatf(\"%b\", {ours}), $sformatf(\"%b\", {theirs}),")
            lines.append(f"             $sformatf(\"%h\", {ours}), $sformatf(\"%h\", {theirs}));")
    lines.append("")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"PASS {NAME} {len(compared)} signals ({len(moved)} moved ports, {reported} registers reported only), "
          f"{len(windows)} settle windows, {len(not_compared)} not compared, include {args.out}")


if __name__ == "__main__":
    main()
