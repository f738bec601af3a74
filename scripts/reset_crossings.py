#!/usr/bin/env python3
"""Reset crossings of fca_top"""

import argparse
import json
import re
import subprocess
import sys
import time
from collections import defaultdict, deque

USAGE = """\
Elaborates fca_top from the RTL, with the partition, the memory wrappers and
the clock gates as black boxes, and follows every asynchronously asserted reset
into the logic that it reaches, in functional mode (scan_mode, scan_en and
scan_in at 0).

A register with an asynchronous reset or set, and a reset port used as data,
is a source. It may reach logic that the same reset assertion clears, logic
clocked by the clock that asserts its reset, or exactly one register bit of
any other logic. Two or more such register bits, a clock gate enable, or a
control pin of a coefficient memory is a violation. With --strict, a reset
that a reset synchronizer or a port asserts has no clock of assertion, and a
clock gate passes when the same assertion clears every register it clocks.

Progress lines start with "reset-crossings:". Each violation is listed with
its source, the source's reset, the endpoints reached and a path of named nets.
Crossings through one register and the other memories' findings follow as
information. With --json the check reads a netlist that an earlier run wrote
into its folder. The run ends with

  reset-crossings: N violations, M crossings through one register, K memories checked

where N and M count source bits. The exit status is 1 on a violation, and 2
when elaboration fails, a cell type is unknown, or a clock, reset or memory
that the top must have is not found.
"""

TOP = "fca_top"
BLACK_BOXES = re.compile(r"^(fca_partition|fca_clock_gate|fca_sram_\w+)$")
TEST_INPUTS = ("scan_mode", "scan_en", "scan_in")
RESET_PORTS = ("rst_n", "rst_reg_n")
INTERNAL_RESETS = ("rst_fast_n", "rst_half_n", "rst_reg_side_n", "rst_half_to_reg_n", "rst_reg_to_half_n")
CLOCK_PORTS = {"clk": "fast", "clk_reg": "reg"}
DIVIDER_GATES = {"u_divider.u_half_gate": "half", "u_divider.u_quarter_gate": "quarter"}
# Coefficient memories keep their contents through both resets
KEPT_MEMORY = re.compile(r"^u_feeder\.(\S+\.)?u_coef\.(\S+\.)?u_sram$")
MEMORY_CONTROL = ("enable", "write", "addr", "write_mask", "read_enable", "write_enable", "read_addr", "write_addr")
MEMORY_DATA = ("write_data",)

UNARY = {"$not", "$pos", "$buf", "$neg", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
         "$reduce_xnor", "$reduce_bool"}
BINARY = {"$and", "$or", "$xor", "$xnor", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
          "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx",
          "$nex", "$ge", "$gt", "$logic_and", "$logic_or"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
CARRY = {"$add", "$sub", "$neg"}
BOOLEAN = {"$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor",
           "$reduce_bool", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt"}
SHIFTS = {"$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx"}
REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
             "$sdffce"}
SELECTS = {"$mux", "$pmux", "$bwmux", "$bmux", "$demux"}
SILENT = {"$meminit", "$meminit_v2", "$check", "$print", "$assert", "$assume", "$cover", "$scopeinfo"}


class CheckError(Exception):
    pass


def say(text):
    print(f"reset-crossings: {text}", flush=True)


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name, default)
    if isinstance(value, str):
        value = int(value.replace("x", "0").replace("z", "0"), 2) if value else 0
    return value


# Elaboration

def module_names(path):
    with open(path) as source:
        return re.findall(r"^\s*module\s+(\w+)", source.read(), re.M)


def elaborate(files, taps, folder):
    # Read the black boxes for their ports alone. Their bodies instantiate kit cells and memory macros
    # that the elaborator has no models of.
    boxes = [path for path in files if any(BLACK_BOXES.match(name) for name in module_names(path))]
    others = [path for path in files if path not in boxes]
    for name in ("fca_partition", "fca_clock_gate"):
        if not any(name in module_names(path) for path in boxes):
            raise CheckError(f"no module {name} among the sources")
    script = (f"read_verilog -sv -lib {' '.join(boxes)}; "
              f"read_slang -D FCA_TAPS={taps} --top {TOP} --ignore-assertions --ignore-timing {' '.join(others)}; "
              f"hierarchy -top {TOP}; proc; flatten; opt_clean; write_json {folder}/{TOP}.json")
    log = f"{folder}/elaborate.log"
    say(f"elaborating {TOP} with FCA_TAPS={taps} from {len(files)} files, log {log}")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise CheckError(f"elaboration failed, see {log}")
    return f"{folder}/{TOP}.json"


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as source:
            design = json.load(source)
        if TOP not in design["modules"]:
            raise CheckError(f"no module {TOP} in {path}")
        self.boxes = {name for name, module in design["modules"].items()
                      if module.get("attributes", {}).get("blackbox") or BLACK_BOXES.match(name)}
        module = design["modules"][TOP]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.aliases = defaultdict(list)
        ordered = sorted(module["netnames"].items(),
                         key=lambda item: (item[1].get("hide_name", 0), item[0].count("."), len(item[0])))
        for name, net in ordered:
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    position = offset + (width - 1 - index if upto else index)
                    label = name if width == 1 else f"{name}[{position}]"
                    self.aliases[bit].append((label, net.get("hide_name", 0)))
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)

    def name(self, bit, cell=None):
        aliases = self.aliases.get(bit)
        if not aliases:
            return f"net {bit}"
        if cell:
            base = cell.removeprefix("$driver$")
            for label, _ in aliases:
                if label.split("[")[0] == base:
                    return label
        return aliases[0][0]

    # Public name of a net, or None for a name that synthesis made up
    def public(self, bit):
        aliases = self.aliases.get(bit)
        return aliases[0][0] if aliases and not aliases[0][1] else None


def extend(bits, width, signed):
    bits = list(bits[:width])
    fill = bits[-1] if signed and bits else "0"
    return bits + [fill] * (width - len(bits))


# Functional mode constants and combinational dependencies

class Logic:
    def __init__(self, netlist):
        self.netlist = netlist
        self.value = {}
        for name in TEST_INPUTS:
            if name not in netlist.ports:
                raise CheckError(f"no test input {name} on {TOP}")
            for bit in netlist.ports[name]["bits"]:
                self.value[bit] = "0"
        self.combinational = {}
        for name, cell in netlist.cells.items():
            kind = cell["type"]
            if kind in UNARY or kind in BINARY or kind in SELECTS or kind == "$memrd_v2":
                if kind == "$memrd_v2" and parameter(cell, "CLK_ENABLE"):
                    raise CheckError(f"clocked memory read {name} is not supported")
                self.combinational[name] = cell
            elif kind in REGISTERS or kind in SILENT or kind in netlist.boxes:
                continue
            else:
                raise CheckError(f"unknown cell type {kind} ({name})")
        self.propagate()
        self.resolved = sum(1 for cell in self.combinational.values()
                            if cell["type"] in SELECTS and all(self.constant(bit) for bit in cell["connections"]["S"]))
        self.fanin = {}
        self.fanout = defaultdict(list)
        for name, cell in self.combinational.items():
            for output, inputs in self.dependencies(cell).items():
                if self.constant(output):
                    continue
                live = [bit for bit in inputs if not self.constant(bit)]
                self.fanin[output] = live
                for bit in live:
                    self.fanout[bit].append(output)

    def of(self, bit):
        return bit if isinstance(bit, str) else self.value.get(bit)

    def constant(self, bit):
        return self.of(bit) in ("0", "1")

    # Evaluate what functional mode fixes
    def propagate(self):
        changed = True
        while changed:
            changed = False
            for cell in self.combinational.values():
                for bit, value in self.evaluate(cell).items():
                    if value in ("0", "1") and isinstance(bit, int) and self.value.get(bit) != value:
                        self.value[bit] = value
                        changed = True

    def operands(self, cell, width):
        a = extend(cell["connections"]["A"], width, parameter(cell, "A_SIGNED"))
        b = extend(cell["connections"]["B"], width, parameter(cell, "B_SIGNED")) if "B" in cell["connections"] else None
        return a, b

    def truth(self, bits):
        values = [self.of(bit) for bit in bits]
        if "1" in values:
            return "1"
        if all(value == "0" for value in values):
            return "0"
        return None

    def evaluate(self, cell):
        kind = cell["type"]
        y = cell["connections"].get("Y", [])
        result = {}
        if kind in BOOLEAN:
            for bit in y[1:]:
                result[bit] = "0"
        if kind in BITWISE:
            a, b = self.operands(cell, len(y))
            for index, bit in enumerate(y):
                x = self.of(a[index])
                z = self.of(b[index]) if b else None
                if kind == "$not":
                    result[bit] = {"0": "1", "1": "0"}.get(x)
                elif kind in ("$pos", "$buf"):
                    result[bit] = x
                elif kind == "$and":
                    result[bit] = "0" if "0" in (x, z) else ("1" if x == z == "1" else None)
                elif kind == "$or":
                    result[bit] = "1" if "1" in (x, z) else ("0" if x == z == "0" else None)
                elif x in ("0", "1") and z in ("0", "1"):
                    same = x == z
                    result[bit] = ("0" if same else "1") if kind == "$xor" else ("1" if same else "0")
        elif kind in ("$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and", "$logic_and", "$logic_or"):
            a = self.truth(cell["connections"]["A"])
            if kind == "$logic_not":
                result[y[0]] = {"0": "1", "1": "0"}.get(a)
            elif kind in ("$reduce_or", "$reduce_bool"):
                result[y[0]] = a
            elif kind == "$reduce_and":
                values = [self.of(bit) for bit in cell["connections"]["A"]]
                result[y[0]] = "0" if "0" in values else ("1" if all(v == "1" for v in values) else None)
            else:
                b = self.truth(cell["connections"]["B"])
                if kind == "$logic_and":
                    result[y[0]] = "0" if "0" in (a, b) else ("1" if a == b == "1" else None)
                else:
                    result[y[0]] = "1" if "1" in (a, b) else ("0" if a == b == "0" else None)
        elif kind in ("$eq", "$ne"):
            width = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            a, b = self.operands(cell, width)
            pairs = [(self.of(x), self.of(z)) for x, z in zip(a, b)]
            if any(x in ("0", "1") and z in ("0", "1") and x != z for x, z in pairs):
                equal = "0"
            elif all(x in ("0", "1") and x == z for x, z in pairs):
                equal = "1"
            else:
                equal = None
            if equal is not None:
                result[y[0]] = equal if kind == "$eq" else {"0": "1", "1": "0"}[equal]
        elif kind in ("$mux", "$pmux", "$bmux"):
            for bit, inputs in self.dependencies(cell).items():
                values = {self.of(choice) for choice in inputs if choice not in cell["connections"]["S"]}
                if len(values) == 1 and all(self.constant(s) for s in cell["connections"]["S"]):
                    result[bit] = values.pop()
        return result

    # Input bits that each output bit depends on, after functional constants
    def dependencies(self, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind == "$memrd_v2":
            inputs = [bit for pin in ("ADDR", "EN") for bit in pins[pin]]
            return {bit: inputs for bit in pins["DATA"]}
        y = pins["Y"]
        if kind in SELECTS:
            width = len(y)
            select = pins["S"]
            fixed = all(self.constant(bit) for bit in select)
            if kind in ("$bmux", "$demux"):
                narrow = len(pins["A"]) if kind == "$demux" else width
                chosen = int("".join(self.of(bit) for bit in reversed(select)), 2) if fixed else None
                if kind == "$bmux":
                    if fixed:
                        return {bit: [pins["A"][chosen * width + i]] for i, bit in enumerate(y)}
                    return {bit: pins["A"][i::width] + select for i, bit in enumerate(y)}
                return {bit: ([pins["A"][i % narrow]] if not fixed or i // narrow == chosen else [])
                        + ([] if fixed else select) for i, bit in enumerate(y)}
            if kind == "$bwmux":
                return {bit: [pins["A"][i], pins["B"][i], select[i]] for i, bit in enumerate(y)}
            values = [self.of(s) for s in select]
            if kind == "$mux":
                if values[0] in ("0", "1"):
                    chosen = pins["B"] if values[0] == "1" else pins["A"]
                    return {bit: [chosen[i]] for i, bit in enumerate(y)}
                return {bit: [pins["A"][i], pins["B"][i], select[0]] for i, bit in enumerate(y)}
            if all(value in ("0", "1") for value in values) and values.count("1") <= 1:
                if "1" in values:
                    k = values.index("1")
                    return {bit: [pins["B"][k * width + i]] for i, bit in enumerate(y)}
                return {bit: [pins["A"][i]] for i, bit in enumerate(y)}
            live = [k for k, value in enumerate(values) if value != "0"]
            control = [select[k] for k in live]
            return {bit: [pins["A"][i]] + [pins["B"][k * width + i] for k in live] + control
                    for i, bit in enumerate(y)}
        if kind in BITWISE:
            a, b = self.operands(cell, len(y))
            return {bit: [a[i]] + ([b[i]] if b else []) for i, bit in enumerate(y)}
        if kind in CARRY:
            a, b = self.operands(cell, len(y))
            return {bit: a[:i + 1] + (b[:i + 1] if b else []) for i, bit in enumerate(y)}
        if kind in SHIFTS and all(self.constant(bit) for bit in pins["B"]):
            return self.shift(cell)
        inputs = [bit for pin, bits in pins.items() if pin != "Y" for bit in bits]
        if kind in BOOLEAN:
            return {y[0]: inputs}
        return {bit: inputs for bit in y}

    # Map each output bit of a shift by a constant amount to its input bit
    def shift(self, cell):
        kind = cell["type"]
        pins = cell["connections"]
        y = pins["Y"]
        a = pins["A"]
        amount = int("".join(self.of(bit) for bit in reversed(pins["B"])), 2)
        if parameter(cell, "B_SIGNED") and self.of(pins["B"][-1]) == "1":
            amount -= 1 << len(pins["B"])
        if kind in ("$shl", "$sshl"):
            amount = -amount
        signed = parameter(cell, "A_SIGNED") and kind not in ("$shift", "$shiftx")
        result = {}
        for i, bit in enumerate(y):
            source = i + amount
            if 0 <= source < len(a):
                result[bit] = [a[source]]
            elif source >= len(a) and signed and kind == "$sshr":
                result[bit] = [a[-1]]
            else:
                result[bit] = []
        return result


# Registers, clock domains and reset roots

class Register:
    def __init__(self, cell_name, cell, index, netlist):
        pins = cell["connections"]
        self.cell = cell_name
        self.kind = cell["type"]
        self.q = pins["Q"][index]
        self.name = netlist.name(self.q, cell_name) if isinstance(self.q, int) else f"{cell_name}[{index}]"
        self.clock = pins["CLK"][0]
        self.controls = [pins[pin][0] for pin in ("ARST", "ALOAD") if pin in pins]
        self.controls += [pins[pin][index] for pin in ("SET", "CLR") if pin in pins]
        self.inputs = [("D", pins["D"][index])]
        self.inputs += [(pin, pins[pin][0]) for pin in ("EN", "SRST", "CE") if pin in pins]
        if "AD" in pins:
            self.inputs.append(("AD", pins["AD"][index]))


class Design:
    def __init__(self, netlist, logic):
        self.netlist = netlist
        self.logic = logic
        self.registers = []
        self.boxes = {}
        for name, cell in netlist.cells.items():
            if cell["type"] in REGISTERS:
                for index in range(len(cell["connections"]["Q"])):
                    register = Register(name, cell, index, netlist)
                    register.controls = [bit for bit in register.controls if not logic.constant(bit)]
                    self.registers.append(register)
            elif cell["type"] in netlist.boxes:
                self.boxes[name] = cell
        self.by_q = {register.q: register for register in self.registers}
        self.domains = {}
        self.root_cache = {}
        for name in list(CLOCK_PORTS) + list(RESET_PORTS):
            if name not in netlist.ports:
                raise CheckError(f"no port {name} on {TOP}")
        for name in DIVIDER_GATES:
            if netlist.cells.get(name, {}).get("type") != "fca_clock_gate":
                raise CheckError(f"no divider clock gate {name}")

    # Walk a clock net back to its port or divider gate
    def domain(self, bit, owner):
        start = bit
        seen = set()
        while True:
            if bit in self.domains:
                domain = self.domains[bit]
                break
            if not isinstance(bit, int) or self.logic.constant(bit):
                raise CheckError(f"clock of {owner} is constant")
            if bit in seen or bit not in self.netlist.driver:
                raise CheckError(f"clock of {owner} not traced ({self.netlist.name(bit)})")
            seen.add(bit)
            cell_name, pin, _ = self.netlist.driver[bit]
            if cell_name == "port":
                if pin not in CLOCK_PORTS:
                    raise CheckError(f"clock of {owner} comes from port {pin}")
                domain = CLOCK_PORTS[pin]
                break
            if cell_name in DIVIDER_GATES:
                domain = DIVIDER_GATES[cell_name]
                break
            cell = self.netlist.cells[cell_name]
            if cell["type"] == "fca_clock_gate":
                bit = cell["connections"]["clk"][0]
                continue
            inputs = self.logic.fanin.get(bit, [])
            if len(inputs) != 1:
                raise CheckError(f"clock of {owner} not traced through {cell_name} ({cell['type']})")
            bit = inputs[0]
        for bit in seen | {start}:
            self.domains[bit] = domain
        return domain

    # Clock gates on the way from a clock pin back to its domain
    def gates(self, bit):
        found = []
        while isinstance(bit, int) and bit in self.netlist.driver:
            cell_name = self.netlist.driver[bit][0]
            if cell_name == "port":
                break
            cell = self.netlist.cells[cell_name]
            if cell["type"] == "fca_clock_gate":
                found.append(cell_name)
                if cell_name in DIVIDER_GATES:
                    break
                bit = cell["connections"]["clk"][0]
            else:
                bit = self.logic.fanin[bit][0]
        return found

    # Reset ports behind a reset net, and what asserts it
    def roots(self, bit, owner):
        if bit in self.root_cache:
            return self.root_cache[bit]
        self.root_cache[bit] = (frozenset(), frozenset(), True)
        ports = set()
        drivers = set()
        asynchronous = False
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.logic.constant(net):
                continue
            seen.add(net)
            if net in self.by_q:
                register = self.by_q[net]
                drivers.add(self.domain(register.clock, register.name))
                for control in register.controls:
                    asynchronous = True
                    ports |= self.roots(control, register.name)[0]
                continue
            cell_name, pin, _ = self.netlist.driver.get(net, (None, None, None))
            if cell_name == "port":
                ports.add(pin)
                drivers.add("port")
                asynchronous = True
            elif cell_name in self.logic.combinational:
                stack.extend(self.logic.fanin.get(net, []))
            else:
                raise CheckError(f"reset of {owner} traced to {cell_name or 'an undriven net'} "
                                 f"({self.netlist.name(net)})")
        self.root_cache[bit] = (frozenset(ports), frozenset(drivers), asynchronous)
        return self.root_cache[bit]

    def reset_of(self, register):
        ports = set()
        drivers = set()
        asynchronous = False
        for control in register.controls:
            found = self.roots(control, register.name)
            ports |= found[0]
            drivers |= found[1]
            asynchronous |= found[2]
        return frozenset(ports), frozenset(drivers), asynchronous


# Endpoints of the forward walk

class Endpoint:
    def __init__(self, kind, name, domain=None, roots=frozenset(), pin=None, owner=None):
        self.kind = kind
        self.name = name
        self.domain = domain
        self.roots = roots
        self.pin = pin
        self.owner = owner


def endpoints(design):
    pins = defaultdict(list)
    memories = {}
    blocks = {}
    clocked = defaultdict(list)
    for register in design.registers:
        roots = design.reset_of(register)[0]
        domain = design.domain(register.clock, register.name)
        register.domain = domain
        register.roots = roots
        for gate in design.gates(register.clock):
            clocked[gate].append(roots)
        for pin, bit in register.inputs:
            if isinstance(bit, int) and not design.logic.constant(bit):
                pins[bit].append(Endpoint("register", register.name, domain, roots, pin))
    gates = []
    for name, cell in design.boxes.items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        inputs = [pin for pin in connections if directions.get(pin) == "input"]
        if kind == "fca_clock_gate":
            gates.append((name, connections))
        elif kind.startswith("fca_sram_"):
            domain = design.domain(connections["clk"][0], name)
            memories[name] = domain
            for gate in design.gates(connections["clk"][0]):
                clocked[gate].append(frozenset())
            for pin in inputs:
                if pin == "clk":
                    continue
                if pin in MEMORY_CONTROL:
                    role = "control"
                elif pin in MEMORY_DATA:
                    role = "data"
                else:
                    raise CheckError(f"pin {pin} of memory {name} ({kind}) is not known")
                for index, bit in enumerate(connections[pin]):
                    label = pin if len(connections[pin]) == 1 else f"{pin}[{index}]"
                    pins[bit].append(Endpoint("memory", name, domain, pin=label, owner=role))
        elif kind == "fca_partition":
            if "clk" not in connections or "rst_n" not in connections:
                raise CheckError(f"block {name} has no clk or rst_n pin")
            domain = design.domain(connections["clk"][0], name)
            blocks[name] = domain
            roots = design.roots(connections["rst_n"][0], name)[0]
            for gate in design.gates(connections["clk"][0]):
                clocked[gate].append(roots)
            for pin in inputs:
                if pin in ("clk", "rst_n"):
                    continue
                for index, bit in enumerate(connections[pin]):
                    label = pin if len(connections[pin]) == 1 else f"{pin}[{index}]"
                    pins[bit].append(Endpoint("block", name, domain, roots, pin=label))
        else:
            raise CheckError(f"unknown black box {kind} ({name})")

    # Judge a gate by the resets of all that it clocks
    for name, connections in gates:
        domain = design.domain(connections["clk"][0], name)
        roots = frozenset.intersection(*clocked[name]) if clocked[name] else frozenset()
        for pin in ("enable", "test_enable"):
            for bit in connections[pin]:
                pins[bit].append(Endpoint("gate", name, domain, roots, pin=pin))
    return pins, memories, blocks


# Forward walk from one source bit, with the net that led to each bit
def walk(logic, start):
    parent = {start: None}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for successor in logic.fanout.get(net, []):
            if successor not in parent:
                parent[successor] = net
                queue.append(successor)
    return parent


def path(netlist, source, bit):
    parent = source["parent"]
    names = []
    while parent[bit] is not None:
        name = netlist.public(bit)
        if name and (not names or names[-1] != name):
            names.append(name)
        bit = parent[bit]
    names.append(source["name"])
    names.reverse()
    if len(names) > 6:
        names = names[:3] + ["..."] + names[-2:]
    return " -> ".join(names)


def check(path_json, taps, strict):
    netlist = Netlist(path_json)
    logic = Logic(netlist)
    say(f"read {len(netlist.cells)} cells, {len(logic.combinational)} combinational, "
        f"{logic.resolved} selects fixed by the test inputs")
    design = Design(netlist, logic)
    pins, memories, blocks = endpoints(design)

    # Check that the expected clocks, resets and memories are there
    domains = defaultdict(int)
    for register in design.registers:
        domains[register.domain] += 1
    say("registers by clock: " + ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items()))
        + ", blocks on " + ", ".join(sorted(set(blocks.values()))))
    for domain in set(CLOCK_PORTS.values()) | set(DIVIDER_GATES.values()):
        if not domains.get(domain) and domain not in blocks.values():
            raise CheckError(f"nothing on the {domain} clock")
    for name in INTERNAL_RESETS:
        bits = [bit for bit, aliases in netlist.aliases.items() if any(label == name for label, _ in aliases)]
        if not bits:
            raise CheckError(f"no reset net {name}")
        roots, drivers, _ = design.roots(bits[0], name)
        if not roots:
            raise CheckError(f"reset net {name} reaches no reset port")
        say(f"reset {name}: from {', '.join(sorted(roots))}, asserted by {asserted(drivers)}")
    kept = sorted(name for name in memories if KEPT_MEMORY.match(name))
    expected = 2 if taps > 4 else 1
    if len(kept) != expected:
        raise CheckError(f"{len(kept)} coefficient memories found, {expected} expected at {taps} taps")
    say(f"memories: {len(memories)}, kept through reset: {', '.join(kept)}")

    # List the sources
    sources = []
    for register in design.registers:
        if register.controls:
            roots, drivers, asynchronous = design.reset_of(register)
            sources.append((register.q, register.name, register.cell, register.domain, roots, drivers, asynchronous))
    for name in RESET_PORTS:
        for bit in netlist.ports[name]["bits"]:
            sources.append((bit, name, "port", "reset port", frozenset({name}), frozenset({"port"}), True))
    say(f"{len(sources)} source bits: {len(sources) - len(RESET_PORTS)} register bits with an asynchronous "
        f"reset and {len(RESET_PORTS)} reset ports")

    # Walk forward from every source
    violations = []
    single = []
    information = []
    for number, (bit, name, cell, domain, roots, drivers, asynchronous) in enumerate(sources, 1):
        if number % 500 == 0:
            say(f"walked {number} of {len(sources)} sources")
        parent = walk(logic, bit)
        crossing = []
        gates = []
        kept_pins = []
        other_pins = []
        for net in parent:
            for endpoint in pins.get(net, []):
                if endpoint.kind == "memory":
                    if endpoint.name in kept and endpoint.owner == "control":
                        kept_pins.append((endpoint, net))
                    else:
                        other_pins.append((endpoint, net))
                    continue
                if (endpoint.kind != "gate" or strict) and roots <= endpoint.roots:
                    continue
                if drivers == {endpoint.domain} and not (strict and asynchronous):
                    continue
                if endpoint.kind == "gate":
                    gates.append((endpoint, net))
                else:
                    crossing.append((endpoint, net))
        clock = domain if cell == "port" else f"{domain} clock"
        reset = f"{clock}, reset from {', '.join(sorted(roots))} asserted by {asserted(drivers)}"
        source = {"bit": bit, "name": name, "cell": cell, "reset": reset, "parent": parent}
        broken = []
        crossing_bits = {endpoint.name if endpoint.kind == "register" else (endpoint.name, endpoint.pin)
                         for endpoint, _ in crossing}
        if len(crossing_bits) > 1:
            broken.append(("decision taken by several registers", crossing))
        if gates:
            broken.append(("decision taken by a gate", gates))
        if kept_pins:
            broken.append(("control of a memory that keeps its contents", kept_pins))
        if broken:
            violations.append((source, broken))
        elif crossing:
            single.append((source, crossing))
        if other_pins:
            information.append((source, other_pins))

    report(netlist, violations, single, information, memories)
    return violations


def asserted(drivers):
    return " and ".join("the reset port" if driver == "port" else f"{driver} logic" for driver in sorted(drivers))


def describe(endpoint):
    if endpoint.kind == "register":
        roots = ", ".join(sorted(endpoint.roots)) or "no reset"
        return f"{endpoint.name} ({endpoint.pin} pin, {endpoint.domain} clock, {roots})"
    pin = re.sub(r"\[\d+\]$", "", endpoint.pin)
    if endpoint.kind == "gate":
        return f"clock gate {endpoint.name} ({pin} pin, {endpoint.domain} clock)"
    if endpoint.kind == "block":
        return f"block {endpoint.name} ({pin} pin, {endpoint.domain} clock)"
    return f"memory {endpoint.name} ({pin} pin)"


def listed(names):
    return ", ".join(names) if len(names) <= 4 else f"{', '.join(names[:3])} and {len(names) - 3} more"


def report(netlist, violations, single, information, memories):
    # Group source bits of one register that break the same rules at the same places
    groups = defaultdict(list)
    for source, broken in violations:
        key = (source["cell"], source["reset"],
               tuple((rule, tuple(sorted({describe(endpoint) for endpoint, _ in found}))) for rule, found in broken))
        groups[key].append((source, broken))
    for (_, reset, rules), members in groups.items():
        names = [source["name"] for source, _ in members]
        say(f"VIOLATION {listed(names)} ({len(names)} source bit{'s' if len(names) > 1 else ''}), {reset}")
        for rule, reached in rules:
            say(f"  {rule}")
            for endpoint in reached if len(reached) <= 8 else reached[:6] + (f"and {len(reached) - 6} more",):
                say(f"    reaches {endpoint}")
        source, broken = members[0]
        for rule, found in broken:
            endpoint, net = found[0]
            say(f"  path: {path(netlist, source, net)} -> {describe(endpoint)}")

    # List the crossings through one register and the other memories
    singles = defaultdict(list)
    for source, crossing in single:
        key = (source["cell"], source["reset"], describe(crossing[0][0]))
        singles[key].append(source["name"])
    for (_, reset, reached), names in singles.items():
        say(f"one register: {listed(names)}, {reset}, reaches {reached}")
    others = defaultdict(list)
    for source, found in information:
        key = (source["cell"], source["reset"],
               tuple(sorted({f"{endpoint.name} {endpoint.owner}" for endpoint, _ in found})))
        others[key].append(source["name"])
    if others:
        say("information: the other memories are written again before they are read after a reset, and the "
            "coefficient memories' data pins are written only under their control pins")
    for (_, reset, reached), names in others.items():
        say(f"information: {listed(names)}, {reset}, reaches {' and '.join(reached)} pins")
    say(f"{len(violations)} violations, {len(single)} crossings through one register, "
        f"{len(memories)} memories checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sources", nargs="*", help="RTL files of the top (rtl/*.sv)")
    parser.add_argument("--taps", type=int, required=True, help="branch filter taps of the build (FCA_TAPS)")
    parser.add_argument("--folder", default=".", help="folder for the elaborated netlist and its log")
    parser.add_argument("--json", help="read this elaborated netlist instead of the sources")
    parser.add_argument("--strict", action="store_true",
                        help="exempt no logic by its clock where the source's reset asserts asynchronously, "
                             "as a reset synchronizer's output does, and pass a clock gate whose clocked "
                             "registers the same assertion clears")
    args = parser.parse_args()
    started = time.time()
    try:
        if args.json:
            path_json = args.json
        elif args.sources:
            path_json = elaborate(args.sources, args.taps, args.folder)
        else:
            raise CheckError("no sources and no --json given")
        violations = check(path_json, args.taps, args.strict)
    except CheckError as error:
        say(f"cannot check: {error}")
        say("FAIL")
        sys.exit(2)
    say(f"run time {time.time() - started:.1f} s")
    if violations:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
