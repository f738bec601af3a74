#!/usr/bin/env python3
"""Count the top's register bits behind each clock gate, and the bits that keep an enable.

Reads a synthesized netlist (synth.v): a register is gated when its clock pin
is on the output net of a clock gate cell, and keeps its enable multiplexer
when synthesis names it as an enabled register ($_DFFE). The dividers' gates make
clocks, not enables, and are listed apart.

usage: gated_bits.py SYNTH.v [--expect-gated N]
"""

import argparse
import re
import sys

GATE = "sg13g2_slgcp_1"
DIVIDER = ("u_divider.u_half_gate", "u_divider.u_quarter_gate")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--expect-gated", type=int)
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not cells:
        sys.exit("gated_bits: no cells read")
    gates = {}
    for master, name, pins in cells:
        if master == GATE:
            found = re.search(r"\.GCLK\s*\(\s*(\\\S+|[^\s)]+)\s*\)", pins)
            if not found:
                sys.exit(f"gated_bits: no GCLK net on {name}")
            gates[found.group(1)] = name.lstrip("\\").removesuffix(".u_cell")
    counts = dict.fromkeys(gates.values(), 0)
    enabled = 0
    registers = 0
    for master, name, pins in cells:
        if not re.match(r"sg13g2_s?df|\$_S?DFF", master):
            continue
        registers += 1
        if re.search(r"\$_S?DFFE_", name):
            enabled += 1
        found = re.search(r"\.(?:CLK|C)\s*\(\s*(\\\S+|[^\s)]+)\s*\)", pins)
        if found and found.group(1) in gates:
            counts[gates[found.group(1)]] += 1
    if registers == 0:
        sys.exit("gated_bits: no registers read")
    gated = sum(count for gate, count in counts.items() if gate not in DIVIDER)
    for gate in sorted(counts):
        kind = "divided clock" if gate in DIVIDER else "enable"
        print(f"gated_bits: {gate:45s} {counts[gate]:5d} registers ({kind})")
    print(f"gated_bits: {gated} of {gated + enabled} enabled bits gated by "
          f"{len(counts) - len(DIVIDER)} gates, {enabled} keep an enable multiplexer, {registers} registers")
    if args.expect_gated is not None and gated != args.expect_gated:
        sys.exit(f"gated_bits: {gated} gated bits, {args.expect_gated} expected")


if __name__ == "__main__":
    main()
