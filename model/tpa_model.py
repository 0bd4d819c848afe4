#!/usr/bin/env python3
# Parana-TPA reference model

import argparse
import os
import re
import sys

import fp32

NPAIRS = 8192
NBINS = 8
STAT_NAMES = ("S00", "S01", "S02", "S11", "S12", "S22")
INDEX_TARGET = 0x20
INDEX_PREDICTOR = 0x40
STATUS_SOLVE_ERROR = 0x8

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "tpa_pkg.sv")


def read_taps(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no 'localparam int TAPS = N;' in {path}")
    return int(match.group(1))


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat32(value):
    return sat(value, 32)


def split_pairs(pairs):
    samples = [(p & 0x7F) - ((p & 0x40) << 1) for p in pairs]
    bits = [(p >> 7) & 1 for p in pairs]
    return samples, bits


def join_pairs(samples, bits):
    return [((b & 1) << 7) | (x & 0x7F) for x, b in zip(samples, bits)]


# Saturating 32-bit sum that remembers a clip
class Accumulator:

    def __init__(self):
        self.value = 0
        self.saturated = False

    def add(self, term):
        total = self.value + term
        self.value = sat32(total)
        if self.value != total:
            self.saturated = True


def solve1_map(taps):
    n = taps + 3
    tri = n * (n + 1) // 2
    matrix = {}
    factor = {}
    for i in range(n):
        for j in range(i + 1):
            matrix[("A", i, j)] = i * (i + 1) // 2 + j
            factor[("L" if j < i else "rp", i, j)] = i * (i + 1) // 2 + j
        matrix[("r", i)] = tri + i
        factor[("v", i)] = tri + i
    return matrix, factor


def solve2_map():
    matrix = {}
    factor = {}
    for b in range(NBINS):
        for s, name in enumerate(STAT_NAMES):
            matrix[(name, b)] = 6 * b + s
        matrix[("CNT", b)] = 48 + b
        for s, name in enumerate(("p1", "p2", "ns")):
            factor[(name, b)] = 3 * b + s
    return matrix, factor


# Pass 1 correlation sums
def pass1(samples, bits, taps):
    delay = taps // 2
    level = [2 * b - 1 for b in bits]

    def x_at(k):
        return samples[k] if k >= 0 else 0

    def a_at(k):
        return level[k] if k >= 0 else -1

    lags = [Accumulator() for _ in range(taps)]
    cross = [Accumulator() for _ in range(taps + 3)]
    bitcorr = [Accumulator() for _ in range(3)]
    for k in range(len(samples)):
        x = samples[k]
        for l in range(taps):
            lags[l].add(x * x_at(k - l))
        decision = a_at(k - delay - 3)
        for q in range(taps + 3):
            cross[q].add(x_at(k - q) * decision)
        for l in range(1, 4):
            bitcorr[l - 1].add(level[k] * a_at(k - l))

    R = [acc.value for acc in lags]
    C = [acc.value for acc in cross]
    B = [len(samples)] + [acc.value for acc in bitcorr]
    saturated = any(acc.saturated for acc in lags + cross + bitcorr)
    return R, C, B, saturated


# Build the solve 1 system as FP32 words
def solve1_system(R, C, B, taps):
    n = taps + 3
    A = [[None] * n for _ in range(n)]
    r = [None] * n
    for i in range(n):
        for j in range(i + 1):
            if i < taps:
                A[i][j] = fp32.cvt_i32(R[i - j])
            elif j < taps:
                t = i - taps + 1
                A[i][j] = fp32.neg(fp32.cvt_i32(C[3 + j - t]))
            else:
                t = i - taps + 1
                u = j - taps + 1
                A[i][j] = fp32.cvt_i32(B[t - u])
        if i < taps:
            r[i] = fp32.cvt_i32(C[3 + i])
        else:
            r[i] = fp32.neg(fp32.cvt_i32(B[i - taps + 1]))
    return A, r


class Solve1Result:
    def __init__(self):
        self.ok = False
        self.failed_pivot = None
        self.F = []
        self.G = []
        self.matrix_store = {}
        self.factor_store = {}


def solve1(R, C, B, taps):
    n = taps + 3
    tri = n * (n + 1) // 2
    A, r = solve1_system(R, C, B, taps)
    result = Solve1Result()
    for i in range(n):
        for j in range(i + 1):
            result.matrix_store[i * (i + 1) // 2 + j] = A[i][j]
        result.matrix_store[tri + i] = r[i]
    store = result.factor_store

    def L(i, j):
        return store[i * (i + 1) // 2 + j]

    # Factor row by row
    for i in range(n):
        for j in range(i + 1):
            acc = A[i][j]
            for k in range(j):
                acc = fp32.fma(fp32.neg(L(i, k)), L(j, k), acc)
            if j < i:
                store[i * (i + 1) // 2 + j] = fp32.mul(acc, L(j, j))
            else:
                if not fp32.is_pivot_ok(acc):
                    result.failed_pivot = (i, acc)
                    return result
                store[i * (i + 1) // 2 + i] = fp32.rsqrt(acc)

    # Substitute forward
    for i in range(n):
        acc = r[i]
        for k in range(i):
            acc = fp32.fma(fp32.neg(L(i, k)), store[tri + k], acc)
        store[tri + i] = fp32.mul(acc, L(i, i))

    # Substitute back in place
    for i in range(n - 1, -1, -1):
        acc = store[tri + i]
        for k in range(i + 1, n):
            acc = fp32.fma(fp32.neg(L(k, i)), store[tri + k], acc)
        store[tri + i] = fp32.mul(acc, L(i, i))

    result.ok = True
    result.F = [fp32.q16(store[tri + i], 14) for i in range(taps)]
    result.G = [fp32.q16(store[tri + taps + t], 13) for t in range(3)]
    return result


class Pass2Result:
    def __init__(self):
        self.stats = []
        self.counts = []
        self.saturated = []
        self.errors = []


# Pass 2 equalizer, error and binned covariance
def pass2(samples, bits, F, G, taps):
    delay = taps // 2
    level = [2 * b - 1 for b in bits]
    target = [8192] + list(G)

    def x_at(k):
        return samples[k] if k >= 0 else 0

    def a_at(k):
        return level[k] if k >= 0 else -1

    def b_at(k):
        return bits[k] if k >= 0 else 0

    accs = [[Accumulator() for _ in STAT_NAMES] for _ in range(NBINS)]
    counts = [0] * NBINS
    errors = []
    e1 = 0
    e2 = 0
    for k in range(len(samples)):
        y = sum(F[i] * x_at(k - i) for i in range(taps))
        t = sum(target[j] * a_at(k - delay - j) for j in range(4))
        e0 = sat((y - 2 * t) >> 7, 12)
        errors.append(e0)
        b = 4 * b_at(k - delay + 1) + 2 * b_at(k - delay) + b_at(k - delay - 1)
        stat = accs[b]
        stat[0].add(e0 * e0)
        stat[1].add(e0 * e1)
        stat[2].add(e0 * e2)
        stat[3].add(e1 * e1)
        stat[4].add(e1 * e2)
        stat[5].add(e2 * e2)
        counts[b] += 1
        e2 = e1
        e1 = e0

    result = Pass2Result()
    result.stats = [[acc.value for acc in row] for row in accs]
    result.saturated = [[acc.saturated for acc in row] for row in accs]
    result.counts = counts
    result.errors = errors
    return result


class Solve2Result:
    def __init__(self):
        self.bins = [None] * NBINS
        self.fail_reason = [None] * NBINS
        self.matrix_store = {}
        self.factor_store = {}


def solve2_bin(stat, count):
    s00, s01, s02, s11, s12, s22 = [fp32.cvt_i32(v) for v in stat]
    c = fp32.cvt_i32(count)
    if count == 0:
        return None, "empty", {}
    rc = fp32.rsqrt(c)
    ic = fp32.mul(rc, rc)
    if not fp32.is_pivot_ok(s11):
        return None, "s11", {}
    r1 = fp32.rsqrt(s11)
    l21 = fp32.mul(s12, r1)

    d2 = fp32.fma(fp32.neg(l21), l21, s22)
    if not fp32.is_pivot_ok(d2):
        return None, "d2", {}
    r2 = fp32.rsqrt(d2)

    y1 = fp32.mul(s01, r1)
    w = fp32.fma(fp32.neg(l21), y1, s02)
    y2 = fp32.mul(w, r2)

    p2 = fp32.mul(y2, r2)
    w = fp32.fma(fp32.neg(l21), p2, y1)
    p1 = fp32.mul(w, r1)

    res = fp32.fma(fp32.neg(y1), y1, s00)
    res = fp32.fma(fp32.neg(y2), y2, res)
    if not fp32.is_pivot_ok(res):
        return None, "res", {}
    var = fp32.mul(res, ic)
    if not fp32.is_pivot_ok(var):
        return None, "var", {}
    ns = fp32.rsqrt(var)
    words = {"p1": p1, "p2": p2, "ns": ns}
    return (fp32.q16(p1, 13), fp32.q16(p2, 13), fp32.q16(ns, 15)), None, words


def solve2(stats, counts):
    result = Solve2Result()
    for b in range(NBINS):
        for s in range(6):
            result.matrix_store[6 * b + s] = fp32.cvt_i32(stats[b][s])
        result.matrix_store[48 + b] = fp32.cvt_i32(counts[b])
    for b in range(NBINS):
        coefs, reason, words = solve2_bin(stats[b], counts[b])
        result.bins[b] = coefs
        result.fail_reason[b] = reason
        for s, name in enumerate(("p1", "p2", "ns")):
            if name in words:
                result.factor_store[3 * b + s] = words[name]
    return result


class Adaptation:
    def __init__(self):
        self.R = self.C = self.B = None
        self.pass1_saturated = False
        self.solve1 = None
        self.pass2 = None
        self.solve2 = None
        self.words = []
        self.status = 0


# Run one adaptation on 8192 pairs
def adapt(pairs, taps, eq_write=True, np_write=True):
    samples, bits = split_pairs(pairs)
    run = Adaptation()
    run.R, run.C, run.B, run.pass1_saturated = pass1(samples, bits, taps)
    run.solve1 = solve1(run.R, run.C, run.B, taps)
    if not run.solve1.ok:
        run.status = STATUS_SOLVE_ERROR
        return run

    if eq_write:
        for i, value in enumerate(run.solve1.F):
            run.words.append((i, value))
        for t, value in enumerate(run.solve1.G):
            run.words.append((INDEX_TARGET + t, value))

    run.pass2 = pass2(samples, bits, run.solve1.F, run.solve1.G, taps)
    run.solve2 = solve2(run.pass2.stats, run.pass2.counts)
    for b in range(NBINS):
        coefs = run.solve2.bins[b]
        if coefs is None:
            run.status |= 1 << (8 + b)
        elif np_write:
            for s, value in enumerate(coefs):
                run.words.append((INDEX_PREDICTOR + 4 * b + s, value))
    return run


# Collect store words of both solves as address maps
def store_words(run):
    solve2_matrix = run.solve2.matrix_store if run.solve2 else {}
    solve2_factor = run.solve2.factor_store if run.solve2 else {}
    return (run.solve1.matrix_store, run.solve1.factor_store, solve2_matrix, solve2_factor)


STORE_WORDS = 256
FACTOR_SCRATCH = range(24, 32)


# Build what the host reads from both stores after an adaptation, None where undefined
def store_images(run, taps):
    solve1_matrix, solve1_factor, solve2_matrix, solve2_factor = store_words(run)
    matrix_map, factor_map = solve1_map(taps)
    matrix = [None] * STORE_WORDS
    factor = [None] * STORE_WORDS

    # Place the system as built
    for address in matrix_map.values():
        matrix[address] = solve1_matrix[address]
    if not run.solve1.ok:
        return matrix, factor

    # Place solve 1 factors and solution
    for address in factor_map.values():
        factor[address] = solve1_factor[address]

    # Overlay solve 2 and its scratch words
    for address, word in solve2_matrix.items():
        matrix[address] = word
    _, solve2_factor_map = solve2_map()
    for address in list(solve2_factor_map.values()) + list(FACTOR_SCRATCH):
        factor[address] = None
    for address, word in solve2_factor.items():
        factor[address] = word
    return matrix, factor


# Write a store image as 33-bit hex, bit 32 set on defined words
def image_lines(image):
    return [f"{1 << 32 | word:09x}" if word is not None else f"{0:09x}" for word in image]


# Hex files
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def encode_word(index, value):
    return ((index & 0xFF) << 16) | (value & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description="Run the Parana-TPA model on one sector")
    parser.add_argument("smp", help="sector file (.smp)")
    parser.add_argument("--taps", type=int, default=None)
    parser.add_argument("--exp", help="expected words (.exp) to compare with")
    parser.add_argument("--sts", help="expected status (.sts) to compare with")
    args = parser.parse_args()

    taps = args.taps if args.taps is not None else read_taps()
    pairs = read_hex(args.smp)
    if len(pairs) != NPAIRS:
        print(f"FAIL {args.smp}: {len(pairs)} pairs, expected {NPAIRS}")
        return 1
    run = adapt(pairs, taps)
    print(f"taps {taps}  status {run.status:08x}  words {len(run.words)}")
    for index, value in run.words:
        print(f"  {index:02x} {value:6d}")

    failures = 0
    if args.exp:
        expected = read_hex(args.exp)
        got = [len(run.words)] + [encode_word(i, v) for i, v in run.words]
        if expected != got:
            print(f"FAIL {args.exp}: coefficient words differ")
            failures += 1
    if args.sts:
        expected = read_hex(args.sts)
        if expected != [run.status]:
            print(f"FAIL {args.sts}: status differs")
            failures += 1
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
