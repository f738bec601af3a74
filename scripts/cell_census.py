#!/usr/bin/env python3
"""Count the placed cells of a final layout by kind, from its DEF.

Kinds: logic (the synthesized netlist with its scan flops), clock tree,
repair (timing, slew, load, hold and port buffers), decap, diodes, and the
fill cells, which are not counted as placed cells. Registers, clock gates,
SRAMs and blocks are counted apart.

usage: cell_census.py PARTITION.def TOP.def [--label NAME]
Prints a table row for each level and for the design (four partitions and
the top), as reStructuredText list-table rows or as CSV with --csv.
"""

import argparse
import re
import sys

TREE = re.compile(r"^(clkbuf|clkload|clk_reg_delay|quarter_(leaf|trunk|fork)|delaybuf)")
REPAIR = re.compile(r"^(rebuffer|remap|hold|hold_pad|load_slew|fanout|max_cap|max_length|input|output|"
                    r"port_buffer|scan_out_buffer|split|wire|gain|buffer)\d*(_|$)")


def census(path):
    text = open(path).read()
    try:
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    except ValueError:
        sys.exit(f"cell_census: no COMPONENTS section in {path}")
    counts = dict.fromkeys(["logic", "tree", "repair", "decap", "diodes", "fill", "registers",
                            "clock_gates", "srams", "blocks"], 0)
    found = re.findall(r"^\s*- (\S+) (\S+)", body, re.M)
    if not found:
        sys.exit(f"cell_census: no components read from {path}")
    for name, master in found:
        if master.startswith("RM_IHPSG13"):
            counts["srams"] += 1
        elif not master.startswith("sg13g2_"):
            counts["blocks"] += 1
        elif master.startswith("sg13g2_fill"):
            counts["fill"] += 1
        elif master.startswith("sg13g2_decap"):
            counts["decap"] += 1
        elif master.startswith("sg13g2_antenna"):
            counts["diodes"] += 1
        elif TREE.match(name):
            counts["tree"] += 1
        elif REPAIR.match(name):
            counts["repair"] += 1
        else:
            counts["logic"] += 1
            if re.match(r"sg13g2_s?dfr|sg13g2_s?df", master):
                counts["registers"] += 1
            elif "lgcp" in master:
                counts["clock_gates"] += 1
    counts["placed"] = sum(counts[kind] for kind in ("logic", "tree", "repair", "decap", "diodes"))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition")
    parser.add_argument("top")
    parser.add_argument("--label", default="")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--csv", action="store_true")
    args = parser.parse_args()
    partition = census(args.partition)
    top = census(args.top)
    if top["blocks"] != args.partitions:
        sys.exit(f"cell_census: the top holds {top['blocks']} blocks, not {args.partitions}")
    design = {kind: args.partitions * partition[kind] + top[kind] for kind in partition}
    design["blocks"] = 0
    kinds = ["logic", "tree", "repair", "decap", "diodes", "placed", "registers", "clock_gates", "srams"]
    rows = [("fca_partition", partition), (f"fca_top{args.label}", top),
            (f"design{args.label}, {args.partitions} partitions and the top", design)]
    if args.csv:
        print("level," + ",".join(kinds))
        for label, counts in rows:
            print(label + "," + ",".join(str(counts[kind]) for kind in kinds))
        return
    for label, counts in rows:
        print(f"   * - {label}")
        for kind in kinds:
            print(f"     - {counts[kind]:,}")


if __name__ == "__main__":
    main()
