#!/usr/bin/env python3
"""Feeder datapath bench: builds a cycle-exact scenario, runs the
testbench in the simulator and checks the trace against the model.

usage: feeder_bench.py [--taps N] [--build DIR] [--seed S] [--break-model]
                       [--latency-offset N] [--trace FILE]
"""

import argparse
import os
import shlex
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import feeder_model as fm  # noqa: E402

FIRST_COUNT = 40
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                    "sg13g2_sram", "verilog")


def random_frame(rng, kind):
    """Frame of 64 samples; "full" covers the whole 16-bit square."""
    if kind == "full":
        values = rng.integers(-32768, 32768, (64, 2))
        return values[:, 0] + 1j * values[:, 1]
    return fm.random_frame(rng, 20000)


def divider(cycles, reset_cycles, syncs):
    """Fast frame counter, flushes and half edges for each fast cycle.

    syncs lists the fast edges e0 at which frame_sync is captured."""
    count = np.zeros(cycles, dtype=int)
    flush_fast = np.zeros(cycles, dtype=bool)
    flush_half = np.zeros(cycles, dtype=bool)
    value = 0
    first = True
    flushes = []
    for n in range(cycles):
        if n < reset_cycles:
            value = 0
        elif n - 1 in syncs:
            in_phase = count[n - 1] == 127 and not first
            first = False
            value = 0
            if not in_phase:
                flush_fast[n] = True
                flush_half[n + 2: n + 4] = True
                flushes.append(n - 1)
        count[n] = value
        value = (value + 1) % 128
    half_edge = np.zeros(cycles, dtype=bool)
    for n in range(1, cycles):
        half_edge[n] = n - 1 >= reset_cycles and (count[n - 1] & 1) == 1
    return count, flush_fast, flush_half, half_edge, flushes


def generate(taps, seed):
    rng = np.random.default_rng(seed)
    coefficients = fm.test_prototype(taps)
    words_per_branch = 2 if taps <= 4 else 4
    reset_cycles = 8
    first_sync = 20
    frame_cycles = 128

    # Frame periods after the first sync
    plan = ["data"] * 20 + ["empty"] + ["data"] * 3 + ["dropout"] + ["data"] * 4
    plan += ["data"] * 3 + ["data"] * 6 + ["shifted"] + ["data"] * 6
    resync_frame = 30
    in_phase_frame = 26
    frames_total = len(plan) + 2
    cycles = first_sync + 60 + frames_total * frame_cycles + 900

    # Place an in-phase sync and an out-of-phase sync mid-frame
    syncs = {first_sync}
    syncs.add(first_sync + in_phase_frame * frame_cycles)
    resync_edge = first_sync + resync_frame * frame_cycles + 70
    syncs.add(resync_edge)
    count, flush_fast, flush_half, half_edge, flushes = divider(cycles, reset_cycles, syncs)

    # Register accesses: program every word, then read some back
    accesses = []
    for branch in range(64):
        for word in range(words_per_branch):
            low = int(coefficients[branch, 2 * word]) & 0xFFFF if 2 * word < taps else 0
            high = int(coefficients[branch, 2 * word + 1]) & 0xFFFF if 2 * word + 1 < taps else 0
            accesses.append(("write", branch * 4 + word, (high << 16) | low))
    for branch in (0, 17, 63):
        for word in range(4):
            accesses.append(("read", branch * 4 + word, None))

    # Overwrite one word and read it back at once, then restore it
    address = 5 * 4 + 1
    restore = [a for a in accesses if a[0] == "write" and a[1] == address][0][2]
    accesses += [("write", address, 0x5A5AA5A5), ("read", address, None),
                 ("write", address, restore), ("read", address, None)]

    # A write in the read's half cycle or earlier reaches this frame, one a
    # half cycle later reaches the next frame
    collisions = [dict(frame=16, branch=10, offset=0), dict(frame=18, branch=40, offset=1),
                  dict(frame=22, branch=25, offset=-1)]
    changed = coefficients.copy()
    for collision in collisions:
        low = int(np.clip(changed[collision["branch"], 2] + 5000, -32768, 32767))
        high = int(np.clip(changed[collision["branch"], 3] - 3000, -32768, 32767))
        changed[collision["branch"], 2] = low
        changed[collision["branch"], 3] = high
        collision["data"] = ((high & 0xFFFF) << 16) | (low & 0xFFFF)
        collision["coefficients"] = changed.copy()
        collision["slot"] = collision["frame"] + (1 if collision["offset"] > 0 else 0)

    # Walk the half cycles
    inputs = [None] * cycles
    frames = []
    current = None
    plan_index = 0
    phase_offset = 0
    half_index = -1
    access_index = 0
    next_access = None
    loaded_from = None
    shadow = np.zeros((64, 4), dtype=np.int64)
    register_log = []
    half_start = []
    value = dict(valid=0, first=0, i=0, q=0, access=0, write=0, addr=0, wdata=0, loaded=0)
    for n in range(cycles):
        if half_edge[n] or n == 0:
            half_index += 1
            half_start.append(n)
            value = dict(valid=0, first=0, i=0, q=0, access=0, write=0, addr=0, wdata=0,
                         loaded=value["loaded"])
            started = n > first_sync
            if started and plan_index < len(plan) and plan[plan_index] == "shifted" \
                    and phase_offset == 0 and count[n] == FIRST_COUNT:
                phase_offset = 5
            elif started and plan_index < len(plan) \
                    and count[n] == (FIRST_COUNT + 2 * phase_offset) % 128:
                kind = plan[plan_index]
                plan_index += 1
                shifted = kind == "shifted"
                if shifted:
                    kind = "data"
                frame = None
                if kind in ("data", "dropout"):
                    frame = random_frame(rng, "full" if len(frames) % 5 == 4 else "disk")
                current = dict(kind=kind, frame=frame, start_half=half_index, start_cycle=n,
                               sample=0, shifted=shifted)
                frames.append(current)
                for collision in collisions:
                    if collision["frame"] == len(frames) - 1:
                        collision["half"] = (half_index + fm.COEFFICIENT_READ_OFFSET
                                             + collision["branch"] + collision["offset"])
            if current is not None and current["sample"] < 64:
                t = current["sample"]
                if current["frame"] is not None:
                    sample = current["frame"][fm.bit_reverse(t)]
                    value["valid"] = 0 if (current["kind"] == "dropout" and t == 37) else 1
                    value["first"] = int(t == 0)
                    value["i"] = int(np.real(sample))
                    value["q"] = int(np.imag(sample))
                current["sample"] += 1

            # Write a branch in or just before the half cycle of its filter read
            for collision in collisions:
                if collision.get("half") == half_index:
                    value["access"] = 1
                    value["write"] = 1
                    value["addr"] = collision["branch"] * 4 + 1
                    value["wdata"] = collision["data"]

            # Issue register accesses back to back, with a gap after every
            # seventh
            if started and next_access is None:
                next_access = half_index + 30
            if next_access is not None and half_index == next_access and access_index < len(accesses):
                kind, address, data = accesses[access_index]
                access_index += 1
                next_access = half_index + (2 if access_index % 7 == 0 else 1)
                branch, word = divmod(address, 4)
                value["access"] = 1
                value["addr"] = address
                if kind == "write":
                    value["write"] = 1
                    value["wdata"] = data
                    shadow[branch, word] = data
                else:
                    present = word < 2 or taps > 4
                    register_log.append((n, int(shadow[branch, word]) if present else 0, address))
            if access_index == len(accesses) and loaded_from is None:
                loaded_from = half_index + 70
            if loaded_from is not None and half_index >= loaded_from:
                value["loaded"] = 1
        inputs[n] = value

    # Map the flushes to half cycles
    half_of_cycle = np.searchsorted(np.array(half_start), np.arange(cycles), side="right") - 1
    flush_half_cycles = sorted({int(half_of_cycle[e0 + 3]) for e0 in flushes})

    # Describe each frame period to the model
    slots = []
    starts = []
    previous = None
    for frame in frames:
        h = frame["start_half"]
        flush = frame["shifted"]
        for fh in flush_half_cycles:
            if h > fh and (previous is None or previous <= fh):
                flush = True
        previous = h
        loaded = inputs[half_start[h + fm.COEF_LOADED_SAMPLE_OFFSET]]["loaded"] \
            if h + fm.COEF_LOADED_SAMPLE_OFFSET < len(half_start) else 0
        ok = frame["kind"] == "data"
        slots.append(fm.Slot(frame=frame["frame"] if ok else None, coef_loaded=bool(loaded),
                             flush=flush))
        starts.append(frame["start_cycle"])

    slots[0].coefficients = coefficients
    for collision in collisions:
        slots[collision["slot"]].coefficients = collision["coefficients"]

    words = []
    for n in range(cycles):
        v = inputs[n]
        word = int(count[n])
        word |= int(flush_fast[n]) << 7
        word |= int(flush_half[n]) << 8
        word |= v["valid"] << 9
        word |= v["first"] << 10
        word |= v["loaded"] << 11
        word |= v["access"] << 12
        word |= v["write"] << 13
        word |= int(n >= reset_cycles) << 14
        word |= (v["i"] & 0xFFFF) << 16
        word |= (v["q"] & 0xFFFF) << 32
        word |= (v["addr"] & 0xFF) << 48
        word |= (v["wdata"] & 0xFFFFFFFF) << 56
        words.append(word)
    print(f"bench: {len(frames)} frame periods, {len(flushes)} flushes, "
          f"{access_index} register accesses, coef_loaded from half cycle {loaded_from}")
    return words, slots, starts, register_log, coefficients


def write_inputs(build, words):
    """Write the stimulus and the source list that any simulator can take."""
    os.makedirs(build, exist_ok=True)
    stimulus = os.path.join(build, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for word in words:
            handle.write(f"{word:024x}\n")
    units = ("fca_top_feeder", "fca_top_ifft", "fca_top_twiddle", "fca_top_filter",
             "fca_top_halfband", "fca_top_output")
    sources = sorted(os.path.join(ROOT, "rtl", f) for f in os.listdir(os.path.join(ROOT, "rtl"))
                     if f.startswith(units) and f.endswith(".sv"))
    sources += [os.path.join(ROOT, "rtl", "fca_sram_1p64x64.sv"),
                os.path.join(ROOT, "rtl", "fca_sram_1p64x64_mask.sv"),
                os.path.join(ROOT, "rtl", "fca_clock_gate.sv"),
                os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v"),
                os.path.join(SRAM, "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
                os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                os.path.join(HERE, "feeder_tb.sv")]
    with open(os.path.join(build, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    return stimulus, sources


def simulator_command():
    """Build command and program path of the simulator, which make takes from the tools' include."""
    build_command = os.environ.get("FEEDER_SIM_BUILD", "")
    program = os.environ.get("FEEDER_SIM_PROGRAM", "")
    if not build_command or not program:
        raise SystemExit("bench: FEEDER_SIM_BUILD and FEEDER_SIM_PROGRAM name no simulator; "
                         "run the bench with make feeder-bench")
    return shlex.split(build_command), program


def run_simulation(taps, build, words, sources):
    build_command, program = simulator_command()

    # Build and run in the build folder, where the testbench finds stimulus.hex and writes trace.txt
    command = build_command + ["-DFUNCTIONAL", "--top-module", "feeder_tb",
                               f"-GTAPS={taps}", f"-GCYCLES={len(words)}"] + sources
    print(f"bench: compiling for {taps} taps, log {os.path.join(build, 'compile.log')}", flush=True)
    with open(os.path.join(build, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=build)
    if result.returncode != 0:
        with open(os.path.join(build, "compile.log")) as log:
            print(log.read()[-3000:])
        raise SystemExit("bench: compile failed")
    print(f"bench: running {len(words)} cycles", flush=True)
    result = subprocess.run([os.path.join(build, program)], capture_output=True, text=True, cwd=build)
    print(result.stdout.strip()[-2000:])
    if result.returncode != 0 or "Assertion failed" in result.stdout + result.stderr:
        print(result.stderr[-3000:])
        raise SystemExit("bench: simulation failed")
    return os.path.join(build, "trace.txt")


def read_trace(path, cycles_total):
    """Read a trace and refuse one that misses cycles or holds unknown values."""
    trace = np.loadtxt(path, dtype=object, ndmin=2)
    cycles = trace[:, 0].astype(int)
    if not np.array_equal(cycles, np.arange(1, cycles_total)):
        raise SystemExit(f"bench: {path} does not cover cycles 1 to {cycles_total - 1}")
    try:
        valid = trace[:, 1].astype(int)
        out_i = trace[:, 2].astype(int)
        out_q = trace[:, 3].astype(int)
        rdata = np.array([int(x, 16) for x in trace[:, 4]])
    except ValueError as error:
        raise SystemExit(f"bench: {path} holds a value that is not a number ({error})")
    return cycles, valid, out_i, out_q, rdata


def check(taps, slots, starts, register_log, trace, coefficients, break_model, latency_offset):
    cycles, valid, out_i, out_q, rdata = trace
    model = fm.FeederModel(taps, coefficients)
    if break_model:
        slots[len(slots) // 2].coef_loaded = not slots[len(slots) // 2].coef_loaded
    result = model.run(slots)
    index = {c: k for k, c in enumerate(cycles)}
    expected_valid = np.zeros(len(cycles), dtype=int)
    errors = 0
    compared = 0
    counts = {fm.VALID: 0, fm.INVALID: 0, fm.PARTIAL: 0}
    last = cycles[-1]
    for s, slot in enumerate(slots):
        begin = starts[s] + fm.LATENCY_FAST + latency_offset
        status = result.status[s]
        if begin + fm.BLOCK > last:
            status = "unchecked"
        else:
            counts[status] += 1
        seen_cut = False
        for j in range(fm.BLOCK):
            c = begin + j
            if c not in index:
                continue
            k = index[c]
            if status in (fm.VALID, fm.PARTIAL, "unchecked"):
                expected_valid[k] = 1
            if status == fm.VALID or (status in (fm.PARTIAL, "unchecked") and valid[k] and not seen_cut):
                compared += 1
                if not valid[k] or out_i[k] != result.i[s, j] or out_q[k] != result.q[s, j]:
                    if errors < 10:
                        print(f"  mismatch slot {s} sample {j} cycle {c}: valid {valid[k]} "
                              f"rtl ({out_i[k]}, {out_q[k]}) model ({result.i[s, j]}, {result.q[s, j]})")
                    errors += 1
            elif status in (fm.PARTIAL, "unchecked") and not valid[k]:
                seen_cut = True
    stray = np.nonzero(valid & (1 - expected_valid))[0]
    if len(stray):
        print(f"  out_valid high outside any frame window at cycles {cycles[stray[:5]]}")
        errors += len(stray)
    nonzero = np.nonzero((valid == 0) & ((out_i != 0) | (out_q != 0)))[0]
    if len(nonzero):
        print(f"  nonzero data with out_valid low at cycles {cycles[nonzero[:5]]}")
        errors += len(nonzero)

    # Check register read data one half cycle after each read strobe
    register_errors = 0
    for n, expected, address in register_log:
        k = index.get(n + 2)
        if k is None or rdata[k] != expected:
            register_errors += 1
            if register_errors < 5:
                print(f"  coef_rdata at 0x{address:02x}: {rdata[k] if k is not None else None:08x} "
                      f"expected {expected:08x}")

    # Throughput over the longest run of valid frames back to back, and the first frame's latency
    best = (0, 0)
    begin = None
    for s, status in enumerate(result.status):
        usable = status == fm.VALID and starts[s] + fm.LATENCY_FAST + fm.BLOCK <= last
        if not usable:
            begin = None
        elif begin is None or starts[s] - starts[s - 1] != fm.BLOCK:
            begin = s
        if begin is not None and s + 1 - begin > best[1] - best[0]:
            best = (begin, s + 1)
    delay = fm.LATENCY_FAST + latency_offset
    window = [index[c] for c in range(starts[best[0]] + delay, starts[max(best[0], best[1] - 1)] + delay + fm.BLOCK)
              if c in index]
    throughput = valid[window].sum() / max(1, len(window))
    passed_on = [s for s, status in enumerate(result.status) if status != fm.INVALID]
    latency = None
    if valid.any() and passed_on:
        latency = int(cycles[np.argmax(valid)]) - starts[passed_on[0]]
    print(f"bench: {taps} taps: throughput {throughput:.4f} samples per fast cycle over "
          f"{best[1] - best[0]} frames back to back ({len(window)} cycles); first sample {latency} fast cycles "
          f"after its frame's first IFFT input")
    if len(window) < 8 * fm.BLOCK or throughput != 1.0:
        print(f"  throughput window of {len(window)} cycles at {throughput:.4f}, not 1 sample per cycle "
              f"over 8 frames or more")
        errors += 1

    print(f"bench: {taps} taps: slots valid {counts[fm.VALID]}, invalid {counts[fm.INVALID]}, "
          f"partial {counts[fm.PARTIAL]}; {compared} samples compared, {errors} errors; "
          f"{len(register_log)} register reads, {register_errors} errors")
    return errors + register_errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "feeder_rtl"))
    parser.add_argument("--break-model", action="store_true",
                        help="flip one frame's coef_loaded in the model to see the check fail")
    parser.add_argument("--latency-offset", type=int, default=0,
                        help="expect every frame this many fast cycles late to see the check fail")
    parser.add_argument("--trace", help="check this trace from another simulator run on the "
                        "stimulus and sources.f that the bench writes, instead of simulating")
    args = parser.parse_args()
    build = os.path.join(os.path.abspath(args.build), f"taps{args.taps}")
    print(f"bench: generating scenario for {args.taps} taps", flush=True)
    words, slots, starts, register_log, coefficients = generate(args.taps, args.seed)
    stimulus, sources = write_inputs(build, words)
    if args.trace:
        print(f"bench: checking {args.trace} for {len(words)} cycles", flush=True)
        path = args.trace
    else:
        path = run_simulation(args.taps, build, words, sources)
    trace = read_trace(path, len(words))
    failures = check(args.taps, slots, starts, register_log, trace, coefficients, args.break_model,
                     args.latency_offset)
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
