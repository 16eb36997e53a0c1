#!/usr/bin/env python3
"""Farrow accumulator relations of release 1.4 against release 1.5, as proof hints."""

import argparse
import sys

from fusion_relations import Hints, candidate_registers, extend, golden_registers, unsigned

WIDE = 26


def low_16(value):
    """Low 16 bits of a 26-bit value, sign-extended"""
    return f"(({value} << 10) >>> 10)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    hints = Hints(golden_registers(arguments.reference), candidate_registers(arguments.netlist, "u_farrow"))
    unit = "u_farrow."

    # Start record and mu, the same in both designs
    hints.golden_word("started", unit + "started", 10)
    hints.golden_word("issue_mu", unit + "issue_mu", 10)
    hints.golden_word("stage_mu", unit + "stage_mu", 10)
    hints.golden_word("weight", unit + "weight", 14)
    mu_issue = unsigned("issue_mu", 10, WIDE)
    mu_stage = unsigned("stage_mu", 10, WIDE)

    def constant(value):
        return f"{WIDE}'d{value}"

    # Weight of each window word, loaded the cycle before its product
    weights = {1: f"({constant(2048)} - {mu_issue})",
               2: f"(({constant(3)} * {mu_issue}) - {constant(5120)})",
               3: f"({constant(4096)} - ({constant(3)} * {mu_issue}))",
               4: f"({mu_stage} - {constant(1024)})"}
    for stage, value in weights.items():
        hints.lines.append(f"inv ~started[{stage}] | ({extend('weight', 13, 0, WIDE)} == {value})")

    for part in (0, 1):
        name = f"{unit}g_part[{part}]."
        tag = f"p{part}_"
        hints.golden_word(tag + "accumulator", name + "accumulator", 26)
        hints.golden_word(tag + "t1", name + "t1", 16)
        hints.golden_word(tag + "q2", name + "q2", 16)
        hints.candidate_word(tag + "c3", name + "c3", 15)
        hints.candidate_word(tag + "c2", name + "c2", 16)
        hints.candidate_word(tag + "t_first", name + "t_first", 16)
        c3 = extend(tag + "c3", 14, 0, WIDE)
        c2 = extend(tag + "c2", 15, 0, WIDE)

        # The weighted sum is C3 * mu + C2 * 1024 after every word
        for stage, mu in ((2, mu_issue), (3, mu_issue), (4, mu_stage)):
            value = f"(({c3} * {mu}) + ({c2} << 10))"
            hints.lines.append(f"inv ~started[{stage}] | ({tag}accumulator == {value})")

        # The first Horner step, floor(C3 * mu / 1024) + C2, in 16 bits
        first_step = low_16(f"((({c3} * {mu_stage}) >>> 10) + {c2})")
        hints.lines.append(f"inv ~started[5] | ({extend(tag + 't1', 15, 0, WIDE)} == {first_step})")
        hints.lines.append(f"inv ~started[6] | ({tag}t_first == {tag}t1)")
        second_step = low_16(f"(({extend(tag + 't_first', 15, 0, WIDE)} * {mu_stage}) >>> 10)")
        hints.lines.append(f"inv ~started[6] | ({extend(tag + 'q2', 15, 0, WIDE)} == {second_step})")
    print("\n".join(hints.lines))
    relations = sum(line.startswith("inv") for line in hints.lines)
    registers = sum(line.startswith("word") for line in hints.lines)
    print(f"%s: {relations} relations over {registers} named registers" % "farrow_relations", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
