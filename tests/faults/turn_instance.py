#!/usr/bin/env python3
# Turn a placed instance

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("instance")
parser.add_argument("orientation", choices=["N", "S", "FN", "FS", "E", "W", "FE", "FW"])
arguments = parser.parse_args()

text = open(arguments.def_file).read()
pattern = r"(^\s*-\s+" + re.escape(arguments.instance) + r"\s+\S+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)"
match = re.search(pattern, text, re.M | re.S)
if not match:
    sys.exit(f"fault: no placed instance {arguments.instance} in {arguments.def_file}")

# Keep the origin and change only the orientation
text = text[:match.start(2)] + arguments.orientation + text[match.end(2):]
open(arguments.def_file, "w").write(text)
print(f"fault: {arguments.instance} in {arguments.def_file} turned from {match.group(2)} to {arguments.orientation}")
