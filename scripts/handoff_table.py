#!/usr/bin/env python3
"""Write the hand-off timing report from the clock and hand-off reports.

Usage: handoff_table.py COMMIT CLOCKS_SLOW.rpt CLOCKS_FAST.rpt HANDOFF.csv > runs/handoff.rst
"""

import csv
import sys


def clock_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle.readlines()[2:]:
            words = line.split()
            if len(words) < 8 or words[0] == "port" or words[1] == "all":
                continue
            clock, level, minimum, maximum, skew = words[0], words[1], words[3], words[4], words[6]
            key = (clock, "partition sinks" if level.startswith("u_partition") else "top sinks")
            low, high, worst = rows.get(key, (minimum, maximum, skew))
            rows[key] = (min(low, minimum, key=float), max(high, maximum, key=float), max(worst, skew, key=float))
    return rows


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    commit, slow_path, fast_path, groups_path = sys.argv[1:]
    slow = clock_rows(slow_path)
    fast = clock_rows(fast_path)
    caps = {"top sinks": "3.0", "partition sinks": "4.6"}
    insertion = [[f"``{clock}``", sinks, f"{slow[(clock, sinks)][0]} to {slow[(clock, sinks)][1]}",
                  f"{fast[(clock, sinks)][0]} to {fast[(clock, sinks)][1]}", slow[(clock, sinks)][2], caps[sinks]]
                 for clock, sinks in sorted(slow)]
    groups = []
    with open(groups_path) as handle:
        for row in csv.DictReader(handle):
            groups.append([row["corner"], f"``{row['launch']}`` to ``{row['capture']}``", row["ratio"],
                           f"{row['launch_min_ns']} to {row['launch_max_ns']}",
                           f"{row['capture_min_ns']} to {row['capture_max_ns']}",
                           f"{row['skew_min_ns']} to {row['skew_max_ns']}", row["setup_ns"], row["hold_ns"]])
    lines = [
        "Hand-off timing report",
        "======================",
        "",
        "This report is written by ``scripts/handoff_table.py`` from the reports of ``make flat-timing "
        f"clock-report handoff-report`` on the final layouts built from commit ``{commit}``. The top is "
        "linked with the partition's netlist in all four copies, with each level's extracted parasitics "
        "and ``constraints/fca_top.sdc`` in func mode, one corner a session. Insertion delays are late "
        "rising arrivals from the clock pin with 5% derates. Skew in the path groups is the capture "
        "insertion delay less the launch insertion delay of the paths in each group.",
        "",
        "Insertion delay",
        "---------------",
        "",
    ]
    lines += table(["Clock", "Sinks", "Slow corner (ns)", "Fast corner (ns)", "Skew, slow (ns)",
                    "Specification's cap (ns)"], insertion)
    lines += ["", "Path groups", "-----------", ""]
    lines += table(["Corner", "Group", "Ratio", "Launch (ns)", "Capture (ns)", "Skew (ns)", "Setup (ns)",
                    "Hold (ns)"], groups)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
