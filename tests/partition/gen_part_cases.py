#!/usr/bin/env python3
# Partition bench cases
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
from model.partition_model import PartitionModel, CHANNELS  # noqa: E402

CASES = ROOT / "tests" / "partition" / "cases"

STEP, RESET, END = 0, 1, 2

# Stimulus word, least significant field first, each field on whole hex digits
STIMULUS_FIELDS = [
    ("op", 4), ("phase", 4), ("reset_phase", 4), ("reset_edges", 8),
    ("in_valid", 4), ("in_channel", 4), ("in_sample", 24), ("slot_sync", 4),
    ("cascade_valid", 4), ("cascade_i", 16), ("cascade_q", 16),
    ("cfg_req", 4), ("cfg_write", 4), ("cfg_addr", 12), ("cfg_wdata", 32),
    ("fwd_ack", 4), ("fwd_rdata", 32),
]
EXPECTED_FIELDS = [
    ("in_ready", 4), ("in_phase", 4), ("out_valid", 4), ("out_first", 4), ("out_i", 16), ("out_q", 16),
    ("cfg_ack", 4), ("cfg_rdata", 32), ("cfg_fwd_req", 4), ("cfg_fwd_write", 4), ("cfg_fwd_addr", 12),
    ("cfg_fwd_wdata", 32),
]


def pack(fields, values):
    word = 0
    shift = 0
    for name, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << shift
        shift += width
    return "%0*x" % (shift // 4, word)


class Traffic:
    """Ingress samples on all 16 channels, each at its own rate in samples per frame."""

    def __init__(self, rng, rates):
        self.rng = rng
        self.rates = list(rates)
        self.credit = [rng.random() for _ in range(CHANNELS)]
        self.queue = []
        self.head = None

    def offer(self):
        for channel in range(CHANNELS):
            self.credit[channel] += self.rates[channel] / 32.0
            while self.credit[channel] >= 1.0:
                self.credit[channel] -= 1.0
                if len(self.queue) < 96:
                    self.queue.append(channel)
        sample = self.rng.getrandbits(24)
        self.head = None
        if self.queue and self.rng.random() < 0.9:
            self.head = self.queue[0]
            return 1, self.head, sample
        if self.rng.random() < 0.03:
            return 1, self.rng.randrange(CHANNELS), sample
        return 0, self.rng.randrange(CHANNELS), sample

    def accepted(self):
        if self.head is not None:
            self.queue.pop(0)


class Requester:
    """East side of the configuration link, four-phase, fields free while the level is low."""

    def __init__(self, rng, gap=(2, 12)):
        self.rng = rng
        self.gap = gap
        self.pending = []
        self.current = None
        self.acked = False
        self.linger = 0
        self.wait = 0
        self.move_held_fields = False
        self.replies = []

    def queue(self, write, addr, wdata):
        self.pending.append((write, addr & 0x1FF, wdata & 0xFFFFFFFF))

    def drive(self, pins):
        rng = self.rng
        if self.current is not None:
            if pins["cfg_ack"] and not self.acked:
                self.acked = True
                self.replies.append((self.current, pins["cfg_rdata"]))
                self.linger = rng.choice([0, 0, 0, 1, 2])
            if self.acked:
                if self.linger == 0:
                    self.current = None
                    self.wait = rng.randrange(*self.gap)
                else:
                    # Fields are free once cfg_ack is high
                    self.linger -= 1
                    return 1, rng.randrange(2), rng.randrange(512), rng.getrandbits(32)
            else:
                write, addr, wdata = self.current
                if self.move_held_fields and pins["cfg_fwd_req"] and not pins["cfg_ack"]:
                    # Break the hold rule while the west is busy
                    addr = (addr & 0x100) | rng.randrange(256)
                    if rng.random() < 0.2:
                        addr ^= 0x100
                    write = rng.randrange(2)
                    wdata = rng.getrandbits(32)
                return 1, write, addr, wdata
        if self.current is None and not pins["cfg_ack"] and self.pending:
            if self.wait > 0:
                self.wait -= 1
            else:
                self.current = self.pending.pop(0)
                self.acked = False
                write, addr, wdata = self.current
                return 1, write, addr, wdata
        return 0, rng.randrange(2), rng.randrange(512), rng.getrandbits(32)

    def idle(self):
        return self.current is None and not self.pending


class Responder:
    """West neighbour's answer to cfg_fwd_req, with its own latency."""

    def __init__(self, rng, latency=(1, 6)):
        self.rng = rng
        self.latency = latency
        self.ack = 0
        self.rdata = 0
        self.count = None

    def drive(self, pins):
        rng = self.rng
        if not self.ack:
            if pins["cfg_fwd_req"]:
                if self.count is None:
                    self.count = rng.randrange(*self.latency)
                if self.count == 0:
                    self.ack = 1
                    self.rdata = rng.getrandbits(32)
                    self.count = None
                else:
                    self.count -= 1
            else:
                self.count = None
        elif not pins["cfg_fwd_req"]:
            if self.count is None:
                self.count = rng.randrange(0, 3)
            if self.count == 0:
                self.ack = 0
                self.count = None
            else:
                self.count -= 1
        return self.ack, self.rdata if self.ack else rng.getrandbits(32)


class Case:
    def __init__(self, name, seed, rates=None):
        self.name = name
        self.rng = random.Random(seed)
        self.model = PartitionModel(seed=seed)
        self.pins = self.model.outputs
        self.records = []
        self.traffic = Traffic(self.rng, rates or [0.5] * CHANNELS)
        self.requester = Requester(self.rng)
        self.responder = Responder(self.rng)
        self.sync_every_frame = False
        self.counts = dict(steps=0, resets=0, resyncs=0, in_phase=0, accepted=0)

    def expected(self, outputs):
        values = dict(outputs)
        values["out_i"] = outputs["out_i"] & 0xFFFF
        values["out_q"] = outputs["out_q"] & 0xFFFF
        return values

    def inputs(self, sync=0):
        rng = self.rng
        valid, channel, sample = self.traffic.offer()
        req, write, addr, wdata = self.requester.drive(self.pins)
        fwd_ack, fwd_rdata = self.responder.drive(self.pins)
        if self.sync_every_frame and self.model.slot == 31:
            sync = 1
        return dict(phase=rng.randrange(4), in_valid=valid, in_channel=channel, in_sample=sample,
                    slot_sync=sync, cascade_valid=rng.randrange(2), cascade_i=rng.getrandbits(16),
                    cascade_q=rng.getrandbits(16), cfg_req=req, cfg_write=write, cfg_addr=addr,
                    cfg_wdata=wdata, fwd_ack=fwd_ack, fwd_rdata=fwd_rdata)

    def step(self, sync=0, force=None):
        stimulus = self.inputs(sync)
        if force:
            stimulus.update(force)
            self.traffic.head = None
        if stimulus["in_valid"] and self.pins["in_ready"]:
            self.traffic.accepted()
            self.counts["accepted"] += 1
        if stimulus["slot_sync"]:
            self.counts["resyncs" if self.model.slot != 31 else "in_phase"] += 1
        sample = stimulus["in_sample"]
        cfg = dict(req=stimulus["cfg_req"], write=stimulus["cfg_write"], addr=stimulus["cfg_addr"],
                   wdata=stimulus["cfg_wdata"], fwd_ack=stimulus["fwd_ack"], fwd_rdata=stimulus["fwd_rdata"])
        self.pins = self.model.step(stimulus["in_valid"], stimulus["in_channel"], sample >> 12, sample & 0xFFF,
                                    stimulus["slot_sync"],
                                    (stimulus["cascade_valid"], stimulus["cascade_i"], stimulus["cascade_q"]),
                                    cfg)
        stimulus["op"] = STEP
        self.records.append((stimulus, self.expected(self.pins)))
        self.counts["steps"] += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def reset(self, edges=None, reset_phase=None, sync_after=True):
        """Assert rst_n inside this quarter cycle, clock fast edges under it, release before a quarter edge."""
        rng = self.rng
        stimulus = self.inputs()
        stimulus.update(op=RESET, slot_sync=0,
                        reset_phase=rng.randrange(4) if reset_phase is None else reset_phase,
                        reset_edges=rng.randrange(1, 12) if edges is None else edges)
        self.model.reset()
        self.pins = self.model.outputs
        self.responder.ack = 0
        self.responder.count = None
        self.records.append((stimulus, self.expected(self.pins)))
        self.counts["resets"] += 1
        # The top takes the partitions out of reset on the sync edge
        if sync_after:
            self.step(sync=1)

    def run_until(self, condition, limit=400):
        for _ in range(limit):
            if condition(self.pins):
                return True
            self.step()
        return False

    def clear_during_event(self, channel, underflow, hits=3, attempts=60):
        """Write 1 to a STATUS flag so that the write lands on an edge that sets the flag again."""
        model = self.model
        addr = 0x10 | channel
        data = 1 << (9 if underflow else 8)
        found = 0
        for _ in range(attempts):
            self.run_until(lambda pins: self.requester.idle() and not (model.req_q or model.ack or model.fwd_req
                                                                       or model.fwd_ack_q))
            if underflow:
                self.run_until(lambda pins: model.slot == (2 * channel + 2) % 32, limit=40)
            self.requester.current = (1, addr, data)
            self.requester.acked = False
            self.step(force=None if underflow else dict(in_valid=1, in_channel=channel))
            if underflow:
                found += model.s3["valid"] and model.s3["channel"] == channel and model.s3["under"]
            else:
                found += model.ing_valid and model.ing_channel == channel and model.fill[channel] == 64
            if found >= hits:
                break
        self.counts["clears"] = self.counts.get("clears", 0) + found

    def clear_after_event(self, channel, hits=2, attempts=20):
        """Write 1 to a channel's underflow flag one edge after a visit sets it, then read STATUS back."""
        model = self.model
        addr = 0x10 | channel
        found = 0
        for _ in range(attempts):
            self.run_until(lambda pins: self.requester.idle() and not (model.req_q or model.ack or model.fwd_req
                                                                       or model.fwd_ack_q))
            if not self.run_until(lambda pins: model.s3["valid"] and model.s3["channel"] == channel
                                  and model.s3["under"], limit=80):
                continue

            # The visit commits at this edge and the clear's access starts at the next one
            self.requester.current = (1, addr, 1 << 9)
            self.requester.acked = False
            self.requester.queue(0, addr, 0)
            self.step()
            found += 1
            self.run_until(lambda pins: self.requester.idle(), limit=60)
            if found >= hits:
                break
        self.counts["late_clears"] = self.counts.get("late_clears", 0) + found

    def start_channels(self, rates, frames=16):
        """Fill every channel past half full, then settle at the given rates."""
        self.traffic.rates = [2.4] * CHANNELS
        self.run(32 * frames)
        self.traffic.rates = list(rates)

    def write(self, name, folder=CASES):
        folder.mkdir(parents=True, exist_ok=True)
        end = dict(op=END)
        header = "// generated by tests/partition/gen_part_cases.py from model/partition_model.py; do not edit\n"
        with open(folder / (name + "_stimulus.hex"), "w") as handle:
            handle.write(header)
            for stimulus, _ in self.records:
                handle.write(pack(STIMULUS_FIELDS, stimulus) + "\n")
            handle.write(pack(STIMULUS_FIELDS, end) + "\n")
        with open(folder / (name + "_expected.hex"), "w") as handle:
            handle.write(header)
            for _, expected in self.records:
                handle.write(pack(EXPECTED_FIELDS, expected) + "\n")
            handle.write(pack(EXPECTED_FIELDS, {}) + "\n")


def nominal_rates(rng, spread=0.02):
    return [0.5 * (1 + rng.uniform(-spread, spread)) for _ in range(CHANNELS)]


def random_access(rng, forward=0.3):
    addr = rng.choice([rng.randrange(0x40), rng.randrange(0x100), 0x20, 0x10 | rng.randrange(16)])
    if rng.random() < forward:
        addr |= 0x100
    write = rng.randrange(2)
    if write and (addr & 0xF0) == 0x00 and rng.random() < 0.7:
        data = int(0x1000000 * rng.uniform(0.45, 0.55))
    elif write and (addr & 0xFF) == 0x20:
        data = rng.choice([0x0D, 0x0C, 0x0E, 0x1D])
    else:
        data = rng.getrandbits(32)
    return write, addr, data


# Cases, one a run

def case_traffic(seed):
    case = Case("traffic", seed)
    rng = case.rng
    case.reset(edges=6)
    case.start_channels(nominal_rates(rng))
    case.sync_every_frame = True
    for channel in range(CHANNELS):
        case.requester.queue(1, channel, int(0x1000000 * rng.uniform(0.49, 0.51)))
    for _ in range(60):
        case.requester.queue(0, rng.choice([0x10, 0x30]) | rng.randrange(16), 0)
    case.run(2000)
    return case


def case_flags(seed):
    case = Case("flags", seed)
    rng = case.rng
    rates = nominal_rates(rng)
    case.reset(edges=3)
    case.start_channels(rates)

    # Flood four channels and drain four others quickly
    for channel in range(4):
        rates[channel] = 3.0
    for channel in range(4, 8):
        rates[channel] = 0.0
        case.requester.queue(1, channel, 0x1F00000)
    case.traffic.rates = rates
    case.run(1500)

    for channel in range(4):
        case.clear_during_event(channel, underflow=False)
    for channel in range(4, 8):
        case.clear_during_event(channel, underflow=True)
    for _ in range(40):
        channel = rng.randrange(8)
        case.requester.queue(rng.randrange(2), 0x10 | channel, rng.choice([0x100, 0x200, 0x300, 0x0FF, 0xFFFFFFFF]))
    case.requester.gap = (1, 20)
    case.run(1000)

    # Clear the underflow flag of a drained channel one edge after a visit sets it
    case.requester.gap = (2, 12)
    for channel in range(4, 8):
        case.clear_after_event(channel)
    case.run(100)
    return case


def case_loop(seed):
    case = Case("loop", seed)
    rng = case.rng
    case.reset(edges=8)
    case.start_channels(nominal_rates(rng, 0.2))

    # Drain two channels below half full, then drop their RATE to hit the lower limit
    case.traffic.rates[0:2] = [0.1, 0.1]
    case.requester.queue(1, 0x00, 0x1F00000)
    case.requester.queue(1, 0x01, 0x1F00000)
    case.run(500)
    case.requester.queue(1, 0x00, 0)
    case.requester.queue(1, 0x01, 0x100)
    case.run(300)

    case.requester.gap = (20, 60)
    for _ in range(30):
        kind = rng.random()
        if kind < 0.4:
            case.requester.queue(1, rng.randrange(16),
                                 rng.choice([0, 0x1FFFFFF, 0xFFFFFFFF, 0x0400000, 0x1C00000, rng.getrandbits(32)]))
        elif kind < 0.8:
            case.requester.queue(1, 0x20, rng.getrandbits(8))
        else:
            case.requester.queue(0, 0x30 | rng.randrange(16), 0)
    case.run(2600)
    return case


def case_integrator(seed):
    case = Case("integrator", seed)
    rng = case.rng
    case.reset(edges=5)
    case.start_channels(nominal_rates(rng))

    # Keep two channels full and two empty until their integrators reach both limits
    rates = nominal_rates(rng)
    rates[0:4] = [3.0, 3.0, 0.0, 0.0]
    case.traffic.rates = rates
    case.sync_every_frame = True
    case.requester.gap = (200, 400)
    for _ in range(100):
        case.requester.queue(0, 0x30 | rng.randrange(4), 0)
    case.run(32 * 1100)
    assert case.model.integ[0] == 0x7FFF and case.model.integ[2] == -0x8000, case.model.integ[0:4]

    # Read the held limits back
    case.requester.pending = []
    case.requester.gap = (2, 12)
    for channel in range(4):
        case.requester.queue(0, 0x30 | channel, 0)
    case.run_until(lambda pins: case.requester.idle(), limit=400)
    case.run(20)
    return case


def case_config(seed):
    case = Case("config", seed)
    rng = case.rng
    case.reset(edges=4)
    case.traffic.rates = nominal_rates(rng)
    case.requester.gap = (0, 4)
    case.responder.latency = (0, 7)
    for addr in range(0x100):
        case.requester.queue(0, addr, 0)
        if rng.random() < 0.3:
            case.requester.queue(1, addr, rng.getrandbits(32))
    for _ in range(120):
        case.requester.queue(*random_access(rng, forward=0.6))
    case.run(5)
    case.run_until(lambda pins: case.requester.idle(), limit=4000)
    case.run(40)
    return case


def case_fields(seed):
    case = Case("fields", seed)
    rng = case.rng
    case.reset(edges=2)
    case.requester.move_held_fields = True
    case.responder.latency = (2, 8)
    for _ in range(50):
        write, addr, data = random_access(rng, forward=0.8)
        case.requester.queue(write, addr, data)
    case.run_until(lambda pins: case.requester.idle(), limit=2000)
    case.run(20)
    return case


def case_resync(seed):
    case = Case("resync", seed)
    rng = case.rng
    case.reset(edges=5)
    case.start_channels(nominal_rates(rng))
    slots = list(range(32))
    rng.shuffle(slots)
    for slot in slots + rng.sample(range(32), 8):
        case.run(rng.randrange(36, 70))
        case.run_until(lambda pins: case.model.slot == slot, limit=40)
        case.step(sync=1)
        if rng.random() < 0.25:
            case.run(rng.randrange(1, 6))
            case.step(sync=1)
        case.requester.queue(*random_access(rng))
    case.run(100)

    # After a reset, cut every frame at slot 3, so that channel 0 commits and starts while channel 1 is
    # read and cancelled again and again, never written
    case.reset(edges=3)
    rates = nominal_rates(rng)
    rates[0] = 28.0
    case.traffic.rates = rates
    for _ in range(40):
        case.run_until(lambda pins: case.model.slot == 3, limit=40)
        case.step(sync=1)
    assert case.model.started[0] and case.model.written[0] and not case.model.written[1]
    case.traffic.rates = nominal_rates(rng)
    case.run(200)
    return case


def case_reset(seed):
    case = Case("reset", seed)
    rng = case.rng
    case.reset(edges=7)
    case.start_channels(nominal_rates(rng))

    # Reset while each output register holds a value other than its reset value
    triggers = [
        lambda pins: pins["out_first"],
        lambda pins: pins["cfg_rdata"] and not pins["cfg_ack"],
        lambda pins: pins["cfg_ack"],
        lambda pins: pins["cfg_fwd_req"],
        lambda pins: pins["cfg_fwd_wdata"] and pins["cfg_fwd_write"] and not pins["cfg_fwd_req"],
        lambda pins: pins["out_valid"] and pins["out_i"],
        lambda pins: pins["in_phase"],
        lambda pins: True,
    ]
    edges = [0, 1, 2, 4, 9, 16]
    for round_number in range(3):
        for trigger in triggers:
            for _ in range(6):
                case.requester.queue(*random_access(rng, forward=0.5))
            case.run(rng.randrange(60, 140))
            case.run_until(trigger, limit=600)
            case.reset(edges=rng.choice(edges), sync_after=rng.random() < 0.7)
            if round_number == 0:
                case.traffic.rates = [2.4] * CHANNELS
                case.run(32 * 4)
                case.traffic.rates = nominal_rates(rng)
    case.run(200)
    return case


CASE_BUILDERS = dict(traffic=case_traffic, flags=case_flags, loop=case_loop, config=case_config,
                     fields=case_fields, resync=case_resync, reset=case_reset, integrator=case_integrator)


def main():
    parser = argparse.ArgumentParser(description="Write the partition bench's cases from the reference model.")
    parser.add_argument("names", nargs="*", default=list(CASE_BUILDERS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=CASES, help="folder of the .hex files")
    args = parser.parse_args()
    for name in args.names:
        case = CASE_BUILDERS[name](args.seed * 100 + list(CASE_BUILDERS).index(name))
        case.write(name, args.out)
        replies = len(case.requester.replies)
        print("case %-8s %5d quarter cycles, %2d resets, %2d out-of-phase and %3d in-phase syncs, "
              "%4d samples, %3d accesses, %2d flag clears as the flag is set, %d an edge later, fill %s"
              % (name, case.counts["steps"], case.counts["resets"], case.counts["resyncs"], case.counts["in_phase"],
                 case.counts["accepted"], replies, case.counts.get("clears", 0), case.counts.get("late_clears", 0),
                 [case.model.fill[c] for c in range(CHANNELS)]))


if __name__ == "__main__":
    main()
