#!/usr/bin/env python3
# Lockstep comparison list from both designs' RTL

import argparse
import collections
import json
import os
import re
import subprocess
import sys

NAME = "lockstep_registers"
GATE_CELL = "sg13g2_slgcp_1"
GATE_PIN = "GCLK"
LANE_MODULE = "pcc_lane"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre"}
MEMORY_WRITE = "$memwr_v2"
DRIVER = re.compile(r"^\$driver\$(?P<name>.+?)(?:\$\d+)?$")
IDENTIFIER = r"[A-Za-z_]\w*"
PLAIN_PATH = re.compile(rf"{IDENTIFIER}(?:\[\d+\])*(?:\.{IDENTIFIER}(?:\[\d+(?::\d+)?\])*)*")

# Synchronized reset of each clock of the top and of a lane, in the gated
# design, that opens the settle window of the banks on that clock. The window
# is counted in rising edges of that clock.
TOP_CLOCKS = ("clk_dsp", "clk_ref", "pclk")
TOP_RESETS = {"clk_dsp": "rst_dsp_sync_n", "clk_ref": "rst_ref_sync_n", "pclk": "rst_apb_sync_n"}
LANE_RESETS = {"clk_lane": "rst_n", "clk_ref": "rst_ref_n"}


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


# Elaborate one design twice, keeping its hierarchy for the ports and flat for
# the registers
def elaborate(label, top, files, liberty, work):
    os.makedirs(work, exist_ok=True)
    hier = os.path.join(work, f"{label}_hier.json")
    flat = os.path.join(work, f"{label}_flat.json")
    libraries = "".join(f"read_liberty -lib {path}\n" for path in liberty)
    sources = " ".join(files)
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
        self.gates = {}
        self.gate_clock = {}
        self.gate_of_bit = {}
        gate_of_bit = self.gate_of_bit
        for cell, body in cells.items():
            if body["type"] == GATE_CELL:
                output = body["connections"].get(GATE_PIN)
                clock = body["connections"].get("CLK")
                if not output or len(output) != 1 or not clock or len(clock) != 1:
                    fail(f"gate {cell} of the {label} design has no single {GATE_PIN} or CLK net")
                path = cell.rsplit(".", 1)[0]
                self.gates[path] = []
                self.gate_clock[path] = self.root(clock[0])
                gate_of_bit[self.root(output[0])] = path

        # Collect the registers and memory writes, each with the gate that clocks it
        self.drivers = collections.defaultdict(list)
        self.unnamed = []
        for cell, body in cells.items():
            kind = body["type"]
            if kind not in FLOP_TYPES and kind != MEMORY_WRITE:
                continue
            clock = body["connections"].get("CLK")
            if not clock:
                continue
            gate = gate_of_bit.get(self.root(clock[0]))
            if kind == MEMORY_WRITE:
                name = body["parameters"]["MEMID"].lstrip("\\")
                entry = {"kind": "memory", "name": name, "bits": []}
            else:
                match = DRIVER.match(cell)
                name = match.group("name") if match else cell
                entry = {"kind": "register", "name": name, "bits": body["connections"]["Q"]}
            parts = split_path(name)
            if parts is None:
                self.unnamed.append((cell, gate))
                continue
            entry["base"] = parts[0]
            if entry["kind"] == "register":
                self.drivers[parts[0]].append(name)
            else:
                self.drivers[parts[0]].append(None)
            if gate is not None and all(other["name"] != name for other in self.gates[gate]):
                self.gates[gate].append(entry)
        self.names_of_root = None

    def root(self, bit):
        for _ in range(len(self.buffer) + 1):
            if bit not in self.buffer:
                return bit
            bit = self.buffer[bit]
        fail(f"a buffer loop in the {self.label} design")

    # Name the clock behind a gate, through any gate in front of it
    def gate_domain(self, gate, clock_of_bit):
        bit = self.gate_clock[gate]
        for _ in range(len(self.gate_clock) + 1):
            if bit in clock_of_bit:
                return clock_of_bit[bit]
            upstream = self.gate_of_bit.get(bit)
            if upstream is None:
                return None
            bit = self.gate_clock[upstream]
        fail(f"a loop of clock gates in the {self.label} design at {gate}")

    def declaration(self, base):
        body = self.netnames.get(base)
        if body is None:
            return None
        return (len(body["bits"]), body.get("offset", 0), body.get("upto", 0))

    # Find the public names that carry every one of these bits
    def aliases(self, bits):
        if self.names_of_root is None:
            self.names_of_root = collections.defaultdict(set)
            for name, body in self.netnames.items():
                for bit in body["bits"]:
                    if isinstance(bit, int):
                        self.names_of_root[self.root(bit)].add(name)
        names = None
        for bit in bits:
            if not isinstance(bit, int):
                return set()
            found = self.names_of_root.get(self.root(bit), set())
            names = set(found) if names is None else names & found
        return names or set()


# Name the expressions that compare a gated register with the register of the
# same name and shape in the reference
def twin(gated, reference, name, base):
    if base in reference.memories and base in gated.memories:
        shape = lambda body: (body["width"], body["size"], body["start_offset"])
        if shape(gated.memories[base]) == shape(reference.memories[base]):
            memory = reference.memories[base]
            return [f"{base}[{index}]" for index in range(memory["start_offset"], memory["start_offset"] + memory["size"])]
        return None
    if base in reference.drivers and None not in reference.drivers[base]:
        if gated.declaration(base) is not None and gated.declaration(base) == reference.declaration(base):
            return [name]
    return None


# Name the expressions of another name that carries the register's bits in the
# gated design, where the reference holds that name in registers or a memory
# of the same shape. Where the gated RTL splits an array into gated registers
# and keeps the array as wires over them, the array is compared by element.
def alias_twin(gated, reference, entry):
    candidates = []
    for alias in gated.aliases(entry["bits"]):
        if alias == entry["name"] or split_path(alias) is None:
            continue
        width = len(gated.netnames[alias]["bits"])
        memory = reference.memories.get(alias)
        if memory is not None:
            if memory["width"] * memory["size"] == width:
                indexes = range(memory["start_offset"], memory["start_offset"] + memory["size"])
                candidates.append((alias, [f"{alias}[{index}]" for index in indexes]))
            continue
        drivers = reference.drivers.get(alias)
        if drivers and None not in drivers and gated.declaration(alias) == reference.declaration(alias):
            candidates.append((alias, sorted(set(drivers))))
    if not candidates:
        return None, None

    # Prefer the name nearest the register, then the shortest
    scope = entry["name"].rsplit(".", 1)[0]
    candidates.sort(key=lambda item: (-len(os.path.commonprefix([item[0], scope])), len(item[0]), item[0]))
    return candidates[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gated-files", nargs="+", required=True)
    parser.add_argument("--reference-list", required=True, help="file list written by lockstep_reference.py")
    parser.add_argument("--top", default="tridymite_pcc")
    parser.add_argument("--suffix", default="_reference")
    parser.add_argument("--liberty", nargs="+", required=True, help="views that make the kit cells black boxes")
    parser.add_argument("--bench-path", default="u_bench.dut")
    parser.add_argument("--reference-path", default="u_reference")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.gated_files + args.liberty + [args.reference_list]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(args.reference_list) as file:
        reference_files = [line.strip() for line in file if line.strip()]
    missing = [path for path in reference_files if not os.path.isfile(path)]
    if not reference_files or missing:
        fail(f"the reference file list {args.reference_list} is empty or names missing files {missing[:3]}")

    # Elaborate both designs and refuse gated registers without a plain name
    reference_top = args.top + args.suffix
    gated = Design("gated", args.top, *elaborate("gated", args.top, args.gated_files, args.liberty, args.work), "")
    reference = Design("reference", reference_top,
                       *elaborate("reference", reference_top, reference_files, args.liberty, args.work), args.suffix)
    for design in (gated, reference):
        under_gate = [cell for cell, gate in design.unnamed if gate is not None]
        if under_gate:
            fail(f"{len(under_gate)} gated register cells of the {design.label} design have no plain name, "
                 f"such as {under_gate[0]}")
        registers = sum(len(names) for names in design.drivers.values())
        print(f"  {design.label}: {len(design.ports)} top ports, lanes {' '.join(sorted(design.lanes))}, "
              f"{len(design.gates)} clock gates, {registers} register and memory write cells")
    if sorted(gated.lanes) != sorted(reference.lanes) or len(gated.lanes) != 4:
        fail(f"lane instances differ: gated {sorted(gated.lanes)}, reference {sorted(reference.lanes)}")

    compared = []
    not_compared = []

    # Drive every reference input from the bench's DUT port
    connections = []
    for port, (direction, width) in sorted(reference.ports.items()):
        if direction == "input":
            if gated.ports.get(port) != (direction, width):
                fail(f"reference input {port} ({width} bits) has no equal input on the gated top: {gated.ports.get(port)}")
            connections.append(f"    .{port} ({args.bench_path}.{port})")
        else:
            connections.append(f"    .{port} ()")
    for port, (direction, width) in sorted(gated.ports.items()):
        if direction == "input" and port not in reference.ports:
            not_compared.append(("top input", port, "not a port of the reference, so not driven there"))

    # Compare the top outputs
    for port, (direction, width) in sorted(gated.ports.items()):
        if direction == "input":
            continue
        if reference.ports.get(port) == (direction, width):
            compared.append(("top output", port, port, None))
        else:
            not_compared.append(("top output", port, f"reference has {reference.ports.get(port)}"))
    for port, (direction, width) in sorted(reference.ports.items()):
        if direction != "input" and port not in gated.ports:
            not_compared.append(("top output", port, "only in the reference"))

    # Compare every port of every lane
    for lane in sorted(gated.lanes):
        gated_ports = gated.lanes[lane]
        reference_ports = reference.lanes[lane]
        for port in sorted(set(gated_ports) | set(reference_ports)):
            name = f"{lane}.{port}"
            if gated_ports.get(port) == reference_ports.get(port):
                compared.append(("lane port", name, name, None))
            else:
                not_compared.append(("lane port", name,
                                     f"gated {gated_ports.get(port)}, reference {reference_ports.get(port)}"))

    # Name the clock nets that a bank can sit on
    clock_of_bit = {}
    for clock in TOP_CLOCKS:
        if clock not in gated.netnames:
            fail(f"the gated design has no clock net {clock}")
        clock_of_bit[gated.root(gated.netnames[clock]["bits"][0])] = (None, clock)
    for lane in sorted(gated.lanes):
        net = f"{lane}.clk_lane"
        if net not in gated.netnames:
            fail(f"the gated design has no clock net {net}")
        clock_of_bit[gated.root(gated.netnames[net]["bits"][0])] = (lane, "clk_lane")

    # Settle window of a bank: the synchronized reset of its clock at its level
    windows = []
    window_clock = {}

    def window_of(gate):
        domain = gated.gate_domain(gate, clock_of_bit)
        if domain is None:
            fail(f"gate {gate} is clocked by none of {', '.join(TOP_CLOCKS)} or a lane clock")
        lane, clock = domain
        scope = gate.split(".", 1)[0]
        if lane is None and scope in gated.lanes:
            lane = scope
        if lane is not None and lane != scope:
            fail(f"gate {gate} sits on the clock of {lane}")
        resets = LANE_RESETS if lane else TOP_RESETS
        if clock not in resets:
            fail(f"gate {gate} of {lane or 'the top'} is on {clock}, which has no settle window")
        reset = f"{lane}.{resets[clock]}" if lane else resets[clock]
        if reset not in gated.netnames:
            fail(f"the gated design has no reset {reset} for the banks of gate {gate}")
        if reset not in windows:
            counted = f"{lane}.{clock}" if lane else clock
            if counted not in gated.netnames:
                fail(f"the gated design has no clock net {counted} to count the window of {reset}")
            windows.append(reset)
            window_clock[reset] = counted
        return windows.index(reset)

    # Take the banks of the gates that the reference lacks. A gate at the same
    # path in the reference (a lane gate) clocks a whole lane and is no
    # register gate.
    kept_gates = sorted(gate for gate in gated.gates if gate in reference.gates)
    banks = {gate: entries for gate, entries in gated.gates.items() if gate not in reference.gates}
    print(f"  {len(banks)} register gates; {len(kept_gates)} gates also in the reference clock no bank: "
          f"{' '.join(kept_gates)}")
    bank_lines = []
    aliased = []
    for gate in sorted(banks):
        window = window_of(gate)
        entries = sorted(banks[gate], key=lambda entry: entry["name"])
        counted = 0
        skipped = 0
        if not entries:
            not_compared.append(("bank", gate, "the gate clocks no register"))
        for entry in entries:
            expressions = twin(gated, reference, entry["name"], entry["base"])
            if expressions is None and entry["kind"] == "register":
                alias, expressions = alias_twin(gated, reference, entry)
                if expressions:
                    aliased.append((entry["name"], alias))
            if expressions is None:
                not_compared.append(("register", entry["name"], f"bank {gate}: no register of that name and "
                                     "shape in the reference, and no name of the register's bits that the "
                                     "reference holds in registers"))
                skipped += 1
                continue
            for expression in expressions:
                compared.append(("register", expression, expression, window))
            counted += 1
        bank_lines.append((gate, windows[window], counted, skipped))

    # Keep each compared expression once. A register that is also a port stays
    # a port, so that it is compared strictly.
    seen = {}
    unique = []
    for group, label, expression, window in compared:
        if expression in seen:
            if seen[expression] is not None and seen[expression] != window:
                fail(f"{expression} is compared in the windows of {windows[seen[expression]]} "
                     f"and {windows[window]}")
            continue
        seen[expression] = window
        unique.append((group, label, expression, window))
    compared = unique
    counts = collections.Counter(group for group, _, _, _ in compared)
    skipped = collections.Counter(group for group, _, _ in not_compared)
    in_window = collections.Counter(window for _, _, _, window in compared if window is not None)
    registers = sum(counted for _, _, counted, _ in bank_lines)
    print(f"  compared: {counts['top output']} top outputs, {counts['lane port']} lane ports, "
          f"{registers} registers of {len(banks)} gated banks as {counts['register']} expressions, "
          f"{len(aliased)} of them through another name")
    for name, alias in aliased:
        print(f"    register {name} through {alias}")
    print(f"  {len(windows)} settle windows:")
    for index, reset in enumerate(windows):
        print(f"    {reset} ({window_clock[reset]} banks): {in_window[index]} signals")
    print(f"  not compared: {len(not_compared)} "
          f"({', '.join(f'{count} {group}' for group, count in sorted(skipped.items())) or 'none'})")
    for group, label, reason in not_compared:
        print(f"    {group} {label}: {reason}")
    if not compared:
        fail("nothing to compare")
    if not counts["register"]:
        fail("no gated register to compare")

    # Write the include of the lockstep bench
    def quote(text):
        return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'

    lines = [
        "// Generated by scripts/lockstep_registers.py from the gated RTL and the reference copy",
        "",
        "// Reference design on the bench's inputs",
        f"{reference_top} {args.reference_path} (",
        ",\n".join(connections),
        "  );",
        "",
        f"localparam int LOCKSTEP_SIGNALS = {len(compared)};",
        f"localparam int LOCKSTEP_TOP_OUTPUTS = {counts['top output']};",
        f"localparam int LOCKSTEP_LANE_PORTS = {counts['lane port']};",
        f"localparam int LOCKSTEP_REGISTERS = {registers};",
        f"localparam int LOCKSTEP_REGISTER_SIGNALS = {counts['register']};",
        f"localparam int LOCKSTEP_ALIASED = {len(aliased)};",
        f"localparam int LOCKSTEP_BANKS = {len(banks)};",
        f"localparam int LOCKSTEP_NOT_COMPARED = {len(not_compared)};",
        f"localparam int LOCKSTEP_WINDOWS = {len(windows)};",
        "",
        "function automatic string signal_name(int index);",
        "  case (index)",
    ]
    for index, (_, label, _, _) in enumerate(compared):
        lines.append(f"    {index}: return {quote(label)};")
    lines += [
        "    default: return \"?\";",
        "  endcase",
        "endfunction",
        "",
        "// Settle window of each register, or -1 for a port",
        "function automatic int signal_window(int index);",
        "  case (index)",
    ]
    for index, (_, _, _, window) in enumerate(compared):
        if window is not None:
            lines.append(f"    {index}: return {window};")
    lines += [
        "    default: return -1;",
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
        "// Reset of each window in the gated design, as sampled before the edge",
        "function automatic logic window_reset_n(int window);",
        "  case (window)",
    ]
    for index, reset in enumerate(windows):
        lines.append(f"    {index}: return $sampled({args.bench_path}.{reset});")
    lines += [
        "    default: return 1'bx;",
        "  endcase",
        "endfunction",
        "",
        "// Count each window in rising edges of the clock of its banks",
    ]
    for index, reset in enumerate(windows):
        lines.append(f"always @(posedge {args.bench_path}.{window_clock[reset]}) settle_edge({index});")
    lines += [
        "",
        "// List the windows, the banks, the registers compared through another name",
        "// and what is left out",
        "function automatic void report_coverage();",
    ]
    for index, reset in enumerate(windows):
        lines.append(f"  $display({quote(f'LOCKSTEP settle {reset} clock {window_clock[reset]} signals {in_window[index]}')});")
    for gate, reset, counted, skipped_here in bank_lines:
        lines.append(f"  $display({quote(f'LOCKSTEP bank {gate} window {reset} registers {counted} not_compared {skipped_here}')});")
    for name, alias in aliased:
        lines.append(f"  $display({quote(f'LOCKSTEP alias {name} compared as {alias}')});")
    for group, label, reason in not_compared:
        lines.append(f"  $display({quote(f'LOCKSTEP not compared {group} {label}: {reason}')});")
    lines += [
        "endfunction",
        "",
        "// Compare every signal as sampled before the edge, bit by bit where they differ",
        "function automatic void compare_signals(string clock_edge);",
    ]
    for index, (_, _, expression, _) in enumerate(compared):
        bench = f"$sampled({args.bench_path}.{expression})"
        other = f"$sampled({args.reference_path}.{expression})"
        lines.append(f"  if ({bench} !== {other})")
        lines.append(f"    mismatch({index}, clock_edge, $sformatf(\"%b\", {bench}), $sformatf(\"%b\", {other}),")
        lines.append(f"             $sformatf(\"%h\", {bench}), $sformatf(\"%h\", {other}));")
    lines += ["endfunction", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"PASS {NAME} {len(compared)} signals, {registers} registers in {len(banks)} banks, "
          f"{len(windows)} settle windows, {len(not_compared)} not compared, include {args.out}")


if __name__ == "__main__":
    main()
