#!/usr/bin/env python3
"""Hand-off view checks

Usage: handoff_check.py [--timing DIR] [--sdc-logs DIR] HANDOFF_DIR
       handoff_check.py --release RELEASE_LEF --record RELEASE_RST HANDOFF_DIR
       handoff_check.py --break lef|lib|pin|scan|derate|read HANDOFF_DIR COPY_DIR
"""

import argparse
import csv
import fnmatch
import hashlib
import os
import re
import shutil
import sys

LEVELS = ("fca_partition", "fca_top")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
VIEW_PREFIX = {"func": "", "shift": "shift_"}
TOP_CLOCKS = {"func": ["clk_fast", "clk_half", "clk_quarter", "clk_reg"], "shift": ["clk_fast", "clk_reg"]}
PARTITION_CLOCKS = {"func": ["clk_fast", "clk_quarter"], "shift": ["clk_quarter"]}
CAPS = {"top": 3.0, "partition": 4.6}
SUPPLY_LAYER = {"fca_top": "TopMetal2", "fca_partition": "TopMetal1"}

# Partition pin sides from the floorplan: ingress, cascade input and forward link west, the rest east
PARTITION_EDGES = [
    ("in_*", "west"), ("cascade_in_*", "west"), ("cfg_fwd_*", "west"),
    ("out_*", "east"), ("cfg_*", "east"), ("clk", "east"), ("rst_n", "east"), ("slot_sync", "east"),
    ("scan_*", "east"),
]

# Views may agree with flat timing to within these, in ns. The views leave out the SDC's
# driving cell, and the partition's view gives one clock-tree path for its whole tree.
LIBERTY_TOLERANCE = 0.25
FLAT_TOLERANCE = 0.15

# The views may read a shift slack at most this much better than flat timing does
SHIFT_OPTIMISM = 0.05

failures = []


def check(condition, text):
    if condition:
        print(f"handoff-check: ok    {text}")
    else:
        print(f"handoff-check: FAIL  {text}")
        failures.append(text)
    return condition


def base_name(pin):
    return pin.split("[")[0]


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else None,
                      "shapes": shapes}
    return macro.group(1) if macro else None, (float(size.group(1)), float(size.group(2))) if size else None, pins


def edges_of(shapes, width, height):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if min(x1, x2) <= 0.0:
            found.add("west")
        if max(x1, x2) >= width:
            found.add("east")
        if min(y1, y2) <= 0.0:
            found.add("south")
        if max(y1, y2) >= height:
            found.add("north")
    return found


def interface_edges(path):
    """Port name and edge from the ports table of the interface chapter."""
    rows = []
    lines = open(path).read().splitlines()
    start = next(i for i, line in enumerate(lines) if line.strip() == "Ports")
    table, row = [], None
    for line in lines[start:]:
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            table.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:].strip())
        elif line and not line.startswith(" ") and table and line.strip() not in ("Ports", "-----"):
            break
    header = table[0]
    port_column, edge_column = header.index("Port"), header.index("Edge")
    for row in table[1:]:
        for name in re.findall(r"``([^`]+)``", row[port_column]):
            rows.append((name, row[edge_column]))
    return rows


def expected_edge(name, rules):
    for pattern, edge in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def netlist_ports(path, module):
    text = open(path).read()
    match = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        return None
    return {re.sub(r"\\|\s", "", name) for name in match.group(1).split(",") if name.strip()}


def liberty_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        start = match.end()
        depth, index = 1, start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        pins[match.group(1)] = text[start:index]
    buses = {}
    for match in re.finditer(r'^\s*bus\("([^"]+)"\)', text, re.M):
        buses[match.group(1)] = True
    return text, pins, buses


def clock_tree_path(body, kind):
    match = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;.*?cell_rise\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"",
                      body, re.S)
    if not match:
        return None
    return float(match.group(1).split(",")[0])


def check_lef(folder, level, rules):
    path = os.path.join(folder, level, f"{level}.lef")
    macro, size, pins = read_lef(path)
    check(macro == level and size is not None, f"{level}: LEF holds macro {macro} of size {size}")
    if size is None:
        return set()
    width, height = size
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    check({pin["use"] for pin in supplies.values()} == {"POWER", "GROUND"},
          f"{level}: LEF has power and ground pins {sorted(supplies)}")
    layers = {shape[0] for pin in supplies.values() for shape in pin["shapes"]}
    check(layers == {SUPPLY_LAYER[level]}, f"{level}: supply pins on {sorted(layers)}, expected {SUPPLY_LAYER[level]}")
    wrong, unknown = [], []
    for name in sorted(signals):
        expected = expected_edge(base_name(name), rules)
        if expected is None:
            unknown.append(name)
            continue
        found = edges_of(pins[name]["shapes"], width, height)
        if found != {expected}:
            wrong.append(f"{name} on {sorted(found) or 'no edge'}, not {expected}")
    check(not unknown, f"{level}: every LEF pin has a specified edge" + (f", not {unknown[:5]}" if unknown else ""))
    check(not wrong, f"{level}: {len(signals) - len(wrong) - len(unknown)} of {len(signals)} signal pins on their edges"
          + (f", misplaced {wrong[:5]}" if wrong else ""))
    return signals


def release_digest(record):
    """Digest of the top's abstract as the release's hand-off table lists it."""
    if not record or not os.path.exists(record):
        return None
    match = re.search(r"``fca_top/fca_top\.lef``\s*\n\s*- ([0-9a-f]{16})", open(record).read())
    return match.group(1) if match else None


def placed_shapes(pin):
    return sorted((layer, *(round(value * 1000) for value in rect)) for layer, *rect in pin["shapes"])


def shape_text(shapes):
    return ", ".join(f"{layer} ({' '.join(f'{value / 1000:g}' for value in rect)})" for layer, *rect in shapes[:2]) \
        + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare_release(folder, release_lef, record):
    path = os.path.join(folder, "fca_top", "fca_top.lef")
    print(f"handoff-check: {path} against release 1.0's {release_lef}")
    if not check(os.path.exists(path) and os.path.exists(release_lef), "fca_top: both abstracts present"):
        return

    digest = hashlib.sha256(open(release_lef, "rb").read()).hexdigest()[:16]
    listed = release_digest(record)
    check(digest == listed, f"fca_top: release abstract {digest} is the one that {record} lists ({listed})")

    macro, size, pins = read_lef(path)
    release_macro, release_size, release_pins = read_lef(release_lef)
    check(macro == release_macro == "fca_top", f"fca_top: macro {macro}, release {release_macro}")
    if not check(size is not None and size == release_size, f"fca_top: size {size}, release {release_size}"):
        return

    missing = sorted(set(release_pins) - set(pins))
    added = sorted(set(pins) - set(release_pins))
    check(not missing, "fca_top: every pin of the release present" + (f", not {missing[:5]}" if missing else ""))
    check(not added, "fca_top: no pin beyond the release's" + (f", added {added[:5]}" if added else ""))

    kinds, sides, places = [], [], []
    width, height = size
    for name in sorted(set(pins) & set(release_pins)):
        pin, release_pin = pins[name], release_pins[name]
        if (pin["use"], pin["direction"]) != (release_pin["use"], release_pin["direction"]):
            kinds.append(f"{name} {pin['direction']} {pin['use']}, release {release_pin['direction']} {release_pin['use']}")
        edges = sorted(edges_of(pin["shapes"], width, height))
        release_edges = sorted(edges_of(release_pin["shapes"], width, height))
        if edges != release_edges:
            sides.append(f"{name} on {edges or 'no edge'}, release {release_edges or 'no edge'}")
        shapes, release_shapes = placed_shapes(pin), placed_shapes(release_pin)
        if shapes != release_shapes:
            places.append(f"{name} at {shape_text(shapes) or 'no shape'}, release {shape_text(release_shapes)}")
    common = len(set(pins) & set(release_pins))
    check(not kinds, f"fca_top: {common - len(kinds)} of {common} pins of the same direction and use"
          + (f", differ {kinds[:5]}" if kinds else ""))
    check(not sides, f"fca_top: {common - len(sides)} of {common} pins on the same edge"
          + (f", moved {sides[:5]}" if sides else ""))
    check(not places, f"fca_top: {common - len(places)} of {common} pins with the same layers and rectangles"
          + (f", moved {places[:5]}" if places else ""))


def check_gds(folder, level, size):
    try:
        import klayout.db as layout_db
    except ImportError:
        check(False, f"{level}: GDS readable (no klayout module in this Python)")
        return
    layout = layout_db.Layout()
    layout.read(os.path.join(folder, level, f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if not check(tops == [level], f"{level}: GDS has the one top cell {tops}"):
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    check(size is not None and abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
          and abs(box.right - size[0]) < 1e-3 and abs(box.top - size[1]) < 1e-3,
          f"{level}: GDS extent {box} matches the LEF outline {size}")
    masters = [cell.name for cell in layout.each_cell()
               if cell.name.startswith("sg13g2_") or re.fullmatch(r"RM_IHPSG13_\w+_bm_bist", cell.name)
               or cell.name == "fca_partition"]
    empty = [name for name in masters if layout.cell(name).is_empty()]
    check(masters and not empty, f"{level}: GDS holds the layout of each of its {len(masters)} cell masters"
          + (f", empty {empty[:5]}" if empty else ""))
    if level == "fca_top":
        copies = sum(1 for instance in top.each_inst() if instance.cell.name == "fca_partition")
        check(copies == 4, f"{level}: GDS places {copies} copies of fca_partition")


def scan_clock(level, pin):
    """Clock pin of a scan port: the top's last chain runs on the register clock."""
    return "clk_reg" if level == "fca_top" and pin.endswith("[15]") else "clk"


def arcs(body):
    """Timing types of a pin's timing groups, with their related pins."""
    found = set()
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
        found.add((kind.group(1) if kind else "combinational", related.group(1) if related else None))
    return found


def check_scan_arcs(level, label, pins):
    """Every scan input must have setup and hold to its chain's clock, every scan output an edge from it."""
    scan_in = sorted(pin for pin in pins if base_name(pin) == "scan_in")
    scan_out = sorted(pin for pin in pins if base_name(pin) == "scan_out")
    missing = []
    for pin in scan_in:
        clock = scan_clock(level, pin)
        missing += [f"{pin} {kind}" for kind in ("setup_rising", "hold_rising") if (kind, clock) not in arcs(pins[pin])]
    for pin in scan_out:
        if ("rising_edge", scan_clock(level, pin)) not in arcs(pins[pin]):
            missing.append(f"{pin} rising_edge")
    check(scan_in and scan_out and not missing, f"{level}: {label} Liberty gives all {len(scan_in)} scan inputs "
          f"setup and hold and all {len(scan_out)} scan outputs a clock edge" + (f", missing {missing[:5]}" if missing else ""))


def check_views(folder, level, lef_pins):
    ports = netlist_ports(os.path.join(folder, level, f"{level}.v"), level)
    check(ports is not None, f"{level}: netlist defines module {level}")
    scalar_lef = {base_name(name) for name in lef_pins}
    if ports is not None:
        check(ports == scalar_lef, f"{level}: netlist ports and LEF pins agree ({len(ports)} ports)"
              + (f", differ in {sorted(ports ^ scalar_lef)[:5]}" if ports != scalar_lef else ""))
    top_paths = {}
    for mode in MODES:
        top_paths.update(check_mode_views(folder, level, mode, scalar_lef))
    return top_paths


def check_mode_views(folder, level, mode, scalar_lef):
    top_paths = {}
    for corner in CORNERS:
        library = f"{level}_{VIEW_PREFIX[mode]}{corner}"
        label = corner if mode == "func" else f"{mode} {corner}"
        path = os.path.join(folder, level, f"{library}.lib")
        text, pins, buses = liberty_pins(path)
        name = re.search(r"library\s*\(\s*(\S+?)\s*\)", text)
        check(name and name.group(1) == library, f"{level}: {label} Liberty is library "
              f"{name.group(1) if name else None}")
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        expected = CORNER_CONDITIONS[corner]
        check(voltage and temperature and abs(float(voltage.group(1)) - expected[0]) < 1e-3
              and abs(float(temperature.group(1)) - expected[1]) < 1e-3,
              f"{level}: {label} Liberty at {voltage.group(1) if voltage else '?'} V, "
              f"{temperature.group(1) if temperature else '?'} C")
        names = {base_name(pin) for pin in pins} | set(buses)
        check(names >= scalar_lef, f"{level}: {label} Liberty has every LEF pin"
              + (f", not {sorted(scalar_lef - names)[:5]}" if not names >= scalar_lef else ""))
        clocks = sorted(pin for pin, body in pins.items() if re.search(r"\bclock\s*:\s*true", body))
        for clock in clocks:
            low = clock_tree_path(pins[clock], "min")
            high = clock_tree_path(pins[clock], "max")
            check(low is not None and high is not None and 0 < low <= high,
                  f"{level}: {label} Liberty gives {clock} a clock-tree path of {low} to {high} ns")
            top_paths[(clock, corner, mode)] = high
        if level == "fca_top":
            check(clocks == ["clk", "clk_reg"], f"{level}: {label} Liberty clock pins {clocks}")
        if mode == "shift":
            check_scan_arcs(level, label, pins)
    for clock in {key[0] for key in top_paths}:
        values = [top_paths.get((clock, corner, mode)) for corner in CORNERS]
        check(None not in values and values[0] > values[1] > values[2],
              f"{level}: {clock} clock-tree path in {mode} falls from slow to typ to fast ({values})")
    return top_paths


def check_insertion(folder, liberty_paths, timing_dir):
    path = os.path.join(folder, "fca_top", "fca_top_insertion.csv")
    if not check(os.path.exists(path), "fca_top: insertion delay file present"):
        return
    rows = list(csv.DictReader(open(path)))
    table = {(row["corner"], row["mode"], row["port"], row["sinks"]): row for row in rows}
    for mode in MODES:
        for corner in CORNERS:
            for port, sinks in (("clk", "top"), ("clk", "partition"), ("clk_reg", "top")):
                row_list = [row for row in rows if (row["corner"], row["mode"], row["port"], row["sinks"])
                            == (corner, mode, port, sinks)]
                if not check(row_list, f"insertion: {port} to {sinks} sinks in {mode} at {corner}"):
                    continue
                latest = max(float(row["latest_ns"]) for row in row_list)
                earliest = min(float(row["earliest_ns"]) for row in row_list)
                if sinks == "partition":
                    view = f"fca_partition_{VIEW_PREFIX[mode]}{corner}.lib"
                    bases = sorted({row["basis"] for row in row_list})
                    check(all(basis.endswith(" " + view) for basis in bases),
                          f"insertion: {port} to partition sinks in {mode} at {corner} taken from {view} ({bases[0]})")
                check(0 < earliest <= latest <= CAPS[sinks],
                      f"insertion: {port} to {sinks} sinks in {mode} at {corner}, {earliest:.3f} to {latest:.3f} ns "
                      f"within the {CAPS[sinks]} ns cap")

    # Compare the top's view with what its own netlist gives at the same corner
    for (clock, corner, mode), liberty_high in sorted(liberty_paths.items()):
        if liberty_high is None:
            continue
        measured = [float(row["latest_ns"]) for row in rows
                    if row["corner"] == corner and row["mode"] == mode and row["port"] == clock]
        if not check(measured, f"insertion: {clock} measured in {mode} at {corner} for the Liberty comparison"):
            continue
        check(abs(liberty_high - max(measured)) <= LIBERTY_TOLERANCE,
              f"insertion: {clock} Liberty clock-tree path in {mode} {liberty_high:.3f} ns at {corner} against "
              f"{max(measured):.3f} ns on the netlist, within {LIBERTY_TOLERANCE} ns")

    # Compare with flat timing across the hierarchy
    if timing_dir is None:
        return
    for mode in MODES:
        for corner in ("slow", "fast"):
            report = os.path.join(timing_dir, f"clocks_{'' if mode == 'func' else mode + '_'}{corner}.rpt")
            if not check(os.path.exists(report), f"flat clock report {report} present (make clock-report)"):
                continue
            flat = {}
            for line in open(report).read().splitlines()[2:]:
                words = line.split()
                if len(words) < 8 or words[0] in ("port", "slack") or words[1] == "all":
                    continue
                clock, level, high = words[0], words[1], float(words[4])
                sinks = "partition" if level.startswith("u_partition") else "top"
                port = "clk_reg" if clock == "clk_reg" else "clk"
                flat[(port, sinks)] = max(flat.get((port, sinks), 0.0), high)
            for (port, sinks), high in sorted(flat.items()):
                view = [float(row["latest_ns"]) for row in rows if (row["corner"], row["mode"], row["port"],
                                                                    row["sinks"]) == (corner, mode, port, sinks)]
                if check(view, f"insertion: {port} to {sinks} sinks in {mode} at {corner} in both reports"):
                    check(abs(max(view) - high) <= FLAT_TOLERANCE,
                          f"insertion: {port} to {sinks} sinks in {mode} at {corner}, views {max(view):.3f} ns, "
                          f"flat {high:.3f} ns, within {FLAT_TOLERANCE} ns")


def check_sdc(folder, log_dir):
    for level in LEVELS:
        for mode in MODES:
            sdc = os.path.join(folder, level, f"{level}_{mode}.sdc")
            text = open(sdc).read() if os.path.exists(sdc) else ""
            check(text.startswith(f"# {level} constraints, {mode} mode\n# Generated by"),
                  f"{level}_{mode}.sdc says that it is generated")
            outside = [word for word in (r"SIGNOFF_MODE", r"(?m)^\s*source\s", r"/opt/", r"::env") if re.search(word, text)]
            check(not outside, f"{level}_{mode}.sdc reads nothing from outside" + (f", uses {outside}" if outside else ""))
            if log_dir is None:
                continue
            expected = (TOP_CLOCKS if level == "fca_top" else PARTITION_CLOCKS)[mode]
            for corner in CORNERS:
                view = f"{level}_{VIEW_PREFIX[mode]}{corner}.lib"
                log = os.path.join(log_dir, f"{level}_{mode}_{corner}.log")
                lines = open(log).read().splitlines() if os.path.exists(log) else []
                if not check(any(line == "handoff: done" for line in lines) and "handoff: exit 0" in lines,
                             f"{level}_{mode}.sdc and {view} read to the end at {corner}, exit 0"):
                    continue

                # Judge every message between each opening and closing mark
                windows = []
                for start, line in enumerate(lines):
                    if line.startswith("handoff: reading "):
                        closing = "handoff: read " + line[len("handoff: reading "):].split(" at the ")[0]
                        end = next((i for i in range(start + 1, len(lines)) if lines[i].startswith(closing)), None)
                        windows.append((line, start, end))
                check(len(windows) == 2 and all(end is not None for _, _, end in windows)
                      and any(line.startswith("handoff: reading view ") and line.endswith("/" + view)
                              for line, _, _ in windows),
                      f"{level}_{mode} session at {corner} opens and closes the reads of {view} and the SDC")
                messages = [line for _, start, end in windows for line in lines[start:end or len(lines)]
                            if re.match(r"(?i)\s*(warning|error)", line)]
                check(not messages, f"{level}_{mode}.sdc and {view} read without warnings at {corner}"
                      + (f", {len(messages)} such as {messages[0]}" if messages else ""))
                start = lines.index("handoff: check_setup")
                findings = [line for line in lines[start + 1:] if not line.startswith("handoff:") and line.strip()]
                check(not findings, f"{level}_{mode}.sdc leaves no unclocked register, loop or bad generated clock "
                      f"at {corner}" + (f", {findings[0]}" if findings else ""))
                clocks = next((line.split("clocks ", 1)[1] for line in lines if line.startswith("handoff: clocks ")), "")
                check(sorted(clocks.split()) == sorted(expected), f"{level}_{mode}.sdc clocks at {corner}: {clocks}")
                slack = next((line for line in lines if line.startswith("handoff: worst setup")), "")
                if slack:
                    print(f"handoff-check: note  {level}_{mode} at {corner}: {slack[9:]}")


def worst_slacks(lines):
    """Worst setup and hold with their paths from a session's 'handoff: worst CHECK SLACK START -> END' lines."""
    found = {}
    for line in lines:
        match = re.match(r"handoff: worst (setup|hold) ([-\d.]+) (\S+) -> (\S+)$", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), f"{match.group(3)} -> {match.group(4)}")
    return found


def flat_path_slacks(lines):
    """Slack of each part of flat timing's worst paths, from 'handoff: at flat path CHECK SLACK START -> END' lines."""
    found = {}
    for line in lines:
        match = re.match(r"handoff: at flat path (setup|hold) ([-\d.]+) (\S+) -> (\S+)$", line)
        if match:
            found.setdefault(match.group(1), []).append((float(match.group(2)), f"{match.group(3)} -> {match.group(4)}"))
    return found


def flat_slacks(report):
    """Worst setup and hold over every clock pair from a flat timing report."""
    found = {}
    for line in open(report).read().splitlines()[2:]:
        words = line.split()
        if len(words) >= 8 and words[1:3] == ["every", "every"] and words[0] in ("setup", "hold"):
            found[words[0]] = (float(words[3]), " ".join(words[5:]))
    return found


def compare_shift(log_dir, timing_dir):
    """Time the top in shift from the partition's shift views, and compare with flat timing in shift."""
    rows = []
    for corner in ("slow", "fast"):
        sessions, parts = {}, {}
        for level in LEVELS:
            log = os.path.join(log_dir, f"{level}_shift_{corner}.log")
            lines = open(log).read().splitlines() if os.path.exists(log) else []
            sessions[level] = worst_slacks(lines)
            for kind, found in flat_path_slacks(lines).items():
                parts.setdefault(kind, []).extend((slack, f"{level}: {path}") for slack, path in found)
        report = os.path.join(timing_dir, f"flat_shift_{corner}.rpt")
        if not check(os.path.exists(report), f"flat timing report {report} present (make flat-timing)"):
            continue
        flat = flat_slacks(report)
        for kind in ("setup", "hold"):
            top, partition = sessions["fca_top"].get(kind), sessions["fca_partition"].get(kind)
            if not check(top and partition and kind in flat, f"shift: {kind} at {corner} from the views, the "
                         "partition alone and flat timing"):
                continue
            hierarchy = min(top[0], partition[0])
            difference = hierarchy - flat[kind][0]
            check(hierarchy >= 0.0, f"shift: {kind} at {corner} met on the views, {hierarchy:.3f} ns")
            check(difference <= SHIFT_OPTIMISM, f"shift: {kind} at {corner}, views {hierarchy:.3f} ns against flat "
                  f"{flat[kind][0]:.3f} ns, difference {difference:+.3f} ns, at most {SHIFT_OPTIMISM} ns optimistic")

            # The same path on the views: the worse of its parts at the top and in the partition
            if not check(parts.get(kind), f"shift: flat timing's worst {kind} path at {corner} timed on the views"):
                continue
            same = min(parts[kind])
            print(f"handoff-check: note  shift {kind} at {corner}, flat's worst path on the views {same[0]:.3f} ns "
                  f"({same[1]}), flat {flat[kind][0]:.3f} ns, difference {same[0] - flat[kind][0]:+.3f} ns")
            rows.append({"corner": corner, "check": kind, "top_ns": f"{top[0]:.3f}", "top_path": top[1],
                         "partition_ns": f"{partition[0]:.3f}", "partition_path": partition[1],
                         "views_ns": f"{hierarchy:.3f}", "flat_ns": f"{flat[kind][0]:.3f}", "flat_path": flat[kind][1],
                         "difference_ns": f"{difference:+.3f}", "same_path_ns": f"{same[0]:.3f}",
                         "same_path": same[1], "same_difference_ns": f"{same[0] - flat[kind][0]:+.3f}"})
    path = os.path.join(log_dir, "shift_timing.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["corner", "check", "top_ns", "top_path", "partition_ns",
                                                    "partition_path", "views_ns", "flat_ns", "flat_path",
                                                    "difference_ns", "same_path_ns", "same_path",
                                                    "same_difference_ns"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff-check: shift timing against flat timing in {path}")


def make_broken_copy(kind, source, target):
    """Copy the hand-off folder with one view broken, to see the checks fail."""
    if os.path.exists(target):
        shutil.rmtree(target)
    for level in LEVELS:
        os.makedirs(os.path.join(target, level))
        for name in os.listdir(os.path.join(source, level)):
            os.symlink(os.path.abspath(os.path.join(source, level, name)), os.path.join(target, level, name))
    if kind == "lef":
        path = os.path.join(target, "fca_top", "fca_top.lef")
        text = open(os.path.realpath(path)).read()
        width = float(re.search(r"SIZE\s+([\d.]+)", text).group(1))
        block = re.search(r"^\s*PIN clk\s*$.*?^\s*END clk\s*$", text, re.M | re.S)

        def mirror(match):
            x1, y1, x2, y2 = map(float, match.group(1, 2, 3, 4))
            return f"RECT {width - x2:g} {y1:g} {width - x1:g} {y2:g}"

        moved = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", mirror, block.group(0))
        os.remove(path)
        open(path, "w").write(text[:block.start()] + moved + text[block.end():])
        print(f"handoff-check: bad input, clk of {path} moved to the west edge")
    elif kind == "pin":
        path = os.path.join(target, "fca_top", "fca_top.lef")
        text = open(os.path.realpath(path)).read()
        block = re.search(r"^\s*PIN frame_sync\s*$.*?^\s*END frame_sync\s*$", text, re.M | re.S)

        # Move frame_sync ten Metal3 tracks north, along its east edge, so that only its place differs
        def north(match):
            x1, y1, x2, y2 = map(float, match.group(1, 2, 3, 4))
            return f"RECT {x1:.3f} {y1 + 4.2:.3f} {x2:.3f} {y2 + 4.2:.3f}"

        moved = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", north, block.group(0))
        os.remove(path)
        open(path, "w").write(text[:block.start()] + moved + text[block.end():])
        print(f"handoff-check: bad input, frame_sync of {path} moved 4.2 um along the east edge")
    elif kind == "scan":
        path = os.path.join(target, "fca_partition", "fca_partition_shift_slow.lib")
        text = open(os.path.realpath(path)).read()
        pin = re.search(r'^\s*pin\("scan_in\[1\]"\)\s*\{', text, re.M)
        setup = re.compile(r"\btiming\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*setup_rising\s*;").search(text, pin.end())
        depth, index = 1, setup.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        os.remove(path)
        open(path, "w").write(text[:setup.start()] + text[index:])
        print(f"handoff-check: bad input, {path} without the setup arc of scan_in[1]")
    elif kind == "derate":
        for level in LEVELS:
            path = os.path.join(target, level, f"{level}_shift.sdc")
            lines = open(os.path.realpath(path)).read().splitlines(keepends=True)
            os.remove(path)
            open(path, "w").write("".join(line for line in lines if not line.startswith("set_timing_derate")))
            print(f"handoff-check: bad input, {path} without its derates")
    elif kind == "read":
        path = os.path.join(target, "fca_top", "fca_top_shift_fast.lib")
        text = open(os.path.realpath(path)).read()
        cell = text.index("cell (")
        os.remove(path)
        open(path, "w").write(text[:cell] + "  this line is no Liberty ;\n" + text[cell:])
        print(f"handoff-check: bad input, {path} with a line that no reader can parse")
    elif kind == "lib":
        path = os.path.join(target, "fca_top", "fca_top_fast.lib")
        text = open(os.path.realpath(path)).read()
        os.remove(path)
        open(path, "w").write(re.sub(r"timing_type\s*:\s*max_clock_tree_path", "timing_type : combinational", text))
        print(f"handoff-check: bad input, {path} without its clock-tree paths")
    else:
        sys.exit(f"handoff-check: unknown break {kind}")


def main():
    parser = argparse.ArgumentParser(description="Hand-off view checks")
    parser.add_argument("--timing", help="flat clock reports (make clock-report)")
    parser.add_argument("--sdc-logs", help="logs of scripts/handoff_sdc_check.tcl")
    parser.add_argument("--release", help="release 1.0's top abstract, to compare the folder's with")
    parser.add_argument("--record", help="release 1.0's hand-off table, which lists its abstract's digest")
    parser.add_argument("--break", dest="broken", choices=("lef", "lib", "pin", "scan", "derate", "read"))
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    if arguments.broken:
        make_broken_copy(arguments.broken, *arguments.folders)
        return
    if arguments.release:
        if not arguments.record:
            parser.error("--release needs --record")
        compare_release(arguments.folders[0], arguments.release, arguments.record)
        if failures:
            sys.exit(f"handoff-check: FAIL, {len(failures)} comparisons with release 1.0's abstract failed")
        print("handoff-check: PASS, the top's abstract matches release 1.0's")
        return
    folder = arguments.folders[0]
    print(f"handoff-check: views in {folder}")

    for level in LEVELS:
        views = [f"_{VIEW_PREFIX[m]}{c}.lib" for m in MODES for c in CORNERS]
        for suffix in [".gds", ".lef", ".v", ".spef"] + views + [f"_{m}.sdc" for m in MODES]:
            path = os.path.join(folder, level, level + suffix)
            check(os.path.exists(path) and os.path.getsize(path) > 0, f"{level}: {level}{suffix} present")
    if failures:
        sys.exit("handoff-check: FAIL, views missing")

    doc = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst")
    top_rules = interface_edges(doc)
    top_pins = check_lef(folder, "fca_top", top_rules)
    partition_pins = check_lef(folder, "fca_partition", PARTITION_EDGES)
    for level in LEVELS:
        check_gds(folder, level, read_lef(os.path.join(folder, level, f"{level}.lef"))[1])
    liberty_paths = check_views(folder, "fca_top", top_pins)
    check_views(folder, "fca_partition", partition_pins)
    check_insertion(folder, liberty_paths, arguments.timing)
    check_sdc(folder, arguments.sdc_logs)
    if arguments.sdc_logs and arguments.timing:
        compare_shift(arguments.sdc_logs, arguments.timing)

    if failures:
        print(f"handoff-check: FAIL, {len(failures)} checks failed")
        sys.exit(1)
    print("handoff-check: PASS")


if __name__ == "__main__":
    main()
