#!/usr/bin/env python3
"""Bit-accurate model of fca_top_feeder at frame level.

API (kept stable for the testbench)::

    from feeder_model import FeederModel, Slot

    model = FeederModel(taps=6, coefficients=coef)   # coef: int array [64, taps], Q1.15
    result = model.run([Slot(frame=f0), Slot(frame=f1), Slot(frame=None), ...])
    result.i, result.q        # int arrays [slots, 128], the 14-bit output samples
    result.status             # per slot: VALID, INVALID or PARTIAL

A slot is one frame period of 64 half cycles.  ``Slot.frame`` holds the 64
complex samples of the frame in natural index order g = 0..63 (as stored in
the frame buffer), either as a complex array or as an int array [64, 2] of
(I, Q); None means no accepted frame in that period.  ``Slot.coef_loaded``
is the coefficients-loaded bit as sampled for that frame, ``Slot.flush``
marks an out-of-phase sync (or a misaligned first sample) during the
previous period, so that this slot's frame is the first one accepted after
it, and ``Slot.coefficients`` optionally replaces the coefficients from this
frame on.  The period after the last slot is taken as empty.

Output block s holds the 128 feeder samples of slot s, starting with
branch 0 at the halfband center tap.  VALID blocks are shown in full with
out_valid high, INVALID blocks with out_valid low and zero data, and a
PARTIAL block (cut by a flush) shows a prefix of any length with out_valid
high and the modeled values, then out_valid low.

LATENCY_FAST is the number of fast cycles from the half edge at which
fft_in_first is launched to the fast edge after which the frame's first
output sample is on out_i/out_q with out_valid high.  With f the half cycle
in which fft_in_first is high, coef_loaded is sampled in half cycle
f + COEF_LOADED_SAMPLE_OFFSET and the coefficients of branch k are read in
half cycle f + COEFFICIENT_READ_OFFSET + k.
"""

import dataclasses
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import halfband_design  # noqa: E402

POINTS = 64
SAMPLE_BITS = 16
TWIDDLE_FRACTION = 14
COEFFICIENT_FRACTION = 15
OUTPUT_BITS = 14
TAPS_RANGE = range(4, 9)
BLOCK = 2 * POINTS

LATENCY_IFFT_HALF = 74
LATENCY_FILTER_HALF = 3
LATENCY_HALFBAND_HALF = 15
LATENCY_FAST = 2 * (LATENCY_IFFT_HALF + LATENCY_FILTER_HALF + LATENCY_HALFBAND_HALF) + 2
COEFFICIENT_READ_OFFSET = LATENCY_IFFT_HALF
COEF_LOADED_SAMPLE_OFFSET = LATENCY_IFFT_HALF + 1

VALID = "valid"
INVALID = "invalid"
PARTIAL = "partial"

HALFBAND = halfband_design.coefficients()
HALFBAND_TAPS = halfband_design.full_taps(HALFBAND)


def slot_bits(taps):
    """Width of one complex state slot (I and Q together)."""
    return 2 * min(16, 96 // (taps - 1))


def sample_bits(taps):
    """Width of I or Q in a state slot."""
    return slot_bits(taps) // 2


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def round_shift(value, shift):
    """floor(value / 2**shift + 1/2) for integer arrays."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse(value, bits=6):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle(exponent):
    """Q1.14 (cos, sin) of 2*pi*exponent/64, as in the twiddle ROM."""
    angle = 2 * np.pi * np.asarray(exponent) / POINTS
    return (np.round(np.cos(angle) * (1 << TWIDDLE_FRACTION)).astype(np.int64),
            np.round(np.sin(angle) * (1 << TWIDDLE_FRACTION)).astype(np.int64))


def twiddle_exponent(stage, index):
    """Exponent of the twiddle applied ahead of butterfly stage 2 or 4."""
    span = 4 ** (stage // 2)
    remainder = index % span
    digit = (index // span) & 3
    weight = np.array([0, 2, 1, 3])[digit]
    return (remainder * weight * (POINTS // (4 * span))) % POINTS


def as_components(frame):
    frame = np.asarray(frame)
    if np.iscomplexobj(frame):
        return (np.real(frame).astype(np.int64), np.imag(frame).astype(np.int64))
    frame = frame.astype(np.int64)
    return frame[:, 0].copy(), frame[:, 1].copy()


def ifft(frame):
    """Bit-accurate 64-point IFFT; returns (I, Q) int arrays in natural order.

    Matches x[n] = 1/64 sum_g X[g] exp(+j 2 pi n g / 64) up to rounding."""
    x_i, x_q = as_components(frame)
    order = np.array([bit_reverse(t) for t in range(POINTS)])
    a_i = x_i[order].copy()
    a_q = x_q[order].copy()
    index = np.arange(POINTS)
    for stage in range(6):
        if stage in (2, 4):
            c, s = twiddle(twiddle_exponent(stage, index))
            real = a_i * c - a_q * s
            imag = a_i * s + a_q * c
            a_i = saturate(round_shift(real, TWIDDLE_FRACTION), SAMPLE_BITS)
            a_q = saturate(round_shift(imag, TWIDDLE_FRACTION), SAMPLE_BITS)
        span = 1 << stage
        upper = index[(index & span) == 0]
        lower = upper + span
        b_i = a_i[lower]
        b_q = a_q[lower]
        if stage % 2 == 1:
            rotate = (lower & (span >> 1)) != 0
            b_i, b_q = np.where(rotate, -b_q, b_i), np.where(rotate, b_i, b_q)
        top_i = a_i[upper]
        top_q = a_q[upper]
        a_i[upper] = saturate(round_shift(top_i + b_i, 1), SAMPLE_BITS)
        a_q[upper] = saturate(round_shift(top_q + b_q, 1), SAMPLE_BITS)
        a_i[lower] = saturate(round_shift(top_i - b_i, 1), SAMPLE_BITS)
        a_q[lower] = saturate(round_shift(top_q - b_q, 1), SAMPLE_BITS)
    return a_i, a_q


def to_slot(value, taps):
    """Round a 16-bit IFFT output to the state slot precision."""
    shift = SAMPLE_BITS - sample_bits(taps)
    return saturate(round_shift(value, shift), sample_bits(taps))


def filter_output(accumulator, taps):
    """Round and saturate the branch accumulator to the 16-bit filter output."""
    return saturate(round_shift(accumulator, sample_bits(taps) - 1), SAMPLE_BITS)


def halfband(stream_i, stream_q):
    """2x interpolation of the filter output stream; 14-bit (I, Q)."""
    outputs = []
    for stream in (stream_i, stream_q):
        stuffed = np.zeros(2 * len(stream), dtype=np.int64)
        stuffed[0::2] = stream
        full = np.convolve(stuffed, HALFBAND_TAPS)[: len(stuffed)]
        outputs.append(saturate(round_shift(full, COEFFICIENT_FRACTION + 2), OUTPUT_BITS))
    return outputs


@dataclasses.dataclass
class Slot:
    frame: object = None
    coef_loaded: bool = True
    flush: bool = False
    coefficients: object = None


@dataclasses.dataclass
class Result:
    i: np.ndarray
    q: np.ndarray
    status: list


class FeederModel:
    def __init__(self, taps=6, coefficients=None):
        if taps not in TAPS_RANGE:
            raise ValueError("taps must be 4 to 8")
        self.taps = taps
        if coefficients is None:
            coefficients = np.zeros((POINTS, taps), dtype=np.int64)
        self.coefficients = self._check(coefficients)

    def _check(self, coefficients):
        coefficients = np.asarray(coefficients, dtype=np.int64)
        if coefficients.shape != (POINTS, self.taps):
            raise ValueError("coefficients must be [64, taps]")
        if coefficients.min() < -32768 or coefficients.max() > 32767:
            raise ValueError("coefficients must be 16-bit signed")
        return coefficients.copy()

    def run(self, slots):
        taps = self.taps
        count = len(slots)
        history_i = np.zeros((POINTS, taps - 1), dtype=np.int64)
        history_q = np.zeros((POINTS, taps - 1), dtype=np.int64)
        written = 0
        accepted = [False] * count
        filtered = [False] * count
        stream_i = np.zeros(POINTS * (count + 1), dtype=np.int64)
        stream_q = np.zeros(POINTS * (count + 1), dtype=np.int64)
        coefficients = self.coefficients

        # Mark frames lost to a flush
        for s, slot in enumerate(slots):
            accepted[s] = slot.frame is not None
            if s + 1 < count and slots[s + 1].flush:
                accepted[s] = False

        # Filter each frame period
        for s, slot in enumerate(slots):
            if slot.coefficients is not None:
                coefficients = self._check(slot.coefficients)
            if slot.flush:
                written = 0
                history_i[:] = 0
                history_q[:] = 0
            if not accepted[s]:
                continue
            x_i, x_q = ifft(slot.frame)
            x_i = to_slot(x_i, taps)
            x_q = to_slot(x_q, taps)
            mask = (np.arange(taps - 1) < written).astype(np.int64)
            taps_i = np.concatenate([x_i[:, None], history_i * mask], axis=1)
            taps_q = np.concatenate([x_q[:, None], history_q * mask], axis=1)
            if slot.coef_loaded:
                filtered[s] = True
                y_i = filter_output((taps_i * coefficients).sum(axis=1), taps)
                y_q = filter_output((taps_q * coefficients).sum(axis=1), taps)
                stream_i[POINTS * s: POINTS * (s + 1)] = y_i
                stream_q[POINTS * s: POINTS * (s + 1)] = y_q
            history_i = np.concatenate([x_i[:, None], history_i[:, :-1]], axis=1)
            history_q = np.concatenate([x_q[:, None], history_q[:, :-1]], axis=1)
            written = min(written + 1, taps - 1)

        # Interpolate and cut into output blocks
        out_i, out_q = halfband(stream_i, stream_q)
        offset = 2 * 13 + 1
        block_i = np.zeros((count, BLOCK), dtype=np.int64)
        block_q = np.zeros((count, BLOCK), dtype=np.int64)
        status = []
        for s in range(count):
            start = BLOCK * s + offset
            if filtered[s]:
                block_i[s] = out_i[start: start + BLOCK]
                block_q[s] = out_q[start: start + BLOCK]
            cut = any(slots[n].flush for n in range(s + 2, min(s + 4, count)))
            if not filtered[s]:
                status.append(INVALID)
            elif cut:
                status.append(PARTIAL)
            else:
                status.append(VALID)
        return Result(block_i, block_q, status)


def test_prototype(taps, scale=0.9):
    """Windowed-sinc prototype for self-tests, Q1.15 [64, taps]."""
    length = POINTS * taps
    n = np.arange(length) - (length - 1) / 2
    prototype = np.sinc(n / POINTS) * np.kaiser(length, 6.0)
    prototype = prototype / prototype.max() * scale
    values = np.round(prototype * (1 << COEFFICIENT_FRACTION)).astype(np.int64)
    return values.reshape(taps, POINTS).T.copy()


def random_frame(generator, radius=32767):
    """Random frame with every |X[g]| <= radius."""
    magnitude = radius * np.sqrt(generator.uniform(0, 1, POINTS))
    angle = generator.uniform(0, 2 * np.pi, POINTS)
    values = magnitude * np.exp(1j * angle)
    return np.round(values.real) + 1j * np.round(values.imag)


def self_test():
    generator = np.random.default_rng(1)
    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            failures.append(name)

    # Compare the IFFT with numpy
    worst = 0.0
    squares = []
    for _ in range(400):
        frame = random_frame(generator)
        x_i, x_q = ifft(frame)
        error = np.abs((x_i + 1j * x_q) - np.fft.ifft(frame) * 1.0)
        worst = max(worst, error.max())
        squares.append(np.mean(error ** 2))
    rms = np.sqrt(np.mean(squares))
    check("ifft against numpy", worst <= 9.0,
          f"max error {worst:.2f} LSB, rms {rms:.2f} LSB, bound 9")

    # Check single tones land in their bins
    tone_ok = True
    for g in range(POINTS):
        frame = np.zeros(POINTS, dtype=complex)
        frame[g] = 32000
        x_i, x_q = ifft(frame)
        spectrum = np.abs(np.fft.fft(x_i + 1j * x_q))
        tone_ok &= int(np.argmax(spectrum)) == g
    check("ifft tone bins", tone_ok, "every bin g maps to frequency +g")

    # Check the halfband response targets
    low, high, stop = halfband_design.summary(HALFBAND_TAPS)
    check("halfband response", stop <= -50.0 and high - low < 0.1,
          f"ripple {low:+.3f}/{high:+.3f} dB, stopband {stop:.2f} dB")
    rtl_path = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                            "..", "rtl", "fca_top_halfband_coef.sv")
    if os.path.exists(rtl_path):
        with open(rtl_path) as handle:
            same = handle.read() == halfband_design.sv_text(HALFBAND)
        check("halfband RTL coefficients", same, "rtl/fca_top_halfband_coef.sv matches the design")
    else:
        check("halfband RTL coefficients", False, "rtl/fca_top_halfband_coef.sv missing")

    # Compare the chain with a floating-point reference
    for taps in TAPS_RANGE:
        coefficients = test_prototype(taps)
        model = FeederModel(taps, coefficients)
        frames = [random_frame(generator, 8000) for _ in range(12)]
        result = model.run([Slot(frame=f) for f in frames])
        reference = []
        history = np.zeros((POINTS, taps), dtype=complex)
        for frame in frames:
            history = np.concatenate([np.fft.ifft(frame)[:, None], history[:, :-1]], axis=1)
            reference.append((history * coefficients / 2 ** 15).sum(axis=1))
        stream = np.concatenate(reference + [np.zeros(POINTS)])
        stuffed = np.zeros(2 * len(stream), dtype=complex)
        stuffed[0::2] = stream
        full = np.convolve(stuffed, HALFBAND_TAPS / 2 ** 15)[: len(stuffed)] / 4
        expected = np.array([full[BLOCK * s + 27: BLOCK * s + 27 + BLOCK] for s in range(len(frames))])
        error = np.abs(result.i + 1j * result.q - expected)
        limit = {4: 1.5, 5: 1.5, 6: 1.5, 7: 1.5, 8: 2.5}[taps]
        check(f"chain against float, {taps} taps", error.max() <= limit,
              f"max error {error.max():.2f} LSB of 14 bits, slot {slot_bits(taps)} bits")

    # Check valid rules on a flush and a late coefficient load
    model = FeederModel(6, test_prototype(6))
    frames = [random_frame(generator, 8000) for _ in range(10)]
    slots = [Slot(frame=f, coef_loaded=(n >= 2)) for n, f in enumerate(frames)]
    slots[7].flush = True
    result = model.run(slots)
    expected = [INVALID, INVALID, VALID, VALID, PARTIAL, PARTIAL, INVALID, VALID, VALID, VALID]
    check("valid rules", result.status == expected, " ".join(result.status))
    zero = all(not result.i[s].any() for s in range(10) if result.status[s] == INVALID)
    check("zero while invalid", zero, "invalid blocks carry zero data")

    # Check that a flush clears the filter history
    clean = FeederModel(6, test_prototype(6)).run([Slot(frame=f) for f in frames[7:]])
    same = np.array_equal(clean.i[0][:100], result.i[7][:100])
    check("flush restarts history", same, "first frame after a flush equals a fresh start")

    # Show that the check fails on a corrupted IFFT
    frame = random_frame(generator)
    x_i, x_q = ifft(frame)
    error = np.abs((x_i + 1 + 1j * x_q) * 1.0 - np.fft.ifft(frame) * 1.0)
    check("error check sensitivity", error.mean() > 0.5, "a one-LSB offset is visible")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(self_test())
