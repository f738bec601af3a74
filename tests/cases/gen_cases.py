#!/usr/bin/env python3
# Test cases of the top-level testbench

import argparse
import math
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import fca_model  # noqa: E402
from fca_model import FRAME_FAST, FRAME_QUARTERS, PARTITIONS, QUARTER, Stimulus  # noqa: E402
from feeder_model import BLOCK, FeederModel, INVALID, PARTIAL, POINTS, Slot, VALID  # noqa: E402
from partition_model import PartitionModel  # noqa: E402

MAGIC = 0x46434131
HEADER_WORDS = 32
STATUS_CODE = {INVALID: 0, VALID: 1, PARTIAL: 2}
CHANNELS = 16
RATE_ONE = 1 << 25
NONE_EDGE = 0xFFFFFFFF

# Header word positions, as the testbench reads them
H_MAGIC = 0
H_TAPS = 1
H_QUARTERS = 2
H_INGRESS = 3
H_COEF = 4
H_BLOCKS_COUNT = 5
H_BLOCKS = 6
H_WRITES_COUNT = 7
H_WRITES = 8
H_SYNCS_COUNT = 9
H_SYNCS = 10
H_FEED_START = 11
H_MIN_BLOCKS = 12
H_STATUS_QUARTER = 13
H_STATUS = 14
H_TIMED_COUNT = 15
H_TIMED = 16
H_EXTRA_COUNT = 17
H_EXTRA = 18
H_COEF_WORDS = 19
H_SAMPLE_COUNT = 20
H_FEED_MODE = 21

# Register access times assumed when a case is laid out, with margin, and the time to read
# all 64 STATUS registers
PART_ACCESS_QUARTERS = 24
COEF_ACCESS_QUARTERS = 14
STATUS_QUARTERS = 64 * PART_ACCESS_QUARTERS + 4 * FRAME_QUARTERS


def prototype(taps, beta=7.0):
    """Kaiser-windowed sinc prototype, Q1.15, as [64, taps] branch coefficients."""
    length = POINTS * taps
    n = np.arange(length) - (length - 1) / 2
    values = np.sinc(n / POINTS) * np.kaiser(length, beta)
    values = values / values.max() * 0.95
    return np.round(values * 32768).astype(np.int64).reshape(taps, POINTS).T.copy()


def coefficient_words(coefficients, filler=0):
    """The 256 register words of the coefficient map; unused taps hold filler."""
    taps = coefficients.shape[1]
    words = []
    for branch in range(POINTS):
        values = [int(coefficients[branch, t]) if t < taps else filler for t in range(8)]
        for word in range(4):
            low = values[2 * word] & 0xFFFF
            high = values[2 * word + 1] & 0xFFFF
            words.append(low | (high << 16))
    return words


class Channel:
    """One channel's source: a complex tone and its arrival schedule."""

    def __init__(self, rng, rate=0.5, drift=0.0, start=0, amplitude=None, burst=33, steps=(), constant=None,
                 idle=False):
        self.steps = sorted([(start, rate)] + list(steps))
        self.drift = drift
        self.burst = burst
        self.amplitude = amplitude if amplitude is not None else rng.uniform(900, 1900)
        self.frequency = rng.uniform(-0.2, 0.2)
        self.phase = rng.uniform(0, 2 * math.pi)
        self.noise = random.Random(rng.getrandbits(32))
        self.constant = constant
        self.count = 0
        self.next = start
        if idle:
            self.next = None

    def rate_at(self, quarter):
        rate = 0.0
        for begin, value in self.steps:
            if quarter >= begin:
                rate = value
        return rate

    def due(self):
        """Quarter at which the next sample is due, or None while the source is silent."""
        return self.next

    def sample(self, quarter):
        self.count += 1
        if self.count >= self.burst:
            rate = self.rate_at(self.next)
            while rate <= 0:
                later = [begin for begin, _ in self.steps if begin > self.next]
                if not later:
                    self.next = None
                    break
                self.next = later[0]
                rate = self.rate_at(self.next)
            if self.next is not None:
                self.next = max(self.next, quarter) + FRAME_QUARTERS / (rate * (1.0 + self.drift))
        if self.constant is not None:
            return self.constant
        angle = self.phase + 2 * math.pi * self.frequency * self.count
        value_i = int(round(self.amplitude * math.cos(angle))) + self.noise.randint(-3, 3)
        value_q = int(round(self.amplitude * math.sin(angle))) + self.noise.randint(-3, 3)
        return max(-2048, min(2047, value_i)), max(-2048, min(2047, value_q))


def schedule(channels, first, last):
    """Ingress rows of one partition: one sample a quarter at most, earliest due first."""
    rows = {}
    for quarter in range(first, last):
        best = None
        for number, channel in enumerate(channels):
            due = channel.due()
            if due is not None and due <= quarter and (best is None or due < best[0]):
                best = (due, number)
        if best is not None:
            number = best[1]
            value_i, value_q = channels[number].sample(quarter)
            rows[quarter] = (number, value_i, value_q)
    return rows


FORMULA_BURST = 512
IDLE_CHANNEL = 15

# The limits feed: full-scale samples, one channel flooded and one starved after the burst
FLOOD = (1, 3)
STARVE = (3, 5)


def formula_entry(partition, quarter, start, limits=False):
    """The testbench's generated feed: a burst of 32 per channel, then 0.5 samples per frame.

    Channel 15 of the west partitions gets nothing, so that its RATE register is free for
    register tests while the output is compared. The limits feed sends full-scale values: on
    channels 0 to 7 their sign changes every 64 quarter edges, so that the interpolator
    overshoots, and on the others every 1024, so that the filter sums them past full scale. Q is
    the complement of I on channels 0 to 7 and equal to it on the others, so that channels c and
    c + 8, which meet in the first IFFT butterfly, reach opposite full scales in both parts. It
    also floods one channel with four more samples a frame and starves another.
    """
    index = quarter - start
    if index < 0:
        return None
    if index < FORMULA_BURST:
        channel = index % CHANNELS
    elif (index - FORMULA_BURST) % 4 == 0:
        channel = (index - FORMULA_BURST) // 4 % CHANNELS
    elif limits and (index - FORMULA_BURST) % 8 == 2 and partition == FLOOD[0]:
        channel = FLOOD[1]
    else:
        return None
    if fca_model.WEST[partition] and channel == IDLE_CHANNEL:
        return None
    if limits:
        if index >= FORMULA_BURST and (partition, channel) == STARVE:
            return None
        period = 64 if channel < 8 else 1024
        value_i = 2047 if quarter // period % 2 else -2048
        return channel, value_i, -1 - value_i if channel < 8 else value_i
    value_i = (quarter * 29 + partition * 71 + channel * 5) % 3001 - 1500
    value_q = (quarter * 53 + partition * 17 + channel * 11 + 1000) % 3001 - 1500
    return channel, value_i, value_q


def formula_feed(stimulus, start, limits=False):
    for partition in range(PARTITIONS):
        rows = {}
        for quarter in range(start, stimulus.quarters):
            entry = formula_entry(partition, quarter, start, limits)
            if entry is not None:
                rows[quarter] = entry
        stimulus.ingress[partition] = rows


def status_words(models):
    """Sticky STATUS bits of every channel: overflow, underflow, started."""
    words = []
    for model in models:
        for channel in range(CHANNELS):
            words.append((model.overflow[channel] << 8) | (model.underflow[channel] << 9)
                         | (model.started[channel] << 10))
    return words


def sync_quarters(stimulus):
    """Quarter indices at which the partitions see slot_sync, resyncs included."""
    fast_edges = fca_model.SYNC_TO_Q0 + QUARTER * stimulus.quarters + 4 * FRAME_FAST
    quarters = fca_model.quarter_edges(sorted(stimulus.syncs), fast_edges)[1]
    return [quarter for quarter in quarters if quarter is not None]


def status_at(stimulus, quarter):
    """Partition models stepped to the given quarter, for the sticky flags."""
    copy = Stimulus(**{**stimulus.__dict__, "quarters": quarter})
    return fca_model.run_partitions(copy, sync_quarters(stimulus))[1]


FIRST_SAMPLES = 32


def load_variants_of(stimulus, expected, earliest_edge):
    """First samples of each block as the first valid one after the load bit is set.

    The halfband reaches 27 samples back into the previous frame period, whose filter output is
    still zero when the load bit comes into effect with this block, so these samples differ from
    those of a block in the middle of a run.
    """
    variants = {}
    slots = expected.slots
    feeder = FeederModel(stimulus.taps, stimulus.coefficients)
    for number, status in enumerate(expected.blocks.status):
        if status != VALID or expected.block_edge[number] + BLOCK < earliest_edge:
            continue
        if number == 0:
            variants[number] = (expected.blocks.i[0][:FIRST_SAMPLES], expected.blocks.q[0][:FIRST_SAMPLES])
            continue
        begin = max(0, number - 2 * stimulus.taps)
        part = [Slot(frame=slot.frame, coef_loaded=(index + begin >= number), flush=slot.flush)
                for index, slot in enumerate(slots[begin: number + 2])]
        result = feeder.run(part)
        local = number - begin
        same = np.array_equal(result.i[local][FIRST_SAMPLES:], expected.blocks.i[number][FIRST_SAMPLES:])
        if not same or result.status[local] != VALID:
            raise SystemExit(f"block {number}: the load variant differs beyond its first {FIRST_SAMPLES} samples")
        variants[number] = (result.i[local][:FIRST_SAMPLES], result.q[local][:FIRST_SAMPLES])
    return variants


def case_folder(taps):
    """Release 1.0's 4-tap cases stay in this folder, other tap counts get one of their own."""
    return HERE if taps == 4 else os.path.join(HERE, f"taps{taps}")


def write_case(name, stimulus, expected, writes=(), timed=(), extra=(), min_blocks=1, feed_start=1,
               status_quarter=None, coef_words=None, filler=0, earliest_quarter=0, formula=False, checked=None,
               load_variants=True):
    """Write NAME.hex (header, tables, ingress, coefficients) and NAME_out.hex (expected samples).

    checked(block) tells whether a block's samples are compared; the others are only held to their
    out_valid pattern. Blocks that end before earliest_quarter carry no samples at all.
    """
    header = [0] * HEADER_WORDS
    body = []

    def section(position, count_position, words, count):
        header[position] = HEADER_WORDS + len(body)
        if count_position is not None:
            header[count_position] = count
        body.extend(words)

    rows = []
    if formula is False:
        for quarter in range(stimulus.quarters):
            for partition in range(PARTITIONS):
                entry = stimulus.ingress[partition].get(quarter)
                if entry is None:
                    rows.append(0)
                else:
                    channel, value_i, value_q = entry
                    rows.append((1 << 28) | (channel << 24) | ((value_i & 0xFFF) << 12) | (value_q & 0xFFF))

    # Block table and the samples of the blocks that are compared
    earliest_edge = fca_model.SYNC_TO_Q0 + QUARTER * earliest_quarter
    blocks = []
    samples = []
    variants = []
    first_variants = None
    if load_variants:
        first_variants = load_variants_of(stimulus, expected, earliest_edge)
    # The last block reaches into a frame period that the model does not hold, so it is left out
    statuses = expected.blocks.status[:-1]
    for number, status in enumerate(statuses):
        last = expected.last_write_edge[number]
        edge = expected.block_edge[number]
        code = STATUS_CODE[status]
        offset = NONE_EDGE
        if status != INVALID and edge + BLOCK >= earliest_edge:
            if checked is None or checked(number):
                offset = len(samples)
                for n in range(BLOCK):
                    value_i = int(expected.blocks.i[number, n]) & 0x3FFF
                    value_q = int(expected.blocks.q[number, n]) & 0x3FFF
                    samples.append((value_i << 14) | value_q)
            else:
                code += 2
        first_offset = NONE_EDGE
        if offset != NONE_EDGE and status == VALID and first_variants is not None:
            first_offset = len(variants)
            for n in range(FIRST_SAMPLES):
                value_i = int(first_variants[number][0][n]) & 0x3FFF
                value_q = int(first_variants[number][1][n]) & 0x3FFF
                variants.append((value_i << 14) | value_q)
        blocks += [edge, code, NONE_EDGE if last is None else last, offset, first_offset]
    write_words = []
    for partition, address, data in writes:
        write_words += [partition, address, data]
    timed_words = []
    for quarter, deadline, partition, address, data in timed:
        timed_words += [quarter, deadline, partition, address, data]

    header[H_MAGIC] = MAGIC
    header[H_TAPS] = stimulus.taps
    header[H_QUARTERS] = stimulus.quarters
    header[H_FEED_START] = feed_start
    header[H_FEED_MODE] = {False: 1, True: 2, "limits": 3}[formula]
    header[H_MIN_BLOCKS] = min_blocks
    header[H_COEF_WORDS] = coef_words if coef_words is not None else POINTS * ((stimulus.taps + 1) // 2)
    header[H_SAMPLE_COUNT] = len(samples) + len(variants)
    variant_base = len(samples)
    for position in range(4, len(blocks), 5):
        if blocks[position] != NONE_EDGE:
            blocks[position] += variant_base
    section(H_BLOCKS, H_BLOCKS_COUNT, blocks, len(statuses))
    section(H_WRITES, H_WRITES_COUNT, write_words, len(writes))
    section(H_TIMED, H_TIMED_COUNT, timed_words, len(timed))
    section(H_SYNCS, H_SYNCS_COUNT, list(stimulus.syncs), len(stimulus.syncs))
    section(H_EXTRA, H_EXTRA_COUNT, list(extra), len(extra))
    if status_quarter is not None:
        header[H_STATUS_QUARTER] = status_quarter
        section(H_STATUS, None, status_words(status_at(stimulus, status_quarter)), 0)
    section(H_COEF, None, coefficient_words(stimulus.coefficients, filler), 0)
    section(H_INGRESS, None, rows, 0)

    script = "tests/cases/gen_cases.py"
    if stimulus.taps != 4:
        script += f" --taps {stimulus.taps}"
    folder = case_folder(stimulus.taps)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name + ".hex"), "w") as handle:
        handle.write(f"// generated by {script}, case {name}\n")
        handle.write("\n".join(f"{word & 0xFFFFFFFF:08x}" for word in header + body) + "\n")
    with open(os.path.join(folder, name + "_out.hex"), "w") as handle:
        handle.write(f"// generated by {script}, case {name}, expected samples\n")
        handle.write("\n".join(f"{word:07x}" for word in samples + variants) + "\n")
    counts = {status: expected.blocks.status.count(status) for status in (VALID, PARTIAL, INVALID)}
    print(f"{name}: {stimulus.quarters} quarters, {len(expected.blocks.status)} blocks {counts}, "
          f"{len(samples) // BLOCK} with samples, {len(writes)} writes, {len(stimulus.syncs)} syncs")


def lay_out(stimulus, rng, rates, feed_start, quarters, special=None):
    """Fill stimulus.ingress for every partition from per-channel settings."""
    sources = []
    for partition in range(PARTITIONS):
        channels = []
        for channel in range(CHANNELS):
            options = dict(rate=rates[partition][channel] / RATE_ONE, drift=rng.uniform(-0.003, 0.003),
                           start=feed_start)
            options.update((special or {}).get((partition, channel), {}))
            channels.append(Channel(rng, **options))
        stimulus.ingress[partition] = schedule(channels, feed_start, quarters)
        sources.append(channels)
    return sources


def rate_writes(rates):
    """Partition register writes for every rate that differs from the reset value."""
    writes = []
    for partition in range(PARTITIONS):
        for channel in range(CHANNELS):
            if rates[partition][channel] != 0x1000000:
                writes.append((partition, channel, rates[partition][channel]))
    return writes


def case_workload(taps):
    rng = random.Random(101)
    rates = [[0x1000000] * CHANNELS for _ in range(PARTITIONS)]
    for partition in range(PARTITIONS):
        for channel in rng.sample(range(CHANNELS), 8):
            rates[partition][channel] = int(rng.uniform(0.3, 0.95) * RATE_ONE)
    writes = rate_writes(rates)
    writes += [(1, 0x20, 0x1C), (2, 0x20, 0x2B)]
    coef_words = 256
    feed_start, loaded = layout_times(writes, coef_words)
    quarters = loaded + 100 * FRAME_QUARTERS
    stimulus = Stimulus(taps=taps, coefficients=prototype(taps), quarters=quarters, seed=3)
    for partition, address, data in writes:
        if address < 0x10:
            stimulus.rates[partition][address] = data
        else:
            stimulus.loop[partition] = (data & 0xF, data >> 4)
    lay_out(stimulus, rng, rates, feed_start, quarters)
    expected = fca_model.run(stimulus)
    write_case("workload", stimulus, expected, writes=writes, min_blocks=40, feed_start=feed_start,
               status_quarter=quarters - STATUS_QUARTERS, coef_words=coef_words, filler=0x5A5A,
               earliest_quarter=feed_start + 8 * coef_words)
    return expected


def layout_times(writes, coef_words):
    """Feed start, and the quarter by which the coefficients are loaded, for a case's register traffic."""
    feed_start = PART_ACCESS_QUARTERS * len(writes) + 40
    loaded = feed_start + COEF_ACCESS_QUARTERS * (coef_words + 2)
    return feed_start, loaded


def quiet_after(stimulus, quarter, flagged):
    """Check with the model that no flagged channel sees a new event after quarter once cleared."""
    copy = Stimulus(**{**stimulus.__dict__, "writes": list(stimulus.writes)})
    for partition, channel in flagged:
        copy.writes.append((quarter, partition, 0x10 + channel, 0x300))
    models = fca_model.run_partitions(copy, sync_quarters(stimulus))[1]
    for partition, channel in flagged:
        if models[partition].overflow[channel] or models[partition].underflow[channel]:
            raise SystemExit(f"partition {partition} channel {channel} still sees events after quarter {quarter}")


def case_channels(taps):
    rng = random.Random(202)
    rates = [[0x1000000] * CHANNELS for _ in range(PARTITIONS)]
    rates[0][3] = int(0.9 * RATE_ONE)
    rates[2][9] = 0x1000000
    rates[3][12] = int(0.95 * RATE_ONE)
    rates[3][0] = int(0.3 * RATE_ONE)
    writes = rate_writes(rates)
    feed_start, loaded = layout_times(writes, POINTS * ((taps + 1) // 2))
    quarters = loaded + 100 * FRAME_QUARTERS
    late = feed_start + 68

    # Step partition 2 channel 9 from 0.5 to 0.7 between two of its visits, with its source
    visit = 2 * 9
    step_quarter = loaded - (loaded - visit) % FRAME_QUARTERS + 1
    timed = [(step_quarter, step_quarter + FRAME_QUARTERS - 2, 2, 9, int(0.7 * RATE_ONE))]
    stimulus = Stimulus(taps=taps, coefficients=prototype(taps), quarters=quarters, seed=5)
    for partition, channel, data in writes:
        stimulus.rates[partition][channel] = data
    stimulus.writes.append((step_quarter + 1, 2, 9, int(0.7 * RATE_ONE)))
    special = {
        (0, 3): dict(start=late),
        (1, 5): dict(idle=True),
        (2, 9): dict(steps=[(step_quarter, 0.7)]),
    }
    lay_out(stimulus, rng, rates, feed_start, quarters, special)
    expected = fca_model.run(stimulus)
    models = expected.partitions
    print(f"channels: late channel started {models[0].started[3]}, idle started {models[1].started[5]}, "
          f"fills {models[2].fill[9]} {models[0].fill[3]}")
    write_case("channels", stimulus, expected, writes=writes, timed=timed, min_blocks=30, feed_start=feed_start,
               status_quarter=quarters - STATUS_QUARTERS, earliest_quarter=feed_start + 8 * POINTS * ((taps + 1) // 2))
    return expected


def step_partition(stimulus, partition, watch=None):
    """Step one partition model through the stimulus, with its resyncs.

    watch(quarter, model) is called before every edge. The flags do not depend on the cascade,
    so the partition is stepped alone.
    """
    model = PartitionModel(seed=stimulus.seed * 10 + partition)
    for channel, rate in stimulus.rates[partition].items():
        model.write_register(channel, rate)
    if stimulus.loop[partition] is not None:
        kp, ki = stimulus.loop[partition]
        model.write_register(0x20, kp | (ki << 4))
    writes = {}
    for quarter, target, address, data in stimulus.writes:
        if target == partition:
            writes.setdefault(quarter, []).append((address, data))
    syncs = set(sync_quarters(stimulus))
    for quarter in range(stimulus.quarters):
        for address, data in writes.get(quarter, []):
            model.write_register(address, data)
        if watch is not None:
            watch(quarter, model)
        entry = stimulus.ingress[partition].get(quarter)
        valid = 1 if entry is not None else 0
        channel, value_i, value_q = entry if entry is not None else (0, 0, 0)
        model.step(valid, channel, value_i, value_q, 1 if quarter in syncs else 0)
    return model


def underflow_visits(stimulus, partition, channel):
    """Quarter edges that end the step slot of an underflowing visit of the channel."""
    found = []

    def watch(quarter, model):
        stage = model.s2
        if stage["valid"] and stage["under"] and stage["channel"] == channel:
            found.append(quarter)
    step_partition(stimulus, partition, watch)
    return found


# Flooded and starved channels. CANCEL runs dry and the first visit that would underflow is
# cancelled by a resync, with a sample arriving before the visit comes again, so its flag must
# stay clear. The flagged channels then get writes of ones to unmapped registers at their
# channel's offset, which must leave every flag as it was.
CANCEL = (2, 4)
UNMAPPED_BASE = 0x40


def case_overflow(taps):
    writes = []
    rates = [[0x1000000] * CHANNELS for _ in range(PARTITIONS)]
    feed_start, loaded = layout_times(writes, POINTS * ((taps + 1) // 2))
    frame = FRAME_QUARTERS
    flood = loaded - 8 * frame
    quiet = flood + 130 * frame
    quarters = quiet + STATUS_QUARTERS + 8 * PART_ACCESS_QUARTERS
    special = {
        (0, 2): dict(steps=[(flood, 4.0), (flood + 16 * frame, 0.3), (flood + 46 * frame, 0.5)]),
        (3, 7): dict(steps=[(flood, 0.0), (flood + 80 * frame, 0.8), (flood + 110 * frame, 0.5)]),
        (1, 11): dict(steps=[(flood, 1.5), (flood + 50 * frame, 0.3), (flood + 80 * frame, 0.5)]),
        (3, 10): dict(steps=[(flood + 10 * frame, 0.0), (flood + 85 * frame, 0.8), (flood + 110 * frame, 0.5)]),
        CANCEL: dict(steps=[(flood, 0.0)]),
    }

    def build(syncs):
        stimulus = Stimulus(taps=taps, coefficients=prototype(taps), quarters=quarters, syncs=syncs, seed=7)
        lay_out(stimulus, random.Random(303), rates, feed_start, quarters, special)
        return stimulus

    # Find the first underflowing visit of the dry channel and place a resync at its step edge
    stimulus = build([0])
    cancelled = underflow_visits(stimulus, *CANCEL)[0]
    syncs = [0, QUARTER * cancelled]

    # Let the channel's source start again so that its next sample comes just after the resync,
    # while the cancelled visit waits for its slot 2c of the new frame
    latest = cancelled + 2 * CANCEL[1] - 2
    for resume in range(cancelled - 2 * frame, cancelled):
        special[CANCEL] = dict(steps=[(flood, 0.0), (resume, 0.8), (resume + 40 * frame, 0.5)])
        stimulus = build(syncs)
        arrival = min(q for q, entry in stimulus.ingress[CANCEL[0]].items()
                      if q > cancelled - frame and entry[0] == CANCEL[1])
        if cancelled <= arrival <= latest:
            break
    else:
        raise SystemExit("overflow: no resume time brings a sample between the resync and the repeated visit")
    visits = underflow_visits(stimulus, *CANCEL)
    model = step_partition(stimulus, CANCEL[0])
    if visits != [cancelled] or model.underflow[CANCEL[1]]:
        raise SystemExit(f"overflow: channel {CANCEL} underflows at {visits}, not only in the cancelled visit")
    print(f"overflow: resync at quarter {cancelled} cancels an underflowing visit of {CANCEL}, "
          f"next sample at quarter {arrival}")

    flags = status_at(stimulus, quiet)
    flagged = [(p, c) for p in range(PARTITIONS) for c in range(CHANNELS)
               if flags[p].overflow[c] or flags[p].underflow[c]]
    print(f"overflow: flagged channels {flagged}")

    # Write ones to the unmapped neighbours of the flagged channels once they are quiet
    write_quarter = quiet - 10 * frame
    timed = [(write_quarter, quiet - 16, p, UNMAPPED_BASE + c, 0x300) for p, c in flagged]
    stimulus.writes += [(write_quarter + 1, p, UNMAPPED_BASE + c, 0x300) for p, c in flagged]
    quiet_after(stimulus, write_quarter, flagged)
    expected = fca_model.run(stimulus)
    extra = [len(flagged)] + [16 * p + c for p, c in flagged]
    write_case("overflow", stimulus, expected, writes=writes, timed=timed, extra=extra, min_blocks=30,
               feed_start=feed_start, status_quarter=quiet,
               earliest_quarter=feed_start + 8 * POINTS * ((taps + 1) // 2))
    return expected


# Transition-band response at the bin centers, from the feeder specification
BIN_RESPONSE = {29: (-0.14, -35.9), 30: (-0.86, -19.6), 31: (-2.65, -9.0), 32: (-6.02, 0.0),
                33: (-2.65, -9.0), 34: (-0.86, -19.6), 35: (-0.14, -35.9)}
REFERENCE_BIN = 4


def channel_of_bin(bin_number):
    channel = bin_number // 4
    west = (bin_number >> 1) & 1
    row = bin_number & 1
    partition = 2 * row + (0 if west else 1)
    assert fca_model.frame_index(partition, channel) == bin_number
    return partition, channel


def case_bins(taps):
    rng = random.Random(404)
    rates = [[0x1000000] * CHANNELS for _ in range(PARTITIONS)]
    coefficients = np.zeros((POINTS, taps), dtype=np.int64)
    coefficients[:, : taps - 1] = 32767
    feed_start, loaded = layout_times([], POINTS * ((taps + 1) // 2))
    quarters = loaded + 40 * FRAME_QUARTERS
    special = {}
    fed = [REFERENCE_BIN] + sorted(BIN_RESPONSE)
    for bin_number in fed:
        special[channel_of_bin(bin_number)] = dict(constant=(1600, -1200))
    for partition in range(PARTITIONS):
        for channel in range(CHANNELS):
            special.setdefault((partition, channel), dict(idle=True))
    stimulus = Stimulus(taps=taps, coefficients=coefficients, quarters=quarters, seed=9)
    lay_out(stimulus, rng, rates, feed_start, quarters, special)
    expected = fca_model.run(stimulus)

    # Measure from the model as the testbench will, over 8 blocks once the filter is full
    first = next(n for n, edge in enumerate(expected.block_edge) if edge > fca_model.SYNC_TO_Q0 + QUARTER * loaded)
    window = expected.block_edge[first + taps + 1]
    block = first + taps + 1
    signal = (expected.blocks.i[block: block + 8] + 1j * expected.blocks.q[block: block + 8]).reshape(-1)
    spectrum = np.fft.fft(signal) / len(signal)

    def index(frequency_bin):
        return (8 * frequency_bin) % (8 * BLOCK)

    main = {b: (b if b <= 32 else b + 64) for b in fed}
    reference = abs(spectrum[index(main[REFERENCE_BIN])])
    extra = [window, 8 * BLOCK, main[REFERENCE_BIN], len(BIN_RESPONSE)]
    for bin_number, (gain, image) in sorted(BIN_RESPONSE.items()):
        measured_gain = 20 * np.log10(abs(spectrum[index(main[bin_number])]) / reference)
        measured_image = 20 * np.log10(abs(spectrum[index(main[bin_number] + 64)])
                                       / abs(spectrum[index(main[bin_number])]))
        print(f"bins: bin {bin_number} gain {measured_gain:+.2f} dB (spec {gain:+.2f}), "
              f"image {measured_image:+.2f} dBc (spec {image:+.1f})")
        extra += [bin_number, main[bin_number], int(round(gain * 100)) & 0xFFFFFFFF,
                  int(round(image * 100)) & 0xFFFFFFFF]
    write_case("bins", stimulus, expected, extra=extra, min_blocks=20, feed_start=feed_start,
               earliest_quarter=feed_start + 8 * POINTS * ((taps + 1) // 2))
    return expected


def case_resync(taps):
    rng = random.Random(505)
    feed_start, loaded = layout_times([], POINTS * ((taps + 1) // 2))
    phases = list(range(FRAME_FAST))
    rng.shuffle(phases)
    syncs = [0]
    edge = QUARTER * loaded + 8 * FRAME_FAST
    for phase in phases:
        edge += 4 * FRAME_FAST + phase
        syncs.append(edge)
    quarters = (edge + 6 * FRAME_FAST) // QUARTER
    stimulus = Stimulus(taps=taps, coefficients=prototype(taps), quarters=quarters, syncs=syncs, seed=11)
    formula_feed(stimulus, feed_start)
    expected = fca_model.run(stimulus)

    # Compare the first block after each flush in full, and the rest by their out_valid pattern
    after_flush = set()
    for number, slot_edge in enumerate(expected.block_edge):
        if number and expected.block_edge[number] - expected.block_edge[number - 1] != BLOCK:
            after_flush.add(number)
    valid = sum(1 for number, status in enumerate(expected.blocks.status)
                if status == VALID and expected.block_edge[number] > QUARTER * loaded)
    earliest = feed_start + 8 * POINTS * ((taps + 1) // 2)
    write_case("resync", stimulus, expected, min_blocks=valid - 4, feed_start=feed_start, formula=True,
               earliest_quarter=earliest, checked=lambda number: number in after_flush or number < 80)
    return expected


# A resync whose Q0 ends slot 9 of the first frame after a reset, where channel 3 has written
# its state and channel 4 has not: channel 4 must still read its state word as zero.
RESTART_RESYNC = QUARTER * 10


def case_restart(taps):
    feed_start = 1
    loaded = feed_start + COEF_ACCESS_QUARTERS * (POINTS * ((taps + 1) // 2) + 2)
    quarters = loaded + 360 * FRAME_QUARTERS
    stimulus = Stimulus(taps=taps, coefficients=prototype(taps), quarters=quarters, syncs=[0, RESTART_RESYNC],
                        seed=13)
    formula_feed(stimulus, feed_start)
    expected = fca_model.run(stimulus)

    # Keep the samples of the first blocks, where a restart is compared, and of every eighth after
    write_case("restart", stimulus, expected, min_blocks=4, feed_start=feed_start, formula=True,
               checked=lambda number: number < 40 or number % 8 == 0)
    return expected


def case_limits(taps):
    coefficients = np.full((POINTS, taps), 32767, dtype=np.int64)
    coefficients[1::2, 1] = -32768
    writes = [(FLOOD[0], FLOOD[1], RATE_ONE - 1), (2, 0x20, 0xF0)]
    feed_start, loaded = layout_times(writes, POINTS * ((taps + 1) // 2))
    quarters = feed_start + 1100 * FRAME_QUARTERS + STATUS_QUARTERS + 4 * PART_ACCESS_QUARTERS
    stimulus = Stimulus(taps=taps, coefficients=coefficients, quarters=quarters, seed=17)
    formula_feed(stimulus, feed_start, limits=True)
    stimulus.rates[FLOOD[0]][FLOOD[1]] = RATE_ONE - 1
    stimulus.loop[2] = (0, 15)

    # Stop the starved channel between two of its visits once its buffer has run dry
    visit = 2 * STARVE[1]
    step_quarter = loaded + 40 * FRAME_QUARTERS
    step_quarter -= (step_quarter - visit) % FRAME_QUARTERS - 1
    timed = [(step_quarter, step_quarter + FRAME_QUARTERS - 2, STARVE[0], STARVE[1], 0)]
    stimulus.writes.append((step_quarter + 1, STARVE[0], STARVE[1], 0))
    expected = fca_model.run(stimulus)
    models = expected.partitions
    flood_integ = models[FLOOD[0]].integ[FLOOD[1]]
    starve_integ = models[STARVE[0]].integ[STARVE[1]]
    print(f"limits: integrators {flood_integ} and {starve_integ}, fills {models[FLOOD[0]].fill[FLOOD[1]]} "
          f"and {models[STARVE[0]].fill[STARVE[1]]}")
    if (flood_integ, starve_integ) != (32767, -32768):
        raise SystemExit("limits: the integrators do not saturate within the case")
    status_quarter = quarters - STATUS_QUARTERS
    held = status_at(stimulus, status_quarter)
    if (held[FLOOD[0]].integ[FLOOD[1]], held[STARVE[0]].integ[STARVE[1]]) != (32767, -32768):
        raise SystemExit("limits: the integrators saturate too late for the status check")
    extra = [16 * FLOOD[0] + FLOOD[1], 32767, 16 * STARVE[0] + STARVE[1], -32768 & 0xFFFFFFFF]
    first = next(n for n, edge in enumerate(expected.block_edge) if edge > QUARTER * loaded)
    write_case("limits", stimulus, expected, writes=writes, timed=timed, extra=extra, min_blocks=900,
               feed_start=feed_start, formula="limits", status_quarter=status_quarter,
               earliest_quarter=feed_start + 8 * POINTS * ((taps + 1) // 2),
               checked=lambda number: number < first + 60 or number % 32 == 0)
    return expected


CASES = {
    "bins": case_bins,
    "limits": case_limits,
    "channels": case_channels,
    "overflow": case_overflow,
    "restart": case_restart,
    "resync": case_resync,
    "workload": case_workload,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--taps", type=int, default=4, choices=range(4, 9))
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        print(f"case {name}: running the model")
        CASES[name](args.taps)


if __name__ == "__main__":
    main()
