# FP32 solver arithmetic

import math
import struct

SIGN = 0x80000000
CANONICAL_NAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_ZERO = 0x80000000
ONE_HALF = 0x3F000000
THREE_HALVES = 0x3FC00000

ZERO, FINITE, INF, NAN = range(4)


def to_float(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def neg(word):
    return word ^ SIGN


# Split a word into sign, class and exact value m * 2**e.
# Subnormal inputs are read as zero of the same sign.
def decode(word):
    sign = word >> 31
    biased = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if biased == 0xFF:
        return sign, (NAN if fraction else INF), 0, 0
    if biased == 0:
        return sign, ZERO, 0, 0
    return sign, FINITE, fraction | 0x800000, biased - 150


# Round magnitude * 2**exponent to 24 bits, ties to even, then flush or overflow.
def encode(sign, magnitude, exponent):
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    lead = exponent + shift + 23
    if lead < -126:
        return sign << 31
    if lead > 127:
        return (sign << 31) | POS_INF
    return (sign << 31) | ((lead + 127) << 23) | (kept & 0x7FFFFF)


def fma(a, b, c):
    sign_a, kind_a, mant_a, exp_a = decode(a)
    sign_b, kind_b, mant_b, exp_b = decode(b)
    sign_c, kind_c, mant_c, exp_c = decode(c)
    sign_p = sign_a ^ sign_b

    # Handle NaN and infinity
    if NAN in (kind_a, kind_b, kind_c):
        return CANONICAL_NAN
    if (kind_a == INF and kind_b == ZERO) or (kind_a == ZERO and kind_b == INF):
        return CANONICAL_NAN
    product_inf = kind_a == INF or kind_b == INF
    if product_inf:
        if kind_c == INF and sign_c != sign_p:
            return CANONICAL_NAN
        return (sign_p << 31) | POS_INF
    if kind_c == INF:
        return (sign_c << 31) | POS_INF

    # Handle zero operands
    product_zero = kind_a == ZERO or kind_b == ZERO
    if product_zero and kind_c == ZERO:
        return (sign_p & sign_c) << 31
    if product_zero:
        return c
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b
    if kind_c == ZERO:
        return encode(sign_p, mant_p, exp_p)

    # Add exact product and addend
    base = min(exp_p, exp_c)
    value_p = mant_p << (exp_p - base)
    value_c = mant_c << (exp_c - base)
    total = (-value_p if sign_p else value_p) + (-value_c if sign_c else value_c)
    if total == 0:
        return 0
    return encode(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def cvt_i32(n):
    if n == 0:
        return 0
    return encode(1 if n < 0 else 0, abs(n), 0)


# Build the 128-entry seed table
def seed_table():
    table = []
    for odd in range(2):
        for top in range(64):
            mid = 1.0 + (top + 0.5) / 64.0
            if odd:
                mid *= 2.0
            entry = round((2.0 / math.sqrt(mid) - 1.0) * 256.0)
            table.append(min(max(entry, 0), 255))
    return table


SEEDS = seed_table()


def rsqrt_seed(x):
    biased = (x >> 23) & 0xFF
    exponent = biased - 127
    odd = exponent & 1
    index = (odd << 6) | ((x >> 17) & 0x3F)
    return ((126 - (exponent >> 1)) << 23) | (SEEDS[index] << 15)


def rsqrt(x):
    y = rsqrt_seed(x)
    h = mul(x, ONE_HALF)

    # Run two Newton steps
    for _ in range(2):
        t = mul(y, y)
        u = fma(neg(h), t, THREE_HALVES)
        y = mul(y, u)
    return y


def is_pivot_ok(v):
    biased = (v >> 23) & 0xFF
    return (v >> 31) == 0 and 0 < biased < 0xFF


# Scale by 2**F exactly, round ties to even and saturate to 16 bits
def q16(v, F):
    sign, kind, mantissa, exponent = decode(v)
    if kind == NAN:
        return 0
    if kind == INF:
        return -32768 if sign else 32767
    if kind == ZERO:
        return 0
    shift = exponent + F
    if shift >= 0:
        magnitude = mantissa << shift
    else:
        magnitude = mantissa >> -shift
        rest = mantissa & ((1 << -shift) - 1)
        half = 1 << (-shift - 1)
        if rest > half or (rest == half and magnitude & 1):
            magnitude += 1
    value = -magnitude if sign else magnitude
    return min(max(value, -32768), 32767)
