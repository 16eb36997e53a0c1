#!/usr/bin/env python3
"""Fusion datapath relations of release 1.4 against release 1.5, as proof hints."""

import argparse
import re
import sys

WIDE = 31


def golden_registers(path):
    cells = {}
    text = open(path).read()
    for name, body in re.findall(r"\\\$a?dffe?\s*#\(.*?\)\s*(_\d+_)\s*\((.*?)\);", text, re.S):
        match = re.search(r"\.Q\(\\?(\S+?)\s*\)\s*$", body.strip(), re.S)
        if match:
            cells[match.group(1)] = name
    return cells


def candidate_registers(path, prefix="u_fusion"):
    cells = {}
    for name in re.findall(r"\\(" + prefix + r"\.\S+?\$_DFF\w*)\s", open(path).read()):
        base = re.sub(r"(\[\d+\])?\$_DFF\w*$", "", name)
        cells.setdefault(base, set()).add(re.search(r"\$_DFF\w*$", name).group(0))
    return cells


def extend(word, high, low, width=WIDE):
    """word[high:low] sign-extended to width bits"""
    sign = f"{word}[{high}]"
    return "{" + ",".join([sign] * (width - (high - low + 1)) + [f"{word}[{high}:{low}]"]) + "}"


def unsigned(word, width_in, width=WIDE):
    return "{" + f"{width - width_in}'d0, {word}" + "}"


def times(left, right):
    return f"({left} * {right})"


def bits_24_11(value):
    """Bits 24:11 of a 31-bit value, sign-extended"""
    return f"(({value} << 6) >>> 17)"


def bits_24_12(value):
    return f"(({value} << 6) >>> 18)"


def high_15(value):
    return f"({value} >>> 16)"


class Hints:
    def __init__(self, golden, candidate):
        self.golden = golden
        self.candidate = candidate
        self.lines = []

    def golden_word(self, word, register, width):
        if register not in self.golden:
            raise SystemExit(f"FAIL fusion_relations: no golden register {register}")
        self.lines.append(f"word {word} = A:@q:{self.golden[register]}[{width - 1}:0]")

    def candidate_word(self, word, register, width):
        suffixes = self.candidate.get(register, set())
        if len(suffixes) != 1:
            raise SystemExit(f"FAIL fusion_relations: candidate register {register} has cells {suffixes}")
        bits = f"[{{{width - 1}:0}}]" if width > 1 else ""
        self.lines.append(f"word {word} = B:@q:{register}{bits}{next(iter(suffixes))}")

    def at(self, phases, left, right):
        condition = " | ".join(f"(ph == 4'd{phase})" for phase in phases)
        self.lines.append(f"inv ~({condition}) | ({left} == {right})")

    def always(self, left, right):
        self.lines.append(f"inv {left} == {right}")


def lane(hints, index, first_of):
    name = f"u_fusion.gen_lane[{index}].u_correlator."
    tag = f"l{index}_"

    # Name the registers of both designs
    for register, width in (("residual", 24), ("prompt", 24), ("coef", 36), ("difference_i", 13),
                            ("difference_q", 13), ("contributes", 1)):
        hints.golden_word(tag + register, name + register, width)
    for register, width in (("product0", 31), ("product1", 31), ("cross_newest", 14), ("cross_middle", 14),
                            ("cross_oldest", 14), ("phase_term", 15), ("timing_term", 15)):
        hints.golden_word(tag + "g_" + register, name + register, width)
    golden_sets = {"select_prompt": (5, 6), "select_difference": (7, 8), "select_swap": (6, 8),
                   "select_prompt_cross": (9,), "select_timing_cross": (10,), "select_residual_square": (11,),
                   "select_prompt_square": (0,), "subtract": (7, 9, 10)}
    for register in golden_sets:
        hints.golden_word(tag + "g_" + register, name + register, 1)
    hints.golden_word(tag + "weight", f"u_fusion.u_power.gen_weight[{index}].lane_weight", 8)
    for register, width in (("product_sum", 31), ("scaled_sum", 14), ("term", 15), ("weight", 8)):
        hints.candidate_word(tag + "c_" + register, name + register, width)
    candidate_sets = {"left_residual": (6, 8, 0), "left_residual_swapped": (5, 9), "left_prompt": (1,),
                      "left_scaled": (7,), "left_scaled_half": (10,), "right_prompt": (5, 6, 1),
                      "right_coef": (7, 10), "right_difference": (8, 9), "right_residual": (0,),
                      "right_term": (11, 2), "subtract_second": (5, 7, 9), "add_residual_window": (0,),
                      "add_reference_window": (1,)}
    for register in list(candidate_sets) + ["left_weight"]:
        hints.candidate_word(tag + "c_" + register, name + register, 1)

    # Spine values, signed and 31 bits wide
    e_i, e_q = extend(tag + "residual", 23, 12), extend(tag + "residual", 11, 0)
    x_i, x_q = extend(tag + "prompt", 23, 12), extend(tag + "prompt", 11, 0)
    w_i, w_q = extend(tag + "coef", 35, 18), extend(tag + "coef", 17, 0)
    d_i, d_q = extend(tag + "difference_i", 12, 0), extend(tag + "difference_q", 12, 0)
    contributes = tag + "contributes"
    weight = unsigned(tag + "weight", 8)
    b_i = f"({times(e_i, x_i)} + {times(e_q, x_q)})"
    b_q = f"({times(e_q, x_i)} - {times(e_i, x_q)})"
    a_i = f"({times(e_i, d_i)} + {times(e_q, d_q)})"
    a_q = f"({times(e_q, d_i)} - {times(e_i, d_q)})"
    t_p_full = f"({times(bits_24_11(b_q), w_i)} - {times(bits_24_11(b_i), w_q)})"
    t_t_full = f"({times(bits_24_12(a_i), w_i)} + {times(bits_24_12(a_q), w_q)})"
    t_p, t_t = high_15(t_p_full), high_15(t_t_full)

    # Decode of the phase before. The first cycle after reset follows no
    # phase 11, which the golden's prompt-square select marks.
    first = first_of

    def decode(phases):
        return "(" + " | ".join(first if phase == 0 else f"(ph == 4'd{phase})" for phase in phases) + ")"

    for register, phases in golden_sets.items():
        if register != "select_prompt_square":
            hints.always(f"{tag}g_{register}", decode(phases))
    hints.always(f"{tag}g_select_prompt_square", first)
    for register, phases in candidate_sets.items():
        hints.always(f"{tag}c_{register}", decode(phases))
    hints.always(f"{tag}c_left_weight", f"({decode((11, 2))} & {contributes})")

    # A lane contributes only from phase 5 of frame 0 on
    hints.lines.append(f"inv ~(ph == 4'd0) | {first} | ~{contributes}")

    # Weight, loaded by both at the end of phase 10
    hints.always(f"{tag}c_weight", f"{tag}weight")

    # Golden products by phase, from the operands of the phase before
    zero = f"{WIDE}'d0"
    golden_products = {
        6: (times(e_i, x_i), times(e_q, x_q)), 7: (times(e_q, x_i), times(e_i, x_q)),
        8: (times(e_i, d_i), times(e_q, d_q)), 9: (times(e_q, d_i), times(e_i, d_q)),
        10: (times(bits_24_11(b_q), w_i), times(bits_24_11(b_i), w_q)),
        11: (times(bits_24_12(a_i), w_i), times(bits_24_12(a_q), w_q)),
        0: (times(e_i, e_i), times(e_q, e_q)), 1: (times(x_i, x_i), times(x_q, x_q)),
        2: (zero, zero), 3: (zero, zero), 4: (zero, zero), 5: (zero, zero),
    }
    for phase, (first_product, second_product) in golden_products.items():
        hints.at((phase,), f"{tag}g_product0", first_product)
        hints.at((phase,), f"{tag}g_product1", second_product)

    # Golden sums scaled by 2^-11
    for phase, register, value in ((7, "newest", b_i), (8, "newest", b_q), (8, "middle", b_i),
                                   (9, "newest", a_i), (9, "middle", b_q), (9, "oldest", b_i),
                                   (10, "newest", a_q), (10, "middle", a_i)):
        hints.at((phase,), extend(f"{tag}g_cross_{register}", 13, 0), bits_24_11(value))

    # Golden error terms
    hints.at((11, 0, 1, 2, 3, 4), extend(f"{tag}g_phase_term", 14, 0), t_p)
    hints.at((0, 1, 2, 3, 4), extend(f"{tag}g_timing_term", 14, 0), t_t)

    # Candidate sums, scaled sums and terms by phase
    weighted_p = f"({contributes} ? {times(weight, t_p)} : {zero})"
    weighted_t = f"({contributes} ? {times(weight, t_t)} : {zero})"
    for phases, value in (((6,), b_q), ((7,), b_i), ((8,), t_p_full), ((9,), a_i), ((10,), a_q),
                          ((11,), t_t_full), ((0, 1), weighted_p), ((3,), weighted_t)):
        hints.at(phases, f"{tag}c_product_sum", value)
    hints.at((7, 8, 9), extend(f"{tag}c_scaled_sum", 13, 0), bits_24_11(b_q))
    hints.at((10,), extend(f"{tag}c_scaled_sum", 13, 0), bits_24_11(a_i))
    hints.at((9, 10, 11), extend(f"{tag}c_term", 14, 0), t_p)
    hints.at((0, 1, 2), extend(f"{tag}c_term", 14, 0), t_t)
    return weighted_p, weighted_t


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    hints = Hints(golden_registers(arguments.reference), candidate_registers(arguments.netlist))

    # Frame phase, paired by name
    hints.golden_word("ph", "u_clock_reset.phase_q", 4)
    hints.lines.append("inv ph <= 4'd11")
    hints.golden_word("after_phase_11", "u_fusion.gen_lane[0].u_correlator.select_prompt_square", 1)
    hints.lines.append("inv ~after_phase_11 | (ph == 4'd0)")
    weighted = [lane(hints, index, "after_phase_11") for index in range(4)]

    # Golden lane pairs in the combiner
    for register, width in (("select_low_pair", 1), ("select_high_pair", 1), ("select_timing", 1),
                            ("product_a", 23), ("product_b", 23), ("pair_sum", 25)):
        hints.golden_word("g_" + register, "u_fusion.u_combiner." + register, width)
    hints.always("g_select_low_pair", "((ph == 4'd11) | (ph == 4'd1))")
    hints.always("g_select_high_pair", "(after_phase_11 | (ph == 4'd2))")
    hints.always("g_select_timing", "((ph == 4'd1) | (ph == 4'd2))")
    for phase, lanes, kind in ((0, (0, 1), 0), (1, (2, 3), 0), (2, (0, 1), 1), (3, (2, 3), 1)):
        hints.at((phase,), extend("g_product_a", 22, 0), weighted[lanes[0]][kind])
        hints.at((phase,), extend("g_product_b", 22, 0), weighted[lanes[1]][kind])
    hints.at((1,), extend("g_pair_sum", 24, 0), f"({weighted[0][0]} + {weighted[1][0]})")
    hints.at((3,), extend("g_pair_sum", 24, 0), f"({weighted[0][1]} + {weighted[1][1]})")
    print("\n".join(hints.lines))
    relations = sum(line.startswith("inv") for line in hints.lines)
    registers = sum(line.startswith("word") for line in hints.lines)
    print(f"%s: {relations} relations over {registers} named registers" % "fusion_relations", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
