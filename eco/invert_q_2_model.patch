Model of CONTROL.INVERT_Q: each frame period takes the flag sampled in half cycle f+75
with coef_loaded, and its 128 output samples carry Q negated, with -8192 giving +8191.
The whole-chain model takes INVERT_Q changes by the fast edge from which they are seen.

diff --git a/model/fca_model.py b/model/fca_model.py
index e5e9ef0..92b6bf6 100644
--- a/model/fca_model.py
+++ b/model/fca_model.py
@@ -11,6 +11,7 @@ Usage::
     stimulus.ingress[1][40] = (3, -120, 455)   # partition 1 captures (channel, I, Q) at quarter edge 40
     stimulus.rates[0][5] = 0x1800000            # RATE[5] of partition 0, in place before channels start
     stimulus.syncs.append(9000)                 # a resync sampled at fast edge 9000
+    stimulus.inversions.append((9500, True))    # INVERT_Q seen set from the half edge at fast edge 9500
     expected = run(stimulus)
     expected.blocks.i, expected.blocks.q        # [blocks, 128] feeder samples
     expected.blocks.status[s]                   # valid, invalid or partial (cut by a flush)
@@ -26,7 +27,10 @@ partition's pin register at its quarter edge; the first edge that can take
 one is index 1. The coefficients-loaded bit is taken as set from the start:
 a block is then shown exactly as the model gives it, and the first block
 after a later load differs only in its first 27 samples, whose halfband
-taps reach back into a frame period with zero filter output.
+taps reach back into a frame period with zero filter output. INVERT_Q is
+clear until the first entry of ``inversions``, and a frame takes the value
+that is seen in its half cycle f+75, which starts at
+``expected.sample_edge[s]``.
 
 Run this file to execute the self-test. It prints PASS or FAIL.
 """
@@ -39,7 +43,7 @@ import numpy as np
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from partition_model import PartitionModel  # noqa: E402
-from feeder_model import BLOCK, FeederModel, LATENCY_FAST, POINTS, Slot  # noqa: E402
+from feeder_model import BLOCK, FeederModel, INVERT_Q_SAMPLE_OFFSET, LATENCY_FAST, POINTS, Slot  # noqa: E402
 from feeder_model import INVALID, VALID  # noqa: E402
 
 PARTITIONS = 4
@@ -122,6 +126,7 @@ class Stimulus:
     loop: list = dataclasses.field(default_factory=lambda: [None] * PARTITIONS)
     writes: list = dataclasses.field(default_factory=list)
     syncs: list = dataclasses.field(default_factory=lambda: [0])
+    inversions: list = dataclasses.field(default_factory=list)
     seed: int = 1
 
 
@@ -136,6 +141,16 @@ class Expected:
     block_edge: list
     last_write_edge: list
     partitions: list
+    sample_edge: list = dataclasses.field(default_factory=list)
+
+
+def invert_q_at(inversions, edge):
+    """INVERT_Q as seen in the half cycle that starts at a fast edge."""
+    value = False
+    for since, setting in sorted(inversions):
+        if since <= edge:
+            value = bool(setting)
+    return value
 
 
 def run_partitions(stimulus, sync_quarters):
@@ -240,9 +255,15 @@ def run(stimulus):
         last_write.append(launch + LAUNCH_TO_LAST_WRITE)
         previous = first
 
+    # Sample INVERT_Q in half cycle f+75 of each frame period
+    sample_edge = [edge - LATENCY_FAST + 2 * INVERT_Q_SAMPLE_OFFSET for edge in block_edge]
+    for slot, edge in zip(slots, sample_edge):
+        slot.invert_q = invert_q_at(stimulus.inversions, edge)
+
     blocks = FeederModel(stimulus.taps, stimulus.coefficients).run(slots)
     return Expected(quarter_edge=edges, sync_quarters=sync_quarters, streams=streams, frames=frames, slots=slots,
-                    blocks=blocks, block_edge=block_edge, last_write_edge=last_write, partitions=models)
+                    blocks=blocks, block_edge=block_edge, last_write_edge=last_write, partitions=models,
+                    sample_edge=sample_edge)
 
 
 def first_valid_sequence(expected):
@@ -305,6 +326,21 @@ def self_test():
     sequence = first_valid_sequence(expected)
     check("output sequence runs without a gap", len(sequence) == BLOCK * len(expected.blocks.status))
 
+    # INVERT_Q seen from the half cycle f+75 applies to the frame, one half cycle later to the next
+    number = len(expected.blocks.status) - 6
+    edge = expected.sample_edge[number]
+    stimulus.inversions = [(edge, True), (expected.sample_edge[number + 2] + 2, False)]
+    inverted = run(stimulus)
+    flags = [slot.invert_q for slot in inverted.slots[number - 1: number + 4]]
+    check("INVERT_Q seen in f+75 applies to that frame, one half cycle later to the next",
+          flags == [False, True, True, True, False], " ".join(str(int(flag)) for flag in flags))
+    same_i = np.array_equal(inverted.blocks.i, expected.blocks.i)
+    negated = np.array_equal(inverted.blocks.q[number: number + 3], -expected.blocks.q[number: number + 3])
+    others = np.array_equal(np.delete(inverted.blocks.q, range(number, number + 3), axis=0),
+                            np.delete(expected.blocks.q, range(number, number + 3), axis=0))
+    check("inverted frames carry -Q and the same I", same_i and negated and others)
+    stimulus.inversions = []
+
     # A resync flushes: a dropped frame, then a restart on the new grid
     stimulus.syncs = [0, 20 * FRAME_FAST + 45]
     resynced = run(stimulus)
diff --git a/model/feeder_model.py b/model/feeder_model.py
index c7a1e04..eb55b86 100644
--- a/model/feeder_model.py
+++ b/model/feeder_model.py
@@ -14,7 +14,9 @@ A slot is one frame period of 64 half cycles.  ``Slot.frame`` holds the 64
 complex samples of the frame in natural index order g = 0..63 (as stored in
 the frame buffer), either as a complex array or as an int array [64, 2] of
 (I, Q); None means no accepted frame in that period.  ``Slot.coef_loaded``
-is the coefficients-loaded bit as sampled for that frame, ``Slot.flush``
+is the coefficients-loaded bit as sampled for that frame, ``Slot.invert_q``
+the spectral-inversion bit (CONTROL.INVERT_Q) sampled in the same half
+cycle, which negates Q in the frame's 128 output samples, ``Slot.flush``
 marks an out-of-phase sync (or a misaligned first sample) during the
 previous period, so that this slot's frame is the first one accepted after
 it, and ``Slot.coefficients`` optionally replaces the coefficients from this
@@ -57,6 +59,7 @@ LATENCY_HALFBAND_HALF = 15
 LATENCY_FAST = 2 * (LATENCY_IFFT_HALF + LATENCY_FILTER_HALF + LATENCY_HALFBAND_HALF) + 2
 COEFFICIENT_READ_OFFSET = LATENCY_IFFT_HALF
 COEF_LOADED_SAMPLE_OFFSET = LATENCY_IFFT_HALF + 1
+INVERT_Q_SAMPLE_OFFSET = COEF_LOADED_SAMPLE_OFFSET
 
 VALID = "valid"
 INVALID = "invalid"
@@ -165,6 +168,11 @@ def filter_output(accumulator, taps):
     return saturate(round_shift(accumulator, sample_bits(taps) - 1), SAMPLE_BITS)
 
 
+def invert(value):
+    """Negated Q of the spectral inversion, where -8192 gives +8191."""
+    return np.minimum(-np.asarray(value, dtype=np.int64), (1 << (OUTPUT_BITS - 1)) - 1)
+
+
 def halfband(stream_i, stream_q):
     """2x interpolation of the filter output stream; 14-bit (I, Q)."""
     outputs = []
@@ -180,6 +188,7 @@ def halfband(stream_i, stream_q):
 class Slot:
     frame: object = None
     coef_loaded: bool = True
+    invert_q: bool = False
     flush: bool = False
     coefficients: object = None
 
@@ -263,6 +272,8 @@ class FeederModel:
             if filtered[s]:
                 block_i[s] = out_i[start: start + BLOCK]
                 block_q[s] = out_q[start: start + BLOCK]
+                if slots[s].invert_q:
+                    block_q[s] = invert(block_q[s])
             cut = any(slots[n].flush for n in range(s + 2, min(s + 4, count)))
             if not filtered[s]:
                 status.append(INVALID)
@@ -373,6 +384,33 @@ def self_test():
     same = np.array_equal(clean.i[0][:100], result.i[7][:100])
     check("flush restarts history", same, "first frame after a flush equals a fresh start")
 
+    # Invert Q frame by frame, with full-scale frames that reach -8192
+    coefficients = np.full((POINTS, 6), 32767, dtype=np.int64)
+    frames = [np.full(POINTS, -32768 - 32768j) if n % 3 else np.full(POINTS, 32767 + 32767j) for n in range(12)]
+    frames[7] = random_frame(generator, 8000)
+    pattern = [n % 4 in (1, 2) for n in range(12)]
+    plain_slots = [Slot(frame=f) for f in frames]
+    plain_slots[9].coef_loaded = False
+    plain_slots[11].flush = True
+    plain = FeederModel(6, coefficients).run(plain_slots)
+    inverted_slots = [dataclasses.replace(slot, invert_q=flag) for slot, flag in zip(plain_slots, pattern)]
+    inverted = FeederModel(6, coefficients).run(inverted_slots)
+    chosen = [s for s in range(12) if pattern[s] and plain.status[s] != INVALID]
+    reach = sum(int((plain.q[s] == -8192).sum()) for s in chosen)
+    check("inversion reaches -8192", reach > 0, f"{reach} samples of -8192 in inverted frames")
+    expected_q = plain.q.copy()
+    for s in chosen:
+        expected_q[s] = np.where(plain.q[s] == -8192, 8191, -plain.q[s])
+    check("inversion negates Q of its frames only", np.array_equal(inverted.q, expected_q),
+          f"frames {' '.join(str(s) for s in chosen)} inverted, -8192 gives 8191")
+    check("inversion keeps I and the valid rules", np.array_equal(inverted.i, plain.i)
+          and inverted.status == plain.status, " ".join(inverted.status))
+    invalid = [s for s in range(12) if inverted.status[s] == INVALID]
+    check("inverted invalid frames stay zero", all(not inverted.q[s].any() for s in invalid)
+          and any(pattern[s] for s in invalid), f"invalid frames {invalid}")
+    check("inversion of -8192 saturates", invert(-8192) == 8191 and invert(8191) == -8191 and invert(0) == 0,
+          "-8192, 8191 and 0 give 8191, -8191 and 0")
+
     # Show that the check fails on a corrupted IFFT
     frame = random_frame(generator)
     x_i, x_q = ifft(frame)
