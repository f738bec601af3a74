#!/usr/bin/env python3
"""ECO edits from synthesized netlists"""

import argparse
import hashlib
import re
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dl[lh]\w*|s?lgcp)_")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")

# Inputs that may trade places without changing the function, by cell family
SYMMETRIC = {
    "and2": [["A", "B"]], "and3": [["A", "B", "C"]], "and4": [["A", "B", "C", "D"]],
    "or2": [["A", "B"]], "or3": [["A", "B", "C"]], "or4": [["A", "B", "C", "D"]],
    "nand2": [["A", "B"]], "nand3": [["A", "B", "C"]], "nand4": [["A", "B", "C", "D"]],
    "nor2": [["A", "B"]], "nor3": [["A", "B", "C"]], "nor4": [["A", "B", "C", "D"]],
    "xor2": [["A", "B"]], "xnor2": [["A", "B"]],
    "a21o": [["A1", "A2"]], "a21oi": [["A1", "A2"]], "o21ai": [["A1", "A2"]],
    "a22oi": [["A1", "A2"], ["B1", "B2"]], "a221oi": [["A1", "A2"], ["B1", "B2"]],
}
PAIRED = {"a22oi": [["A1", "A2"], ["B1", "B2"]], "a221oi": [["A1", "A2"], ["B1", "B2"]]}


def family(master):
    return re.sub(r"_\d+$", "", master[len("sg13g2_"):]) if master.startswith("sg13g2_") else master


# Liberty pin directions and output functions
def read_directions(paths, functions=None):
    directions = defaultdict(dict)
    for path in paths:
        cell = None
        group = None
        with open(path) as source:
            for line in source:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    group = None
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found and cell:
                    group = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and group and group not in directions[cell]:
                    directions[cell][group] = found.group(1)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and group and functions is not None:
                    functions.setdefault(cell, {}).setdefault(group, found.group(1))
    return directions


# Structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.parse(list(tokens(open(path).read())))
        self.connect()

    def parse(self, items):
        position = 0

        def take():
            nonlocal position
            position += 1
            return items[position - 1]

        while position < len(items):
            word = take()
            if word in ("module",):
                while take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                width = None
                names = []
                while True:
                    item = take()
                    if item == ";":
                        break
                    if item == "[":
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        width = (high, low)
                    elif item != ",":
                        names.append(item)
                for name in names:
                    self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
            elif word == "assign":
                left = self.expression(items, position)
                position = left[1]
                assert items[position] == "="
                right = self.expression(items, position + 1)
                position = right[1]
                assert items[position] == ";"
                position += 1
                self.assigns.append((left[0], right[0]))
            elif word == "endmodule":
                break
            else:
                master = word
                name = take()
                assert take() == "("
                pins = {}
                while True:
                    item = take()
                    if item == ")":
                        break
                    if item == ",":
                        continue
                    assert item == ".", (self.path, master, name, item)
                    pin = take()
                    assert take() == "("
                    if items[position] == ")":
                        position += 1
                        continue
                    bits, position = self.expression(items, position)
                    assert items[position] == ")"
                    position += 1
                    pins[pin] = bits
                assert take() == ";"
                self.instances[name] = (master, pins)

    # Bits of an expression, most significant first
    def expression(self, items, position):
        item = items[position]
        if item == "{":
            bits = []
            position += 1
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(items, position)
                bits.extend(part)
            return bits, position + 1
        found = re.match(r"(\d+)'([bhdBHD])([0-9a-fA-F_]+)", item)
        if found:
            width = int(found.group(1))
            value = int(found.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[found.group(2).lower()])
            return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))], position + 1
        name = item
        position += 1
        if position < len(items) and items[position] == "[":
            high = int(items[position + 1])
            if items[position + 2] == ":":
                low = int(items[position + 3])
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position + 5
            return ["%s[%d]" % (name, high)], position + 3
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)], position
        return [name], position

    def direction(self, master, pin):
        pins = self.directions.get(master, {})
        base = re.sub(r"\[\d+\]$", "", pin)
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        raise SystemExit("eco: no direction for %s/%s in the Liberty files" % (master, pin))

    def connect(self):
        # Nets join across assigns, the right side naming the net kept
        alias = {}
        for left, right in self.assigns:
            for target, source in zip(left, right):
                alias[target] = source

        def resolve(bit):
            seen = 0
            while bit in alias and seen < 100:
                bit = alias[bit]
                seen += 1
            return bit

        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                bus = len(bits) > 1
                for index, bit in enumerate(bits):
                    pin_name = "%s[%d]" % (pin, len(bits) - 1 - index) if bus else pin
                    net = resolve(bit)
                    self.pin_net[(name, pin_name)] = net
                    if self.direction(master, pin_name) == "output":
                        self.driver[net] = ("inst", name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))
        self.port_net = {}
        for port, kind in self.ports.items():
            width = self.widths[port]
            bits = [port] if not width else \
                ["%s[%d]" % (port, index) for index in range(min(width), max(width) + 1)]
            for bit in bits:
                net = resolve(bit)
                self.port_net[bit] = net
                if kind == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("", bit))
        for constant in ("1'b0", "1'b1"):
            self.driver[constant] = ("const", constant[-1])

    def master(self, name):
        return self.instances[name][0]

    def is_sequential(self, name):
        master = self.master(name)
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    @property
    def blocks(self):
        if not hasattr(self, "_blocks"):
            self._blocks = {master for master in self.directions if not master.startswith("sg13g2_")}
        return self._blocks

    def is_block(self, name):
        return not self.master(name).startswith("sg13g2_")


class Signatures:
    """Structural signature of each net, up to registers, ports, blocks and constants"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            needed, text = self.step(current)
            missing = [item for item in needed if item not in self.memo]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit("eco: loop through %s" % current)
                stack.extend(missing)
                continue
            value = text(self.memo)
            self.memo[current] = value[1:] if value.startswith("=") else \
                hashlib.sha1(value.encode()).hexdigest()[:20]
            stack.pop()
        return self.memo[net]

    def step(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return [], lambda memo: "undriven"
        if driver[0] == "port":
            return [], lambda memo: "port " + driver[1]
        if driver[0] == "const":
            return [], lambda memo: "const " + driver[1]
        name, pin = driver[1], driver[2]
        master, pins = self.netlist.instances[name]
        if TIE.match(master):
            value = "1" if "hi" in master else "0"
            return [], lambda memo: "const " + value
        if self.netlist.is_sequential(name) or self.netlist.is_block(name):
            return [], lambda memo: "anchor %s/%s" % (name, pin)
        inputs = {}
        for input_pin, bits in pins.items():
            if self.netlist.direction(master, input_pin) != "output":
                inputs[input_pin] = self.netlist.pin_net[(name, input_pin)]
        if BUFFER.match(master):
            source = next(iter(inputs.values()))
            return [source], lambda memo: "=" + memo[source]
        kind = family(master)

        def text(memo):
            values = {pin_name: memo[input_net] for pin_name, input_net in inputs.items()}
            for group in SYMMETRIC.get(kind, []):
                ordered = sorted(values[item] for item in group if item in values)
                for item, value in zip([item for item in group if item in values], ordered):
                    values[item] = value
            if kind in PAIRED:
                pairs = sorted("/".join(values[item] for item in group) for group in PAIRED[kind])
                rest = sorted("%s=%s" % item for item in values.items()
                              if not any(item[0] in group for group in PAIRED[kind]))
                return "%s %s %s %s" % (kind, pin, pairs, rest)
            return "%s %s %s" % (kind, pin, sorted(values.items()))

        return list(inputs.values()), text



def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Liberty functions as Python expressions over bit vectors
def compile_function(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "(":
            value = either()
            assert take() == ")"
        elif item == "!":
            value = "(M^%s)" % primary()
        elif item == "0":
            value = "0"
        elif item == "1":
            value = "M"
        else:
            value = "v[%r]" % item
        while peek() == "'":
            take()
            value = "(M^%s)" % value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(%s&%s)" % (value, primary())
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = "(%s^%s)" % (value, both())
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = "(%s|%s)" % (value, exclusive())
        return value

    expression = either()
    assert position == len(items), text
    return eval("lambda v, M: " + expression)


BLOCKS = [(1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
BLOCK_BITS = 512
MASK = (1 << (BLOCK_BITS * len(BLOCKS))) - 1


def anchor_vector(key, cache={}):
    """Random bits for a register output, port or block pin, denser or sparser by block"""
    if key not in cache:
        import random
        generator = random.Random(int(hashlib.sha1(repr(key).encode()).hexdigest()[:16], 16))
        value = 0
        for index, (ands, inverted) in enumerate(BLOCKS):
            block = (1 << BLOCK_BITS) - 1
            for _ in range(ands):
                block &= generator.getrandbits(BLOCK_BITS)
            if inverted:
                block ^= (1 << BLOCK_BITS) - 1
            value |= block << (index * BLOCK_BITS)
        cache[key] = value
    return cache[key]


class Simulator:
    """Values of every net for the same random register, port and block values"""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.values = {}

    def anchor(self, name, pin):
        if self.netlist.is_block(name):
            return anchor_vector(("block", name, pin))
        if pin == "Q_N":
            return MASK ^ anchor_vector(("register", register_base(name), "Q"))
        return anchor_vector(("register", register_base(name), pin))

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
            elif driver[0] == "port":
                self.values[current] = anchor_vector(("port", driver[1]))
            elif driver[0] == "const":
                self.values[current] = MASK if driver[1] == "1" else 0
            else:
                name, pin = driver[1], driver[2]
                master = self.netlist.master(name)
                if self.netlist.is_sequential(name) or self.netlist.is_block(name):
                    self.values[current] = self.anchor(name, pin)
                else:
                    function = self.functions.get(master, {}).get(pin)
                    if function is None:
                        raise SystemExit("eco: no function for %s/%s" % (master, pin))
                    key = (master, pin)
                    if key not in self.compiled:
                        self.compiled[key] = compile_function(function)
                    inputs = {}
                    missing = []
                    for input_pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
                        input_net = self.netlist.pin_net.get((name, input_pin))
                        if input_net is None:
                            inputs[input_pin] = 0
                        elif input_net in self.values:
                            inputs[input_pin] = self.values[input_net]
                        else:
                            missing.append(input_net)
                    if missing:
                        if len(stack) > 500000:
                            raise SystemExit("eco: loop through %s" % current)
                        stack.extend(missing)
                        continue
                    self.values[current] = self.compiled[key](inputs, MASK)
            stack.pop()
        return self.values[net]


def endpoints(netlist, skip_pins=(), skip_ports=()):
    """Input pins of registers, clock gates and blocks, and output ports, with their nets"""
    found = {}
    for (instance, pin), net in netlist.pin_net.items():
        if (netlist.is_sequential(instance) or netlist.is_block(instance)) and pin not in skip_pins and \
                netlist.direction(netlist.master(instance), pin) != "output":
            found[(instance, pin)] = net
    for bit, net in netlist.port_net.items():
        base = re.sub(r"\[\d+\]$", "", bit)
        if netlist.ports[base] == "output" and not any(re.match(pattern, bit) for pattern in skip_ports):
            found[("", bit)] = net
    return found


def expand_pins(netlist, name):
    master, pins = netlist.instances[name]
    names = []
    for pin, bits in pins.items():
        if len(bits) > 1:
            names.extend("%s[%d]" % (pin, len(bits) - 1 - index) for index in range(len(bits)))
        else:
            names.append(pin)
    return names


def input_pins(netlist, name):
    master = netlist.master(name)
    return [pin for pin in expand_pins(netlist, name) if netlist.direction(master, pin) != "output"]


def output_pins(netlist, name):
    master = netlist.master(name)
    return [pin for pin in expand_pins(netlist, name) if netlist.direction(master, pin) == "output"]


def tcl_name(name):
    return "{" + name + "}"


# Decodes: functions of register outputs and input ports, as a cut binding names them
DECODE_TOKEN = re.compile(r"\s*(\d+'[bhdBHD][0-9a-fA-F_]+|0x[0-9a-fA-F_]+|\d+|[A-Za-z_][A-Za-z0-9_.$]*"
                          r"(?:\[\d+(?::\d+)?\][A-Za-z0-9_.$]*)*|==|!=|[!~&|^()])")


class DecodeError(Exception):
    pass


class Decode:
    """A Boolean expression over register outputs and input ports, in Verilog's operators: ! ~ & ^ |,
    == and != between a bus (or a part of it) and a number, and parentheses"""

    def __init__(self, text):
        self.text = text
        self.items = []
        position = 0
        while position < len(text):
            found = DECODE_TOKEN.match(text, position)
            if not found:
                if text[position:].strip() == "":
                    break
                raise ValueError("can't read '%s'" % text[position:].strip())
            self.items.append(found.group(1))
            position = found.end()
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.items):
            raise ValueError("can't read '%s'" % " ".join(self.items[self.position:]))

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        if self.position >= len(self.items):
            raise ValueError("the expression ends early")
        self.position += 1
        return self.items[self.position - 1]

    def either(self):
        tree = self.exclusive()
        while self.peek() == "|":
            self.take()
            tree = ("|", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.take()
            tree = ("^", tree, self.both())
        return tree

    def both(self):
        tree = self.compare()
        while self.peek() == "&":
            self.take()
            tree = ("&", tree, self.compare())
        return tree

    def compare(self):
        tree = self.unary()
        if self.peek() in ("==", "!="):
            operator = self.take()
            value = self.take()
            found = re.match(r"(?:(\d+)'([bhdBHD]))?(0x)?([0-9a-fA-F_]+)$", value)
            if not found:
                raise ValueError("%s wants a number after it, not '%s'" % (operator, value))
            base = {"b": 2, "h": 16, "d": 10}[found.group(2).lower()] if found.group(2) else \
                (16 if found.group(3) else 10)
            tree = (operator, tree, int(found.group(4).replace("_", ""), base),
                    int(found.group(1)) if found.group(1) else None)
        return tree

    def unary(self):
        item = self.take()
        if item in ("!", "~"):
            return ("!", self.unary())
        if item == "(":
            tree = self.either()
            if self.take() != ")":
                raise ValueError("a parenthesis is not closed")
            return tree
        if not re.match(r"[A-Za-z_]", item):
            raise ValueError("'%s' stands where a name should" % item)
        return ("name", item)

    def bits(self, resolve):
        """The signals that the expression reads, by name, as a bus's bits resolve them"""
        found = []

        def walk(tree):
            if tree[0] == "name":
                found.extend(bit for bit in resolve(tree) if bit not in found)
            else:
                for branch in tree[1:]:
                    if isinstance(branch, tuple):
                        walk(branch)
        walk(self.tree)
        return found

    def evaluate(self, resolve, columns, mask):
        def value(tree, width_wanted=1):
            kind = tree[0]
            if kind == "name":
                bits = [columns[bit] for bit in resolve(tree)]
                if width_wanted == 1 and len(bits) != 1:
                    raise ValueError("%s is %d bits wide: compare it with a number" % (tree[1], len(bits)))
                return bits
            if kind == "!":
                return [mask ^ value(tree[1])[0]]
            if kind in ("&", "|", "^"):
                left, right = value(tree[1])[0], value(tree[2])[0]
                return [{"&": left & right, "|": left | right, "^": left ^ right}[kind]]
            operator, operand, number, width = tree
            if operand[0] != "name":
                raise ValueError("%s compares a bus or a part of one with a number" % operator)
            bits = value(operand, 0)
            if number >> len(bits) or (width is not None and width != len(bits)):
                raise ValueError("%s does not fit the %d bits of %s" % (number, len(bits), operand[1]))
            equal = mask
            for index, bit in enumerate(bits):
                equal &= bit if (number >> index) & 1 else mask ^ bit
            return [equal if operator == "==" else mask ^ equal]
        return value(self.tree)[0]


def decode_bits(layout, layout_registers):
    """How a decode's names resolve in the layout: a register (its name without the synthesis
    tag) or an input port, a bus of either, or a part of a bus ([high:low]); bits least
    significant first"""
    inputs = {bit for bit, net in layout.port_net.items()
              if layout.ports[re.sub(r"\[\d+\]$", "", bit)] == "input"}
    registers = {key for key, name in layout_registers.items() if not layout.is_block(name)}

    def known(bit):
        return bit in registers or bit in inputs

    def resolve(tree):
        name = tree[1]
        if known(name):
            return [name]
        part = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = 1 if high >= low else -1
            bits = ["%s[%d]" % (part.group(1), index) for index in range(low, high + step, step)]
            missing = [bit for bit in bits if not known(bit)]
            if missing:
                raise ValueError("%s is no register or input port of the layout" % missing[0])
            return bits
        indices = sorted(int(found.group(1)) for found in
                         (re.match(re.escape(name) + r"\[(\d+)\]$", bit) for bit in
                          list(registers) + list(inputs)) if found)
        if not indices or indices != list(range(indices[0], indices[-1] + 1)):
            raise ValueError("%s is no register, input port or bus of either in the layout" % name)
        return ["%s[%d]" % (name, index) for index in indices]
    return resolve


def find_decoded_net(layout, functions, layout_registers, text, limit=20):
    """The one net of the layout that equals a decode on every value of the signals that it reads.
    Candidates are the nets of the logic that those signals alone drive; nets that buffers and
    inverters copy from one net count as one signal. Returns the net, its driver and the counts of
    signals and nets tried, or raises DecodeError with the cause."""
    try:
        decode = Decode(text)
        resolve = decode_bits(layout, layout_registers)
        bits = decode.bits(resolve)
    except ValueError as error:
        raise DecodeError(str(error))
    if len(bits) > limit:
        raise DecodeError("it reads %d signals, more than the %d that are tried on every value" % (len(bits), limit))

    # Every value of the signals at once, one bit per value
    count = 1 << len(bits)
    mask = (1 << count) - 1
    columns = {}
    for index, bit in enumerate(bits):
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        width = 2 << index
        while width < count:
            pattern |= pattern << width
            width *= 2
        columns[bit] = pattern & mask
    try:
        want = decode.evaluate(resolve, columns, mask)
    except ValueError as error:
        raise DecodeError(str(error))
    if want in (0, mask):
        raise DecodeError("it is constant %d" % (1 if want else 0))

    # Seed the signals' nets, then take each gate whose inputs all have values
    values = {}
    for bit in bits:
        if bit in layout_registers:
            name = layout_registers[bit]
            for pin in output_pins(layout, name):
                if pin == "Q":
                    values[layout.pin_net[(name, pin)]] = columns[bit]
                elif pin == "Q_N":
                    values[layout.pin_net[(name, pin)]] = mask ^ columns[bit]
        else:
            values[layout.port_net[bit]] = columns[bit]
    compiled = {}
    todo = list(values)
    while todo:
        net = todo.pop()
        for name, _ in layout.loads.get(net, []):
            if not name or layout.is_sequential(name) or layout.is_block(name):
                continue
            master = layout.master(name)
            outputs = [pin for pin in output_pins(layout, name) if layout.pin_net[(name, pin)] not in values]
            if not outputs:
                continue
            inputs = {}
            for pin in input_pins(layout, name):
                source = layout.pin_net[(name, pin)]
                driver = layout.driver.get(source)
                if source in values:
                    inputs[pin] = values[source]
                elif driver and driver[0] == "const":
                    inputs[pin] = mask if driver[1] == "1" else 0
                elif driver and driver[0] == "inst" and TIE.match(layout.master(driver[1])):
                    inputs[pin] = mask if "hi" in layout.master(driver[1]) else 0
                else:
                    break
            else:
                for pin in outputs:
                    function = functions.get(master, {}).get(pin)
                    if function is None:
                        raise SystemExit("eco: no function for %s/%s" % (master, pin))
                    if (master, pin) not in compiled:
                        compiled[(master, pin)] = compile_function(function)
                    for input_pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
                        inputs.setdefault(input_pin, 0)
                    output = layout.pin_net[(name, pin)]
                    values[output] = compiled[(master, pin)](inputs, mask)
                    todo.append(output)

    # One signal: nets that buffers and inverters copy from one net count as one, the nearest taken
    matches = [net for net, value in values.items() if value == want]

    def stem(net):
        steps = 0
        driver = layout.driver.get(net)
        while driver and driver[0] == "inst" and (BUFFER.match(layout.master(driver[1])) or
                                                  INVERTER.match(layout.master(driver[1]))):
            net = layout.pin_net[(driver[1], input_pins(layout, driver[1])[0])]
            steps += 1
            driver = layout.driver.get(net)
        return net, steps
    signals = {}
    for net in matches:
        source, steps = stem(net)
        signals.setdefault(source, []).append((steps, net))
    roots = sorted(min(copies)[1] for copies in signals.values())

    def named(net):
        driver = layout.driver[net]
        return "%s (%s)" % (net, "port " + driver[1] if driver[0] == "port" else "%s/%s" % driver[1:])
    if not roots:
        raise DecodeError("no net of the layout decodes it (%d signals, %d nets of their logic tried)" %
                          (len(bits), len(values)))
    if len(roots) > 1:
        raise DecodeError("%d nets of the layout decode it, where a binding needs exactly one: %s" %
                          (len(roots), ", ".join(named(net) for net in roots)))
    return roots[0], named(roots[0]), len(bits), len(values)


def read_cut(options, functions, directions, eco, layout, eco_registers, layout_registers, eco_values,
             layout_values, eco_ends, changed, new_net, layout_source, note):
    """Cells, bindings and checks of a cut. Each cut input takes the layout's source of a register
    pin (a D pin's driver, or a register's output, new or kept) or the one net of the layout that
    equals a decode of register outputs and input ports; each cut output drives an input pin of a
    new register, or of a kept one whose endpoint the patch changes, in place of its cone. The
    cut's outputs must equal the patched netlist's on the shared random values."""
    cut = Netlist(options.cut, directions)
    bindings = {}
    lines = {}
    for number, line in enumerate(open(options.cut_map), 1):
        fields = line.split("#")[0].split(None, 2)
        if not fields:
            continue
        if len(fields) != 3:
            raise SystemExit("eco: %s:%d: want port, register and pin, or port, decode and expression" %
                             (options.cut_map, number))
        port, register, pin = fields
        pin = pin.strip()
        if port not in cut.port_net or port in bindings:
            raise SystemExit("eco: %s:%d: %s is no port of the cut, or bound twice" %
                             (options.cut_map, number, port))
        if register != "decode" and len(pin.split()) != 1:
            raise SystemExit("eco: %s:%d: want port, register and pin" % (options.cut_map, number))
        bindings[port] = (register, pin)
        lines[port] = number
    unbound = sorted(set(cut.port_net) - set(bindings))
    if unbound:
        raise SystemExit("eco: cut ports without a binding: %s" % " ".join(unbound))

    sources, values, outputs, checks = {}, {}, {}, []
    for port, (instance, pin) in sorted(bindings.items()):
        net = cut.port_net[port]
        kind = cut.ports[re.sub(r"\[\d+\]$", "", port)]
        if kind == "input" and instance == "decode":
            try:
                layout_net, driver, signals, tried = find_decoded_net(layout, functions, layout_registers, pin)
            except DecodeError as error:
                raise SystemExit("eco: %s:%d: cut input %s, decode %s: %s" %
                                 (options.cut_map, lines[port], port, pin, error))
            note("binding %s: %s decodes %s (%d signals, %d nets of their logic tried)" %
                 (port, driver, pin, signals, tried))
            values[net] = layout_values.of(layout_net)
            sources[net] = layout_source(layout_net)
        elif kind == "input" and instance not in eco_registers:
            raise SystemExit("eco: cut input %s names %s, which is no register of the patched netlist; "
                             "bind a net of the layout's logic by what it decodes" % (port, instance))
        elif kind == "input":
            eco_name = eco_registers[instance]
            if eco.direction(eco.master(eco_name), pin) == "output":
                eco_net = eco.pin_net[(eco_name, pin)]
                values[net] = eco_values.of(eco_net)
                if instance in layout_registers:
                    sources[net] = ("pin", layout_registers[instance], pin)
                else:
                    sources[net] = ("new", new_net(eco_net))
            else:
                if instance not in layout_registers:
                    raise SystemExit("eco: cut input %s reads the pin of %s, which the layout lacks" %
                                     (port, instance))
                layout_net = layout.pin_net[(layout_registers[instance], pin)]
                values[net] = layout_values.of(layout_net)
                sources[net] = layout_source(layout_net)
        else:
            if instance not in eco_registers:
                raise SystemExit("eco: cut output %s drives %s, which is no register of the patched netlist" %
                                 (port, instance))
            eco_name = eco_registers[instance]
            key = (eco_name, pin)
            if key not in changed and instance in layout_registers:
                raise SystemExit("eco: cut output %s drives %s/%s, which the patch does not change" %
                                 (port, instance, pin))
            if key not in eco.pin_net:
                raise SystemExit("eco: cut output %s drives %s/%s, which the patched netlist lacks" %
                                 (port, instance, pin))
            outputs[key] = net
            checks.append((port, key, eco.pin_net[key]))

    # Evaluate the cut on the same values as the two netlists
    compiled = {}
    todo = list(cut.instances)
    while todo:
        waiting = []
        for name in todo:
            master, _ = cut.instances[name]
            ready = True
            for pin in input_pins(cut, name):
                if cut.pin_net[(name, pin)] not in values:
                    ready = False
            if not ready:
                waiting.append(name)
                continue
            for pin in output_pins(cut, name):
                function = functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit("eco: no function for %s/%s" % (master, pin))
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile_function(function)
                inputs = {input_pin: values[cut.pin_net[(name, input_pin)]] for input_pin in input_pins(cut, name)}
                values[cut.pin_net[(name, pin)]] = compiled[(master, pin)](inputs, MASK)
        if len(waiting) == len(todo):
            raise SystemExit("eco: the cut has a loop or an undriven net at %s" % " ".join(sorted(waiting)))
        todo = waiting
    differ = [port for port, key, eco_net in checks if values[cut.port_net[port]] != eco_values.of(eco_net)]
    if differ:
        raise SystemExit("eco: the cut differs from the patched netlist at %s" % " ".join(differ))
    note("cut: %s, %d gates, %d endpoints in place of their cones, equal to the patched netlist on the "
         "random values" % (options.cut, len(cut.instances), len(outputs)))

    # Cells and their connections; the cut's own nets become new nets, named apart from the cells
    # since a netlist can't give a net and an instance one name
    def cut_net(net):
        if net in sources:
            return sources[net]
        return ("new", "eco_cut_net_" + re.sub(r"\W", "_", net))
    cells = []
    for name in sorted(cut.instances):
        master, _ = cut.instances[name]
        pins = {}
        for pin in expand_pins(cut, name):
            direction = "output" if pin in output_pins(cut, name) else "input"
            pins[pin] = (direction, cut_net(cut.pin_net[(name, pin)]))
        cells.append(("eco_cut_" + name, master, pins))
    return cells, {key: cut_net(net) for key, net in outputs.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-pins", default="SCD SCE", help="pins that scan adds to a flop")
    parser.add_argument("--scan-ports", default=r"scan_out\[", help="output ports that scan stitching drives")
    parser.add_argument("--edits", required=True, help="Tcl edit script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cut", help="gate-level module that stands in for the cones of the endpoints that "
                        "its map names, between nets that the layout already has")
    parser.add_argument("--cut-map", help="each binding of the cut: port, register and pin, or port, "
                        "'decode' and an expression of register outputs and input ports")
    options = parser.parse_args()
    if bool(options.cut) != bool(options.cut_map):
        parser.error("--cut and --cut-map go together")

    functions = {}
    directions = read_directions(options.liberty, functions)
    print("eco: reading %s, %s and %s" % (options.base, options.eco, options.layout), flush=True)
    base = Netlist(options.base, directions)
    eco = Netlist(options.eco, directions)
    layout = Netlist(options.layout, directions)
    report = open(options.report, "w")

    def note(line):
        print("eco: " + line, flush=True)
        report.write(line + "\n")

    # Count the synthesized gates that have no structural twin in the other netlist
    base_signatures = Signatures(base)
    eco_signatures = Signatures(eco)

    def gate_signatures(netlist, signatures):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if netlist.is_sequential(name) or netlist.is_block(name) or TIE.match(master) or BUFFER.match(master):
                continue
            for pin in output_pins(netlist, name):
                found[name] = signatures.of(netlist.pin_net[(name, pin)])
        return found

    base_gates = gate_signatures(base, base_signatures)
    eco_gates = gate_signatures(eco, eco_signatures)
    base_set = set(base_gates.values())
    eco_set = set(eco_gates.values())
    note("synthesis: %d gates in the base netlist and %d in the ECO netlist, buffers and ties aside; "
         "%d ECO gates and %d base gates have no structural twin in the other" %
         (len(base_gates), len(eco_gates), sum(1 for value in eco_gates.values() if value not in base_set),
          sum(1 for value in base_gates.values() if value not in eco_set)))

    # Registers by name, the synthesis tag aside
    layout_registers = {register_base(name): name for name in layout.instances
                        if layout.is_sequential(name) or layout.is_block(name)}
    eco_registers = {register_base(name): name for name in eco.instances
                     if eco.is_sequential(name) or eco.is_block(name)}
    new_registers = sorted(name for key, name in eco_registers.items() if key not in layout_registers)
    gone_registers = sorted(name for key, name in layout_registers.items() if key not in eco_registers)
    for name in new_registers:
        if eco.is_block(name):
            raise SystemExit("eco: block %s is new, which an ECO can't place" % name)
    for name in gone_registers:
        if layout.is_block(name):
            raise SystemExit("eco: block %s is gone from the ECO netlist" % name)

    # Simulate both netlists on the same register, port and block values
    eco_values = Simulator(eco, functions)
    layout_values = Simulator(layout, functions)
    scan_pins = options.scan_pins.split()
    eco_ends = endpoints(eco, scan_pins, [options.scan_ports])
    layout_ends = endpoints(layout, scan_pins, [options.scan_ports])

    def layout_end(key):
        instance, pin = key
        if instance == "":
            return key
        return (layout_registers.get(register_base(instance), ""), pin)

    # Nets that a new register reaches through logic. Random values can miss a rare case of such a
    # net, as the one value of a word that saturates, so these count as changed whatever they show.
    reached = set()
    todo = [eco.pin_net[(name, pin)] for name in new_registers for pin in output_pins(eco, name)
            if (name, pin) in eco.pin_net]
    while todo:
        net = todo.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in eco.loads.get(net, []):
            if instance and not (eco.is_sequential(instance) or eco.is_block(instance)):
                todo.extend(eco.pin_net[(instance, output)] for output in output_pins(eco, instance)
                            if (instance, output) in eco.pin_net)

    changed = []
    for key in sorted(eco_ends):
        if key[0] in new_registers:
            continue
        other = layout_end(key)
        if other not in layout_ends:
            raise SystemExit("eco: endpoint %s/%s of the ECO netlist is not in the layout" % key)
        if eco_ends[key] in reached or eco_values.of(eco_ends[key]) != layout_values.of(layout_ends[other]):
            changed.append(key)
    note("endpoints: %d in the layout, %d in the ECO netlist, %d changed" %
         (len(layout_ends), len(eco_ends), len(changed)))
    note("registers: %d new, %d gone" % (len(new_registers), len(gone_registers)))
    for key in changed:
        note(("  changed %s/%s" % key) if key[0] else "  changed port %s" % key[1])
    for name in new_registers:
        note("  new register %s (%s)" % (name, eco.master(name)))
    for name in gone_registers:
        note("  gone register %s" % name)

    # Index the layout's nets by value, the driver of a buffer tree first
    by_value = {}
    for net in layout.driver:
        if net in ("1'b0", "1'b1"):
            continue
        value = layout_values.of(net)
        if value in (0, MASK):
            continue
        driver = layout.driver[net]
        rooted = not (driver[0] == "inst" and BUFFER.match(layout.master(driver[1])))
        if value not in by_value or (rooted and not by_value[value][1]):
            by_value[value] = (net, rooted)

    def layout_source(net):
        """The layout pin or port that drives a layout net"""
        driver = layout.driver[net]
        if driver[0] == "port":
            return ("port", driver[1])
        return ("pin", driver[1], driver[2])

    # Walk back from each changed endpoint and each new register's inputs to logic that the layout has
    sources = {}
    new_gates = []
    cell_names = {}
    net_names = {}
    for name in new_registers:
        cell_names[name] = name

    def new_net(net):
        if net not in net_names:
            net_names[net] = "eco_net_%d" % len(net_names)
        return net_names[net]

    def source_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in sources:
                stack.pop()
                continue
            driver = eco.driver.get(current)
            if driver is None:
                raise SystemExit("eco: net %s of the ECO netlist has no driver" % current)
            if driver[0] == "const":
                sources[current] = ("const", driver[1])
            elif driver[0] == "port":
                sources[current] = ("port", driver[1])
            else:
                name, pin = driver[1], driver[2]
                master = eco.master(name)
                if TIE.match(master):
                    sources[current] = ("const", "1" if "hi" in master else "0")
                elif eco.is_sequential(name) or eco.is_block(name):
                    if name in cell_names:
                        sources[current] = ("new", new_net(current))
                    else:
                        sources[current] = ("pin", layout_registers[register_base(name)], pin)
                elif current not in reached and eco_values.of(current) in by_value:
                    sources[current] = layout_source(by_value[eco_values.of(current)][0])
                elif BUFFER.match(master):
                    source = eco.pin_net[(name, input_pins(eco, name)[0])]
                    if source not in sources:
                        stack.append(source)
                        continue
                    sources[current] = sources[source]
                else:
                    if name not in cell_names:
                        cell_names[name] = "eco_cell_%d" % len(new_gates)
                        new_gates.append(name)
                    sources[current] = ("new", new_net(current))
                    missing = [eco.pin_net[(name, input_pin)] for input_pin in input_pins(eco, name)
                               if eco.pin_net[(name, input_pin)] not in sources]
                    if missing:
                        stack.extend(missing)
                        continue
            stack.pop()
        return sources[net]

    # A cut stands in for the patched netlist's cones of the endpoints that it drives
    cut_cells, cut_outputs = [], {}
    if options.cut:
        cut_cells, cut_outputs = read_cut(options, functions, directions, eco, layout, eco_registers,
                                          layout_registers, eco_values, layout_values, eco_ends,
                                          set(changed), new_net, layout_source, note)
    for key in changed:
        if key in cut_outputs:
            continue
        source_of(eco_ends[key])
    for name in new_registers:
        for pin in input_pins(eco, name):
            if (name, pin) not in cut_outputs:
                source_of(eco.pin_net[(name, pin)])
    counts = defaultdict(int)
    for name in new_gates:
        counts[eco.master(name)] += 1
    if options.cut:
        note("new cells: %d gates of the patched netlist, %d of the cut and %d registers" %
             (len(new_gates), len(cut_cells), len(new_registers)))
        for name, master, pins in cut_cells:
            counts[master] += 1
    else:
        note("new cells: %d gates and %d registers" % (len(new_gates), len(new_registers)))
    for master in sorted(counts):
        note("  %-20s %d" % (master, counts[master]))

    # Edit script
    out = open(options.edits, "w")
    out.write("# Layout edits for %s\n\n" % options.eco)

    def connection(instance, pin, source):
        kind = source[0]
        if kind == "new":
            return "eco_connect_new %s %s %s" % (tcl_name(instance), pin, tcl_name(source[1]))
        if kind == "const":
            return "eco_connect_constant %s %s %s" % (tcl_name(instance), pin, source[1])
        if kind == "port":
            return "eco_connect_port %s %s %s" % (tcl_name(instance), pin, tcl_name(source[1]))
        return "eco_connect_signal %s %s %s %s" % (tcl_name(instance), pin, tcl_name(source[1]), source[2])

    out.write("# Create the new cells\n")
    for name in new_gates + new_registers:
        master = eco.master(name)
        kind = "gate"
        if name in new_registers:
            kind = "register"
        out.write("eco_create %s %s %s\n" % (master, tcl_name(cell_names[name]), kind))
    for name, master, pins in cut_cells:
        out.write("eco_create %s %s gate\n" % (master, tcl_name(name)))
    out.write("\n# Connect their outputs\n")
    for name in new_gates + new_registers:
        for pin in output_pins(eco, name):
            net = eco.pin_net[(name, pin)]
            if net in net_names:
                out.write("eco_connect_new %s %s %s\n" % (tcl_name(cell_names[name]), pin, tcl_name(net_names[net])))
    for name, master, pins in cut_cells:
        for pin, (direction, source) in pins.items():
            if direction == "output":
                out.write("eco_connect_new %s %s %s\n" % (tcl_name(name), pin, tcl_name(source[1])))
    out.write("\n# Connect their inputs\n")
    for name in new_gates + new_registers:
        for pin in input_pins(eco, name):
            source = cut_outputs[(name, pin)] if (name, pin) in cut_outputs else source_of(eco.pin_net[(name, pin)])
            out.write(connection(cell_names[name], pin, source) + "\n")
    for name, master, pins in cut_cells:
        for pin, (direction, source) in pins.items():
            if direction != "output":
                out.write(connection(name, pin, source) + "\n")
    out.write("\n# Move the changed endpoints\n")
    for key in changed:
        instance, pin = layout_end(key)
        source = cut_outputs[key] if key in cut_outputs else source_of(eco_ends[key])
        if instance == "":
            raise SystemExit("eco: output port %s changes, which this script does not edit" % pin)
        out.write("eco_disconnect %s %s\n" % (tcl_name(instance), pin))
        out.write(connection(instance, pin, source) + "\n")
    out.write("\n# Take out the registers that are gone\n")
    for name in gone_registers:
        out.write("eco_remove_register %s\n" % tcl_name(name))
    out.close()
    note("wrote %s" % options.edits)


if __name__ == "__main__":
    main()
