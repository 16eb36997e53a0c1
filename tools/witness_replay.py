#!/usr/bin/env python3
"""Witness of a top-level proof as replay data, and two replays compared."""

import argparse
import collections
import pathlib
import sys

TOP_INPUTS = [
    ("lane0_in_data", 24), ("lane0_in_valid", 1), ("lane1_in_data", 24), ("lane1_in_valid", 1),
    ("lane2_in_data", 24), ("lane2_in_valid", 1), ("lane3_in_data", 24), ("lane3_in_valid", 1),
    ("ref_data", 24), ("ref_carrier", 2), ("ref_valid", 1), ("rst_ref_n", 1),
    ("apb_addr", 12), ("apb_sel", 1), ("apb_enable", 1), ("apb_write", 1), ("apb_wdata", 32),
    ("presetn", 1), ("rst_dsp_n", 1), ("scan_en", 1), ("test_mode", 1), ("scan_in", 20),
]
CLOCKS = ["clk_dsp", "clk_ref", "pclk"]

# Lane outputs as the top's nets carry them: net, width a lane, port
LANE_OUTPUTS = [
    ("out_data", 24, "lane{lane}_out_data", False), ("out_valid", 1, "lane{lane}_out_valid", False),
    ("snap_rdata", 32, "snap_rdata", True), ("snap_ack", 1, "snap_ack", True),
    ("corr_valid", 1, "corr_valid", True), ("corr_residual", 24, "corr_residual", True),
    ("corr_early", 24, "corr_early", True), ("corr_prompt", 24, "corr_prompt", True),
    ("corr_late", 24, "corr_late", True), ("corr_coef", 36, "corr_coef", True),
    ("stat_idle", 1, "lane_idle", True), ("stat_snap_busy", 1, "snap_busy", True),
    ("stat_snap_done", 1, "snap_done", True), ("scan_out", 4, None, True),
]
MEMORY_BOX = "$box.cell:RM_IHPSG13_1P_256x32_c2_bm_bist.A_DOUT"
MEMORIES = ["u_fusion.u_power_residual", "u_fusion.u_power_reference"]

# Registers without a reset, which the proof chooses after the reset
UNRESET = [
    ("u_fusion.u_power_residual.rdata", 32), ("u_fusion.u_power_reference.rdata", 32),
    ("u_apb_regs.u_dsp_side.ack_q", 1), ("u_apb_regs.u_dsp_side.response_q", 32),
    ("u_apb_regs.u_dsp_side.error_q", 1),
]


def read_waves(path):
    order = collections.defaultdict(list)
    changes = collections.defaultdict(list)
    scope = None
    time = 0
    with open(path) as waves:
        for line in waves:
            if line.startswith("$scope"):
                scope = line.split()[2]
            elif line.startswith("$var"):
                fields = line.split()
                order[(scope, fields[4])].append(fields[3])
            elif line.startswith("#"):
                time = int(line[1:])
            elif line[:1] in ("0", "1", "x", "z"):
                changes[line[1:].strip()].append((time, line[0]))
    return order, changes, time


class Waves:
    def __init__(self, path):
        self.order, self.changes, self.last = read_waves(path)

    def bit(self, code):
        values = []
        value = "x"
        events = dict(self.changes.get(code, []))
        for tick in range(self.last + 1):
            value = events.get(tick, value)
            values.append(value)
        return values

    def word(self, name, width, offset=0, copy=0, scope="golden"):
        bits = []
        for index in range(width):
            key = (scope, name if width == 1 and (scope, name) in self.order else f"{name}[{offset + index}]")
            if key not in self.order:
                raise SystemExit(f"FAIL witness_replay: the witness lacks {key[1]}")
            bits.append(self.bit(self.order[key][copy]))
        words = []
        for tick in range(self.last + 1):
            text = "".join(bits[index][tick] for index in reversed(range(width)))
            words.append(text if "x" in text or "z" in text else format(int(text, 2), "x"))
        return words


def write_column(folder, name, words):
    (folder / f"{name}.hex").write_text("\n".join(words) + "\n")


def convert(arguments):
    waves = Waves(arguments.witness)
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    declarations = []
    drives = []
    clocks = []
    forces = []
    print(f"witness_replay: {waves.last + 1} ticks in {arguments.witness}")

    # Read a column into the replay's memory: name, width, target, forced
    def column(name, width, words, target, forced):
        write_column(folder, name, words)
        declarations.append(f"logic [{width - 1}:0] column_{name} [0:{waves.last}];")
        declarations.append(f'initial $readmemh("{folder.resolve()}/{name}.hex", column_{name});')
        if forced:
            forces.append(f"force {target} = column_{name}[current_tick];")
        else:
            (clocks if name in CLOCKS else drives).append(f"{target} = column_{name}[tick];")

    for name, width in TOP_INPUTS + [(clock, 1) for clock in CLOCKS]:
        column(name, width, waves.word(name, width), name, False)

    for lane in range(4):
        for port, width, net, packed in LANE_OUTPUTS:
            box = waves.word(f"$box.module:pcc_lane.{port}", width, 0, lane)
            words = box if net is None else waves.word(net.format(lane=lane), width, width * lane if packed else 0)
            if words != box:
                raise SystemExit(f"FAIL witness_replay: lane {lane} {port} differs from its box copy")
            column(f"lane{lane}_{port}", width, words, f"dut.u_lane{lane}.{port}", True)

    # The checker lists the two memories' outputs in one order; the replay
    # takes that order from the command line and runs both
    memories = MEMORIES if arguments.memory_order == "source" else list(reversed(MEMORIES))
    for copy, memory in enumerate(memories):
        name = memory.split(".")[-1].replace("u_power_", "memory_")
        words = waves.word(MEMORY_BOX, 32, 0, copy)
        if words != waves.word(MEMORY_BOX, 32, 0, copy, "candidate"):
            raise SystemExit(f"FAIL witness_replay: the designs' {memory} outputs differ in the witness")
        column(name, 32, words, f"dut.{memory}.u_macro.A_DOUT", True)

    # Deposit the registers without a reset as the witness has them when the reset ends
    release = next(tick for tick, value in enumerate(waves.word("rst_dsp_n", 1)) if value == "1")
    deposits = []
    for name, width in UNRESET:
        value = waves.word(name, width)[release]
        deposits.append(f"force dut.{name} = {width}'h{value};")
        deposits.append(f"release dut.{name};")
    print(f"witness_replay: reset ends at tick {release}, {len(deposits)} registers without a reset deposited")

    body = "\n".join(declarations)
    body += f"\nlocalparam int LastTick = {waves.last};\nlocalparam int ReleaseTick = {release};\n"
    body += "int current_tick = 0;\n"
    body += "task automatic force_outputs();\n  " + "\n  ".join(forces) + "\nendtask\n"
    body += "task automatic drive_inputs(int tick);\n  " + "\n  ".join(drives) + "\nendtask\n"
    body += "task automatic drive_clocks(int tick);\n  " + "\n  ".join(clocks) + "\nendtask\n"
    body += "task automatic deposit_start();\n  " + "\n  ".join(deposits) + "\nendtask\n"
    (folder / "witness_columns.svh").write_text(body)
    print(f"witness_replay: {len(drives) + len(clocks) + len(forces)} columns written to {folder}")


def read_trace(path):
    rows = {}
    names = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "columns":
            names = fields[1:]
        elif fields[0] == "tick":
            rows[int(fields[1])] = fields[2:]
    if names is None or not rows:
        raise SystemExit(f"FAIL witness_replay: {path} holds no trace")
    return names, rows


def compare(arguments):
    names, first = read_trace(arguments.first)
    other_names, second = read_trace(arguments.second)
    if names != other_names or first.keys() != second.keys():
        raise SystemExit("FAIL witness_replay: the two traces have other columns or ticks")
    differing = collections.OrderedDict()
    unknown = collections.Counter()
    for tick in sorted(first):
        for index, name in enumerate(names):
            left, right = first[tick][index], second[tick][index]
            if "x" in left.lower() or "x" in right.lower():
                unknown[name] += 1
            if left != right and name not in differing:
                differing[name] = (tick, left, right)
    print(f"witness_replay: {len(first)} ticks, {len(names)} columns compared")
    for name, count in unknown.items():
        print(f"  {name}: unknown in {count} ticks")
    for name, (tick, left, right) in differing.items():
        print(f"  {name}: first differs at tick {tick}, {left} against {right}")
    if differing:
        print(f"DIFFER witness_replay: {len(differing)} columns differ")
        return 1
    print("SAME witness_replay: every column agrees at every tick")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    convert_parser = commands.add_parser("convert")
    convert_parser.add_argument("witness")
    convert_parser.add_argument("--out", required=True)
    convert_parser.add_argument("--memory-order", choices=["source", "name"], default="source")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("first")
    compare_parser.add_argument("second")
    arguments = parser.parse_args()
    if arguments.command == "convert":
        convert(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
