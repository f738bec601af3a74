#!/usr/bin/env python3
"""Antenna report summary"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# Ratio that each cumulative rule of the deck selects on
RATIO_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Summarize a KLayout antenna report")
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True,
                        help="largest ratio accepted against a rule limit of 200")
    parser.add_argument("--def", dest="def_file", help="layout whose instances and nets name the markers")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs with the sizes and pins of the DEF's cells")
    return parser.parse_args()


def text(node, tag):
    found = node.find(tag)
    return "" if found is None or found.text is None else found.text.strip().strip("'")


def read_report(path):
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = text(category, "name")
        match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", text(category, "description"))
        if name:
            limits[name] = float(match.group(1)) if match else None
    top_cell = text(root, "top-cell")
    items = []
    for item in root.iter("item"):
        values = {}
        points = []
        for value in item.iter("value"):
            content = (value.text or "").strip()
            tag = value.get("tag") or ""
            tagged = re.match(r"\[#(\w+)\]\s*(.*)$", content, re.S)
            if tagged:
                tag, content = tagged.groups()
            kind, _, body = content.partition(":")
            body = body.strip()
            if kind in ("polygon", "box", "edge-pair", "edge", "path"):
                points += [tuple(float(number) for number in pair.split(","))
                           for pair in re.findall(r"-?[0-9.]+,-?[0-9.]+", body)]
            elif kind in ("float", "int"):
                values[tag or "value"] = float(body)
        center = None
        if points:
            center = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        # A marker in a cell below the top has that cell's own coordinates
        cell = text(item, "cell")
        items.append({"rule": text(item, "category"), "cell": "" if cell == top_cell else cell,
                      "values": values, "center": center})
    return limits, items


def read_lefs(paths):
    sizes, pins = {}, {}
    for path in paths:
        content = open(path, encoding="utf-8", errors="replace").read()
        for macro, body in re.findall(r"\n\s*MACRO\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", content, re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                rect = re.search(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", pin_body)
                if rect:
                    x0, y0, x1, y1 = (float(number) for number in rect.groups())
                    pins.setdefault(macro, []).append(
                        (pin, direction.group(1) if direction else "", (x0 + x1) / 2, (y0 + y1) / 2))
    return sizes, pins


def read_def(path):
    content = open(path, encoding="utf-8", errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", content).group(1))
    components = content[content.index("\nCOMPONENTS "):content.index("END COMPONENTS")]
    instances = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        instances.append((name, master, int(x) / units, int(y) / units, orient))
    nets = content[content.index("\nNETS "):content.index("END NETS")]
    pin_nets = {}
    for block in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if match:
            head = re.split(r"\+\s+(?:ROUTED|USE|FIXED)", block)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pin_nets[(instance, pin)] = match.group(1)
    return instances, pin_nets


def place_point(x, y, width, height, orient, origin_x, origin_y):
    if orient in ("FS", "S"):
        y = height - y
    if orient in ("FN", "S"):
        x = width - x
    return origin_x + x, origin_y + y


def locate(center, instances, sizes, pins, pin_nets):
    best = None
    for name, master, x, y, orient in instances:
        width, height = sizes.get(master, (0.0, 0.0))
        if x <= center[0] <= x + width and y <= center[1] <= y + height:
            area = width * height
            if best is None or area < best[0]:
                best = (area, name, master, x, y, orient)
    if best is None:
        return "no instance"
    _, name, master, x, y, orient = best
    width, height = sizes[master]
    if width * height > 1000.0:
        nearest = min(((place_point(pin_x, pin_y, width, height, orient, x, y), pin)
                       for pin, _, pin_x, pin_y in pins.get(master, [])),
                      key=lambda entry: (entry[0][0] - center[0]) ** 2 + (entry[0][1] - center[1]) ** 2,
                      default=None)
        if nearest is None:
            return f"inside {name}"
        pin = nearest[1]
        return f"inside {name}, nearest pin {pin}, net {pin_nets.get((name, pin), '?')}"
    inputs = [pin for pin, direction, _, _ in pins.get(master, []) if direction == "INPUT"]
    nets = sorted({pin_nets[(name, pin)] for pin in inputs if (name, pin) in pin_nets})
    return f"{name} ({master}), input net {', '.join(nets) or '?'}"


def main():
    arguments = parse_arguments()
    print(f"antenna: reading {arguments.report}")
    try:
        limits, items = read_report(arguments.report)
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL, no readable report ({error})")
        return 1
    missing = [f"Ant.b_{layer}" for layer in RATIO_KEYS if "Metal" in layer and f"Ant.b_{layer}" not in limits]
    if not limits or missing:
        print(f"antenna: FAIL, rules missing from the report ({', '.join(missing) or 'all'}), so the deck did not run through")
        return 1

    located = arguments.def_file and items
    if located:
        sizes, pins = read_lefs(arguments.lef)
        instances, pin_nets = read_def(arguments.def_file)

    # Judge each marker: only the metal rules of limit 200 take the allowance
    gates = {}
    for item in items:
        rule = item["rule"]
        limit = limits.get(rule)
        key = RATIO_KEYS.get(rule.split("_", 1)[-1]) if rule.startswith(("Ant.b_", "Ant.d_", "Ant.e_", "Ant.f_")) else None
        ratio = item["values"].get(key) if key else None
        accepted = ratio is not None and limit == 200.0 and ratio <= arguments.limit
        ratio = float("inf") if ratio is None else ratio
        center = item["center"]
        place = (item["cell"], round(center[0], 2), round(center[1], 2)) if center else None
        gate = gates.setdefault(place, {"ratio": ratio, "rules": [], "accepted": True})
        gate["ratio"] = max(gate["ratio"], ratio)
        gate["rules"].append(rule)
        gate["accepted"] = gate["accepted"] and accepted

    # One line a gate, worst first, with every rule that it breaks
    counts = Counter(item["rule"] for item in items)
    print(f"antenna: {len(items)} markers on {len(gates)} gates in {len(limits)} rules, "
          f"accepted up to {arguments.limit:g} against 200")
    for rule, count in sorted(counts.items()):
        print(f"antenna:   {rule:16s} {count}")
    for place, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        shown = "unread" if gate["ratio"] == float("inf") else f"{gate['ratio']:.1f}"
        verdict = "accepted" if gate["accepted"] else "over"
        where = "no location"
        if place:
            cell, x, y = place
            where = f"({x:.2f}, {y:.2f})"
            if cell:
                where += f" in cell {cell}"
            elif located:
                where += " " + locate((x, y), instances, sizes, pins, pin_nets)
        print(f"antenna: {verdict:8s} ratio {shown:>8s} {gate['rules'][0]} and {len(gate['rules']) - 1} more, at {where}")
    over = sum(1 for gate in gates.values() if not gate["accepted"])
    if over:
        print(f"antenna: FAIL, {over} of {len(gates)} gates over {arguments.limit:g} or unjudged")
        return 1
    print(f"antenna: PASS, {len(gates)} gates listed, none over {arguments.limit:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
