#!/usr/bin/env python3
# Partition reference model
"""Cycle-accurate reference model of one fca_partition at its pins.

The model steps once for every rising edge of the quarter clock. Each call to
``step`` takes the input pins as they stand just before the edge and returns
the output registers as they stand just after it, so the returned values are
what the pins show during the following quarter cycle. Every register of the
RTL is represented, and the state and elastic buffer memories keep their
contents across a reset, as the SRAMs do.

Usage::

    from model.partition_model import PartitionModel
    part = PartitionModel(seed=1)
    outputs = part.step(in_valid=1, in_channel=3, in_i=-5, in_q=7,
                        slot_sync=1, cascade=(0, 0, 0))

``step`` arguments (all optional, default 0):

``in_valid, in_channel, in_i, in_q``
    The ingress pins. ``in_i`` and ``in_q`` are 12-bit two's complement,
    given signed or as raw 12-bit codes. A sample is accepted when
    ``in_valid`` is 1 and the ``in_ready`` returned by the previous step was 1.
``slot_sync``
    The slot sync pin at this edge.
``cascade``
    ``(cascade_in_valid, cascade_in_i, cascade_in_q)``. For an inner
    partition, pass the west partition's outputs from before this edge, that
    is, the dict returned by the west model's previous step.
``cfg``
    An optional dict of the configuration pins: ``req``, ``write``, ``addr``
    (9 bits), ``wdata``, ``fwd_ack``, ``fwd_rdata``. Missing keys are 0.

The returned dict holds ``out_valid``, ``out_first``, ``out_i``, ``out_q``
(signed), ``in_ready``, ``in_phase``, ``cfg_ack``, ``cfg_rdata``,
``cfg_fwd_req``, ``cfg_fwd_write``, ``cfg_fwd_addr``, ``cfg_fwd_wdata`` and,
for debugging, ``slot``.

Other methods:

``reset()``
    Applies ``rst_n``. Do not call ``step`` for the edges during which
    ``rst_n`` is low; the first step after ``reset`` is the first edge after
    its release.
``write_register(addr, data)``
    Schedules a local register write (``addr`` is the 8-bit local address) at
    the next edge, with the same precedence against hardware updates as a
    write through the configuration port.
``read_register(addr)``
    The value that a local read of ``addr`` would capture at the next edge.
``outputs``
    The current output pins as a dict, as the last ``step`` returned them.

Run this file to execute the self-test. It prints PASS or FAIL.
"""

import random

CHANNELS = 16
DEPTH = 64
HALF_FILL = 32
RATE_BITS = 25
RATE_MAX = (1 << RATE_BITS) - 1
RATE_RESET = 0x1000000
LOOP_KP_RESET = 13
LOOP_KI_RESET = 0
INTEG_MIN = -(1 << 15)
INTEG_MAX = (1 << 15) - 1
SAMPLE_MASK = 0xFFFFFF
BUFFER_MASK = 0x00FFFFFF
FARROW_SCALE = 2731


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sample_parts(sample):
    return signed(sample >> 12, 12), signed(sample, 12)


def history_samples(word):
    return [(word >> (24 * k)) & SAMPLE_MASK for k in range(4)]


def farrow_first(a, b, c, d, mu):
    t3 = (d - a) + 3 * (b - c)
    t2 = 3 * (a + c - 2 * b)
    t1 = 6 * c - 2 * a - 3 * b - d
    u = t2 + ((t3 * mu) >> 12)
    assert -(1 << 15) <= u < (1 << 15)
    return u, t1


def farrow_second(u, t1, mu):
    v = t1 + ((u * mu) >> 12)
    assert -(1 << 15) <= v < (1 << 15)
    return v


def farrow_third(v, b, mu):
    w = 6 * b + ((v * mu) >> 12)
    assert -(1 << 15) <= w < (1 << 15)
    return clamp((w * FARROW_SCALE) >> 10, -(1 << 15), (1 << 15) - 1)


def farrow(a, b, c, d, mu):
    """Cubic Lagrange interpolation between b and c, output scaled by 16."""
    u, t1 = farrow_first(a, b, c, d, mu)
    v = farrow_second(u, t1, mu)
    return farrow_third(v, b, mu)


def loop_rate(nominal, fill, integ, kp, ki):
    err = fill - HALF_FILL
    total = nominal + (err << kp) + (integ << ki)
    return clamp(total, 0, RATE_MAX), err


class PartitionModel:
    """One partition, stepped at each quarter-clock edge (see module docstring)."""

    def __init__(self, seed=None):
        rng = random.Random(seed)
        self.state_mem = [rng.getrandbits(128) for _ in range(64)]
        self.state_dout = rng.getrandbits(128)
        self.buffer_mem = [rng.getrandbits(32) for _ in range(CHANNELS * DEPTH)]
        self.buffer_dout = rng.getrandbits(32)
        self.pending_writes = []
        self.reset()

    # Registers after rst_n
    def reset(self):
        self.slot = 31
        self.in_phase = 0
        self.in_ready = 0

        self.ing_valid = 0
        self.ing_channel = 0
        self.ing_sample = 0
        self.wptr = [0] * CHANNELS

        self.fill = [0] * CHANNELS
        self.started = [0] * CHANNELS
        self.overflow = [0] * CHANNELS
        self.underflow = [0] * CHANNELS
        self.written = [0] * CHANNELS

        self.rate_nominal = [RATE_RESET] * CHANNELS
        self.kp = LOOP_KP_RESET
        self.ki = LOOP_KI_RESET
        self.integ = [0] * CHANNELS

        self.s1 = dict(valid=0, channel=0, rate=0, err=0, started=0, nonzero=0, written=0)
        self.s2 = dict(valid=0, channel=0, phase=0, rptr=0, shift=0, consume=0, under=0,
                       started=0, err=0, written=0)
        self.s3 = dict(valid=0, channel=0, word=0, consume=0, under=0, started=0, err=0)
        self.s4 = dict(valid=0, first=0)
        self.f1 = dict(valid=0, first=0, mu=0, u=[0, 0], t1=[0, 0], b=[0, 0])
        self.f2 = dict(valid=0, first=0, mu=0, v=[0, 0], b=[0, 0])

        self.out_valid = 0
        self.out_first = 0
        self.out_i = 0
        self.out_q = 0

        self.req_q = 0
        self.ack = 0
        self.rdata = 0
        self.fwd_req = 0
        self.fwd_write = 0
        self.fwd_addr = 0
        self.fwd_wdata = 0
        self.fwd_ack_q = 0

        self.pending_writes = []

    # Local register file
    def read_register(self, addr):
        addr &= 0xFF
        group = addr >> 4
        channel = addr & 0xF
        if group == 0:
            return self.rate_nominal[channel]
        if group == 1:
            return (self.fill[channel] | (self.overflow[channel] << 8)
                    | (self.underflow[channel] << 9) | (self.started[channel] << 10))
        if addr == 0x20:
            return self.kp | (self.ki << 4)
        if group == 3:
            return self.integ[channel] & 0xFFFFFFFF
        return 0

    def write_register(self, addr, data):
        self.pending_writes.append((addr & 0xFF, data & 0xFFFFFFFF))

    def _apply_write(self, addr, data, new):
        group = addr >> 4
        channel = addr & 0xF
        if group == 0:
            new["rate_nominal"][channel] = data & RATE_MAX
        elif group == 1:
            if (data >> 8) & 1:
                new["overflow_clear"][channel] = 1
            if (data >> 9) & 1:
                new["underflow_clear"][channel] = 1
        elif addr == 0x20:
            new["kp"] = data & 0xF
            new["ki"] = (data >> 4) & 0xF

    @property
    def outputs(self):
        return dict(out_valid=self.out_valid, out_first=self.out_first,
                    out_i=self.out_i, out_q=self.out_q,
                    in_ready=self.in_ready, in_phase=self.in_phase,
                    cfg_ack=self.ack, cfg_rdata=self.rdata,
                    cfg_fwd_req=self.fwd_req, cfg_fwd_write=self.fwd_write,
                    cfg_fwd_addr=self.fwd_addr, cfg_fwd_wdata=self.fwd_wdata,
                    slot=self.slot)

    def fill_level(self, channel):
        return self.fill[channel]

    def step(self, in_valid=0, in_channel=0, in_i=0, in_q=0, slot_sync=0,
             cascade=(0, 0, 0), cfg=None):
        cfg = cfg or {}
        in_sample = ((in_i & 0xFFF) << 12) | (in_q & 0xFFF)

        # Slot counter and sync
        resync = 1 if (slot_sync and self.slot != 31) else 0
        slot_next = 0 if slot_sync else (self.slot + 1) & 31

        # Ingress write
        buffer_write = None
        increment = [0] * CHANNELS
        overflow_set = [0] * CHANNELS
        wptr_next = list(self.wptr)
        if self.ing_valid:
            channel = self.ing_channel
            if self.fill[channel] == DEPTH:
                overflow_set[channel] = 1
            else:
                buffer_write = (channel * DEPTH + self.wptr[channel], self.ing_sample)
                increment[channel] = 1
                wptr_next[channel] = (self.wptr[channel] + 1) % DEPTH
        accept = 1 if (in_valid and self.in_ready) else 0

        # Visit start, even slots
        start = 1 if (self.slot & 1) == 0 else 0
        visit_channel = self.slot >> 1
        state_read = start
        state_write = self.s3["valid"]
        assert not (state_read and state_write), "state memory read and write in one cycle"
        s1_next = dict(self.s1)
        s1_next["valid"] = start & (1 - resync)
        if start:
            rate, err = loop_rate(self.rate_nominal[visit_channel], self.fill[visit_channel],
                                  self.integ[visit_channel], self.kp, self.ki)
            s1_next.update(channel=visit_channel, rate=rate, err=err,
                           started=self.started[visit_channel],
                           nonzero=1 if self.fill[visit_channel] else 0,
                           written=self.written[visit_channel])

        # Stage 1, state data and phase step
        buffer_read = None
        s2_next = dict(self.s2)
        s2_next["valid"] = self.s1["valid"] & (1 - resync)
        if self.s1["valid"]:
            word = self.state_dout if self.s1["written"] else 0
            phase = (word >> 96) & RATE_MAX
            rptr = (word >> 121) & 0x7F
            total = phase + self.s1["rate"]
            wrap = total >> RATE_BITS
            advance = self.s1["started"]
            shift = advance & wrap
            consume = shift & self.s1["nonzero"]
            under = shift & (1 - self.s1["nonzero"])
            phase_new = (total & RATE_MAX) if advance else phase
            rptr_new = (rptr + consume) & 0x7F
            if consume:
                buffer_read = self.s1["channel"] * DEPTH + (rptr & (DEPTH - 1))
            s2_next.update(channel=self.s1["channel"], phase=phase_new, rptr=rptr_new,
                           shift=shift, consume=consume, under=under,
                           started=self.s1["started"], err=self.s1["err"],
                           written=self.s1["written"])

        # Stage 2, history update
        s3_next = dict(self.s3)
        s3_next["valid"] = self.s2["valid"] & (1 - resync)
        if self.s2["valid"]:
            word = self.state_dout if self.s2["written"] else 0
            history = word & ((1 << 96) - 1)
            newest = (history >> 72) & SAMPLE_MASK
            incoming = (self.buffer_dout & SAMPLE_MASK) if self.s2["consume"] else newest
            if self.s2["shift"]:
                history = (incoming << 72) | (history >> 24)
            word_new = (self.s2["rptr"] << 121) | (self.s2["phase"] << 96) | history
            s3_next.update(channel=self.s2["channel"], word=word_new,
                           consume=self.s2["consume"], under=self.s2["under"],
                           started=self.s2["started"], err=self.s2["err"])

        # Stage 3, write-back and commit
        decrement = [0] * CHANNELS
        underflow_set = [0] * CHANNELS
        written_next = list(self.written)
        integ_next = list(self.integ)
        state_mem_write = None
        if self.s3["valid"]:
            channel = self.s3["channel"]
            state_mem_write = (channel, self.s3["word"])
            written_next[channel] = 1
            decrement[channel] = self.s3["consume"]
            underflow_set[channel] = self.s3["under"]
            if self.s3["started"]:
                integ_next[channel] = clamp(self.integ[channel] + self.s3["err"],
                                            INTEG_MIN, INTEG_MAX)
        s4_next = dict(self.s4)
        s4_next["valid"] = self.s3["valid"] & (1 - resync)
        if self.s3["valid"]:
            s4_next["first"] = 1 if self.s3["channel"] == 0 else 0

        # Interpolator stage 1
        f1_next = dict(self.f1)
        f1_next["valid"] = self.s4["valid"] & (1 - resync)
        if self.s4["valid"]:
            word = self.s3["word"]
            mu = (word >> 109) & 0xFFF
            samples = history_samples(word)
            u_list = []
            t1_list = []
            b_list = []
            for part in range(2):
                a, b, c, d = (sample_parts(s)[part] for s in samples)
                u, t1 = farrow_first(a, b, c, d, mu)
                u_list.append(u)
                t1_list.append(t1)
                b_list.append(b)
            f1_next.update(first=self.s4["first"], mu=mu, u=u_list, t1=t1_list, b=b_list)

        # Interpolator stage 2
        f2_next = dict(self.f2)
        f2_next["valid"] = self.f1["valid"] & (1 - resync)
        if self.f1["valid"]:
            mu = self.f1["mu"]
            v_list = [farrow_second(self.f1["u"][k], self.f1["t1"][k], mu) for k in range(2)]
            f2_next.update(first=self.f1["first"], mu=mu, v=v_list, b=list(self.f1["b"]))

        # Cascade merge and out register
        own = start
        if resync:
            out = (0, 0, 0, 0)
        elif own:
            if self.f2["valid"]:
                y = [farrow_third(self.f2["v"][k], self.f2["b"][k], self.f2["mu"]) for k in range(2)]
                out = (1, self.f2["first"], y[0], y[1])
            else:
                out = (0, 0, 0, 0)
        else:
            out = (cascade[0] & 1, 0, signed(cascade[1], 16), signed(cascade[2], 16))

        # Configuration link
        cfg_req = cfg.get("req", 0) & 1
        cfg_write = cfg.get("write", 0) & 1
        cfg_addr = cfg.get("addr", 0) & 0x1FF
        cfg_wdata = cfg.get("wdata", 0) & 0xFFFFFFFF
        access = self.req_q and not self.ack and not self.fwd_req and not self.fwd_ack_q
        ack_next = self.ack
        rdata_next = self.rdata
        fwd_req_next = self.fwd_req
        fwd_write_next = self.fwd_write
        fwd_addr_next = self.fwd_addr
        fwd_wdata_next = self.fwd_wdata
        writes = list(self.pending_writes)
        if access and not (cfg_addr >> 8):
            ack_next = 1
            rdata_next = self.read_register(cfg_addr)
            if cfg_write:
                writes.append((cfg_addr & 0xFF, cfg_wdata))
        elif access:
            fwd_req_next = 1
            fwd_write_next = cfg_write
            fwd_addr_next = cfg_addr & 0xFF
            fwd_wdata_next = cfg_wdata
        if self.fwd_req and self.fwd_ack_q:
            fwd_req_next = 0
            ack_next = 1
            rdata_next = cfg.get("fwd_rdata", 0) & 0xFFFFFFFF
        if self.ack and not self.req_q:
            ack_next = 0

        new = dict(rate_nominal=list(self.rate_nominal), kp=self.kp, ki=self.ki,
                   overflow_clear=[0] * CHANNELS, underflow_clear=[0] * CHANNELS)
        for addr, data in writes:
            self._apply_write(addr, data, new)

        # Memories
        if state_mem_write is not None:
            self.state_mem[state_mem_write[0]] = state_mem_write[1]
        elif state_read:
            self.state_dout = self.state_mem[visit_channel]
        if buffer_read is not None:
            self.buffer_dout = self.buffer_mem[buffer_read]
        if buffer_write is not None:
            address, data = buffer_write
            self.buffer_mem[address] = (self.buffer_mem[address] & ~BUFFER_MASK) | (data & BUFFER_MASK)

        # Register update
        for channel in range(CHANNELS):
            started_next = self.started[channel] | (1 if self.fill[channel] >= HALF_FILL else 0)
            self.fill[channel] += increment[channel] - decrement[channel]
            assert 0 <= self.fill[channel] <= DEPTH
            self.started[channel] = started_next
            self.overflow[channel] = overflow_set[channel] | (
                self.overflow[channel] & (1 - new["overflow_clear"][channel]))
            self.underflow[channel] = underflow_set[channel] | (
                self.underflow[channel] & (1 - new["underflow_clear"][channel]))
        self.wptr = wptr_next
        self.written = written_next
        self.integ = integ_next
        self.rate_nominal = new["rate_nominal"]
        self.kp = new["kp"]
        self.ki = new["ki"]
        self.pending_writes = []

        self.ing_valid = accept
        if accept:
            self.ing_channel = in_channel & 0xF
            self.ing_sample = in_sample

        self.s1 = s1_next
        self.s2 = s2_next
        self.s3 = s3_next
        self.s4 = s4_next
        self.f1 = f1_next
        self.f2 = f2_next
        self.out_valid, self.out_first, self.out_i, self.out_q = out

        self.req_q = cfg_req
        self.fwd_ack_q = cfg.get("fwd_ack", 0) & 1
        self.ack = ack_next
        self.rdata = rdata_next
        self.fwd_req = fwd_req_next
        self.fwd_write = fwd_write_next
        self.fwd_addr = fwd_addr_next
        self.fwd_wdata = fwd_wdata_next

        self.slot = slot_next
        self.in_phase = slot_next & 1
        self.in_ready = 1
        return self.outputs


# Self-test

class Source:
    """Ingress traffic: each channel produces samples at its own rate."""

    def __init__(self, rates, seed):
        self.rng = random.Random(seed)
        self.rates = rates
        self.credit = [0.0] * CHANNELS
        self.count = [0] * CHANNELS
        self.queue = []

    def value(self, channel, index):
        i = ((channel * 97 + index * 13) % 4001) - 2000
        q = ((channel * 31 - index * 7) % 4001) - 2000
        return i, q

    def tick(self):
        # Advance every channel by one quarter cycle, 32 per frame
        for channel in range(CHANNELS):
            self.credit[channel] += self.rates[channel] / 32.0
            while self.credit[channel] >= 1.0:
                self.credit[channel] -= 1.0
                self.queue.append(channel)
        if self.queue and self.rng.random() < 0.9:
            channel = self.queue[0]
            i, q = self.value(channel, self.count[channel])
            return 1, channel, i, q
        return 0, 0, 0, 0

    def accepted(self, channel):
        self.count[channel] += 1


def run_stream(model, source, cycles, sync_every=32, sync_offset=0):
    log = []
    outputs = model.outputs
    for cycle in range(cycles):
        valid, channel, i, q = source.tick()
        accepted = valid and outputs["in_ready"]
        sync = 1 if (cycle % sync_every) == sync_offset else 0
        outputs = model.step(valid, channel, i, q, sync)
        if accepted:
            source.accepted(channel)
            source.queue.pop(0)
        log.append(outputs)
    return log


def self_test():
    failures = []

    def check(name, condition):
        print(("ok   " if condition else "FAIL ") + name)
        if not condition:
            failures.append(name)

    # Check interpolator arithmetic on polynomials of degree three or less
    rng = random.Random(3)
    worst = 0.0
    for _ in range(2000):
        coefficients = [rng.uniform(-60, 60), rng.uniform(-40, 40), rng.uniform(-8, 8), rng.uniform(-1, 1)]
        base = rng.uniform(-1500, 1500)

        def poly(t):
            return base + sum(c * t ** (k + 1) for k, c in enumerate(coefficients[:3]))
        points = [round(poly(t)) for t in (-1, 0, 1, 2)]
        if any(abs(p) > 2047 for p in points):
            continue
        mu = rng.randrange(4096)
        exact = 0.0
        nodes = (-1, 0, 1, 2)
        t = mu / 4096
        for k, xk in enumerate(nodes):
            weight = 1.0
            for j, xj in enumerate(nodes):
                if j != k:
                    weight *= (t - xj) / (xk - xj)
            exact += weight * points[k]
        y = farrow(*points, mu)
        if abs(exact * 16) < 32000:
            worst = max(worst, abs(y - exact * 16 * 16386 / 16384))
    # Each of the three truncations loses under one LSB of 6y, so 8 LSB of y
    check("interpolator within 8 LSB of exact Lagrange (worst %.2f)" % worst, worst <= 8.0)
    check("interpolator range at the corners", farrow(-2048, 2047, -2048, 2047, 2048) in range(-32768, 32768))

    # Check the slot schedule and output order of one partition
    model = PartitionModel(seed=5)
    log = [model.step(slot_sync=1 if n == 0 else 0) for n in range(80)]
    firsts = [n for n, o in enumerate(log) if o["out_first"]]
    check("own channel 0 leaves in slot 7", firsts and log[firsts[0]]["slot"] == 7)
    valid_slots = sorted({o["slot"] for o in log[40:] if o["out_valid"]})
    check("own samples in odd slots only", valid_slots == list(range(1, 32, 2)))
    check("unstarted channels output zero", all(o["out_i"] == 0 and o["out_q"] == 0 for o in log))
    check("in_phase follows slot bit 0", all(o["in_phase"] == (o["slot"] & 1) for o in log))

    # Check the fill loop holds a drifting channel near half full
    rates = [0.5 * (1 + 200e-6 * (k - 8)) for k in range(CHANNELS)]
    rates[3] = 0.9
    model = PartitionModel(seed=7)
    for channel in range(CHANNELS):
        model.write_register(channel, int(rates[channel] * (1 << 25)) if channel == 3 else RATE_RESET)
    source = Source(rates, seed=11)
    run_stream(model, source, 32 * 6000)
    fills = [model.fill_level(c) for c in range(CHANNELS)]
    check("every channel started", all(model.started))
    check("fill levels settle near 32 (%s)" % fills, all(abs(f - 32) <= 4 for f in fills))
    check("no overflow or underflow in steady state",
          not any(model.overflow) and not any(model.underflow))
    status = model.read_register(0x13)
    check("STATUS reads fill and started", (status & 0x7F) == fills[3] and (status >> 10) & 1)

    # Check overflow and underflow flags with a starved and a flooded channel
    rates = [0.0] * CHANNELS
    rates[2] = 4.0
    model = PartitionModel(seed=9)
    model.write_register(0x20, 0)
    source = Source(rates, seed=12)
    run_stream(model, source, 32 * 40)
    check("flooded channel fills and overflows", model.fill[2] >= 63 and model.overflow[2] == 1)
    model.step()
    model.write_register(0x12, 1 << 8)
    model.step()
    check("overflow flag cleared by writing 1", model.overflow[2] == 0)
    run_stream(model, Source([0.0] * CHANNELS, seed=1), 32 * 200)
    check("starved channel underflows", model.fill[2] == 0 and model.underflow[2] == 1)

    # Check that an out-of-phase sync repeats visits from unchanged state
    rates = [0.6] * CHANNELS
    reference = PartitionModel(seed=2)
    resynced = PartitionModel(seed=2)
    source_a = Source(rates, seed=4)
    source_b = Source(rates, seed=4)
    run_stream(reference, source_a, 32 * 100)
    run_stream(resynced, source_b, 32 * 100)
    before = (list(resynced.fill), list(resynced.integ))
    while resynced.slot != 9:
        resynced.step()
    committed = resynced.s3["valid"]
    resynced.step(slot_sync=1)
    check("sync mid-frame cancels the visits in flight",
          committed and not resynced.s1["valid"] and not resynced.s2["valid"]
          and not resynced.s3["valid"] and not resynced.f1["valid"] and resynced.out_valid == 0)
    check("fill unchanged apart from the committed visit",
          sum(resynced.fill) >= sum(before[0]) - 1)

    # Check the configuration link and its forward chain
    west = PartitionModel(seed=1)
    east = PartitionModel(seed=2)
    west_out = west.outputs
    east_out = east.outputs
    requests = [(1, 0x120, 0x5A), (0, 0x120, 0), (0, 0x020, 0)]
    replies = []
    pending = list(requests)
    current = None
    for _ in range(200):
        if current is None and pending and not east_out["cfg_ack"]:
            current = pending.pop(0)
        cfg_east = dict(req=1 if current else 0, write=current[0] if current else 0,
                        addr=current[1] if current else 0, wdata=current[2] if current else 0,
                        fwd_ack=west_out["cfg_ack"], fwd_rdata=west_out["cfg_rdata"])
        cfg_west = dict(req=east_out["cfg_fwd_req"], write=east_out["cfg_fwd_write"],
                        addr=east_out["cfg_fwd_addr"], wdata=east_out["cfg_fwd_wdata"])
        if current and east_out["cfg_ack"]:
            replies.append(east_out["cfg_rdata"])
            current = None
            cfg_east["req"] = 0
        new_west = west.step(cfg=cfg_west)
        east_out = east.step(cascade=(west_out["out_valid"], west_out["out_i"], west_out["out_q"]),
                             cfg=cfg_east)
        west_out = new_west
    check("forwarded write lands in the west LOOP register", west.kp == 0xA and west.ki == 5)
    check("forwarded and local reads return (%s)" % replies,
          replies[1:] == [0x5A, LOOP_KP_RESET | (LOOP_KI_RESET << 4)])

    print("PASS" if not failures else "FAIL")
    return not failures


if __name__ == "__main__":
    raise SystemExit(0 if self_test() else 1)
