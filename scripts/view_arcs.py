#!/usr/bin/env python3
"""Partition view arcs"""

import argparse
import fnmatch
import re
import sys

UNUSED_TYPES = {"min_pulse_width", "minimum_period"}
READ_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."

CONTINUATION = re.compile(r"\\[ \t]*\r?\n")
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Liberty text
def tokens(text, path):
    items, comments, line, position = [], [], 1, 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ViewError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = found.group()
        if word.startswith("/*"):
            comments.append(word[2:-2].strip())
        elif word.startswith('"'):
            items.append(("string", word[1:-1].replace("\\\n", ""), line))
        elif not word.isspace() and not CONTINUATION.fullmatch(word):
            items.append(("punct" if word in "(){}:;," else "word", word, line))
        line += word.count("\n")
        position = found.end()
    return items, comments


def parse(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    items, comments = tokens(text, path)
    position = 0

    def fail(message):
        line = items[min(position, len(items) - 1)][2] if items else 1
        raise ViewError(f"{path}:{line}: {message}")

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(items):
            fail("file ends inside a group")
        item = items[position]
        if (kind and item[0] != kind) or (value and item[1] != value):
            fail(f"expected {value or kind}, found {item[1]!r}")
        position += 1
        return item

    def peek():
        return items[position][1] if position < len(items) else None

    def body(group):
        while peek() != "}":
            name = take("word")[1]
            if peek() == ":":
                take("punct", ":")
                value = take()
                if value[0] == "punct":
                    fail(f"{name} has no value")
                take("punct", ";")
                group.attributes[name] = value[1]
                continue
            take("punct", "(")
            args = []
            while peek() != ")":
                item = take()
                if item[1] == ",":
                    continue
                if item[0] == "punct":
                    fail(f"unexpected {item[1]!r} in {name}(...)")
                args.append(item[1])
            take("punct", ")")
            if peek() == "{":
                take("punct", "{")
                child = Group(name, args, items[position - 1][2])
                body(child)
                take("punct", "}")
                group.groups.append(child)
            else:
                if peek() == ";":
                    take("punct", ";")
                group.complex.setdefault(name, []).append(args)

    if not items:
        raise ViewError(f"{path}: empty file")
    name = take("word")[1]
    take("punct", "(")
    args = [take()[1]] if peek() != ")" else []
    take("punct", ")")
    take("punct", "{")
    library = Group(name, args, items[0][2])
    body(library)
    take("punct", "}")
    if position != len(items):
        fail("text after the library group")
    if library.kind != "library":
        raise ViewError(f"{path}: the file holds {library.kind}, not a library")
    return library, comments


# Tables
def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise ViewError(f"{where}: not a list of numbers: {text[:40]!r}")


class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where}, {group.kind} line {group.line}"
        template = group.name()
        if template == "scalar":
            self.variables, indexes = [], []
        elif template in templates:
            self.variables, indexes = templates[template]
        else:
            raise ViewError(f"{self.where}: unknown template {template}")
        indexes = list(indexes)
        for number in range(len(self.variables)):
            own = group.complex.get(f"index_{number + 1}")
            if own:
                indexes[number] = numbers(own[0][0], self.where)
        if any(low >= high for index in indexes for low, high in zip(index, index[1:])):
            raise ViewError(f"{self.where}: index points do not rise")
        self.indexes = indexes
        rows = group.complex.get("values")
        if not rows:
            raise ViewError(f"{self.where}: no values")
        self.values = [numbers(row, self.where) for row in rows[0]]
        shape = [len(index) for index in indexes]
        if len(shape) == 0 and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise ViewError(f"{self.where}: a scalar table with more than one value")
        if len(shape) == 1:
            self.values = [value for row in self.values for value in row]
            if len(self.values) != shape[0]:
                raise ViewError(f"{self.where}: {len(self.values)} values for {shape[0]} index points")
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise ViewError(f"{self.where}: values do not fit {shape[0]} x {shape[1]} index points")
        if len(shape) > 2:
            raise ViewError(f"{self.where}: tables of {len(shape)} variables are not read")

    def at(self, point, counter):
        """Bilinear in the table, linear past its edges."""
        if not self.variables:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ViewError(f"{self.where}: unknown table variable {variable}")
            coordinates.append(point[variable])
        if any(not index[0] <= value <= index[-1] for index, value in zip(self.indexes, coordinates)):
            counter["extrapolated"] += 1
        counter["reads"] += 1
        if len(self.variables) == 1:
            return line_at(self.indexes[0], self.values, coordinates[0])
        column = [line_at(self.indexes[1], row, coordinates[1]) for row in self.values]
        return line_at(self.indexes[0], column, coordinates[0])


def line_at(index, values, value):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and value > index[upper]:
        upper += 1
    low, high = index[upper - 1], index[upper]
    share = (value - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


# One view
def unit_scale(text, units, where):
    found = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not found or found.group(2).lower() not in units:
        raise ViewError(f"{where}: unknown unit {text!r}")
    return float(found.group(1)) * units[found.group(2).lower()]


def read_view(path, cell_name, scan_patterns, clock_slew, data_slew, load):
    print(f"view_arcs: reading {path}", file=sys.stderr)
    library, comments = parse(path)
    time_ns = unit_scale(library.attributes.get("time_unit", ""), {"ns": 1.0, "ps": 1e-3}, path)
    load_unit = library.complex.get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2:
        raise ViewError(f"{path}: no capacitive_load_unit")
    load_ff = unit_scale("".join(load_unit[0]), {"pf": 1000.0, "ff": 1.0}, path)
    point = {
        "related_pin_transition": clock_slew / time_ns,
        "constrained_pin_transition": data_slew / time_ns,
        "input_net_transition": clock_slew / time_ns,
        "total_output_net_capacitance": load / load_ff,
    }

    templates = {}
    for template in library.children("lu_table_template"):
        count = len([name for name in template.attributes if re.fullmatch(r"variable_\d", name)])
        variables = [template.attributes.get(f"variable_{number}") for number in range(1, count + 1)]
        given = [template.complex.get(f"index_{number}") for number in range(1, count + 1)]
        if None in variables or None in given:
            raise ViewError(f"{path}:{template.line}: template {template.name()} lacks a variable or an index")
        indexes = [numbers(index[0][0], f"{path}: {template.name()}") for index in given]
        templates[template.name()] = (variables, indexes)

    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {cell_name}")
    cell = cells[0]
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if group.children("timing"):
                raise ViewError(f"{path}:{group.line}: timing on bus {group.name()} is not read")
            pins.extend(group.children("pin"))
        elif group.kind == "bundle":
            raise ViewError(f"{path}:{group.line}: bundle {group.name()} is not read")
    clocks = [pin for pin in pins if pin.attributes.get("clock") == "true"]
    if len(clocks) != 1:
        raise ViewError(f"{path}: {len(clocks)} clock pins, not one")
    clock = clocks[0].name()

    early_in_condition = any(EARLY_NOTE in comment for comment in comments)
    counter = {"reads": 0, "extrapolated": 0}
    arcs = {kind: [] for kind in ("setup", "hold", "late", "early")}
    latency = {}
    for pin in pins:
        name = pin.name()
        where = f"{path}: pin {name}"
        by_type = {}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in READ_TYPES | UNUSED_TYPES:
                raise ViewError(f"{where}: timing_type {kind} at line {timing.line} is not known here")
            if kind in READ_TYPES and timing.attributes.get("related_pin", clock) != clock:
                raise ViewError(f"{where}: {kind} arc from {timing.attributes['related_pin']}, not {clock}")
            by_type.setdefault(kind, []).append(timing)

        # Read every table of the names given, of which an arc may lack some (a reset port has no fall)
        def tables(timing, names):
            values = []
            for table_name in names:
                found = timing.children(table_name)
                if len(found) > 1:
                    raise ViewError(f"{where}: {len(found)} {table_name} tables in the arc at line {timing.line}")
                values.extend(Table(group, templates, where).at(point, counter) * time_ns for group in found)
            if not values:
                raise ViewError(f"{where}: no {' or '.join(names)} table in the arc at line {timing.line}")
            return values

        for kind, table_names in (("setup_rising", ("rise_constraint", "fall_constraint")),
                                  ("hold_rising", ("rise_constraint", "fall_constraint"))):
            for timing in by_type.get(kind, []):
                arcs[kind.split("_")[0]].append((max(tables(timing, table_names)), name))

        edges = by_type.get("rising_edge", [])
        if len(edges) == 1:
            late_groups, early_groups = edges, edges
        elif len(edges) == 2 and early_in_condition:
            early_groups = [timing for timing in edges if "sdf_cond" in timing.attributes]
            late_groups = [timing for timing in edges if "sdf_cond" not in timing.attributes]
            if len(early_groups) != 1:
                raise ViewError(f"{where}: cannot tell the early clock-to-output arc from the late one")
        elif edges:
            raise ViewError(f"{where}: {len(edges)} rising_edge arcs and no rule for early and late")
        else:
            late_groups, early_groups = [], []
        for timing in late_groups:
            arcs["late"].append((max(tables(timing, ("cell_rise", "cell_fall"))), name))
        for timing in early_groups:
            arcs["early"].append((min(tables(timing, ("cell_rise", "cell_fall"))), name))

        # Read the tree's rise alone, since every arc of the view is on the rising edge
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found = by_type.get(kind, [])
            if name != clock and found:
                raise ViewError(f"{where}: {kind} on a pin that is not the clock")
            if name == clock:
                if len(found) != 1:
                    raise ViewError(f"{where}: {len(found)} {kind} arcs, not one")
                latency[kind] = tables(found[0], ("cell_rise",))[0]

    def is_scan(pin):
        return any(fnmatch.fnmatchcase(pin, pattern) for pattern in scan_patterns)

    rows = [
        ("clock latency early (min_clock_tree_path, rise)", (latency["min_clock_tree_path"], clock)),
        ("clock latency late (max_clock_tree_path, rise)", (latency["max_clock_tree_path"], clock)),
    ]
    for label, kind, pick in (("setup, largest", "setup", max), ("hold, largest", "hold", max),
                              ("clock to output late, largest", "late", max),
                              ("clock to output early, smallest", "early", min)):
        functional = [arc for arc in arcs[kind] if not is_scan(arc[1])]
        scan = [arc for arc in arcs[kind] if is_scan(arc[1])]
        if not functional:
            raise ViewError(f"{path}: no {kind} arc on a functional port")
        rows.append((f"{label} (functional)", pick(functional)))
        rows.append((f"{label} (scan)", pick(scan) if scan else None))

    outputs = {pin.name() for pin in pins if pin.attributes.get("direction") == "output"}
    inputs = {pin.name() for pin in pins if pin.attributes.get("direction") == "input"} - {clock}
    summary = {
        "arcs": {kind: len(found) for kind, found in arcs.items()},
        "outputs without arcs": sorted(outputs - {arc[1] for arc in arcs["late"]}),
        "inputs without setup": sorted(inputs - {arc[1] for arc in arcs["setup"]}),
        "counter": counter,
        "early rule": "sdf_cond groups" if early_in_condition else "one arc for both",
    }
    return rows, summary


# Report
def value_text(cell):
    return "none" if cell is None else f"{cell[0]:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Read a partition view's arcs at one clock slew, data slew and load.")
    parser.add_argument("views", nargs="+", help="[LABEL=]VIEW.lib")
    parser.add_argument("--diff", action="append", default=[], metavar="A,B", help="add a column A minus B")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="ns")
    parser.add_argument("--data-slew", type=float, default=0.1, help="ns")
    parser.add_argument("--load", type=float, default=10.0, help="fF")
    parser.add_argument("--cell", default="fca_partition")
    parser.add_argument("--scan", action="append", default=None, metavar="PATTERN",
                        help="scan port pattern (default scan_*)")
    options = parser.parse_args()
    scan_patterns = options.scan or ["scan_*"]

    labels, paths = [], []
    for number, view in enumerate(options.views):
        label, _, path = view.rpartition("=")
        labels.append(label or (f"view{number + 1}" if len(options.views) > 1 else path))
        paths.append(path)
    if len(set(labels)) != len(labels):
        parser.error("labels must differ")
    differences = []
    for pair in options.diff:
        names = pair.split(",")
        if len(names) != 2 or any(name not in labels for name in names):
            parser.error(f"--diff {pair}: name two view labels")
        differences.append(names)

    try:
        results = [read_view(path, options.cell, scan_patterns, options.clock_slew, options.data_slew, options.load)
                   for path in paths]
    except ViewError as error:
        print(f"view_arcs: FAIL {error}", file=sys.stderr)
        return 1

    print(f"Arcs read at a clock slew of {options.clock_slew:g} ns, a data slew of {options.data_slew:g} ns and a load "
          f"of {options.load:g} fF, by bilinear interpolation in each table and linear extrapolation past its edges.")
    print("Setup and hold take the larger of the rise and fall constraints, clock to output late the larger and "
          "early the smaller of cell_rise and cell_fall. Times in ns. Scan ports: " + ", ".join(scan_patterns) + ".")
    for label, path, (rows, summary) in zip(labels, paths, results):
        counter = summary["counter"]
        arcs = summary["arcs"]
        print(path if label == path else f"{label}: {path}")
        print(f"  {arcs['setup']} setup, {arcs['hold']} hold, {arcs['late']} late and {arcs['early']} early "
              f"clock-to-output arcs (early from {summary['early rule']}); {counter['reads']} table reads, "
              f"{counter['extrapolated']} past a table edge")
        print(f"  outputs without arcs: {' '.join(summary['outputs without arcs']) or 'none'}; "
              f"inputs without setup: {' '.join(summary['inputs without setup']) or 'none'}")
    print()

    names = [row[0] for row in results[0][0]]
    if len(results) == 1:
        width = max(len(name) for name in names)
        for name, cell in results[0][0]:
            print(f"{name:<{width}}  {value_text(cell):>8}  {cell[1] if cell else ''}")
        return 0

    columns = labels + [f"{a}-{b}" for a, b in differences]
    column_width = max(max(len(column) for column in columns), 18)
    width = max(len(name) for name in names)
    print(f"{'':<{width}}  " + "  ".join(f"{column:>{column_width}}" for column in columns))
    for number, name in enumerate(names):
        cells = {label: result[0][number][1] for label, result in zip(labels, results)}
        values = [value_text(cells[label]) for label in labels]
        for a, b in differences:
            if cells[a] is None or cells[b] is None:
                values.append("none")
            else:
                values.append(f"{round(cells[a][0] - cells[b][0], 3) + 0.0:+.3f}")
        print(f"{name:<{width}}  " + "  ".join(f"{value:>{column_width}}" for value in values))
        pins = [cells[label][1] if cells[label] else "" for label in labels] + [""] * len(differences)
        print(f"{'  pin':<{width}}  " + "  ".join(f"{pin:>{column_width}}" for pin in pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
