#!/usr/bin/env python3
"""Exhaustive check of the spectral-inversion ECO's cut (eco/invert_q_cut.v) against its formulas

Each output of the cut is evaluated from the kit's Liberty functions on every value of the inputs
that it reads, and compared with the function that the cut's header gives:
  new_d       = invert ? (old_d == -8192 ? 8191 : -old_d) : old_d     (14 bits)
  rdata_new   = rdata_old | (rdata_local & rdata_control & invert_q)
  invert_q_d  = write_enable ? wdata : invert_q
Every bit of new_d must end in a gate of one kind that reads its own bit of old_d and drives the
register's pin: where a bit's cells stand, and what drives a long wire, is the ECO stage's choice.
Exit status 1 on any difference, or on an output or input that the check does not know.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_cones import Netlist, compile_function, input_pins, output_pins, read_directions  # noqa: E402


def evaluate(cut, functions, values, mask):
    compiled = {}
    todo = list(cut.instances)
    while todo:
        waiting = []
        for name in todo:
            master, _ = cut.instances[name]
            nets = [cut.pin_net[(name, pin)] for pin in input_pins(cut, name)]
            if any(net not in values for net in nets):
                waiting.append(name)
                continue
            for pin in output_pins(cut, name):
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(functions[master][pin])
                inputs = {input_pin: values[cut.pin_net[(name, input_pin)]] for input_pin in input_pins(cut, name)}
                values[cut.pin_net[(name, pin)]] = compiled[key](inputs, mask)
        if len(waiting) == len(todo):
            raise SystemExit("check_cut: loop or undriven net at %s" % " ".join(sorted(waiting)))
        todo = waiting
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cut", required=True)
    parser.add_argument("--liberty", required=True)
    options = parser.parse_args()
    functions = {}
    directions = read_directions([options.liberty], functions)
    cut = Netlist(options.cut, directions)
    known_inputs = {"invert", "rdata_old", "rdata_local", "rdata_control", "invert_q", "write_enable", "wdata"} | \
        {"old_d[%d]" % bit for bit in range(14)}
    known_outputs = {"rdata_new", "invert_q_d"} | {"new_d[%d]" % bit for bit in range(14)}
    ports = {port: kind for port, kind in ((bit, cut.ports[bit.split("[")[0]]) for bit in cut.port_net)}
    unknown = sorted(port for port, kind in ports.items()
                     if port not in (known_inputs if kind == "input" else known_outputs))
    if unknown:
        raise SystemExit("check_cut: ports that the check does not know: %s" % " ".join(unknown))
    missing = sorted(port for port in known_outputs if port not in ports)
    if missing:
        raise SystemExit("check_cut: outputs missing from the cut: %s" % " ".join(missing))

    # Check that every bit of new_d ends alike
    endings = {}
    for bit in range(14):
        driver = cut.driver.get(cut.port_net["new_d[%d]" % bit])
        if not driver or driver[0] != "inst":
            raise SystemExit("check_cut: new_d[%d] has no gate of the cut driving it" % bit)
        name = driver[1]
        reads = {cut.pin_net[(name, pin)] for pin in input_pins(cut, name)}
        endings[bit] = (cut.master(name), cut.port_net["old_d[%d]" % bit] in reads)
    masters = sorted({master for master, _ in endings.values()})
    odd = [bit for bit, (master, reads_old) in endings.items() if not reads_old or master != endings[0][0]]
    if len(masters) > 1 or odd:
        for bit in odd:
            print("check_cut: new_d[%d] ends in %s%s" % (bit, endings[bit][0],
                                                       "" if endings[bit][1] else ", which does not read old_d[%d]" % bit))
        raise SystemExit("check_cut: %s ends the bits of new_d in %s; every bit must end in one gate of one kind "
                         "that reads its old_d bit" % (options.cut, " and ".join(masters)))
    print("check_cut: every bit of new_d ends in %s reading its old_d bit" % masters[0])

    # Every value of the 15 inputs of the out_q cells at once, one bit per value; the other inputs
    # take every value of their own 6 bits, repeated
    count = 1 << 15
    mask = (1 << count) - 1

    def column(bit):
        return sum(1 << value for value in range(count) if (value >> bit) & 1)

    values = {cut.port_net["old_d[%d]" % bit]: column(bit) for bit in range(14)}
    values[cut.port_net["invert"]] = column(14)
    for index, port in enumerate(["rdata_old", "rdata_local", "rdata_control", "invert_q", "write_enable", "wdata"]):
        values[cut.port_net[port]] = column(index)
    values = evaluate(cut, functions, values, mask)

    failures = 0
    for value in range(count):
        old = value & 0x3fff
        invert = (value >> 14) & 1
        want = old if not invert else (0x1fff if old == 0x2000 else (-old) & 0x3fff)
        got = sum(((values[cut.port_net["new_d[%d]" % bit]] >> value) & 1) << bit for bit in range(14))
        if got != want:
            failures += 1
            if failures <= 5:
                print("check_cut: old_d %04x invert %d gives %04x, want %04x" % (old, invert, got, want))
    for value in range(64):
        rdata_old, local, control, invert_q, enable, wdata = ((value >> bit) & 1 for bit in range(6))
        want = {"rdata_new": rdata_old | (local & control & invert_q),
                "invert_q_d": wdata if enable else invert_q}
        for port, expected in want.items():
            if (values[cut.port_net[port]] >> value) & 1 != expected:
                failures += 1
                print("check_cut: %s wrong for inputs %s" % (port, format(value, "06b")))
    if failures:
        raise SystemExit("check_cut: %s differs from its formulas in %d values" % (options.cut, failures))
    print("check_cut: %s equals its formulas on all %d values of out_q's inputs and all 64 of the others"
          % (options.cut, count))


if __name__ == "__main__":
    main()
