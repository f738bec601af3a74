#!/usr/bin/env python3
"""Trace the top's scan chains through a netlist and compare them with the chains of its start.

Usage: scan_chains.py --base BASE_CHAINS.rpt NETLIST > CHAINS.rpt

Writes the chain list in the layout flow's form (chain N root R length L from scan_in[N] to
scan_out[N], then one register a line). Every chain of the base list must hold its registers in
the same order, with new registers among them only, and each new register must share the chain's
clock root. Exits 1 where one does not.
"""

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
FOLLOWED = re.compile(r"sg13g2_(buf|dlygate|inv)")
CLOCK_FOLLOWED = re.compile(r"sg13g2_(buf|inv|slgcp)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")


def read_netlist(path):
    """Instances with their pins, drivers and loads of each net, and the port names."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|fca_partition)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    driver, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # An output port assigned from a net is read as a load of that net
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        loads[net.lstrip("\\")].append((f"port {port}", "port"))
    return instances, driver, loads


def read_chains(path):
    chains, current = {}, None
    for line in open(path):
        header = re.match(r"chain (\d+) root (\S+) length (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"root": header.group(2), "length": int(header.group(3)), "flops": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
    return chains


def next_flops(net, instances, loads):
    """Scan flops whose scan input the net reaches through buffers, delay cells and inverter pairs,
    each with the number of inversions on the way."""
    found, stack, seen = [], [(net, 0)], set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            if name not in instances:
                continue
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((name, inversions % 2))
            elif FOLLOWED.match(master):
                turned = inversions + (1 if master.startswith("sg13g2_inv") else 0)
                stack += [(net, turned) for out, net in pins.items() if out in OUTPUTS]
    return found


def reaches_port(net, port, instances, loads):
    stack, seen = [(net, 0)], set()
    while stack:
        current, inversions = stack.pop()
        if current == port:
            return inversions % 2 == 0
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            if name == f"port {port}":
                return inversions % 2 == 0
            if name not in instances:
                continue
            master, pins = instances[name]
            if FOLLOWED.match(master):
                turned = inversions + (1 if master.startswith("sg13g2_inv") else 0)
                stack += [(net, turned) for out, net in pins.items() if out in OUTPUTS]
    return False


def clock_root(flop, instances, driver, roots):
    net = instances[flop][1].get("CLK")
    for _ in range(64):
        if net is None:
            return "unclocked"
        if net in roots or net not in driver:
            return net
        name, pin = driver[net]
        if f"{name}/{pin}" in roots:
            return f"{name}/{pin}"
        master, pins = instances[name]
        if not CLOCK_FOLLOWED.match(master):
            return f"{name}/{pin}"
        net = pins.get("CLK", pins.get("A"))
    return "too deep"


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist against its start")
    parser.add_argument("--base", required=True, help="chain list of the start layout")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    instances, driver, loads = read_netlist(arguments.netlist)
    base = read_chains(arguments.base)
    roots = {chain["root"] for chain in base.values()}
    failures, output = [], []

    for index in sorted(base):
        flops, net = [], f"scan_in[{index}]"
        while True:
            following = next_flops(net, instances, loads)
            if len(following) != 1:
                break
            flop, inverted = following[0]
            if inverted:
                failures.append(f"chain {index} reaches {flop} inverted")
            if flop in flops:
                failures.append(f"chain {index} loops at {flop}")
                break
            flops.append(flop)
            net = instances[flop][1]["Q"]
        if not flops or not reaches_port(net, f"scan_out[{index}]", instances, loads):
            failures.append(f"chain {index} does not reach scan_out[{index}] after {len(flops)} registers")
        start = base[index]["flops"]
        kept = [flop for flop in flops if flop in set(start)]
        added = [flop for flop in flops if flop not in set(start)]
        if kept != start:
            failures.append(f"chain {index} no longer holds the start's {len(start)} registers in order")
        root = base[index]["root"]
        for flop in added:
            flop_root = clock_root(flop, instances, driver, roots)
            if flop_root != root:
                failures.append(f"chain {index}: new register {flop} is clocked from {flop_root}, not {root}")
        print(f"scan_chains: chain {index} root {root} length {len(flops)}, start {len(start)}, "
              f"added {len(added)}{': ' + ' '.join(added) if added else ''}", file=sys.stderr)
        output.append(f"chain {index} root {root} length {len(flops)} from scan_in[{index}] to scan_out[{index}]")
        output += [f"  {flop}" for flop in flops]

    on_chains = sum(1 for line in output if line.startswith("  "))
    scan_flops = sum(1 for master, pins in instances.values() if SCAN_FLOP.match(master))
    if on_chains != scan_flops:
        failures.append(f"{scan_flops} scan registers in the netlist, {on_chains} on the chains")
    print("\n".join(output))
    for failure in failures:
        print(f"scan_chains: FAIL {failure}", file=sys.stderr)
    if failures:
        sys.exit(1)
    print(f"scan_chains: PASS, {len(base)} chains hold all {scan_flops} scan registers", file=sys.stderr)


if __name__ == "__main__":
    main()
