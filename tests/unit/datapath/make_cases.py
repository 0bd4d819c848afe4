#!/usr/bin/env python3
# Datapath unit bench cases

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tpa_model  # noqa: E402

NPAIRS = tpa_model.NPAIRS


def clip(value, low, high):
    return min(max(value, low), high)


# Sector through a partial-response channel with noise
def channel_sector(rng):
    bits = [rng.getrandbits(1) for _ in range(NPAIRS)]
    response = (10, 22, 14, 4)
    samples = []
    for k in range(NPAIRS):
        value = 0.0
        for j, weight in enumerate(response):
            level = 2 * bits[k - j] - 1 if k >= j else -1
            value += weight * level
        samples.append(clip(round(value + rng.gauss(0.0, 4.0)), -64, 63))
    return samples, bits


# Uniform samples and decisions
def random_sector(rng):
    samples = [rng.randint(-64, 63) for _ in range(NPAIRS)]
    bits = [rng.getrandbits(1) for _ in range(NPAIRS)]
    return samples, bits


# Full-scale samples only
def extreme_sector(rng):
    samples = [rng.choice((-64, 63, -64, -63)) for _ in range(NPAIRS)]
    bits = [rng.getrandbits(1) for _ in range(NPAIRS)]
    return samples, bits


# Full-scale samples of rarely changing sign, decisions all zero
def drift_sector(rng):
    samples = []
    sign = 1
    for _ in range(NPAIRS):
        if rng.random() < 0.1:
            sign = -sign
        samples.append(63 if sign > 0 else -64)
    return samples, [0] * NPAIRS


def random_taps(rng, taps, span):
    F = [rng.randint(-span, span - 1) for _ in range(taps)]
    G = [rng.randint(-span, span - 1) for _ in range(3)]
    return F, G


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & mask:0{digits}x}\n")


# Write one case
def write_case(directory, name, samples, bits, F, G, taps):
    R, C, B, _ = tpa_model.pass1(samples, bits, taps)
    second = tpa_model.pass2(samples, bits, F, G, taps)
    pairs = tpa_model.join_pairs(samples, bits)
    stats = [value for row in second.stats for value in row]
    saturated = sum(flag for row in second.saturated for flag in row)
    write_hex(os.path.join(directory, name + ".smp"), pairs, 2)
    write_hex(os.path.join(directory, name + ".tap"), F + G, 4)
    write_hex(os.path.join(directory, name + ".p1"), R + C + B[1:], 8)
    write_hex(os.path.join(directory, name + ".p2"), stats + second.counts, 8)
    print(f"case {name}: counts {second.counts}, saturated stats {saturated}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the datapath bench cases")
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    taps = tpa_model.read_taps()
    rng = random.Random(args.seed)
    os.makedirs(args.directory, exist_ok=True)
    print(f"TAPS {taps}, seed {args.seed}", flush=True)

    # Solve for the taps of a channel sector
    samples, bits = channel_sector(rng)
    R, C, B, _ = tpa_model.pass1(samples, bits, taps)
    solution = tpa_model.solve1(R, C, B, taps)
    if not solution.ok:
        print("FAIL channel sector: solve 1 failed")
        return 1
    write_case(args.directory, "channel", samples, bits, solution.F, solution.G, taps)

    samples, bits = random_sector(rng)
    F, G = random_taps(rng, taps, 1 << 12)
    write_case(args.directory, "random", samples, bits, F, G, taps)

    samples, bits = extreme_sector(rng)
    F = [rng.choice((-32768, 32767)) for _ in range(taps)]
    G = [rng.choice((-32768, 32767)) for _ in range(3)]
    write_case(args.directory, "extreme", samples, bits, F, G, taps)

    samples, bits = random_sector(rng)
    F, G = random_taps(rng, taps, 1 << 15)
    write_case(args.directory, "saturate", samples, bits, F, G, taps)

    # Keep one bin near its limit with products of both signs
    samples, bits = drift_sector(rng)
    F = [32767] + [0] * (taps - 1)
    write_case(args.directory, "drift", samples, bits, F, [0, 0, 0], taps)

    with open(os.path.join(args.directory, "cases.txt"), "w") as handle:
        handle.write("channel\nrandom\nextreme\nsaturate\ndrift\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
