#!/usr/bin/env python3
"""Strip output ports from a flat netlist, keeping their nets as wires.

Usage: strip_ports.py PORT[,PORT...] NETLIST > OUT
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    ports = set(sys.argv[1].split(","))
    with open(sys.argv[2]) as handle:
        text = handle.read()

    # Turn each declaration into a wire
    found = set()
    def declaration(match):
        found.add(match.group(3))
        return f"{match.group(1)}wire {match.group(2)}{match.group(3)};"
    pattern = r"^(\s*)output\s+(\[[^\]]+\]\s*)?(" + "|".join(map(re.escape, ports)) + r")\s*;"
    text = re.sub(pattern, declaration, text, flags=re.M)
    missing = ports - found
    if missing:
        sys.exit(f"strip_ports: no output declaration of {', '.join(sorted(missing))}")

    # Drop them from the port list of the first module
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, flags=re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    sys.stdout.write(text)
    print(f"strip_ports: removed {', '.join(sorted(ports))}", file=sys.stderr)


if __name__ == "__main__":
    main()
