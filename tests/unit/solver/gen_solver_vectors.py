#!/usr/bin/env python3
"""Whole-solver vectors from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tpa_model  # noqa: E402

WORDS = 640
TAP_BASE = 131
CW1_BASE = 164
CW2_BASE = 197
FLAG_SOLVE2 = 229
FLAG_CONFIG = 230
MATRIX2_BASE = 232
FACTOR2_BASE = 288
FACTOR1_BASE = 320


def sel_image(R, C, B):
    image = [0] * 64
    for lag, value in enumerate(R):
        image[lag] = value
    for q, value in enumerate(C):
        image[24 + q] = value
    for lag in range(1, 4):
        image[47 + lag] = B[lag]
    return image


def stat_image(stats, counts):
    image = [0] * 64
    for b in range(8):
        for s in range(6):
            image[6 * b + s] = stats[b][s]
        image[48 + b] = counts[b]
    return image


def build_case(taps, R, C, B, stats=None, counts=None):
    words = [0] * WORDS
    words[0:64] = sel_image(R, C, B)
    first = tpa_model.solve1(R, C, B, taps)
    n = taps + 3
    if not first.ok:
        words[128] = 1
        return words, first, None
    taps_list = [(i, v) for i, v in enumerate(first.F)] + [(taps + t, v) for t, v in enumerate(first.G)]
    words[130] = len(taps_list)
    for k, (index, value) in enumerate(taps_list):
        words[TAP_BASE + k] = tpa_model.encode_word(index, value)
    coefficient = [(i, v) for i, v in enumerate(first.F)] + [(0x20 + t, v) for t, v in enumerate(first.G)]
    words[163] = len(coefficient)
    for k, (index, value) in enumerate(coefficient):
        words[CW1_BASE + k] = tpa_model.encode_word(index, value)
    for address in range(n * (n + 1) // 2 + n):
        words[FACTOR1_BASE + address] = first.factor_store[address]
    if stats is None:
        return words, first, None

    words[64:128] = stat_image(stats, counts)
    second = tpa_model.solve2(stats, counts)
    bin_error = 0
    coefficient = []
    for b in range(8):
        if second.bins[b] is None:
            bin_error |= 1 << b
        else:
            for s, value in enumerate(second.bins[b]):
                coefficient.append((0x40 + 4 * b + s, value))
    words[129] = bin_error
    words[196] = len(coefficient)
    for k, (index, value) in enumerate(coefficient):
        words[CW2_BASE + k] = tpa_model.encode_word(index, value)
    words[FLAG_SOLVE2] = 1
    for address in range(56):
        words[MATRIX2_BASE + address] = second.matrix_store[address]
    for address, value in second.factor_store.items():
        words[FACTOR2_BASE + address] = value
    return words, first, second


def sector_case(taps, path):
    pairs = tpa_model.read_hex(path)
    samples, bits = tpa_model.split_pairs(pairs)
    R, C, B, _ = tpa_model.pass1(samples, bits, taps)
    first = tpa_model.solve1(R, C, B, taps)
    if not first.ok:
        return build_case(taps, R, C, B)
    second = tpa_model.pass2(samples, bits, first.F, first.G, taps)
    return build_case(taps, R, C, B, second.stats, second.counts)


def write_case(path, words):
    with open(path, "w") as handle:
        for value in words:
            handle.write(f"{value & 0xFFFFFFFF:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir")
    parser.add_argument("--taps", type=int, default=None)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected tap bit")
    args = parser.parse_args()
    taps = args.taps if args.taps is not None else tpa_model.read_taps()
    os.makedirs(args.outdir, exist_ok=True)
    case_dir = os.path.join(ROOT, "tests", "cases")
    names = []

    # sectors of the project's test cases
    for name in ("workload", "second", "bins", "saturate", "zero", "pattern0011", "constant"):
        path = os.path.join(case_dir, name + ".smp")
        if not os.path.exists(path):
            print(f"FAIL missing {path}")
            return 1
        words, first, second = sector_case(taps, path)
        names.append(name)
        write_case(os.path.join(args.outdir, name + ".vec"), words)
        state = "ok" if first.ok else f"fails at pivot {first.failed_pivot[0]}"
        bins = f", bin_error {words[129]:02x}" if second else ""
        print(f"gen_solver_vectors: {name}: solve 1 {state}{bins}")

    # workload system with hand-made bins: empty, singular and saturated
    pairs = tpa_model.read_hex(os.path.join(case_dir, "workload.smp"))
    samples, bits = tpa_model.split_pairs(pairs)
    R, C, B, _ = tpa_model.pass1(samples, bits, taps)
    first = tpa_model.solve1(R, C, B, taps)
    second = tpa_model.pass2(samples, bits, first.F, first.G, taps)
    stats = [list(row) for row in second.stats]
    counts = list(second.counts)
    rng = random.Random(3)
    stats[1] = [0] * 6
    counts[1] = 0
    stats[3][3] = 0
    stats[4] = [2**31 - 1] * 6
    stats[5][5] = stats[5][4] * stats[5][4] // max(stats[5][3], 1)
    stats[6] = [rng.randint(-2**31, 2**31 - 1) for _ in range(6)]
    stats[7][0] = 0
    words, first, second2 = build_case(taps, R, C, B, stats, counts)
    names.append("handmade")
    write_case(os.path.join(args.outdir, "handmade.vec"), words)
    print(f"gen_solver_vectors: handmade: bin_error {words[129]:02x}")

    # random sectors through the test channel
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import gen_cases  # noqa: E402
    for seed in range(4):
        rng = random.Random(500 + seed)
        bits = gen_cases.random_bits(rng)
        samples = gen_cases.readback(bits, rng.uniform(8.0, 28.0), rng.uniform(0.5, 6.0), rng)
        R, C, B, _ = tpa_model.pass1(samples, bits, taps)
        first = tpa_model.solve1(R, C, B, taps)
        if first.ok:
            second = tpa_model.pass2(samples, bits, first.F, first.G, taps)
            words, first, second = build_case(taps, R, C, B, second.stats, second.counts)
        else:
            words, first, second = build_case(taps, R, C, B)
        name = f"random{seed}"
        names.append(name)
        write_case(os.path.join(args.outdir, name + ".vec"), words)
        print(f"gen_solver_vectors: {name}: solve 1 {'ok' if first.ok else 'fails'}")

    if args.corrupt:
        path = os.path.join(args.outdir, "workload.vec")
        with open(path) as handle:
            lines = handle.readlines()
        lines[TAP_BASE] = f"{int(lines[TAP_BASE], 16) ^ 1:08x}\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        print("gen_solver_vectors: workload tap 0 corrupted")

    with open(os.path.join(args.outdir, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"gen_solver_vectors: {len(names)} cases for TAPS={taps} in {args.outdir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
