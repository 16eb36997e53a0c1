#!/usr/bin/env python3
# Clock gating estimate by enable bank

import argparse
import collections
import csv
import hashlib
import json
import os
import random
import re
import subprocess
import sys

LEVELS = ("pcc_lane", "tridymite_pcc")
LANES = 4
FRAME_CYCLES = 12
ADMIT_FLOPS = 8
ADMIT_LOADS = 3.0
GOAL_LANE_MW = 22.5
GOAL_BLOCK_MW = 115.0
GATE_CELL = "sg13g2_slgcp_1"
SUPPLY_V = 1.2
CLOCK_PORTS = ("clk_lane", "clk_dsp", "clk_ref", "pclk")
RESET_PORTS = {"clk_lane": "rst_lane_n", "clk_dsp": "rst_dsp_n", "clk_ref": "rst_ref_n", "pclk": "presetn"}
MODE_PORTS = {"test_mode": 0, "scan_en": 0}
TABLE_BANKS = 40
RELEASE_COMMIT = "0bf2d9e"

# Search limits: cone depth in logic cells (buffers and inverters free), cone
# size (larger for the deep search through arithmetic), leaves enumerated in a
# proof, random words of a screen, decisions of a search
CONE_LEVELS = (2, 3, 4, 5, 6)
DEEP_LEVELS = (10, 16)
PAIR_LEVELS = (2, 3)
CONE_CELLS = 80
DEEP_CELLS = 400
PROOF_LEAVES = 24
SCREEN_WIDTH = 2048
SEARCH_DECISIONS = 2000
PAIR_CANDIDATES = 40

# Largest rise in loads a frame that gathering a register into one bank may cost
GATHER_LOADS = 0.25


def fail(reason):
    print(f"FAIL enable_banks: {reason}")
    sys.exit(1)


# Liberty reader

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[A-Za-z0-9_.!\-+*\[\]\']+|[(){}:;,]')
    return pattern.findall(text)


def liberty_groups(tokens):
    root = {"type": "library", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                fail("the Liberty file closes more groups than it opens")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            while tokens[end] != ";":
                end += 1
            stack[-1]["attrs"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            after = tokens[end + 1] if end + 1 < count else ""
            if after == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"].setdefault(name, args)
                position = end + 2 if after == ";" else end + 1
            continue
        fail(f"cannot read the Liberty file at '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        fail("the Liberty file ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.replace('"', " ").strip()) if value]


def table_of(group):
    table = {"index_1": [], "values": []}
    if "index_1" in group["attrs"]:
        table["index_1"] = numbers(" ".join(group["attrs"]["index_1"]))
    if "index_2" in group["attrs"]:
        table["index_2"] = numbers(" ".join(group["attrs"]["index_2"]))
    table["values"] = numbers(" ".join(group["attrs"].get("values", ["0"])))
    return table


def read_liberty(path):
    try:
        with open(path) as file:
            root = liberty_groups(liberty_tokens(file.read()))
    except OSError as error:
        fail(f"cannot read the Liberty file {path}: {error}")
    library = root["groups"][0]
    cells = {}
    for cell in library["groups"]:
        if cell["type"] != "cell":
            continue
        entry = {
            "pins": {},
            "sequential": False,
            "flop": any(group["type"] == "ff" for group in cell["groups"]),
            "leakage_pw": float(cell["attrs"].get("cell_leakage_power", 0)),
        }
        for group in cell["groups"]:
            if group["type"] in ("ff", "latch", "statetable"):
                entry["sequential"] = True
            if group["type"] != "pin":
                continue
            pin = {
                "direction": group["attrs"].get("direction", ""),
                "function": group["attrs"].get("function"),
                "capacitance": float(group["attrs"].get("capacitance", 0)),
                "power": [],
            }
            for power in group["groups"]:
                if power["type"] != "internal_power":
                    continue
                record = {
                    "related": power["attrs"].get("related_pin"),
                    "when": power["attrs"].get("when"),
                }
                for edge in power["groups"]:
                    if edge["type"] in ("rise_power", "fall_power"):
                        record[edge["type"]] = table_of(edge)
                pin["power"].append(record)
            entry["pins"][group["args"][0]] = pin
        cells[cell["args"][0]] = entry
    if not cells:
        fail(f"no cells in {path}")
    return cells


def lookup(table, first, second=None):
    values = table["values"]
    if len(values) == 1:
        return values[0]

    def bracket(index, point):
        if len(index) == 1:
            return 0, 0, 0.0
        low = 0
        while low < len(index) - 2 and point > index[low + 1]:
            low += 1
        span = index[low + 1] - index[low]
        return low, low + 1, (point - index[low]) / span if span else 0.0

    first_low, first_high, first_weight = bracket(table["index_1"], first)
    if "index_2" not in table or second is None:
        return values[first_low] + (values[first_high] - values[first_low]) * first_weight
    width = len(table["index_2"])
    second_low, second_high, second_weight = bracket(table["index_2"], second)

    def at(row, column):
        return values[row * width + column]

    low_row = at(first_low, second_low) + (at(first_low, second_high) - at(first_low, second_low)) * second_weight
    high_row = at(first_high, second_low) + (at(first_high, second_high) - at(first_high, second_low)) * second_weight
    return low_row + (high_row - low_row) * first_weight


# Boolean functions of the cells

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = f"pins[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    expression = disjunction()
    return eval(f"lambda pins, MASK: {expression}")


# Netlist reader

def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, declaration in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration.strip())
        if bus:
            high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            for name in declaration.split(","):
                ports[name.strip()] = direction
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                           re.S | re.M)
    connection = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s[^;]*;", re.M)
    rest = statement.sub("", declaration.sub("", body)).strip()
    if rest:
        fail(f"{path} has a statement that is not a cell: {rest[:80]}")
    instances = {}
    for match in statement.finditer(declaration.sub("", body)):
        cell = match.group(1)
        if cell in ("assign", "module"):
            fail(f"{path} has an {cell} statement: {match.group(0)[:80]}")
        name = normal_name(match.group(2))
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                parts = re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])
                nets = [normal_name(part) for part in parts]
                for offset, bit_net in enumerate(reversed(nets)):
                    pins[f"{pin}[{offset}]"] = bit_net
            elif net:
                pins[pin] = normal_name(net)
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return ports, instances


def normal_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    try:
        with open(path) as file:
            closing = False
            for number, line in enumerate(file, 1):
                if not line.strip():
                    continue
                match = line_pattern.match(line)
                # Skip the closing loop that applies the settings in the timer
                if not match and activity and line.startswith("foreach "):
                    closing = True
                if closing:
                    continue
                if not match:
                    fail(f"{path}:{number} is not an activity line: {line.strip()[:80]}")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"cannot read the activity {path}: {error}")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instance_power(path):
    power = {}
    try:
        with open(path, newline="") as file:
            rows = csv.DictReader(file, delimiter="\t")
            expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if rows.fieldnames != expected:
                fail(f"{path} has the columns {rows.fieldnames}, not {expected}")
            for row in rows:
                power[row["instance"]] = {
                    "cell": row["cell"],
                    "internal": float(row["internal_w"]),
                    "switching": float(row["switching_w"]),
                    "leakage": float(row["leakage_w"]),
                    "total": float(row["total_w"]),
                }
    except OSError as error:
        fail(f"cannot read the instance power {path}: {error}")
    return power


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")
    figures = report.get("figures", {})
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "registers", "clock_slew_ps")
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {missing}")
    return report


# Connectivity

def buffer_kind(cell):
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buf"
    if re.match(r"sg13g2_inv_", cell):
        return "inv"
    return None


class Design:
    def __init__(self, level, ports, instances, liberty):
        self.level = level
        self.ports = ports
        self.instances = instances
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.functions = {}
        self.blocks = collections.Counter()
        for name, (cell, pins) in instances.items():
            library_cell = liberty.get(cell)
            if library_cell is None:
                self.blocks[cell] += 1
                for pin, net in pins.items():
                    self.loads[net].append((name, pin))
                continue
            for pin, net in pins.items():
                pin_data = library_cell["pins"].get(pin)
                if pin_data is None:
                    fail(f"{name} ({cell}) has a pin {pin} that the Liberty file lacks")
                if pin_data["direction"] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for cell, data in liberty.items():
            for pin, pin_data in data["pins"].items():
                if pin_data["direction"] == "output" and pin_data["function"] and not data["sequential"]:
                    self.functions[(cell, pin)] = compile_function(pin_data["function"])
        self.order = None

    def cell_of(self, name):
        return self.instances[name][0]

    def is_flop(self, name):
        data = self.liberty.get(self.cell_of(name))
        return bool(data) and data["flop"]

    def combinational_driver(self, net):
        entry = self.driver.get(net)
        if entry is None or (self.cell_of(entry[0]), entry[1]) not in self.functions:
            return None
        return entry

    def inputs_of(self, net):
        name, pin = self.driver[net]
        return [(p, n) for p, n in self.instances[name][1].items() if p != pin]

    def follow_buffers(self, net):
        """Root of a net through buffers and inverters, and whether it is inverted."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            entry = self.combinational_driver(net)
            if entry is None:
                break
            kind = buffer_kind(self.cell_of(entry[0]))
            if kind is None:
                break
            inverted ^= kind == "inv"
            net = self.instances[entry[0]][1]["A"]
        return net, inverted

    def topological_order(self):
        if self.order is not None:
            return self.order
        pending = {}
        users = collections.defaultdict(list)
        for net in self.driver:
            if not self.combinational_driver(net):
                continue
            inputs = [n for _, n in self.inputs_of(net) if self.combinational_driver(n)]
            pending[net] = len(inputs)
            for input_net in inputs:
                users[input_net].append(net)
        ready = [net for net, count in pending.items() if count == 0]
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for user in users[net]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            fail(f"{self.level} has a combinational loop")
        self.order = order
        return order


def net_activity(design, activity, net):
    """Toggle rate and static probability of a net, from any pin on it."""
    keys = []
    entry = design.driver.get(net)
    if entry:
        keys.append(f"{entry[0]}.{entry[1]}")
    if net in design.ports:
        keys.append(net)
    keys.extend(f"{name}.{pin}" for name, pin in design.loads.get(net, ()))
    for key in keys:
        if key in activity:
            return activity[key]
    return None


# Three-valued and exhaustive evaluation

def ternary(function, inputs):
    unknown = [pin for pin, value in inputs.items() if value is None]
    known = {pin: value for pin, value in inputs.items() if value is not None}
    results = set()
    for combination in range(1 << len(unknown)):
        trial = dict(known)
        for index, pin in enumerate(unknown):
            trial[pin] = (combination >> index) & 1
        results.add(function(trial, 1) & 1)
        if len(results) > 1:
            return None
    return results.pop()


def observable(function, inputs, pin):
    """Whether one input can change a cell output with the unknown inputs free."""
    unknown = [p for p, value in inputs.items() if value is None and p != pin]
    known = {p: value for p, value in inputs.items() if value is not None}
    for combination in range(1 << len(unknown)):
        trial = dict(known)
        for index, other in enumerate(unknown):
            trial[other] = (combination >> index) & 1
        trial[pin] = 0
        low = function(trial, 1) & 1
        trial[pin] = 1
        if function(trial, 1) & 1 != low:
            return True
    return False


def variable_patterns(count, width=None):
    """Leaf values: every combination when width is None, else random words."""
    if width is None:
        size = 1 << count
        patterns = []
        for index in range(count):
            if index < 3:
                data = bytes([(0xAA, 0xCC, 0xF0)[index]]) * max(1, size // 8)
            else:
                half = (1 << index) // 8
                data = (b"\x00" * half + b"\xff" * half) * (size // (16 * half))
            patterns.append(int.from_bytes(data, "little") & ((1 << size) - 1))
        return patterns, (1 << size) - 1
    generator = random.Random(count)
    return [generator.getrandbits(width) for _ in range(count)], (1 << width) - 1


def satisfiable(clauses, assumptions):
    """DPLL over clauses of (net, value) literals. None when out of decisions."""
    watch = collections.defaultdict(list)
    for index, clause in enumerate(clauses):
        for net, _ in clause:
            watch[net].append(index)
    assignment = {}
    trail = []

    def propagate(start):
        queue = trail[start:]
        while queue:
            net = queue.pop()
            for index in watch[net]:
                open_literal = None
                count = 0
                satisfied = False
                for literal_net, literal_value in clauses[index]:
                    current = assignment.get(literal_net)
                    if current is None:
                        count += 1
                        open_literal = (literal_net, literal_value)
                    elif current == literal_value:
                        satisfied = True
                        break
                if satisfied:
                    continue
                if count == 0:
                    return False
                if count == 1:
                    assignment[open_literal[0]] = open_literal[1]
                    trail.append(open_literal[0])
                    queue.append(open_literal[0])
        return True

    for net, value in assumptions:
        if assignment.get(net, value) != value:
            return False
        if net not in assignment:
            assignment[net] = value
            trail.append(net)
    if not propagate(0):
        return False
    variables = sorted(watch, key=lambda net: -len(watch[net]))
    budget = [SEARCH_DECISIONS]

    def search():
        free = next((net for net in variables if net not in assignment), None)
        if free is None:
            return True
        budget[0] -= 1
        if budget[0] < 0:
            raise TimeoutError
        for value in (False, True):
            mark = len(trail)
            assignment[free] = value
            trail.append(free)
            if propagate(mark) and search():
                return True
            for net in trail[mark:]:
                del assignment[net]
            del trail[mark:]
        return False

    try:
        return search()
    except TimeoutError:
        return None


# Cones and load enables

class Cone:
    """Combinational fan-in of some nets, cut after a number of logic cells."""

    def __init__(self, design, roots, levels, cells=CONE_CELLS):
        self.design = design
        self.gates = {}
        self.leaves = set()
        remaining = {}
        stack = [(root, levels) for root in roots]
        while stack:
            net, depth = stack.pop()
            if remaining.get(net, -1) >= depth:
                continue
            remaining[net] = depth
            entry = design.combinational_driver(net)
            cost = 0 if entry and buffer_kind(design.cell_of(entry[0])) else 1
            full = net not in self.gates and len(self.gates) >= cells
            if entry is None or depth < cost or full:
                if net not in self.gates:
                    self.leaves.add(net)
                continue
            self.leaves.discard(net)
            self.gates[net] = entry
            for _, input_net in design.inputs_of(net):
                stack.append((input_net, depth - cost))
        self.order = []
        placed = set(self.leaves)
        pending = set(self.gates)
        while pending:
            ready = [net for net in pending if all(n in placed for _, n in design.inputs_of(net))]
            if not ready:
                fail(f"combinational loop in the cone of {roots}")
            for net in sorted(ready):
                self.order.append(net)
                placed.add(net)
                pending.discard(net)
        self.fanout = collections.defaultdict(set)
        for net in self.order:
            for _, input_net in design.inputs_of(net):
                self.fanout[input_net].add(net)
        self.leaf_list = sorted(self.leaves)
        self.clause_list = None

    def downstream(self, net):
        found = set()
        stack = [net]
        while stack:
            for following in self.fanout.get(stack.pop(), ()):
                if following not in found:
                    found.add(following)
                    stack.append(following)
        return found

    def evaluate(self, values, mask, only=None, forced=None):
        for net in self.order:
            if only is not None and net not in only:
                continue
            if forced and net in forced:
                values[net] = forced[net]
                continue
            name, pin = self.gates[net]
            cell, pins = self.design.instances[name]
            inputs = {p: values[n] for p, n in pins.items() if p != pin}
            values[net] = self.design.functions[(cell, pin)](inputs, mask)
        return values

    def values(self, width=None):
        patterns, mask = variable_patterns(len(self.leaf_list), width)
        return self.evaluate(dict(zip(self.leaf_list, patterns)), mask), mask

    def clauses(self):
        """Clauses of every gate, one for each row of its cell's truth table."""
        if self.clause_list is not None:
            return self.clause_list
        clauses = []
        for net in self.order:
            name, pin = self.gates[net]
            cell, pins = self.design.instances[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if p != pin]
            function = self.design.functions[(cell, pin)]
            for row in range(1 << len(inputs)):
                trial = {p: (row >> index) & 1 for index, (p, _) in enumerate(inputs)}
                clause = [(n, not trial[p]) for p, n in inputs]
                clause.append((net, bool(function(trial, 1) & 1)))
                clauses.append(clause)
        self.clause_list = clauses
        return clauses

    def holds(self, data, output, idle, search=True):
        """Whether D equals Q for every leaf value with each (net, value) of idle.

        None where no method decides within its size or search budget."""
        if len(self.leaf_list) <= PROOF_LEAVES:
            values, mask = self.values()
            held = mask
            for net, value in idle:
                held &= values[net] if value else mask ^ values[net]
            return (held & (values[data] ^ values[output])) == 0
        if self.holds_cut(data, output, idle):
            return True
        if not search:
            return None
        for data_value in (True, False):
            answer = satisfiable(self.clauses(), list(idle) + [(data, data_value), (output, not data_value)])
            if answer is None:
                return None
            if answer:
                return False
        return True

    def holds_cut(self, data, output, idle):
        """Whether D equals Q with the idle nets cut and held (sufficient, not necessary)."""
        constant = {net: int(value) for net, value in idle}
        for net in self.order:
            if net in constant:
                continue
            name, pin = self.gates[net]
            cell, pins = self.design.instances[name]
            inputs = {p: constant.get(n) for p, n in pins.items() if p != pin}
            result = ternary(self.design.functions[(cell, pin)], inputs)
            if result is not None:
                constant[net] = result
        if output in constant or data in constant:
            return False
        relevant = {data}
        for net in reversed(self.order):
            if net not in relevant or net in constant:
                continue
            name, pin = self.gates[net]
            cell, pins = self.design.instances[name]
            inputs = {p: constant.get(n) for p, n in pins.items() if p != pin}
            function = self.design.functions[(cell, pin)]
            for input_pin, input_net in pins.items():
                if input_pin != pin and input_net not in constant and observable(function, inputs, input_pin):
                    relevant.add(input_net)
        support = sorted(net for net in relevant if net in self.leaves)
        if output not in support or len(support) > PROOF_LEAVES:
            return False
        patterns, mask = variable_patterns(len(support))
        values = {net: 0 for net in self.leaf_list}
        forced = {net: (mask if bit else 0) for net, bit in constant.items()}
        values.update(forced)
        values.update(zip(support, patterns))
        self.evaluate(values, mask, forced=forced)
        return values[data] == values[output]


def enable_term(design, net, hold, probability):
    """(root, active value at the root) and the chance of being active."""
    root, inverted = design.follow_buffers(net)
    active = int(not hold) ^ int(inverted)
    chance = probability(root)
    if chance is None:
        return None
    return (root, active), (chance if active else 1.0 - chance)


def find_enable(design, flop, probability):
    """Enable of one flop: one net, or failing that two, whose idle values make D equal Q.

    Two nets near D are tried before one net deep in the arithmetic, and the
    tighter of the two is kept."""
    searches = [(levels, CONE_CELLS) for levels in CONE_LEVELS]
    found = find_single(design, flop, probability, searches)
    if found:
        return found
    results = [result for result in (find_pair(design, flop, probability),
                                     find_single(design, flop, probability,
                                                 [(levels, DEEP_CELLS) for levels in DEEP_LEVELS]))
               if result]
    return min(results, key=lambda result: result["duty"]) if results else None


def find_single(design, flop, probability, searches):
    pins = design.instances[flop][1]
    data, output = pins["D"], pins["Q"]
    for levels, cells in searches:
        cone = Cone(design, [data], levels, cells)
        if output not in cone.leaves:
            continue
        values, mask = cone.values(SCREEN_WIDTH)
        found = []
        for candidate in cone.leaf_list + cone.order:
            if candidate in (output, data):
                continue
            affected = cone.downstream(candidate)
            if data not in affected:
                continue
            for value in (0, mask):
                trial = dict(values)
                trial[candidate] = value
                cone.evaluate(trial, mask, only=affected, forced={candidate: value})
                if trial[data] != trial[output]:
                    continue
                term = enable_term(design, candidate, bool(value), probability)
                if term:
                    found.append((round(term[1], 9), len(affected), candidate, bool(value), term[0]))
        found.sort(key=lambda item: item[:3])
        for duty, _, select, value, term in found:
            if cone.holds(data, output, [(select, value)], search=False):
                return enable_result(cone, output, [select], [term], duty, "own cone")
    return None


def find_pair(design, flop, probability):
    """Two enable nets, for registers with a clear or set beside their enable."""
    pins = design.instances[flop][1]
    data, output = pins["D"], pins["Q"]
    for levels in PAIR_LEVELS:
        cone = Cone(design, [data], levels)
        if output not in cone.leaves:
            continue
        values, mask = cone.values(SCREEN_WIDTH)
        candidates = [net for net in cone.leaf_list + cone.order
                      if net not in (output, data) and data in cone.downstream(net)]
        candidates.sort(key=lambda net: (len(cone.downstream(net)), net))
        candidates = candidates[:PAIR_CANDIDATES]
        found = []
        for first_index, first in enumerate(candidates):
            for second in candidates[first_index + 1:]:
                affected = cone.downstream(first) | cone.downstream(second)
                for first_value in (0, mask):
                    for second_value in (0, mask):
                        trial = dict(values)
                        forced = {first: first_value, second: second_value}
                        trial.update(forced)
                        cone.evaluate(trial, mask, only=affected, forced=forced)
                        if trial[data] != trial[output]:
                            continue
                        terms = [enable_term(design, first, bool(first_value), probability),
                                 enable_term(design, second, bool(second_value), probability)]
                        if None in terms or terms[0][0][0] == terms[1][0][0]:
                            continue
                        duty = min(1.0, terms[0][1] + terms[1][1])
                        found.append((round(duty, 9), first, second, bool(first_value), bool(second_value),
                                      [terms[0][0], terms[1][0]]))
        found.sort(key=lambda item: item[:3])
        for duty, first, second, first_value, second_value, terms in found:
            if cone.holds(data, output, [(first, first_value), (second, second_value)], search=False):
                return enable_result(cone, output, [first, second], terms, duty, "two nets")
    return None


def enable_result(cone, output, selects, terms, duty, how):
    mux = set(cone.downstream(output))
    for select in selects:
        mux |= cone.downstream(select)
    return {
        "terms": tuple(sorted(terms)),
        "duty": duty,
        "mux": {cone.gates[net][0] for net in mux & set(cone.gates)},
        "how": how,
    }


def implied_by(design, flop, terms):
    """Whether the flop holds whenever every term of an enable is idle."""
    pins = design.instances[flop][1]
    data, output = pins["D"], pins["Q"]
    idle = [(root, not active) for root, active in terms]
    for levels in CONE_LEVELS:
        cone = Cone(design, [data] + [root for root, _ in terms], levels)
        if output not in cone.leaves:
            continue
        values, mask = cone.values(SCREEN_WIDTH)
        held = mask
        for root, value in idle:
            held &= values[root] if value else mask ^ values[root]
        if held & (values[data] ^ values[output]):
            continue
        proof = cone.holds(data, output, idle)
        if proof:
            return {"mux": {cone.gates[net][0] for net in cone.downstream(output) & set(cone.gates)}}
        if proof is None:
            return None
    return None


def same_function(design, first, second):
    """Whether two single-net enables are one function of the same sources."""
    (first_root, first_active), = first
    (second_root, second_active), = second
    for levels in CONE_LEVELS:
        cone = Cone(design, [first_root, second_root], levels)
        if len(cone.leaf_list) > PROOF_LEAVES:
            return False
        values, mask = cone.values()
        one = values[first_root] if first_active else mask ^ values[first_root]
        other = values[second_root] if second_active else mask ^ values[second_root]
        if one == other:
            return True
    return False


# Clocks, resets and enable sources

def clock_tree(design):
    """Tree cells, the domain of every sink pin and the tree cell that drives it."""
    tree_cells = set()
    sinks = {}
    leaf_driver = {}
    stack = [(port, port, None) for port in CLOCK_PORTS if port in design.ports]
    seen = set()
    while stack:
        net, domain, driver = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, ()):
            cell = design.cell_of(name)
            kind = buffer_kind(cell)
            if cell.startswith("sg13g2_antenna"):
                continue
            if kind or (cell.startswith("sg13g2_") and "gcp" in cell and pin == "CLK"):
                tree_cells.add(name)
                output = {"buf": "X", "inv": "Y"}.get(kind, "GCLK")
                stack.append((design.instances[name][1][output], domain, name))
            else:
                sinks[(name, pin)] = domain
                leaf_driver[(name, pin)] = driver
    return tree_cells, sinks, leaf_driver


def reset_state(design, asserted):
    """Value of every net (0, 1, or None where unknown) with some ports held, before any clock edge."""
    values = dict(asserted)
    flops = [name for name in design.instances if design.is_flop(name)]
    for name in flops:
        values[design.instances[name][1]["Q"]] = None
    order = design.topological_order()
    for _ in range(10):
        for net in order:
            name, pin = design.driver[net]
            cell, pins = design.instances[name]
            inputs = {p: values.get(n) for p, n in pins.items() if p != pin}
            values[net] = ternary(design.functions[(cell, pin)], inputs)
        changed = False
        for name in flops:
            pins = design.instances[name][1]
            state = 0 if values.get(pins.get("RESET_B")) == 0 else None
            if values[pins["Q"]] != state:
                values[pins["Q"]] = state
                changed = True
        if not changed:
            return values
    fail(f"{design.level}: the reset state does not settle")


def enable_in_reset(terms, values):
    """Value of an enable (1 where any term is active) from net values."""
    known = True
    for root, active in terms:
        value = values.get(root)
        if value is None:
            known = False
        elif value == active:
            return 1
    return 0 if known else None


def sources(design, roots, limit=6):
    """Registers and ports that an enable is decoded from."""
    found = set()
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.combinational_driver(net):
            stack.extend(n for _, n in design.inputs_of(net))
            continue
        entry = design.driver.get(net)
        if entry and design.is_flop(entry[0]):
            found.add(register_name(entry[0]))
        elif net in design.ports:
            found.add(re.sub(r"\[\d+\]$", "", net))
        elif entry:
            found.add(f"{design.cell_of(entry[0])} output")
        else:
            found.add(block_pin(design, net))
    ordered = sorted(found)
    if limit is not None and len(ordered) > limit:
        ordered = ordered[:limit] + [f"{len(found) - limit} more"]
    return ordered


def block_pin(design, net):
    """Name of the block pin that drives a net without a cell driver."""
    for name, pin in design.loads.get(net, ()):
        if design.cell_of(name) not in design.liberty:
            return name + "." + re.sub(r"\[\d+\]$", "", pin)
    return f"undriven net {net}"


def source_flops(design, roots):
    """Flops in the combinational fan-in of some nets."""
    found = set()
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.combinational_driver(net):
            stack.extend(n for _, n in design.inputs_of(net))
            continue
        entry = design.driver.get(net)
        if entry and design.is_flop(entry[0]):
            found.add(entry[0])
    return found


def unknown_sources(design, roots, values, limit=4):
    """Unknown leaves (unreset registers, free ports) behind an unknown enable."""
    found = set()
    seen = set()
    stack = [root for root in roots if values.get(root) is None]
    while stack:
        net = stack.pop()
        if net in seen or values.get(net) is not None:
            continue
        seen.add(net)
        if design.combinational_driver(net):
            stack.extend(n for _, n in design.inputs_of(net))
            continue
        entry = design.driver.get(net)
        if entry and design.is_flop(entry[0]):
            reset = design.instances[entry[0]][1].get("RESET_B")
            tie = design.driver.get(design.follow_buffers(reset)[0]) if reset else None
            unreset = reset is None or (tie is not None and design.cell_of(tie[0]).startswith("sg13g2_tie"))
            found.add(f"{'unreset register' if unreset else 'register'} {register_name(entry[0])}")
        elif net in design.ports:
            found.add("port " + re.sub(r"\[\d+\]$", "", net))
        else:
            found.add(block_pin(design, net))
    ordered = sorted(found)
    if len(ordered) > limit:
        ordered = ordered[:limit] + [f"{len(found) - limit} more"]
    return ordered


# Names in the RTL

def split_path(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def register_of(flop, level):
    """Unit instance path and register name of a flop, without bit indices."""
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", flop)
    parts = split_path(base)
    last_unit = max((index for index, part in enumerate(parts[:-1]) if part.startswith("u_")), default=-1)
    unit = ".".join(parts[:last_unit + 1]) or level
    register = ".".join(re.sub(r"\[[^\]]*\]", "", part) for part in parts[last_unit + 1:])
    return unit, register


def register_name(flop):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", flop))


class Rtl:
    """The RTL of one commit, read from git, since the working tree may be ahead of the netlists."""

    def __init__(self, revision, folder="rtl"):
        self.revision = revision
        self.texts = {}
        self.modules = {}
        self.children = {}
        try:
            listing = subprocess.run(["git", "ls-tree", "--name-only", f"{revision}:{folder}"],
                                     capture_output=True, text=True, check=True).stdout.split()
            for file_name in listing:
                if file_name.endswith(".sv"):
                    path = f"{folder}/{file_name}"
                    self.texts[path] = subprocess.run(["git", "show", f"{revision}:{path}"], capture_output=True,
                                                      check=True).stdout
        except (OSError, subprocess.CalledProcessError) as error:
            fail(f"cannot read {folder}/ at {revision} from git: {error}")
        if not self.texts:
            fail(f"no RTL in {folder}/ at {revision}")
        for path, data in self.texts.items():
            text = data.decode()
            module = re.search(r"^\s*module\s+(\w+)", text, re.M)
            if not module:
                continue
            self.modules[module.group(1)] = path
            for child, instance in re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", text, re.M | re.S):
                self.children[(module.group(1), instance)] = child

    def check(self, level, inputs):
        """Fail unless these files are the RTL that the sign-off run read."""
        listed = {path: digest for path, digest in inputs.items() if path.startswith("rtl/")}
        if not listed:
            fail(f"{level}: report.json lists no RTL inputs to compare with {self.revision}")
        for path, digest in sorted(listed.items()):
            if path not in self.texts or hashlib.sha256(self.texts[path]).hexdigest() != digest:
                fail(f"{level}: {path} at {self.revision} is not the file of the sign-off run")

    def module_of(self, level, unit):
        module = level
        if unit == level:
            return module
        for part in split_path(unit):
            if part.startswith("u_"):
                module = self.children.get((module, re.sub(r"\[.*$", "", part)))
                if module is None:
                    return None
        return module

    def assignments(self, module, register):
        """Lines that assign a register, each with the conditions it sits under."""
        path = self.modules.get(module)
        if path is None:
            return []
        lines = self.texts[path].decode().split("\n")
        name = register.split(".")[-1]
        pattern = re.compile(rf"^\s*{re.escape(name)}\s*(\[[^=]*\])?\s*<=")
        found = []
        for number, line in enumerate(lines):
            if not pattern.match(line):
                continue
            indent = len(line) - len(line.lstrip())
            headers = []
            in_reset = False
            seen_else = False
            for above in range(number - 1, -1, -1):
                text = lines[above]
                depth = len(text) - len(text.lstrip())
                if not text.strip() or depth >= indent:
                    continue
                indent = depth
                header = re.sub(r"\s*begin(\s*:.*)?$", "", text.strip())
                header = re.sub(r"^end\s+", "", header)
                if header.startswith("always"):
                    break
                if re.match(r"if\s*\(\s*!\s*rst", header) and not headers and not seen_else:
                    in_reset = True
                    break
                if header == "else":
                    seen_else = True
                if re.match(r"(else\s+)?if\s*\(\s*!\s*rst", header) or header in ("else", "end", ""):
                    continue
                headers.append(header)
            if in_reset:
                continue
            condition = ", ".join(reversed(headers)) or line.strip()
            found.append((f"{path}:{number + 1}", condition))
        return found


# Power of the clock pins and the gate

def when_probability(when, probabilities):
    """Probability of a Liberty when condition, its pins taken as independent."""
    if not when:
        return 1.0
    pins = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", when)))
    function = compile_function(when)
    total = 0.0
    for row in range(1 << len(pins)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
        if function(values, 1) & 1:
            chance = 1.0
            for pin in pins:
                chance *= probabilities[pin] if values[pin] else 1.0 - probabilities[pin]
            total += chance
    return total


def input_pin_power(liberty, cell, pin, slew, probabilities, toggles):
    """Internal power (W) of an input pin as the sign-off timer counts it.

    The timer adds every power group of the pin, each at the mean of its rise
    and fall energy and at the probability of its condition, so a group
    without a condition counts in full beside the conditional ones."""
    energy = 0.0
    for record in liberty[cell]["pins"][pin]["power"]:
        if record["related"]:
            continue
        mean = (lookup(record["rise_power"], slew) + lookup(record["fall_power"], slew)) / 2
        energy += mean * when_probability(record["when"], probabilities)
    return energy * toggles * 1e-12


def output_pin_power(liberty, cell, pin, related, slew, load_pf, probabilities, toggles):
    """Internal power (W) of an output pin: its conditional groups where it has them, else its one group."""
    records = [record for record in liberty[cell]["pins"][pin]["power"] if record["related"] == related]
    if not records:
        fail(f"{cell} has no power table for {pin} from {related}")
    conditional = [record for record in records if record["when"]]
    energy = 0.0
    for record in conditional or records[:1]:
        mean = (lookup(record["rise_power"], slew, load_pf) + lookup(record["fall_power"], slew, load_pf)) / 2
        energy += mean * when_probability(record["when"], probabilities)
    return energy * toggles * 1e-12


def flop_probabilities(activity, flop):
    return {pin: activity.get(f"{flop}.{pin}", (0.0, 0.0))[1] for pin in ("CLK", "D", "Q", "RESET_B", "SCD", "SCE")}


def gate_power(liberty, slew, load_pf, duty, enable_toggles, cycles):
    """Power (W) of one clock gate clocked every cycle, its output toggling when enabled."""
    probabilities = {"CLK": 0.5, "GATE": duty, "SCE": 0.0, "GCLK": duty / 2}
    pins = liberty[GATE_CELL]["pins"]
    clock = input_pin_power(liberty, GATE_CELL, "CLK", slew, probabilities, 2 * cycles)
    enable = input_pin_power(liberty, GATE_CELL, "GATE", slew, probabilities, enable_toggles)
    output = output_pin_power(liberty, GATE_CELL, "GCLK", "CLK", slew, load_pf, probabilities, 2 * cycles * duty)
    clock_load = 0.5 * pins["CLK"]["capacitance"] * 1e-12 * SUPPLY_V * SUPPLY_V * 2 * cycles
    return clock + enable + output + clock_load + liberty[GATE_CELL]["leakage_pw"] * 1e-12


# Banks of one level

def register_list(registers, with_units):
    """Register names, with the units that differ only in an instance index joined."""
    joined = collections.defaultdict(list)
    for unit, register in sorted(registers):
        pattern = re.sub(r"\[\d+\]", "[*]", unit)
        joined[(pattern, register)].append(re.findall(r"\[(\d+)\]", unit))
    names = []
    for (pattern, register), indices in sorted(joined.items(), key=lambda item: (item[0][1], item[0][0])):
        unit = pattern
        if "[*]" in pattern:
            unit = pattern.replace("[*]", "[" + ",".join(sorted({index[0] for index in indices if index})) + "]", 1)
        names.append(f"{register} ({unit})" if with_units or "[*]" in pattern else register)
    return ", ".join(names)


def analyse(level, folder, liberty, rtl):
    prefix = f"{level}:"
    print(f"{prefix} reading {folder}")
    ports, instances = read_netlist(os.path.join(folder, "6_final.v"))
    design = Design(level, ports, instances, liberty)
    activity = read_activity(os.path.join(folder, "activity.tcl"))
    power = read_instance_power(os.path.join(folder, "instances.tsv"))
    report = read_report(os.path.join(folder, "report.json"))
    figures = report["figures"]
    rtl.check(level, report.get("inputs", {}))
    flops = sorted(name for name in instances if design.is_flop(name))
    missing = sorted(name for name in instances if name not in power and design.cell_of(name) in liberty
                     and not design.cell_of(name).startswith(("sg13g2_fill", "sg13g2_decap")))
    if missing:
        fail(f"{level}: {len(missing)} instances have no power in instances.tsv, first {missing[0]}")
    print(f"{prefix} {len(instances)} instances, {len(flops)} flops, blocks {dict(design.blocks)}")
    if len(flops) != figures["registers"]:
        fail(f"{level}: the netlist has {len(flops)} flops and report.json {figures['registers']} registers")

    def probability(net):
        entry = net_activity(design, activity, net)
        return None if entry is None else entry[1]

    def activity_of(key):
        if key not in activity:
            fail(f"{level}: no activity for {key}")
        return activity[key]

    # Trace the clocks
    tree_cells, sinks, leaf_driver = clock_tree(design)
    domain = {}
    for flop in flops:
        if (flop, "CLK") not in sinks:
            fail(f"{level}: {flop} is clocked from no clock port")
        domain[flop] = sinks[(flop, "CLK")]
    leaf_sinks = collections.Counter(leaf_driver.values())
    tree_per_sink = figures["clock_power_mw"] * 1e-3 / len(sinks)
    running = {}
    for clock in sorted(set(domain.values())):
        period = figures.get(f"period_{clock}_ns")
        if period is None:
            fail(f"{level}: report.json has no period_{clock}_ns")
        rates = [activity_of(f"{flop}.CLK")[0] / 2 for flop in flops if domain[flop] == clock]
        running[clock] = sum(rates) / len(rates) * period * 1e-9
    print(f"{prefix} {len(sinks)} clock sinks, {len(tree_cells)} tree cells, "
          f"{tree_per_sink * 1e6:.3f} uW of tree power a sink, clocks running "
          + ", ".join(f"{clock} {share * 100:.1f}%" for clock, share in running.items()))

    # Find each flop's own enable
    found = {}
    for count, flop in enumerate(flops, 1):
        result = find_enable(design, flop, probability)
        if result:
            found[flop] = result
        if count % 500 == 0 or count == len(flops):
            print(f"{prefix} searched {count} of {len(flops)} flops, {len(found)} enables")

    # Group by enable and clock, then join single nets of one function
    groups = collections.defaultdict(list)
    for flop, result in found.items():
        groups[(result["terms"], domain[flop])].append(flop)
    duty_of = {key: found[members[0]]["duty"] for key, members in groups.items()}
    keys = sorted(groups, key=lambda key: (-len(groups[key]), key))
    parent = {key: key for key in keys}

    def head(key):
        while parent[key] != key:
            key = parent[key]
        return key

    singles = [key for key in keys if len(key[0]) == 1]
    for index, first in enumerate(singles):
        for second in singles[index + 1:]:
            if first[1] != second[1] or head(first) == head(second):
                continue
            if abs(duty_of[first] - duty_of[second]) > 1e-6 + 1e-3 * duty_of[first]:
                continue
            if same_function(design, first[0], second[0]):
                parent[head(second)] = head(first)
    banks = collections.defaultdict(list)
    for key in keys:
        banks[head(key)].extend(groups[key])
    print(f"{prefix} {len(groups)} enables, {len(banks)} banks after joining nets of one function")

    # Try the banks' enables on flops with a feedback but no enable of their own
    by_register = collections.defaultdict(set)
    for key, members in banks.items():
        for flop in members:
            by_register[register_of(flop, level)].add(key)
    unit_of_bank = {key: {register_of(flop, level)[0] for flop in members} for key, members in banks.items()}
    feedback = []
    for flop in flops:
        if flop in found:
            continue
        data, output = instances[flop][1]["D"], instances[flop][1]["Q"]
        if output not in Cone(design, [data], CONE_LEVELS[-1]).leaves:
            continue
        feedback.append(flop)
        unit, register = register_of(flop, level)
        own = sorted((key for key in by_register.get((unit, register), ()) if key[1] == domain[flop]),
                     key=lambda key: (duty_of[key], key))
        near = sorted((key for key in banks if key not in own and key[1] == domain[flop]
                       and unit in unit_of_bank[key]), key=lambda key: (duty_of[key], key))
        for key in own + near:
            proof = implied_by(design, flop, key[0])
            if proof:
                found[flop] = dict(proof, terms=key[0], duty=duty_of[key], how="enable of another bit")
                banks[key].append(flop)
                break
    unclassified = [flop for flop in feedback if flop not in found]
    print(f"{prefix} {len(found)} flops in banks, {len(unclassified)} with a feedback and no enable found")

    # Move bits to a tighter enable of their own register where it holds too
    moved = 0
    for (unit, register), keys_of_register in sorted(by_register.items()):
        ordered = sorted(keys_of_register, key=lambda key: (duty_of[key], key))
        for key in ordered[1:]:
            for flop in [flop for flop in banks[key] if register_of(flop, level) == (unit, register)]:
                for tighter in ordered:
                    if duty_of[tighter] >= duty_of[key] or tighter[1] != key[1]:
                        break
                    proof = implied_by(design, flop, tighter[0])
                    if proof:
                        banks[key].remove(flop)
                        banks[tighter].append(flop)
                        found[flop] = dict(proof, terms=tighter[0], duty=duty_of[tighter],
                                           how="enable of another bit")
                        moved += 1
                        break
    banks = {key: members for key, members in banks.items() if members}
    print(f"{prefix} {moved} flops moved to a tighter enable of their own register, {len(banks)} banks")

    # Gather each register's bits into the bank that holds most of them
    owner = {flop: key for key, members in banks.items() for flop in members}
    bits_of = collections.defaultdict(list)
    for flop in sorted(owner):
        bits_of[register_of(flop, level)].append(flop)
    gathered = 0
    for register, bits in sorted(bits_of.items()):
        counts = collections.Counter(owner[flop] for flop in bits)
        if len(counts) < 2:
            continue
        main = max(sorted(counts), key=lambda key: (counts[key], -duty_of[key]))
        for flop in bits:
            key = owner[flop]
            if key == main or key[1] != main[1] or duty_of[main] > duty_of[key] + GATHER_LOADS / FRAME_CYCLES:
                continue
            proof = implied_by(design, flop, main[0])
            if proof:
                banks[key].remove(flop)
                banks[main].append(flop)
                found[flop] = dict(proof, terms=main[0], duty=duty_of[main], how="enable of another bit")
                owner[flop] = main
                gathered += 1
    banks = {key: members for key, members in banks.items() if members}
    print(f"{prefix} {gathered} bits gathered into the main bank of their register, {len(banks)} banks")

    # Check every bank against its flops' own toggles. An enable decoded from
    # registers of its own clock is steady through each cycle. One that follows
    # a port or another clock can be active for part of a cycle, so its share
    # of time is raised to the share of cycles in which its flops change.
    raised = []
    for key, members in banks.items():
        limit = min(1.0, duty_of[key] / running[key[1]]) * 1.02 + 1e-4
        rate, flop = max((activity_of(f"{flop}.Q")[0] / (activity_of(f"{flop}.CLK")[0] / 2), flop)
                         for flop in members)
        if rate <= limit:
            continue
        roots = [root for root, _ in key[0]]
        port_names = {re.sub(r"\[\d+\]$", "", port) for port in ports}
        from_port = bool(port_names & set(sources(design, roots, limit=None)))
        own_clock = all(domain.get(name) == key[1] for name in source_flops(design, roots))
        if own_clock and not from_port:
            fail(f"{level}: {flop} changes in {rate:.5f} of its cycles but its enable {key[0]} "
                 f"is active in at most {limit:.5f} of them")
        duty_of[key] = rate * running[key[1]]
        raised.append(key)
    print(f"{prefix} every banked flop changes no more often than its enable is active"
          + (f", {len(raised)} enables from ports or other clocks raised to their flops' rate" if raised else ""))

    # Enable values with the resets held
    states = {"all": reset_state(design, dict(MODE_PORTS, **{RESET_PORTS[c]: 0 for c in RESET_PORTS
                                                            if RESET_PORTS[c] in ports}))}
    for clock in sorted(set(domain.values())):
        states[clock] = reset_state(design, dict(MODE_PORTS, **{RESET_PORTS[clock]: 0}))
    print(f"{prefix} reset states settled for {', '.join(states)}")

    # Clock-pin power of every flop, checked on the flops that never change
    slew = figures["clock_slew_ps"] * 1e-3
    clock_pin = {}
    ratios = []
    modelled = 0.0
    for flop in flops:
        cell = design.cell_of(flop)
        chances = flop_probabilities(activity, flop)
        clock_pin[flop] = input_pin_power(liberty, cell, "CLK", slew, chances, activity_of(f"{flop}.CLK")[0])
        internal = sum(input_pin_power(liberty, cell, pin, slew, chances, activity.get(f"{flop}.{pin}", (0.0, 0.0))[0])
                       for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"))
        if activity_of(f"{flop}.Q")[0] == 0 and activity_of(f"{flop}.D")[0] == 0:
            ratios.append(internal / power[flop]["internal"])
        output = instances[flop][1]["Q"]
        load_pf = sum(liberty[design.cell_of(name)]["pins"][pin]["capacitance"]
                      for name, pin in design.loads.get(output, ()) if design.cell_of(name) in liberty)
        modelled += internal + output_pin_power(liberty, cell, "Q", "CLK", slew, load_pf, chances,
                                                activity_of(f"{flop}.Q")[0])
    if not ratios:
        fail(f"{level}: no flop is quiet enough to check the clock-pin power against instances.tsv")
    ratios.sort()
    mean_ratio = sum(ratios) / len(ratios)
    flop_ratio = modelled / sum(power[flop]["internal"] for flop in flops)
    print(f"{prefix} the Liberty model gives {mean_ratio:.4f} (from {ratios[0]:.4f} to {ratios[-1]:.4f}) of "
          f"sign-off's internal power of the {len(ratios)} flops whose D and Q never change, "
          f"{flop_ratio:.4f} of all flops' internal power, and puts "
          f"{sum(clock_pin.values()) * 1e3:.2f} mW at the clock pins")
    if not 0.95 <= mean_ratio <= 1.05 or not 0.9 <= flop_ratio <= 1.1:
        fail(f"{level}: the flop power model is off sign-off's figures ({mean_ratio:.3f}, {flop_ratio:.3f})")
    rows = []
    for key, members in banks.items():
        terms, clock = key
        duty = duty_of[key]
        member_set = set(members)
        removable = set()
        for flop in members:
            removable |= found[flop]["mux"]
        stack = [root for root, _ in terms]
        while stack:
            for name, _ in design.loads.get(stack.pop(), ()):
                cell = design.cell_of(name)
                if buffer_kind(cell) and name not in removable:
                    removable.add(name)
                    stack.append(instances[name][1]["X" if buffer_kind(cell) == "buf" else "Y"])
        changed = True
        while changed:
            changed = False
            for name in sorted(removable):
                cell, pins = instances[name]
                outputs = [net for pin, net in pins.items() if liberty[cell]["pins"][pin]["direction"] == "output"]
                loads = [load for net in outputs for load in design.loads.get(net, ())]
                if any(load not in removable and not (load in member_set and pin == "D") for load, pin in loads):
                    removable.discard(name)
                    changed = True
        mux_w = sum(power[name]["total"] for name in removable)

        clock_full = tree_full = leaf_full = 0.0
        cycles = 0.0
        for flop in members:
            flop_cycles = activity_of(f"{flop}.CLK")[0] / 2
            cycles = max(cycles, flop_cycles)
            clock_full += clock_pin[flop]
            tree_full += tree_per_sink
            driver = leaf_driver.get((flop, "CLK"))
            if driver is not None:
                leaf_full += power[driver]["total"] / leaf_sinks[driver]
        enable_toggles = sum((net_activity(design, activity, root) or (0.0, 0.0))[0] for root, _ in terms)
        load_pf = sum(liberty[design.cell_of(flop)]["pins"]["CLK"]["capacitance"] for flop in members)

        def saving(share):
            gate = gate_power(liberty, slew, load_pf, share, enable_toggles, cycles)
            return (clock_full + tree_full) * (1 - share) + mux_w - gate

        # Count loads in running cycles, since the run's share counts stopped time too
        stopped = 1.0 - running[clock]
        running_high = min(1.0, duty / running[clock])
        running_low = max(max(0.0, duty - stopped) / running[clock], min(1.0, enable_toggles / 2 / cycles))
        running_low = min(running_low, running_high)
        # A stopped lane rests drained at a frame boundary, which for its
        # control registers is the state reset gives them
        at_stop = enable_in_reset(terms, states[clock])
        if at_stop is None or stopped == 0:
            running_share = running_high
        else:
            running_share = min(running_high, max(running_low, (duty - stopped * at_stop) / running[clock]))
        gate_w = gate_power(liberty, slew, load_pf, duty, enable_toggles, cycles)
        clock_w = clock_full * (1 - duty)
        tree_w = tree_full * (1 - duty)
        leaf_w = leaf_full * (1 - duty)

        registers = collections.Counter(register_of(flop, level) for flop in members)
        units = collections.Counter(unit for unit, _ in registers.elements())
        rtl_lines = []
        for module, register in sorted({(rtl.module_of(level, unit), register) for unit, register in registers},
                                       key=str):
            places = rtl.assignments(module, register) if module else []
            shown = "; ".join(f"{place} ``{condition}``" for place, condition in places[:2]) or "not found in the RTL"
            rtl_lines.append(f"{register}: {shown}")
        roots = [root for root, _ in terms]
        reset_own = enable_in_reset(terms, states[clock])
        reset_all = enable_in_reset(terms, states["all"])
        unknown = unknown_sources(design, roots, states[clock]) if reset_own is None else []
        rows.append({
            "level": level,
            "enable": " or ".join(f"{root}{'' if active else ' low'}" for root, active in terms),
            "polarity": "/".join("high" if active else "low" for _, active in terms),
            "flops": len(members),
            "unit": ", ".join(unit for unit, _ in units.most_common()),
            "registers": register_list(registers, len(units) > 1),
            "duty": duty,
            "loads_per_frame": duty * FRAME_CYCLES,
            "loads_per_frame_running_low": running_low * FRAME_CYCLES,
            "loads_per_frame_running_high": running_high * FRAME_CYCLES,
            "domain": clock,
            "clock_pin_uw": clock_w * 1e6,
            "mux_uw": mux_w * 1e6,
            "mux_cells": len(removable),
            "tree_uw": tree_w * 1e6,
            "leaf_uw": leaf_w * 1e6,
            "gate_uw": gate_w * 1e6,
            "saving_uw": (clock_w + mux_w + tree_w - gate_w) * 1e6,
            "loads_per_frame_running": running_share * FRAME_CYCLES,
            "saving_running_uw": saving(running_share) * 1e6,
            "saving_running_low_uw": saving(running_low) * 1e6,
            "saving_running_high_uw": saving(running_high) * 1e6,
            "found_by": ", ".join(sorted({found[flop]["how"] for flop in members}
                                         | ({"share raised to the flops' rate"} if key in raised else set()))),
            "sources": ", ".join(sources(design, roots)),
            "reset_own": "unknown" if reset_own is None else str(reset_own),
            "reset_all": "unknown" if reset_all is None else str(reset_all),
            "unknown_from": ", ".join(unknown),
            "rtl": " | ".join(rtl_lines),
        })
    for row in rows:
        row["admitted"] = row["flops"] >= ADMIT_FLOPS and round(row["loads_per_frame"], 2) <= ADMIT_LOADS
    rows.sort(key=lambda row: (-row["saving_uw"], row["enable"]))

    synthesis_enabled = [flop for flop in flops if "$_DFFE" in flop]
    return {
        "level": level,
        "figures": figures,
        "rows": rows,
        "flops": len(flops),
        "synthesis_enabled": len(synthesis_enabled),
        "banked": sum(row["flops"] for row in rows),
        "banked_synthesis_enabled": sum(1 for flop in synthesis_enabled if flop in found),
        "banked_other": sum(1 for flop in found if "$_DFFE" not in flop),
        "missed": [flop for flop in synthesis_enabled if flop not in found],
        "extra": [flop for flop in found if "$_DFFE" not in flop],
        "unclassified": unclassified,
        "sinks": len(sinks),
        "tree_per_sink_uw": tree_per_sink * 1e6,
        "clock_pin_uw": sum(clock_pin.values()) / len(clock_pin) * 1e6,
        "quiet_flops": len(ratios),
        "quiet_ratio": (mean_ratio, ratios[0], ratios[-1]),
        "flop_ratio": flop_ratio,
        "clock_pins_mw": sum(clock_pin.values()) * 1e3,
        "slew_ns": slew,
        "running": running,
        "design": design,
        "states": states,
    }


# Tables

CSV_COLUMNS = (
    "level", "enable", "polarity", "flops", "unit", "registers", "domain", "duty", "loads_per_frame",
    "loads_per_frame_running", "loads_per_frame_running_low", "loads_per_frame_running_high",
    "clock_pin_uw", "mux_uw", "mux_cells", "tree_uw", "leaf_uw", "gate_uw", "saving_uw", "saving_running_uw",
    "saving_running_low_uw", "saving_running_high_uw", "admitted", "found_by", "sources", "reset_own",
    "reset_all", "unknown_from", "rtl",
)


def write_csv(path, rows):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=CSV_COLUMNS, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.6g}" if isinstance(value, float) else value)
                             for key, value in row.items()})


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell).replace("\n", " ") or " "
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    return lines


def literal(text):
    return f"``{text}``" if text else ""


def totals(rows):
    return {
        "banks": len(rows),
        "flops": sum(row["flops"] for row in rows),
        "clock_pin_uw": sum(row["clock_pin_uw"] for row in rows),
        "mux_uw": sum(row["mux_uw"] for row in rows),
        "tree_uw": sum(row["tree_uw"] for row in rows),
        "leaf_uw": sum(row["leaf_uw"] for row in rows),
        "gate_uw": sum(row["gate_uw"] for row in rows),
        "saving_uw": sum(row["saving_uw"] for row in rows),
        "saving_running_uw": sum(row["saving_running_uw"] for row in rows),
        "saving_running_low_uw": sum(row["saving_running_low_uw"] for row in rows),
        "saving_running_high_uw": sum(row["saving_running_high_uw"] for row in rows),
    }


def prediction(figures, admitted, lane_mw=None):
    """Release 1.1 figures of one level and the prediction with the admitted banks gated."""
    sums = totals(admitted)
    before = {
        "registers": figures["sequential_power_mw"],
        "tree": figures["clock_power_mw"],
        "other": figures["combinational_power_mw"],
        "srams": figures["macro_power_mw"] - (LANES * lane_mw if lane_mw is not None else 0.0),
    }
    after = {
        "registers": before["registers"] - sums["clock_pin_uw"] * 1e-3,
        "tree": before["tree"] - (sums["tree_uw"] - sums["gate_uw"]) * 1e-3,
        "other": before["other"] - sums["mux_uw"] * 1e-3,
        "srams": before["srams"],
    }
    before["total"] = sum(before.values())
    after["total"] = sum(after.values())
    variants = {
        "leaf": after["total"] + (sums["tree_uw"] - sums["leaf_uw"]) * 1e-3,
        "running": before["total"] - sums["saving_running_uw"] * 1e-3,
        "running_low": before["total"] - sums["saving_running_low_uw"] * 1e-3,
        "running_high": before["total"] - sums["saving_running_high_uw"] * 1e-3,
    }
    return before, after, variants


def bank_rows(rows):
    table = []
    for row in rows:
        table.append([
            literal(row["enable"]), row["flops"], row["unit"], row["registers"], row["domain"],
            f"{row['loads_per_frame']:.2f}", f"{row['loads_per_frame_running']:.2f}", f"{row['saving_uw']:.1f}",
            "yes" if row["admitted"] else "no",
        ])
    return table


def total_row(label, rows):
    sums = totals(rows)
    return [label, sums["flops"], "", f"{sums['banks']} banks", "", "", "", f"{sums['saving_uw']:.1f}", ""]


BANK_HEADER = ["Enable", "Flops", "Unit", "Registers", "Clock", "Loads a frame", "Loads a running frame",
               "Saving (uW)", "Admitted"]


def level_tables(result, by_flops):
    rows = result["rows"]
    admitted = [row for row in rows if row["admitted"]]
    if by_flops:
        shown = sorted(rows, key=lambda row: (-row["flops"], -row["saving_uw"], row["enable"]))[:TABLE_BANKS]
    else:
        shown = rows
    rest = [row for row in rows if row not in shown]
    table = bank_rows(shown)
    if rest:
        table.append(total_row(f"other {len(rest)} banks", rest))
    table.append(total_row("all banks", rows))
    table.append(total_row("admitted banks", admitted))
    return list_table(BANK_HEADER, table, [20, 6, 14, 30, 8, 7, 7, 8, 6])


def admitted_table(result):
    table = []
    for row in [row for row in result["rows"] if row["admitted"]]:
        reset = row["reset_own"]
        if reset == "unknown":
            reset = f"unknown, from {row['unknown_from']}"
        if row["reset_all"] != row["reset_own"]:
            reset += f" ({row['reset_all']} with every reset of the level held)"
        table.append([literal(row["enable"]), row["flops"], row["registers"], f"{row['loads_per_frame']:.2f}",
                      f"{row['saving_uw']:.1f}", row["sources"], row["rtl"], reset])
    return list_table(["Enable", "Flops", "Registers", "Loads a frame", "Saving (uW)", "Decoded from",
                       "Load in the RTL", "Enable in reset"], table, [14, 5, 16, 6, 6, 16, 30, 10])


def prediction_table(lane, top):
    lane_before, lane_after, lane_variants = prediction(lane["figures"], [r for r in lane["rows"] if r["admitted"]])
    top_before, top_after, top_variants = prediction(top["figures"], [r for r in top["rows"] if r["admitted"]],
                                                     lane_mw=lane["figures"]["power_mw"])
    rows = []
    for key, label in (("registers", "registers"), ("tree", "clock tree and gates"), ("other", "other logic"),
                       ("srams", "SRAMs"), ("total", "total")):
        rows.append([label, f"{lane_before[key]:.2f}", f"{lane_after[key]:.2f}",
                     f"{top_before[key]:.2f}", f"{top_after[key]:.2f}"])
    lines = list_table(["Power (mW)", "Lane, release 1.1", "Lane, predicted", "Top's own, release 1.1",
                        "Top's own, predicted"], rows)
    block = {name: LANES * lane_value + top_value for name, lane_value, top_value in (
        ("before", lane_before["total"], top_before["total"]),
        ("after", lane_after["total"], top_after["total"]),
        ("leaf", lane_variants["leaf"], top_variants["leaf"]),
        ("running", lane_variants["running"], top_variants["running"]),
        ("running_low", lane_variants["running_low"], top_variants["running_low"]),
        ("running_high", lane_variants["running_high"], top_variants["running_high"]))}
    lane_all = {"before": lane_before["total"], "after": lane_after["total"], **lane_variants}
    goal_rows = []
    for label, values, goal in (("lane ``power_mw``", lane_all, GOAL_LANE_MW),
                                ("whole block ``power_mw``", block, GOAL_BLOCK_MW)):
        goal_rows.append([label, f"{values['before']:.2f}", f"{values['after']:.2f}",
                          f"{values['running']:.2f}", f"{values['leaf']:.2f}", f"at most {goal:g}",
                          "met" if values["after"] <= goal else "missed"])
    lines += [""] + list_table(["Figure (mW)", "Release 1.1", "Predicted", "Predicted, loads a running frame",
                                "Predicted, leaf tree only", "Goal", "Prediction"], goal_rows)
    summary = {
        "lane_mw": lane_all, "top_own_mw": {"before": top_before["total"], "after": top_after["total"],
                                            **top_variants},
        "block_mw": block, "lane_goal_mw": GOAL_LANE_MW, "block_goal_mw": GOAL_BLOCK_MW,
        "lane_parts_mw": {"before": lane_before, "after": lane_after},
        "top_parts_mw": {"before": top_before, "after": top_after},
    }
    return lines, summary


def lane_ports_in_top(lane, top):
    """Tell, for lane enables that follow a lane port, whether the top drives it known in reset."""
    design = top["design"]
    held = top["states"]["all"]
    for row in lane["rows"]:
        if not row["unknown_from"]:
            continue
        notes = []
        for source in row["unknown_from"].split(", "):
            match = re.fullmatch(r"port (\w+)", source)
            if not match:
                notes.append(source)
                continue
            port = match.group(1)
            values = []
            for lane_index in range(LANES):
                pins = design.instances.get(f"u_lane{lane_index}", (None, {}))[1]
                values += [held.get(net) for pin, net in pins.items() if re.fullmatch(rf"{port}(\[\d+\])?", pin)]
            if not values:
                notes.append(f"port {port}, not found at the top")
            elif all(value is not None for value in values):
                notes.append(f"port {port}, known at the top with its resets held")
            else:
                notes.append(f"port {port}, unknown at the top with its resets held")
        row["unknown_from"] = ", ".join(notes)


def assumptions(results):
    stopped = 1.0 - results["pcc_lane"]["running"]["clk_lane"]
    return [
        "Assumptions",
        "-----------",
        "",
        f"* Loads a frame are the enable's static probability in the workload run times {FRAME_CYCLES}, in "
        "cycles of the bank's own clock, rounded to two decimals for the admission rule. An enable of two nets "
        "(a clear or a set beside the load) is taken as active with the sum of their probabilities.",
        f"* The lane clock is stopped for {stopped * 100:.1f}% of the lane run, and the probability counts that "
        "time too. Loads a running frame assume that a stopped lane rests in the state that its reset gives, "
        "drained at a frame boundary. An enable that is 1 in reset is then taken as 1 while the lane is "
        "stopped, and one that is 0 as 0. An unknown one is taken as 0, which gives the most loads.",
        "* A flop's clock-pin power is computed the way sign-off computes internal power. Every power group of "
        "the typical Liberty's clock pin counts at the mean of its rise and fall energy at the run's clock slew ("
        + ", ".join(f"{results[level]['slew_ns'] * 1e3:.0f} ps in {level}" for level in LEVELS)
        + "), weighted by the probability of its condition from the flop's own pins, at the pin's toggle rate. "
        "On the flops whose D and Q never change this gives "
        + ", ".join(f"{results[level]['quiet_ratio'][0]:.3f} of sign-off's internal power "
                    f"({results[level]['quiet_flops']} flops of {level})" for level in LEVELS)
        + ", and with the output arcs added "
        + ", ".join(f"{results[level]['flop_ratio']:.3f} for all flops of {level}" for level in LEVELS)
        + ". Gating scales it by the share of cycles that load. The flops' data and output power is unchanged.",
        "* Tree power a sink is the run's clock power over its clock sinks ("
        + ", ".join(f"{results[level]['tree_per_sink_uw']:.3f} uW over {results[level]['sinks']} sinks "
                    f"in {level}" for level in LEVELS)
        + "), stopped in the cycles that do not load. The leaf-only figure counts only the last tree cell "
        "before each flop, shared over its sinks.",
        "* The enable multiplexer is every cell between the flop's output and its D pin in the proved cone, with "
        "the enable's buffers, where all their loads are such cells or the bank's D pins. Their whole power in "
        "instances.tsv is taken as saved.",
        f"* Each bank gets one {GATE_CELL}, clocked every cycle. Its cost is the power of its clock pin, the "
        "charge of that pin's capacitance, its output into the bank's clock pins in loading cycles, its enable "
        "pin at the enable's toggle rate and its leakage, all at the typical corner.",
        f"* A bank is admitted with at least {ADMIT_FLOPS} flops and at most {ADMIT_LOADS:g} loads a frame. "
        "The whole block is four lanes at the lane's figure plus the top's own logic, whose SRAM power is the "
        "top run's macro power less four lanes.",
    ]


def write_tables(path, results, by_flops):
    lines = []
    for level in LEVELS:
        if level not in results:
            continue
        result = results[level]
        title = {"pcc_lane": "Lane", "tridymite_pcc": "Top"}[level]
        heading = f"{title} ({level})"
        lines += [heading, "-" * len(heading), ""]
        text = (f"Of the {title.lower()}'s {result['flops']:,} flops, {result['banked']:,} are in "
                f"{len(result['rows'])} enable banks. They include {result['banked_synthesis_enabled']:,} of the "
                f"{result['synthesis_enabled']:,} flops that synthesis built with a load enable.")
        if result["unclassified"]:
            text += (f" Another {len(result['unclassified'])} flops feed their own output back without an enable "
                     f"that the search proved ({unclassified_report(result, result['unclassified'])}).")
        lines += [text, ""]
        lines += level_tables(result, by_flops) + [""]
        heading = f"Admitted banks of the {title.lower()}"
        lines += [heading, "~" * len(heading), ""]
        lines += admitted_table(result) + [""]
    summary = None
    if "pcc_lane" in results and "tridymite_pcc" in results:
        table, summary = prediction_table(results["pcc_lane"], results["tridymite_pcc"])
        lines += ["Prediction", "----------", ""] + table + [""]
        lines += assumptions(results) + [""]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    return summary


def unclassified_report(result, flops):
    counts = collections.Counter(register_of(flop, result["level"]) for flop in flops)
    return ", ".join(f"{unit}.{register} ({count})" if unit != result["level"] else f"{register} ({count})"
                     for (unit, register), count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description="Clock gating estimate by enable bank")
    parser.add_argument("--inputs", default="build/r11", help="folder with one folder of release 1.1 files a level")
    parser.add_argument("--rtl-commit", default=RELEASE_COMMIT, help="commit whose rtl/ the netlists were built from")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--out", default="build/estimate")
    parser.add_argument("--level", choices=LEVELS, action="append")
    arguments = parser.parse_args()
    levels = arguments.level or list(LEVELS)

    os.makedirs(arguments.out, exist_ok=True)
    print(f"reading {arguments.liberty}")
    liberty = read_liberty(arguments.liberty)
    for cell in (GATE_CELL, "sg13g2_sdfrbpq_1"):
        if cell not in liberty:
            fail(f"{arguments.liberty} has no {cell}")
    rtl = Rtl(arguments.rtl_commit)

    results = {}
    for level in levels:
        results[level] = analyse(level, os.path.join(arguments.inputs, level), liberty, rtl)
    if "pcc_lane" in results and "tridymite_pcc" in results:
        lane_ports_in_top(results["pcc_lane"], results["tridymite_pcc"])
    for level, result in results.items():
        write_csv(os.path.join(arguments.out, f"{level}_banks.csv"), result["rows"])
        admitted = [row for row in result["rows"] if row["admitted"]]
        print(f"{level}: {len(result['rows'])} banks, {result['banked']} flops, "
              f"saving {totals(result['rows'])['saving_uw'] / 1e3:.2f} mW; admitted {len(admitted)} banks, "
              f"{totals(admitted)['flops']} flops, saving {totals(admitted)['saving_uw'] / 1e3:.2f} mW")
        if result["unclassified"]:
            print(f"{level}: no enable found for {unclassified_report(result, result['unclassified'])}")
        if result["missed"]:
            print(f"{level}: synthesis built an enable that no bank holds for "
                  f"{unclassified_report(result, result['missed'])}")
        if result["extra"]:
            print(f"{level}: banked without an enable flop from synthesis: "
                  f"{unclassified_report(result, result['extra'])}")

    summary = write_tables(os.path.join(arguments.out, "banks.rst"), results, by_flops=False)
    write_tables(os.path.join(arguments.out, "banks_by_flops.rst"), results, by_flops=True)
    if summary:
        with open(os.path.join(arguments.out, "prediction.json"), "w") as file:
            json.dump(summary, file, indent=1)
        print(f"lane {summary['lane_mw']['before']:.2f} mW predicted {summary['lane_mw']['after']:.2f} mW "
              f"(goal {GOAL_LANE_MW}), block {summary['block_mw']['before']:.2f} mW predicted "
              f"{summary['block_mw']['after']:.2f} mW (goal {GOAL_BLOCK_MW})")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
