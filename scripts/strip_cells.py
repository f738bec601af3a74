#!/usr/bin/env python3
"""Remove the instances of some cells from a flat netlist.

Usage: strip_cells.py PATTERN[,PATTERN...] NETLIST > OUT

A pattern is a cell name that may hold *. The instances must have no output
connected, as fill, decap and antenna diode cells have none.
"""

import fnmatch
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    patterns = sys.argv[1].split(",")
    with open(sys.argv[2]) as handle:
        text = handle.read()

    # Match each instance statement of a listed cell
    counts = {}
    def instance(match):
        cell = match.group(1)
        if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            return match.group(0)
        counts[cell] = counts.get(cell, 0) + 1
        return ""
    statement = r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+\\?\S+[ \t]*\([^;]*\);[ \t]*\n"
    text = re.sub(statement, instance, text, flags=re.M)
    sys.stdout.write(text)

    total = sum(counts.values())
    listed = ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items()))
    print(f"strip_cells: removed {total} instances ({listed or 'none'})", file=sys.stderr)


if __name__ == "__main__":
    main()
