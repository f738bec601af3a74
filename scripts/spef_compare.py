#!/usr/bin/env python3
"""Flow and sign-off parasitics by net group"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPEF_HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"}
WIRING = {"ROUTED", "FIXED", "COVER"}


class CompareError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the flow's SPEF of a level with sign-off's, by net group")
    parser.add_argument("--flow", required=True, help="flow's SPEF at nominal capacitance")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the level")
    parser.add_argument("--flow-scale", type=float, default=1.0,
                        help="factor on the flow's capacitance, to read it at sign-off's corner")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--tech-lef", required=True, help="kit's technology LEF, with its per-cut resistance")
    parser.add_argument("--flow-cuts", required=True, help="per-cut resistance of the flow's database, LAYER OHMS a line")
    parser.add_argument("--nets", action="append", default=[], metavar="GROUP=FILE",
                        help="a group of nets, one name a line")
    parser.add_argument("--title", default="", help="first line of the table")
    return parser.parse_args()


def open_input(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    return open(path)


# SPEF

def unit(fields, table, path, line):
    if len(fields) != 3 or fields[2].upper() not in table:
        raise CompareError(f"{path}:{line}: unit not understood")
    return float(fields[1]) * table[fields[2].upper()]


def read_spef(path):
    """Give a SPEF's units and each net's total resistance (ohm) and capacitance (pF)."""
    names = {}
    nets = {}
    units = {}
    section = "header"
    net = None
    with open_input(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            try:
                if key in SPEF_HEADER and section == "header":
                    units[key] = " ".join(fields[1:])
                    if key == "*C_UNIT":
                        cap_unit = unit(fields, CAP_UNITS, path, number)
                    elif key == "*R_UNIT":
                        res_unit = unit(fields, RES_UNITS, path, number)
                elif key in ("*NAME_MAP", "*PORTS"):
                    section = key
                elif key in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "header"
                elif key == "*D_NET":
                    if net is not None or len(fields) != 3:
                        raise ValueError
                    float(fields[2])
                    name = plain(names.get(fields[1], fields[1]))
                    if name in nets:
                        raise CompareError(f"{path}:{number}: net {name} given twice")
                    net = nets[name] = [0.0, 0.0]
                    section = "*D_NET"
                elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = key
                elif key == "*END" and net is not None:
                    net = None
                    section = "between"
                elif section == "*NAME_MAP" and key.startswith("*") and len(fields) == 2:
                    names[key] = fields[1]
                elif section == "*PORTS" and fields[1] in ("I", "O", "B"):
                    pass
                elif section == "*CONN" and key in ("*I", "*P") and fields[2] in ("I", "O", "B"):
                    pass
                elif section == "*CAP" and len(fields) in (3, 4):
                    net[1] += float(fields[-1])
                elif section == "*RES" and len(fields) == 4:
                    net[0] += float(fields[-1])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CompareError(f"{path}:{number}: line not understood in {section}: {line.strip()}")
    if net is not None:
        raise CompareError(f"{path}: ends inside a net")
    if "*C_UNIT" not in units or "*R_UNIT" not in units:
        raise CompareError(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        raise CompareError(f"{path}: no nets")
    for values in nets.values():
        values[0] *= res_unit
        values[1] *= cap_unit
    print(f"spef_compare: {len(nets)} nets in {path}, *C_UNIT {units['*C_UNIT']}, *R_UNIT {units['*R_UNIT']}",
          file=sys.stderr)
    return units, nets


# LEF

def read_tech_lef(path):
    """Give the layers in order with their type, each cut layer's resistance and each via's layers and cuts."""
    layers = {}
    cut_resistance = {}
    vias = {}
    block = None
    name = None
    with open_input(path) as lef:
        for number, line in enumerate(lef, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            key = fields[0].upper()
            if block is None:
                if key == "LAYER" and len(fields) == 2:
                    block, name = "layer", fields[1]
                    layers[name] = None
                elif key == "VIA" and len(fields) in (2, 3):
                    block, name = "via", fields[1]
                    vias[name] = {"layers": [], "cuts": 0}
                elif key in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(fields) >= 2:
                    block, name = "skip", fields[1]
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                    block, name = "skip", fields[0]
                elif key == "END" and fields[1:] == ["LIBRARY"]:
                    break
                continue
            if key == "END" and fields[1:] == [name]:
                block = None
                continue
            if block == "layer" and key == "TYPE":
                layers[name] = fields[1].upper()
            elif block == "layer" and key == "RESISTANCE" and layers[name] == "CUT":
                try:
                    cut_resistance[name] = float(fields[1])
                except (ValueError, IndexError):
                    raise CompareError(f"{path}:{number}: resistance not understood: {line.strip()}")
            elif block == "via" and key == "LAYER":
                vias[name]["layers"].append(fields[1])
            elif block == "via" and key in ("RECT", "POLYGON") and vias[name]["layers"]:
                if layers.get(vias[name]["layers"][-1]) == "CUT":
                    vias[name]["cuts"] += 1
    missing = [layer for layer, kind in layers.items() if kind == "CUT" and layer not in cut_resistance]
    if missing:
        raise CompareError(f"{path}: no resistance for cut layers {' '.join(missing)}")
    if not cut_resistance or not vias:
        raise CompareError(f"{path}: no cut layers or vias")
    return layers, cut_resistance, vias


def via_entry(name, via_layers, cuts, layers, where):
    cut = [layer for layer in via_layers if layers.get(layer) == "CUT"]
    metals = [layer for layer in via_layers if layers.get(layer) == "ROUTING"]
    if len(set(cut)) != 1 or len(set(metals)) != 2 or cuts < 1:
        raise CompareError(f"{where}: via {name} has no single cut layer between two routing layers")
    return {"cut": cut[0], "metals": sorted(set(metals), key=list(layers).index), "cuts": cuts}


def read_flow_cuts(path, layers):
    cuts = {}
    with open_input(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 2 or layers.get(fields[0]) != "CUT":
                    raise ValueError
                cuts[fields[0]] = float(fields[1])
            except ValueError:
                raise CompareError(f"{path}:{number}: line not understood: {line.strip()}")
    if not cuts:
        raise CompareError(f"{path}: no cut layers")
    return cuts


# DEF

def def_statements(path, section):
    """Give the statements of a DEF section, each as a list of tokens."""
    inside = False
    tokens = []
    with open_input(path) as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if not inside:
                if fields[0] == section:
                    inside = True
                continue
            if fields[0] == "END" and fields[1:] == [section]:
                if tokens:
                    raise CompareError(f"{path}: {section} ends inside a statement")
                return
            for token in fields:
                if token == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    raise CompareError(f"{path}: no complete {section} section")


def read_def_vias(path, layers):
    vias = {}
    for tokens in def_statements(path, "VIAS"):
        if len(tokens) < 2 or tokens[0] != "-":
            raise CompareError(f"{path}: via not understood: {' '.join(tokens[:8])}")
        name = tokens[1]
        rows = columns = 1
        via_layers = []
        rects = Counter()
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            option = tokens[index + 1]
            if option == "LAYERS":
                via_layers = tokens[index + 2:index + 5]
            elif option == "ROWCOL":
                rows, columns = int(tokens[index + 2]), int(tokens[index + 3])
            elif option in ("RECT", "POLYGON"):
                via_layers.append(tokens[index + 2])
                rects[tokens[index + 2]] += 1
            index += 2
        cut = [layer for layer in via_layers if layers.get(layer) == "CUT"]
        cuts = rects[cut[0]] if rects and cut else rows * columns
        vias[name] = via_entry(name, via_layers, cuts, layers, path)
    return vias


def read_def_nets(path, vias):
    """Give each net's use, via count per via name and wire length per layer (um)."""
    units = None
    with open_input(path) as layout:
        for line in layout:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
                break
    if not units:
        raise CompareError(f"{path}: no UNITS DISTANCE MICRONS line")
    nets = {}
    for tokens in def_statements(path, "NETS"):
        if len(tokens) < 2 or tokens[0] != "-":
            raise CompareError(f"{path}: net not understood: {' '.join(tokens[:8])}")
        name = plain(tokens[1])
        net = {"use": "SIGNAL", "vias": Counter(), "length": defaultdict(float)}
        nets[name] = net
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        while index < len(tokens):
            option = tokens[index + 1] if index + 1 < len(tokens) else ""
            if option in NET_OPTIONS:
                if option == "USE":
                    net["use"] = tokens[index + 2]
                index += 3
            elif option in WIRING:
                index = read_wiring(tokens, index + 2, net, vias, units, path, name)
            else:
                raise CompareError(f"{path}: net {name}: option not understood: + {option}")
    if not nets:
        raise CompareError(f"{path}: no nets")
    return nets


def read_wiring(tokens, index, net, vias, units, path, name):
    layer = None
    point = None
    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if token == "NEW" or layer is None:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            point = None
            index += 1
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                raise CompareError(f"{path}: net {name}: point not understood: {' '.join(tokens[index:end + 1])}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                net["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / units
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            point = None
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in vias:
            net["vias"][token] += 1
            metals = vias[token]["metals"]
            layer = metals[1] if layer == metals[0] else metals[0]
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise CompareError(f"{path}: net {name}: unknown via or keyword {token}")
    return index


def read_net_list(path, group):
    with open_input(path) as listing:
        names = [plain(line.strip()) for line in listing if line.strip()]
    if not names:
        raise CompareError(f"group {group}: {path} lists no nets")
    return sorted(set(names))


# Table

def ratio(signoff, flow):
    return f"{signoff / flow:7.3f}" if flow > 0 else "      -"


def compare(arguments):
    inputs = [arguments.flow, arguments.signoff, arguments.def_file, arguments.tech_lef, arguments.flow_cuts]
    inputs += [entry.partition("=")[2] for entry in arguments.nets]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise CompareError(f"no file {' '.join(missing)}")

    layers, kit_cuts, lef_vias = read_tech_lef(arguments.tech_lef)
    flow_cuts = read_flow_cuts(arguments.flow_cuts, layers)
    cut_layers = [layer for layer, kind in layers.items() if kind == "CUT"]
    missing = [layer for layer in cut_layers if layer not in flow_cuts]
    if missing:
        raise CompareError(f"{arguments.flow_cuts}: no resistance for {' '.join(missing)}")
    vias = {name: via_entry(name, entry["layers"], entry["cuts"], layers, arguments.tech_lef)
            for name, entry in lef_vias.items()}
    vias.update(read_def_vias(arguments.def_file, layers))
    layout = read_def_nets(arguments.def_file, vias)
    flow_units, flow = read_spef(arguments.flow)
    signoff_units, signoff = read_spef(arguments.signoff)

    # Hold both extractions to the same nets, since another layout's SPEF would compare nothing
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    if only_flow or only_signoff:
        raise CompareError(f"the SPEFs hold different nets: {len(only_flow)} only in the flow's "
                           f"({' '.join(only_flow[:3])}), {len(only_signoff)} only in sign-off's "
                           f"({' '.join(only_signoff[:3])})")
    unrouted = sorted(set(flow) - set(layout))
    if unrouted:
        raise CompareError(f"{len(unrouted)} nets of the SPEFs are not in {arguments.def_file} ({' '.join(unrouted[:3])})")

    # Gather the groups
    groups = [("clock", sorted(name for name in flow if layout[name]["use"] == "CLOCK"))]
    for entry in arguments.nets:
        group, separator, path = entry.partition("=")
        if not separator or not group or not path:
            raise CompareError(f"--nets {entry}: give GROUP=FILE")
        names = read_net_list(path, group)
        absent = [name for name in names if name not in flow]
        if absent:
            raise CompareError(f"group {group}: {len(absent)} of the {len(names)} nets of {path} are not in "
                               f"the SPEFs ({' '.join(absent[:5])})")
        groups.append((group, names))
    groups.append(("all", sorted(flow)))
    for group, names in groups:
        if not names:
            raise CompareError(f"group {group} is empty")

    # Write the table
    lines = []
    if arguments.title:
        lines.append(arguments.title)
    lines.append(f"flow      {arguments.flow} (*C_UNIT {flow_units['*C_UNIT']}, *R_UNIT {flow_units['*R_UNIT']})"
                 f", capacitance times {arguments.flow_scale:g}")
    lines.append(f"sign-off  {arguments.signoff} (*C_UNIT {signoff_units['*C_UNIT']}, "
                 f"*R_UNIT {signoff_units['*R_UNIT']})")
    lines.append(f"layout    {arguments.def_file}")
    lines.append("")
    lines.append(f"{'group':<8} {'nets':>6} {'R flow':>12} {'R sign-off':>12} {'ratio':>7} "
                 f"{'C flow':>10} {'C sign-off':>10} {'ratio':>7}")
    lines.append(f"{'':<8} {'':>6} {'ohm':>12} {'ohm':>12} {'':>7} {'pF':>10} {'pF':>10}")
    totals = {}
    for group, names in groups:
        flow_res = sum(flow[name][0] for name in names)
        signoff_res = sum(signoff[name][0] for name in names)
        flow_cap = sum(flow[name][1] for name in names) * arguments.flow_scale
        signoff_cap = sum(signoff[name][1] for name in names)
        totals[group] = (flow_res, signoff_res)
        lines.append(f"{group:<8} {len(names):>6} {flow_res:>12.1f} {signoff_res:>12.1f} "
                     f"{ratio(signoff_res, flow_res)} {flow_cap:>10.4f} {signoff_cap:>10.4f} "
                     f"{ratio(signoff_cap, flow_cap)}")

    lines.append("")
    lines.append("Resistance per cut, ohm: " + ", ".join(
        f"{layer} {flow_cuts[layer]:g} flow, {kit_cuts[layer]:g} kit" for layer in cut_layers))
    lines.append("Explained resistance is vias times (kit less flow) per cut, a via of n cuts counting 1/n.")
    header = f"{'group':<11} " + " ".join(f"{layer:>8}" for layer in cut_layers)
    lines.append("")
    lines.append(header + f" {'explained':>11} {'observed':>11} {'share':>7}")
    for group, names in groups:
        count = Counter()
        explained = defaultdict(float)
        for name in names:
            for via, number in layout[name]["vias"].items():
                cut = vias[via]["cut"]
                count[cut] += number
                explained[cut] += number * (kit_cuts[cut] - flow_cuts[cut]) / vias[via]["cuts"]
        flow_res, signoff_res = totals[group]
        observed = signoff_res - flow_res
        total = sum(explained.values())
        share = f"{total / observed:7.3f}" if observed else "      -"
        lines.append(f"{group + ' vias':<11} " + " ".join(f"{count[layer]:>8}" for layer in cut_layers))
        lines.append(f"{group + ' ohm':<11} " + " ".join(f"{explained[layer]:>8.0f}" for layer in cut_layers)
                     + f" {total:>11.1f} {observed:>11.1f} {share}")

    metals = [layer for layer, kind in layers.items() if kind == "ROUTING"]
    lines.append("")
    lines.append("Wire length, um")
    lines.append(f"{'group':<8} " + " ".join(f"{layer:>10}" for layer in metals))
    for group, names in groups:
        length = defaultdict(float)
        for name in names:
            for layer, value in layout[name]["length"].items():
                length[layer] += value
        lines.append(f"{group:<8} " + " ".join(f"{length[layer]:>10.0f}" for layer in metals))
    return lines


def main():
    arguments = parse_arguments()
    try:
        lines = compare(arguments)
    except CompareError as error:
        print(f"spef_compare: FAIL, {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
