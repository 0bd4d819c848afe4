#!/usr/bin/env python3
"""Solver datapath vectors."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402

OP_FMA, OP_CVT, OP_Q16, OP_RSQRT = range(4)

CORNERS = [
    0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x00800000,
    0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F000000, 0x3FC00000, 0x46000000,
    0x00FFFFFF, 0x01000000, 0x5F000000, 0x1F800000, 0x3F7FFFFF, 0x3F800001,
]


def pack(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def random_word(rng, low=1, high=254):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def short_word(rng, low, high):
    # few fraction bits, so exact sums often land on ties
    bits = rng.randint(0, 23)
    fraction = (rng.getrandbits(bits) << (23 - bits)) if bits else 0
    return pack(rng.getrandbits(1), rng.randint(low, high), fraction)


def fma_operands(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.choice(CORNERS), rng.choice(CORNERS), rng.choice(CORNERS)
    if kind == 1:
        return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
    if kind == 2:
        return random_word(rng, 100, 154), random_word(rng, 100, 154), random_word(rng, 90, 164)
    if kind == 3:
        # cancellation against the rounded product
        a = random_word(rng, 110, 144)
        b = random_word(rng, 110, 144)
        c = fp32.neg(fp32.mul(a, b))
        c = (c + rng.randint(-3, 3)) & 0xFFFFFFFF
        return a, b, c
    if kind == 4:
        return short_word(rng, 120, 134), short_word(rng, 120, 134), short_word(rng, 100, 154)
    if kind == 5:
        # product far below or far above the addend
        return random_word(rng, 60, 100), random_word(rng, 60, 100), random_word(rng, 100, 200)
    if kind == 6:
        return random_word(rng, 150, 220), random_word(rng, 150, 220), random_word(rng, 1, 120)
    if kind == 7:
        # near the flush threshold
        a = random_word(rng, 1, 80)
        b = random_word(rng, 40, 130)
        c = rng.choice([0, 0x80000000, random_word(rng, 1, 8), random_word(rng, 1, 8)])
        return a, b, c
    if kind == 8:
        # near overflow
        return random_word(rng, 180, 254), random_word(rng, 120, 200), random_word(rng, 200, 254)
    a = random_word(rng, 115, 140)
    return a, fp32.from_float(1.0), random_word(rng, 115, 140)


def cvt_operand(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.choice([0, 1, -1, 8192, 2**31 - 1, -2**31, 2**24, 2**24 + 1, 2**25 + 2, 2**25 + 6, -(2**25 + 2)])
    if kind == 1:
        return rng.randint(-2**31, 2**31 - 1)
    if kind == 2:
        return rng.randint(-2**20, 2**20)
    power = rng.randint(24, 30)
    return (rng.choice([-1, 1]) * ((1 << power) + rng.randint(-64, 64)))


def q16_operand(rng):
    fraction = rng.choice([13, 14, 15])
    kind = rng.randrange(4)
    if kind == 0:
        value = rng.choice(CORNERS)
    elif kind == 1:
        value = random_word(rng, 100, 145)
    elif kind == 2:
        # exact halves on the output grid
        integer = rng.randint(-33000, 33000)
        value = fp32.from_float((integer + 0.5) / (1 << fraction))
    else:
        value = rng.getrandbits(32)
    return value, fraction


def rsqrt_operand(rng):
    kind = rng.randrange(3)
    if kind == 0:
        return pack(0, rng.randint(1, 254), rng.getrandbits(23))
    if kind == 1:
        return fp32.cvt_i32(rng.randint(1, 2**31 - 1))
    return pack(0, rng.randint(100, 160), rng.getrandbits(23))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--fma", type=int, default=200000)
    parser.add_argument("--cvt", type=int, default=30000)
    parser.add_argument("--q16", type=int, default=30000)
    parser.add_argument("--rsqrt", type=int, default=20000)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    vectors = []

    # every corner combination, then random
    for a in CORNERS:
        for b in CORNERS:
            for c in CORNERS[::3]:
                vectors.append((OP_FMA, a, b, c, fp32.fma(a, b, c)))
    for _ in range(args.fma):
        a, b, c = fma_operands(rng)
        vectors.append((OP_FMA, a, b, c, fp32.fma(a, b, c)))
    print(f"gen_datapath_vectors: {len(vectors)} fma")

    for _ in range(args.cvt):
        value = cvt_operand(rng)
        vectors.append((OP_CVT, value & 0xFFFFFFFF, 0, 0, fp32.cvt_i32(value)))
    for _ in range(args.q16):
        value, fraction = q16_operand(rng)
        vectors.append((OP_Q16, value, fraction, 0, fp32.q16(value, fraction) & 0xFFFF))
    print(f"gen_datapath_vectors: {args.cvt} cvt, {args.q16} q16")

    for value in (0x3F800000, 0x46000000, 0x00800000, 0x7F7FFFFF, 0x4B000000):
        vectors.append((OP_RSQRT, value, 0, 0, fp32.rsqrt(value)))
    for _ in range(args.rsqrt):
        value = rsqrt_operand(rng)
        vectors.append((OP_RSQRT, value, 0, 0, fp32.rsqrt(value)))
    print(f"gen_datapath_vectors: {args.rsqrt + 5} rsqrt")

    if args.corrupt:
        op, a, b, c, expected = vectors[len(vectors) // 2]
        vectors[len(vectors) // 2] = (op, a, b, c, expected ^ 1)
        print("gen_datapath_vectors: one expected value corrupted")

    with open(args.output, "w") as handle:
        handle.write(f"{len(vectors):040x}\n")
        for op, a, b, c, expected in vectors:
            handle.write(f"{op:08x}{a:08x}{b:08x}{c:08x}{expected:08x}\n")
    print(f"gen_datapath_vectors: wrote {len(vectors)} vectors to {args.output}")


if __name__ == "__main__":
    main()
