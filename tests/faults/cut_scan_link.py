#!/usr/bin/env python3
# Cut scan chain link

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--link", type=int, default=100, help="scan data input to cut, counted in the file")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
links = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if len(links) <= arguments.link:
    sys.exit(f"fault: {arguments.netlist} has {len(links)} scan data inputs, none at {arguments.link}")

# Tie one scan data input low, which breaks its chain there
link = links[arguments.link]
instance = re.findall(r"^\s*\S+\s+(\S+)\s+\(", text[:link.start()], re.M)[-1]
text = text[:link.start()] + ".SCD(1'b0)" + text[link.end():]
open(arguments.netlist, "w").write(text)
print(f"fault: scan data input of {instance} in {arguments.netlist} tied low, was {link.group(1).strip()}")
