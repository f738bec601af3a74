#!/usr/bin/env python3
# Move a pin of an abstract

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("pin")
parser.add_argument("dx", type=float)
parser.add_argument("dy", type=float)
arguments = parser.parse_args()

text = open(arguments.lef).read()
pin = re.escape(arguments.pin)
block = re.search(r"^\s*PIN\s+" + pin + r"\s*$.*?^\s*END\s+" + pin + r"\s*$", text, re.M | re.S)
if not block:
    sys.exit(f"fault: no pin {arguments.pin} in {arguments.lef}")


def shift(match):
    x1, y1, x2, y2 = map(float, match.group(1, 2, 3, 4))
    return f"RECT {x1 + arguments.dx:.3f} {y1 + arguments.dy:.3f} {x2 + arguments.dx:.3f} {y2 + arguments.dy:.3f}"


moved, count = re.subn(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", shift, block.group(0))
if count == 0:
    sys.exit(f"fault: pin {arguments.pin} of {arguments.lef} has no rectangle")

open(arguments.lef, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"fault: {count} rectangles of {arguments.pin} in {arguments.lef} moved by ({arguments.dx:g}, {arguments.dy:g}) um")
