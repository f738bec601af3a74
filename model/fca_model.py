#!/usr/bin/env python3
# Whole-chain reference model
"""Reference model of fca_top: four partition models with their cascade, the
frame assembly and frame buffer read, and the feeder model.

Usage::

    from fca_model import Stimulus, run, first_valid_sequence

    stimulus = Stimulus(taps=6, coefficients=coef, quarters=6000)
    stimulus.ingress[1][40] = (3, -120, 455)   # partition 1 captures (channel, I, Q) at quarter edge 40
    stimulus.rates[0][5] = 0x1800000            # RATE[5] of partition 0, in place before channels start
    stimulus.syncs.append(9000)                 # a resync sampled at fast edge 9000
    expected = run(stimulus)
    expected.blocks.i, expected.blocks.q        # [blocks, 128] feeder samples
    expected.blocks.status[s]                   # valid, invalid or partial (cut by a flush)
    expected.block_edge[s]                      # fast edge that launches block s's first sample
    expected.last_write_edge[s]                 # fast edge of the frame's last frame buffer write
    samples = first_valid_sequence(expected)    # out_i, out_q from the first out_valid on

Quarter edges are counted from Q0, the first quarter edge after the first
frame sync (index 0), over every quarter edge that the divider passes,
resyncs included. Fast edges are counted from the edge e0 that samples the
first frame sync, so Q0 is fast edge 5. An ingress sample is captured by the
partition's pin register at its quarter edge; the first edge that can take
one is index 1. The coefficients-loaded bit is taken as set from the start:
a block is then shown exactly as the model gives it, and the first block
after a later load differs only in its first 27 samples, whose halfband
taps reach back into a frame period with zero filter output.

Run this file to execute the self-test. It prints PASS or FAIL.
"""

import dataclasses
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from partition_model import PartitionModel  # noqa: E402
from feeder_model import BLOCK, FeederModel, LATENCY_FAST, POINTS, Slot  # noqa: E402
from feeder_model import INVALID, VALID  # noqa: E402

PARTITIONS = 4
CHANNELS = 16
QUARTER = 4
FRAME_QUARTERS = 32
FRAME_FAST = QUARTER * FRAME_QUARTERS
SYNC_TO_Q0 = 5
LATENCY_LIMIT = 200

# Frame assembly and read, in fast cycles from the quarter edge that launches a frame's sample 0
# (out_first) from the inner partitions. Index g is written at half edge 6 + 2g, the read of
# sample n is sampled 50 + n half edges after the write of index 0, and fft_in_first is launched
# one half edge after its read.
WRITE_OFFSET = 6
READ_START_HALF = 50
LAUNCH_TO_LAST_WRITE = WRITE_OFFSET + 2 * (POINTS - 1)
LAUNCH_TO_FIRST = WRITE_OFFSET + 2 * (READ_START_HALF + 1)

# Flush: the half domain restarts at e0+3, and frames launched into the IFFT before it are
# the last ones of the old grid
FLUSH_HALF_EDGE = 3

# Partition roles, row 0 north; the west column feeds its east neighbour
ROW = (0, 0, 1, 1)
WEST = (1, 0, 1, 0)
INNER = (1, 3)


def frame_index(partition, channel):
    """Position g of a partition-local channel in the 64-channel frame."""
    return 4 * channel + 2 * WEST[partition] + ROW[partition]


def quarter_edges(syncs, fast_edges):
    """Fast edges of every quarter edge from Q0 on, and the quarter index of each sync's Q0.

    syncs are the fast edges that sample a frame sync, the first being 0. The
    divider count is cleared one edge after each sync, and a quarter edge
    passes where the count was 3 in the cycle before. A sync whose Q0 never
    comes, because a later one cleared the count first, has None.
    """
    edges = []
    pending = sorted(syncs)
    count = None
    sync_seen = False
    for edge in range(fast_edges + 1):
        if count == 3:
            edges.append(edge)
        if sync_seen:
            count = 0
        elif count is not None:
            count = (count + 1) % 4
        sync_seen = bool(pending) and pending[0] == edge
        if sync_seen:
            pending.pop(0)
    by_edge = {edge: index for index, edge in enumerate(edges)}
    first = by_edge.get(SYNC_TO_Q0, 0)
    edges = edges[first:]
    return edges, [None if by_edge.get(sync + SYNC_TO_Q0) is None else by_edge[sync + SYNC_TO_Q0] - first
                   for sync in sorted(syncs)]


def in_phase(syncs):
    """For each sync, whether the frame counter would have wrapped to 0 after it anyway."""
    syncs = sorted(syncs)
    flags = [False]
    for before, sync in zip(syncs, syncs[1:]):
        flags.append((sync - before) % FRAME_FAST == 0)
    return flags


@dataclasses.dataclass
class Stimulus:
    taps: int = 6
    coefficients: object = None
    quarters: int = 0
    ingress: list = dataclasses.field(default_factory=lambda: [dict() for _ in range(PARTITIONS)])
    rates: list = dataclasses.field(default_factory=lambda: [dict() for _ in range(PARTITIONS)])
    loop: list = dataclasses.field(default_factory=lambda: [None] * PARTITIONS)
    writes: list = dataclasses.field(default_factory=list)
    syncs: list = dataclasses.field(default_factory=lambda: [0])
    seed: int = 1


@dataclasses.dataclass
class Expected:
    quarter_edge: list
    sync_quarters: list
    streams: list
    frames: list
    slots: list
    blocks: object
    block_edge: list
    last_write_edge: list
    partitions: list


def run_partitions(stimulus, sync_quarters):
    """Step the four partitions; return the inner streams after each quarter edge, and the models.

    writes are (quarter, partition, local address, data), applied at that
    quarter edge as a configuration write would be.
    """
    models = [PartitionModel(seed=stimulus.seed * 10 + p) for p in range(PARTITIONS)]
    for p in range(PARTITIONS):
        for channel, rate in stimulus.rates[p].items():
            models[p].write_register(channel, rate)
        if stimulus.loop[p] is not None:
            kp, ki = stimulus.loop[p]
            models[p].write_register(0x20, kp | (ki << 4))
    writes = {}
    for quarter, partition, address, data in stimulus.writes:
        writes.setdefault(quarter, []).append((partition, address, data))
    syncs = set(sync_quarters)
    before = [model.outputs for model in models]
    streams = []
    for quarter in range(stimulus.quarters):
        for partition, address, data in writes.get(quarter, []):
            models[partition].write_register(address, data)
        after = [None] * PARTITIONS
        for p in range(PARTITIONS):
            channel, value_i, value_q = stimulus.ingress[p].get(quarter, (0, 0, 0))
            valid = 1 if quarter in stimulus.ingress[p] else 0

            # The cascade input is the west neighbour's out register before this edge
            cascade = (0, 0, 0)
            if p in INNER:
                west = before[p - 1]
                cascade = (west["out_valid"], west["out_i"], west["out_q"])
            after[p] = models[p].step(valid, channel, value_i, value_q, 1 if quarter in syncs else 0, cascade)
        streams.append(tuple(after[p] for p in INNER))
        before = after
    return streams, models


def collect_frames(streams, restart_quarters):
    """Frames of the two inner streams, as (quarter edge of sample 0, [64, 2] I and Q in index order).

    A frame starts at a north out_first and takes 32 samples of each stream,
    the north one at g = 2k and the south one at g = 2k + 1. A sample with
    out_valid low is written as 0. A frame is lost when the streams disagree
    on out_first, when out_first comes again inside it, or when a flush
    restarts the assembler inside it.
    """
    restarts = set(restart_quarters)
    frames = []
    for start, (north, south) in enumerate(streams):
        if not north["out_first"]:
            continue
        if start + FRAME_QUARTERS > len(streams):
            break
        values = np.zeros((POINTS, 2), dtype=np.int64)
        complete = bool(south["out_first"])
        for position in range(FRAME_QUARTERS):
            quarter = start + position
            if position and (quarter in restarts or streams[quarter][0]["out_first"]):
                complete = False
            for row, sample in enumerate(streams[quarter]):
                if sample["out_valid"]:
                    values[2 * position + row] = (sample["out_i"], sample["out_q"])
        if complete:
            frames.append((start, values))
    return frames


def run(stimulus):
    """Expected output of fca_top for a stimulus, block by block (see the module text)."""
    syncs = sorted(stimulus.syncs)
    fast_edges = SYNC_TO_Q0 + QUARTER * stimulus.quarters + 4 * FRAME_FAST
    edges, sync_quarters = quarter_edges(syncs, fast_edges)
    if stimulus.quarters > len(edges):
        raise ValueError("more quarters than the divider gives")
    edges = edges[: stimulus.quarters]
    kept = in_phase(syncs)
    streams, models = run_partitions(stimulus, [q for q in sync_quarters if q is not None])
    frames = collect_frames(streams, [q for q, same in zip(sync_quarters, kept) if q and not same])

    # Place every frame period on its sync's grid. The first frame after a flush is flagged, and
    # the feeder model then drops the frame before it and cuts the two before that.
    flushes = [sync for sync, same in zip(syncs, kept) if not same]
    slots = []
    block_edge = []
    last_write = []
    previous = None
    for start, values in frames:
        launch = edges[start]
        first = launch + LAUNCH_TO_FIRST
        restart = [sync for sync in flushes if previous is None or previous < sync + FLUSH_HALF_EDGE <= first]
        if previous is not None and not restart:
            while first - previous > BLOCK:
                previous += BLOCK
                slots.append(Slot(frame=None))
                block_edge.append(previous + LATENCY_FAST)
                last_write.append(None)
        slots.append(Slot(frame=values, flush=bool(restart)))
        block_edge.append(first + LATENCY_FAST)
        last_write.append(launch + LAUNCH_TO_LAST_WRITE)
        previous = first

    blocks = FeederModel(stimulus.taps, stimulus.coefficients).run(slots)
    return Expected(quarter_edge=edges, sync_quarters=sync_quarters, streams=streams, frames=frames, slots=slots,
                    blocks=blocks, block_edge=block_edge, last_write_edge=last_write, partitions=models)


def first_valid_sequence(expected):
    """(fast edge, out_i, out_q) of every sample from the first out_valid up to the first gap."""
    samples = []
    for number, status in enumerate(expected.blocks.status):
        if status != VALID:
            if samples:
                break
            continue
        if samples and expected.block_edge[number] != samples[-1][0] + 1:
            break
        for n in range(BLOCK):
            samples.append((expected.block_edge[number] + n, int(expected.blocks.i[number, n]),
                            int(expected.blocks.q[number, n])))
    return samples


# Self-test

def self_test():
    failures = []

    def check(name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not passed:
            failures.append(name)

    check("frame index covers every channel once",
          sorted(frame_index(p, c) for p in range(PARTITIONS) for c in range(CHANNELS)) == list(range(POINTS)))

    edges, q0 = quarter_edges([0, 1000 + 37, 1037 + 3], 1400)
    spacing = min(b - a for a, b in zip(edges, edges[1:]))
    check("first quarter edge at e0+5", edges[0] == SYNC_TO_Q0)
    check("quarter edges at least 4 fast periods apart", spacing >= 4, f"closest {spacing}")
    check("a sync 3 cycles after another has no Q0", q0[1] is None and edges[q0[2]] == 1040 + SYNC_TO_Q0)

    latency = LATENCY_FAST - (LAUNCH_TO_LAST_WRITE - LAUNCH_TO_FIRST)
    check("frame latency within the limit", latency <= LATENCY_LIMIT, f"{latency} fast cycles")

    # Feed channel p + 4 of partition p with a constant and see each in its bin
    coefficients = np.zeros((POINTS, 6), dtype=np.int64)
    coefficients[:, 0] = 32767
    stimulus = Stimulus(taps=6, coefficients=coefficients, quarters=1400)
    for p in range(PARTITIONS):
        for quarter in range(1, 1300):
            stimulus.ingress[p][quarter] = (p + 4, 1000, -500) if quarter % 2 else ((quarter // 2) % 16, 0, 0)
    expected = run(stimulus)
    start, frame = expected.frames[-1]
    lit = sorted(np.nonzero(frame.any(axis=1))[0].tolist())
    check("channel p + 4 of partition p lands at g = 18, 20, 27, 29", lit == [18, 20, 27, 29], str(lit))
    check("frame index agrees with the data path",
          sorted(frame_index(p, p + 4) for p in range(PARTITIONS)) == lit)
    block = len(expected.blocks.status) - 3
    tone = expected.blocks.i[block] + 1j * expected.blocks.q[block]
    spectrum = np.abs(np.fft.fft(tone))
    check("the tones leave at output bins 18, 20, 27, 29",
          sorted(np.argsort(spectrum)[-4:].tolist()) == [18, 20, 27, 29])
    check("every block valid without a flush", expected.blocks.status.count(VALID) == len(expected.blocks.status))
    sequence = first_valid_sequence(expected)
    check("output sequence runs without a gap", len(sequence) == BLOCK * len(expected.blocks.status))

    # A resync flushes: a dropped frame, then a restart on the new grid
    stimulus.syncs = [0, 20 * FRAME_FAST + 45]
    resynced = run(stimulus)
    check("a resync drops a frame", INVALID in resynced.blocks.status)
    restarted = [n for n, slot in enumerate(resynced.slots) if slot.flush]
    check("the new grid starts after the sync", len(restarted) == 2
          and resynced.block_edge[restarted[1]] > stimulus.syncs[1] + SYNC_TO_Q0 + LAUNCH_TO_FIRST)

    print("PASS" if not failures else "FAIL")
    return not failures


if __name__ == "__main__":
    raise SystemExit(0 if self_test() else 1)
