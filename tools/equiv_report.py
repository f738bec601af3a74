#!/usr/bin/env python3
"""Judge an eqcheck report of a final netlist.

Usage: equiv_report.py LEVEL REPORT.json

Passes only an EQUIVALENT verdict with exit 0 in which every compare point
was compared, none is open, broken, one-sided or skipped, and no instance
was dropped or let off.
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, path = sys.argv[1:]
    faults = []

    # Read the fields that the verdict rests on
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        exit_code = report["exit_code"]
        comparison = report["comparison"]
        counted = report["counted"]
        designs = report["designs"]
        seconds = report["resources"]["wall_s"]
        points = [design["compare_points"] for design in designs]
        reasons = report["reasons"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equivalence: {level}: report {path} not read ({error!r})")
        return 1

    # Check the verdict and that the claim covers every point
    if verdict != "EQUIVALENT" or exit_code != 0:
        detail = "; ".join(reason.get("detail", "") for reason in reasons) or report.get("why", "")
        faults.append(f"verdict {verdict}, exit {exit_code}: {detail}")
    if not comparison["compare_points_compared"]:
        faults.append("no point compared")
    elif comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        faults.append(f"{comparison['compare_points_compared']} of "
                      f"{comparison['compare_points_comparable']} points compared")
    if comparison["differences_found"]:
        faults.append(f"{comparison['differences_found']} differences")
    for design, point in zip(designs, points):
        for key in ("one_sided", "open", "broken", "agreed_open"):
            if point[key]:
                faults.append(f"{design['role']}: {point[key]} points {key}")
        skipped = sum(point["skipped"].values())
        if skipped:
            faults.append(f"{design['role']}: {skipped} points skipped {point['skipped']}")
    if any(counted["instances_dropped"]) or counted["sinks_let_off"]:
        faults.append(f"instances dropped {counted['instances_dropped']}, "
                      f"let off {counted['sinks_let_off']}")

    # Print one summary line, then any fault
    stores = counted["stores"]
    print(f"equivalence: {level} {verdict} in {seconds:.0f} s, {comparison['compare_points_compared']} points "
          f"({counted['outputs_compared']} outputs, {counted['box_pins_compared']} box pins), "
          f"registers {stores[0]} in the RTL and {stores[1]} in the netlist")
    for fault in faults:
        print(f"equivalence: {level}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
