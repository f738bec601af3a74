#!/usr/bin/env python3
# Partition pair vectors
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model.partition_model import PartitionModel, CHANNELS  # noqa: E402


class Traffic:
    def __init__(self, rng, rates):
        self.rng = rng
        self.rates = rates
        self.credit = [rng.random() for _ in range(CHANNELS)]
        self.queue = []
        self.from_queue = False

    def offer(self):
        # Queue each channel's samples at its own rate
        for channel in range(CHANNELS):
            self.credit[channel] += self.rates[channel] / 32.0
            while self.credit[channel] >= 1.0:
                self.credit[channel] -= 1.0
                if len(self.queue) < 64:
                    self.queue.append(channel)

        # Send the oldest, or now and then a stray sample
        self.from_queue = bool(self.queue) and self.rng.random() < 0.92
        sample = (self.rng.randrange(4096), self.rng.randrange(4096))
        if self.from_queue:
            return (1, self.queue[0]) + sample
        if self.rng.random() < 0.05:
            return (1, self.rng.randrange(16)) + sample
        return (0, self.rng.randrange(16)) + sample


def pick_request(rng, target, flooded):
    kind = rng.random()
    if kind < 0.3:
        return (0, target | rng.randrange(0x40), 0)
    if kind < 0.5:
        return (1, target | rng.randrange(16), int(0x1000000 * rng.uniform(0.4, 0.95)))
    if kind < 0.6:
        return (1, target | (0x10 + rng.randrange(16)), rng.getrandbits(32))
    if kind < 0.65:
        return (1, target | 0x10 | rng.choice(flooded or [0]), 0x300)
    if kind < 0.7:
        return (1, target | 0x20, rng.choice([0x0D, 0x0C, 0x1E, 0x00, 0xFF]))
    if kind < 0.75:
        return (1, target | rng.randrange(0x100), rng.getrandbits(32))
    return (0, target | (0x10 + rng.randrange(16)), 0)


def main(seed, cycles, path):
    rng = random.Random(seed)
    west = PartitionModel(seed=seed * 2 + 1)
    east = PartitionModel(seed=seed * 2 + 2)

    def new_rates():
        rates = [0.5 * (1 + rng.uniform(-1e-3, 1e-3)) for _ in range(CHANNELS)]
        for _ in range(3):
            rates[rng.randrange(16)] = rng.choice([0.0, 0.3, 0.9, 1.4, 3.0, 12.0])
        return rates

    traffic = [Traffic(rng, new_rates()), Traffic(rng, new_rates())]
    in_reset = True
    reset_left = 3
    slot_count = 0
    request = None
    lines = []
    counts = dict(resets=1, resyncs=0, accesses=0)
    west_out = west.outputs
    east_out = east.outputs
    for cycle in range(cycles):
        # Choose reset, sync and rate changes
        sync = 0
        rst_n = 1
        if not in_reset and rng.random() < 1.0 / 20000:
            in_reset = True
            reset_left = rng.randrange(1, 4)
            counts["resets"] += 1
        if in_reset:
            reset_left -= 1
            rst_n = 0
            if reset_left < 0:
                rst_n = 1
                in_reset = False
                sync = 1 if rng.random() < 0.8 else 0
                slot_count = 0
        else:
            slot_count = (slot_count + 1) % 32
            if slot_count == 0 and rng.random() < 0.5:
                sync = 1
            if rng.random() < 1.0 / 3000:
                sync = 1
                slot_count = 0
        if rst_n and sync and west.slot != 31:
            counts["resyncs"] += 1
        if rng.random() < 1.0 / 8000:
            traffic[rng.randrange(2)].rates = new_rates()

        # Drive the configuration requester from the east
        if request is None and not east_out["cfg_ack"] and rng.random() < 0.05:
            target = rng.randrange(2)
            flooded = [c for c in range(16) if traffic[target].rates[c] > 2]
            request = pick_request(rng, target << 8, flooded)
            counts["accesses"] += 1
        elif request is not None and east_out["cfg_ack"]:
            request = None
        cfg_east = dict(req=1 if request else 0,
                        write=request[0] if request else rng.randrange(2),
                        addr=request[1] if request else rng.randrange(512),
                        wdata=request[2] if request else rng.getrandbits(32),
                        fwd_ack=west_out["cfg_ack"], fwd_rdata=west_out["cfg_rdata"])
        cfg_west = dict(req=east_out["cfg_fwd_req"], write=east_out["cfg_fwd_write"],
                        addr=east_out["cfg_fwd_addr"], wdata=east_out["cfg_fwd_wdata"])

        # Offer ingress samples
        ingress = [t.offer() for t in traffic]
        for k, outputs in enumerate((west_out, east_out)):
            if rst_n and ingress[k][0] and outputs["in_ready"] and traffic[k].from_queue:
                traffic[k].queue.pop(0)

        # Step both models
        if rst_n:
            new_west = west.step(*ingress[0], slot_sync=sync, cascade=(0, 0, 0), cfg=cfg_west)
            east_out = east.step(*ingress[1], slot_sync=sync,
                                 cascade=(west_out["out_valid"], west_out["out_i"], west_out["out_q"]),
                                 cfg=cfg_east)
            west_out = new_west
        else:
            west.reset()
            east.reset()
            west_out = west.outputs
            east_out = east.outputs

        fields = [rst_n, sync]
        for valid, channel, i, q in ingress:
            fields += [valid, channel, (i << 12) | q]
        fields += [cfg_east["req"], cfg_east["write"], cfg_east["addr"], cfg_east["wdata"]]
        for out in (west_out, east_out):
            fields += [out["out_valid"], out["out_first"], out["out_i"] & 0xFFFF, out["out_q"] & 0xFFFF,
                       out["in_ready"], out["in_phase"], out["cfg_ack"], out["cfg_rdata"],
                       out["cfg_fwd_req"], out["cfg_fwd_write"], out["cfg_fwd_addr"], out["cfg_fwd_wdata"]]
        lines.append(" ".join("%x" % f for f in fields))
        if (cycle + 1) % 20000 == 0:
            print("generated %d cycles" % (cycle + 1))

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d cycles to %s: %d resets, %d out-of-phase syncs, %d register accesses"
          % (cycles, path, counts["resets"], counts["resyncs"], counts["accesses"]))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: gen_vectors.py SEED CYCLES FILE")
    main(int(sys.argv[1]), int(sys.argv[2]), sys.argv[3])
