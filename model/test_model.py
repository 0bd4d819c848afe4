#!/usr/bin/env python3
# Reference model tests

import argparse
import math
import os
import random
import re
import subprocess
import sys
import time

import fp32
import gen_cases
import tpa_model

F = fp32.from_float
SYSTEM_PYTHON = "/usr/bin/python3"
RSQRT_TABLE = os.path.join(tpa_model.ROOT, "rtl", "tpa_solver_rsqrt_table.sv")


def corrupt(value):
    if isinstance(value, list):
        return [corrupt(value[0])] + value[1:] if value else [0]
    return value ^ 1


def difference(got, expected):
    if isinstance(got, list) and isinstance(expected, list):
        if len(got) != len(expected):
            return f"{len(got)} values, expected {len(expected)}"
        first = next(i for i, (a, b) in enumerate(zip(got, expected)) if a != b)
        return f"value {first} is {got[first]:#x}, expected {expected[first]:#x}"
    if isinstance(got, int) and isinstance(expected, int):
        return f"got {got:#x}, expected {expected:#x}"
    return f"got {got}, expected {expected}"


class Checker:
    def __init__(self, name, inject):
        self.name = name
        self.inject = inject
        self.checks = 0
        self.failures = 0

    # Corrupt the first expected value when a fault is injected, so every group must fail once
    def expect(self, label, got, expected):
        if self.inject and self.checks == 0:
            expected = corrupt(expected)
        self.checks += 1
        if got != expected:
            self.failures += 1
            if self.failures <= 10:
                print(f"  FAIL {label}: {difference(got, expected)}")

    def expect_true(self, label, condition):
        self.expect(label, 1 if condition else 0, 1)

    def report(self):
        state = "PASS" if self.failures == 0 else "FAIL"
        print(f"{state} {self.name}: {self.checks} checks, {self.failures} failures")
        return self.failures == 0


# Memory maps of both solves
def test_memory_map(check):
    for taps in range(12, 19):
        n = taps + 3
        tri = n * (n + 1) // 2
        matrix, factor = tpa_model.solve1_map(taps)
        for name, store in (("matrix", matrix), ("factor", factor)):
            addresses = list(store.values())
            check.expect(f"TAPS {taps} {name} size", len(addresses), tri + n)
            check.expect_true(f"TAPS {taps} {name} unique", len(set(addresses)) == len(addresses))
            check.expect_true(f"TAPS {taps} {name} fits", max(addresses) < 256)
        for i in range(n):
            for j in range(i + 1):
                check.expect(f"A[{i}][{j}]", matrix[("A", i, j)], i * (i + 1) // 2 + j)
            check.expect(f"r[{i}]", matrix[("r", i)], tri + i)
            check.expect(f"rp[{i}]", factor[("rp", i, i)], i * (i + 1) // 2 + i)
            check.expect(f"v[{i}]", factor[("v", i)], tri + i)
        print(f"  TAPS {taps}: {tri + n} words, last address {tri + n - 1}")
    check.expect("words at TAPS 18", len(tpa_model.solve1_map(18)[0]), 252)

    matrix, factor = tpa_model.solve2_map()
    check.expect("solve 2 matrix addresses", sorted(matrix.values()), list(range(56)))
    check.expect("solve 2 factor addresses", sorted(factor.values()), list(range(24)))
    check.expect("S12 of bin 3", matrix[("S12", 3)], 22)
    check.expect("CNT of bin 5", matrix[("CNT", 5)], 53)
    check.expect("ns of bin 7", factor[("ns", 7)], 23)


# Directed FP32 vectors
def test_fp32_directed(check):
    nan = fp32.CANONICAL_NAN
    inf = fp32.POS_INF
    max_normal = 0x7F7FFFFF
    min_normal = 0x00800000
    subnormal = 0x00000001
    vectors = [
        ("1*2+3", fp32.fma(F(1.0), F(2.0), F(3.0)), F(5.0)),
        ("mul sign", fp32.mul(F(-1.5), F(2.0)), F(-3.0)),
        ("x-x is +0", fp32.fma(F(1.0), F(1.0), F(-1.0)), 0x00000000),
        ("-x+x is +0", fp32.fma(F(-1.0), F(1.0), F(1.0)), 0x00000000),
        ("-0 + -0", fp32.fma(fp32.NEG_ZERO, F(1.0), fp32.NEG_ZERO), fp32.NEG_ZERO),
        ("+0 + -0", fp32.fma(0, F(1.0), fp32.NEG_ZERO), 0x00000000),
        ("mul -0 by 1", fp32.mul(fp32.NEG_ZERO, F(1.0)), fp32.NEG_ZERO),
        ("mul +0 by -1", fp32.mul(0, F(-1.0)), fp32.NEG_ZERO),
        ("mul +0 by 1", fp32.mul(0, F(1.0)), 0x00000000),
        ("subnormal a", fp32.fma(subnormal, F(2.0 ** 100), 0), 0x00000000),
        ("negative subnormal a", fp32.mul(subnormal | fp32.SIGN, F(2.0 ** 100)), fp32.NEG_ZERO),
        ("subnormal c", fp32.fma(F(1.0), F(1.0), 0x00400000), F(1.0)),
        ("underflow +", fp32.mul(F(2.0 ** -100), F(2.0 ** -30)), 0x00000000),
        ("underflow -", fp32.mul(F(-(2.0 ** -100)), F(2.0 ** -30)), fp32.NEG_ZERO),
        ("just below min normal", fp32.fma(F(2.0 ** -75), F(-(2.0 ** -75)), min_normal), 0x00000000),
        ("tie up to min normal", fp32.fma(F(2.0 ** -76), F(-(2.0 ** -75)), min_normal), min_normal),
        ("round up to min normal", fp32.fma(F(2.0 ** -76), F(-(2.0 ** -76)), min_normal), min_normal),
        ("min normal kept", fp32.mul(min_normal, F(1.0)), min_normal),
        ("half of min normal", fp32.mul(min_normal, fp32.ONE_HALF), 0x00000000),
        ("overflow", fp32.mul(max_normal, F(2.0)), inf),
        ("overflow -", fp32.mul(max_normal, F(-2.0)), inf | fp32.SIGN),
        ("tie to overflow", fp32.fma(F(2.0 ** 52), F(2.0 ** 51), max_normal), inf),
        ("below tie to overflow", fp32.fma(F(2.0 ** 51), F(2.0 ** 51), max_normal), max_normal),
        ("nan a", fp32.fma(0x7FC00001, F(1.0), F(1.0)), nan),
        ("signalling nan c", fp32.fma(F(1.0), F(1.0), 0xFF800001), nan),
        ("inf times zero", fp32.mul(inf, 0), nan),
        ("inf times subnormal", fp32.mul(inf, subnormal), nan),
        ("inf minus inf", fp32.fma(inf, F(1.0), inf | fp32.SIGN), nan),
        ("inf plus inf", fp32.fma(inf, F(1.0), inf), inf),
        ("inf plus x", fp32.fma(inf | fp32.SIGN, F(2.0), F(5.0)), inf | fp32.SIGN),
        ("x plus inf", fp32.fma(F(2.0), F(3.0), inf), inf),
        ("product tie even", fp32.mul(F(1.0 + 2.0 ** -23), F(1.0 + 2.0 ** -1)), F(1.5 + 2.0 ** -22)),
        ("fma single rounding", fp32.fma(F(1.0 + 2.0 ** -12), F(1.0 - 2.0 ** -12), F(-1.0)), F(-(2.0 ** -24))),
        ("neg", fp32.neg(F(3.0)), F(-3.0)),
        ("cvt 0", fp32.cvt_i32(0), 0x00000000),
        ("cvt 1", fp32.cvt_i32(1), 0x3F800000),
        ("cvt -1", fp32.cvt_i32(-1), 0xBF800000),
        ("cvt max", fp32.cvt_i32(2 ** 31 - 1), 0x4F000000),
        ("cvt min", fp32.cvt_i32(-(2 ** 31)), 0xCF000000),
        ("cvt tie down", fp32.cvt_i32(2 ** 24 + 1), 0x4B800000),
        ("cvt tie up", fp32.cvt_i32(2 ** 24 + 3), 0x4B800002),
        ("cvt 8192", fp32.cvt_i32(8192), 0x46000000),
    ]
    for label, got, expected in vectors:
        check.expect(label, got, expected)

    quantized = [
        ("q16 one", fp32.q16(F(1.0), 14), 16384),
        ("q16 saturate +", fp32.q16(F(2.0), 14), 32767),
        ("q16 saturate -", fp32.q16(F(-2.0), 14), -32768),
        ("q16 largest", fp32.q16(F(1.99993896484375), 14), 32767),
        ("q16 half to even 0", fp32.q16(F(2.0 ** -15), 14), 0),
        ("q16 1.5 to 2", fp32.q16(F(3 * 2.0 ** -15), 14), 2),
        ("q16 -1.5 to -2", fp32.q16(F(-3 * 2.0 ** -15), 14), -2),
        ("q16 2.5 to 2", fp32.q16(F(5 * 2.0 ** -15), 14), 2),
        ("q16 just above half", fp32.q16(F(2.0 ** -15 + 2.0 ** -30), 14), 1),
        ("q16 nan", fp32.q16(nan, 14), 0),
        ("q16 +inf", fp32.q16(inf, 13), 32767),
        ("q16 -inf", fp32.q16(inf | fp32.SIGN, 13), -32768),
        ("q16 subnormal", fp32.q16(0x00000123, 15), 0),
        ("q16 -0", fp32.q16(fp32.NEG_ZERO, 15), 0),
        ("q16 huge", fp32.q16(F(1e30), 13), 32767),
        ("q16 Q3.13", fp32.q16(F(-3.25), 13), -26624),
    ]
    for label, got, expected in quantized:
        check.expect(label, got, expected)

    pivots = [
        ("pivot 1", F(1.0), True), ("pivot -1", F(-1.0), False), ("pivot +0", 0, False),
        ("pivot -0", fp32.NEG_ZERO, False), ("pivot subnormal", subnormal, False),
        ("pivot min normal", min_normal, True), ("pivot max", max_normal, True),
        ("pivot inf", inf, False), ("pivot nan", nan, False),
    ]
    for label, word, ok in pivots:
        check.expect(label, int(fp32.is_pivot_ok(word)), int(ok))


# Random FMA vectors against the host FMA of a newer Python
def test_fp32_random(check, count):
    if not os.path.exists(SYSTEM_PYTHON):
        print(f"  {SYSTEM_PYTHON} is missing, so the host FMA cannot be compared")
        check.expect("host python present", 0, 1)
        return
    rng = random.Random(77)
    vectors = []
    for n in range(count):
        a = F(rng.uniform(1.0, 2.0) * rng.choice((-1, 1)) * 2.0 ** rng.randint(-40, 40))
        b = F(rng.uniform(1.0, 2.0) * rng.choice((-1, 1)) * 2.0 ** rng.randint(-40, 40))
        if n % 4 == 0:
            c = fp32.neg(fp32.mul(a, b)) ^ rng.randint(0, 7)
        else:
            c = F(rng.uniform(1.0, 2.0) * rng.choice((-1, 1)) * 2.0 ** rng.randint(-90, 90))
        vectors.append((a, b, c))

    # Round the double FMA to single, and flag the inexact doubles that sit on
    # a single-precision tie, where double rounding could differ from one rounding
    script = (
        "import math, struct, sys\n"
        "from fractions import Fraction\n"
        "def f(w): return struct.unpack('<f', struct.pack('<I', w))[0]\n"
        "for line in sys.stdin:\n"
        "    a, b, c = (f(int(v, 16)) for v in line.split())\n"
        "    r = math.fma(a, b, c)\n"
        "    s = struct.unpack('<I', struct.pack('<f', r))[0]\n"
        "    exact = Fraction(a) * Fraction(b) + Fraction(c) == Fraction(r)\n"
        "    tie = not exact and r != 0 and abs(r) * 2.0 ** (24 - math.frexp(r)[1]) % 1 == 0.5\n"
        "    print(f'{s:08x} {int(tie)}')\n"
    )
    text = "".join(f"{a:08x} {b:08x} {c:08x}\n" for a, b, c in vectors)
    try:
        answer = subprocess.run([SYSTEM_PYTHON, "-c", script], input=text, capture_output=True,
                                text=True, timeout=120, check=True).stdout.split("\n")
    except (subprocess.SubprocessError, OSError) as error:
        print(f"  host FMA run failed: {error}")
        check.expect("host FMA run", 0, 1)
        return

    ties = 0
    compared = 0
    for (a, b, c), line in zip(vectors, answer):
        reference, tie = line.split()
        reference = int(reference, 16)
        magnitude = reference & 0x7FFFFFFF
        if tie == "1":
            ties += 1
            continue

        # Leave out results that FTZ changes, because the host keeps subnormals
        if 0 < magnitude < 0x00800000 or magnitude == 0:
            continue
        compared += 1
        check.expect(f"fma({a:08x},{b:08x},{c:08x})", fp32.fma(a, b, c), reference)
    print(f"  {compared} vectors compared with math.fma, {ties} double-rounding ties left out")
    check.expect_true("vector count", compared > count * 0.9)


# Seed table and rsqrt accuracy
def test_rsqrt(check, use_rtl_table):
    table = fp32.seed_table()
    check.expect("seed entries", len(table), 128)
    check.expect("seed 0", table[0], 254)
    check.expect("seed 63", table[63], 107)
    check.expect("seed 64", table[64], 105)
    check.expect("seed 127", table[127], 1)
    for index in range(128):
        middle = 1.0 + ((index & 63) + 0.5) / 64.0
        if index >> 6:
            middle *= 2.0
        exact = (2.0 / math.sqrt(middle) - 1.0) * 256.0
        check.expect_true(f"seed {index} not near a tie", abs(exact % 1 - 0.5) > 1e-6)

    rng = random.Random(11)
    worst = 0.0
    for _ in range(20000):
        x = F(rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-120, 120))
        y = fp32.to_float(fp32.rsqrt(x))
        worst = max(worst, abs(y * math.sqrt(fp32.to_float(x)) - 1.0))
    print(f"  rsqrt worst relative error {worst:.2e} over 20000 values")
    check.expect_true("rsqrt accuracy", worst < 2e-7)
    check.expect("rsqrt 4", fp32.rsqrt(F(4.0)), F(0.5))
    check.expect("rsqrt 1", fp32.rsqrt(F(1.0)), F(1.0))

    # Compare the table in the RTL
    if not use_rtl_table:
        print("  RTL seed table not compared (--no-rtl-table)")
        return
    if not os.path.exists(RSQRT_TABLE):
        print(f"  {RSQRT_TABLE} does not exist")
        check.expect("RTL seed table present", 0, 1)
        return
    with open(RSQRT_TABLE) as handle:
        text = handle.read()
    pattern = re.compile(r"7'([dh])([0-9a-fA-F]+)\s*:\s*\w+\s*=\s*8'([dh])([0-9a-fA-F]+)\s*;")
    entries = {}
    for base_index, index, base_value, value in pattern.findall(text):
        index = int(index, 10 if base_index == "d" else 16)
        entries.setdefault(index, []).append(int(value, 10 if base_value == "d" else 16))
    check.expect("RTL table indices", sorted(entries), list(range(128)))
    for index in range(128):
        values = entries.get(index, [])
        check.expect(f"RTL seed {index}", values, [table[index]])
    print(f"  RTL seed table: {len(entries)} entries read")


# Noise scale against a float64 reference
def test_noise_scale(check):
    taps = 16
    delay = taps // 2
    rng = random.Random(21)
    bits = [rng.getrandbits(1) for _ in range(tpa_model.NPAIRS)]
    amplitude = [8 - b for b in range(8)]

    # Give each sample a noise of fixed size and random sign, chosen by the bin
    # in which pass 2 will see it. With one tap of 1/8 and samples 8a + n the
    # error is exactly 16n, so every bin has a known variance (16 * amplitude)**2.
    # Bin 0 gets amplitude 8 because it also collects the first positions, whose
    # error is 128 from the cleared delay lines.
    samples = []
    for j in range(tpa_model.NPAIRS):
        after = bits[j + 1] if j + 1 < tpa_model.NPAIRS else 0
        before = bits[j - 1] if j > 0 else 0
        bin_index = 4 * after + 2 * bits[j] + before
        noise = amplitude[bin_index] * rng.choice((-1, 1))
        samples.append(8 * (2 * bits[j] - 1) + noise)
    F_taps = [0] * taps
    F_taps[delay] = 2048
    result = tpa_model.pass2(samples, bits, F_taps, [0, 0, 0], taps)
    solve = tpa_model.solve2(result.stats, result.counts)

    for b in range(8):
        S00, S01, S02, S11, S12, S22 = result.stats[b]
        count = result.counts[b]

        # Solve the 2x2 predictor in float64
        det = S11 * S22 - S12 * S12
        p1 = (S01 * S22 - S02 * S12) / det
        p2 = (S02 * S11 - S01 * S12) / det
        residual = S00 - p1 * S01 - p2 * S02
        ns_ref = math.sqrt(count / residual)
        ns_known = 1.0 / (16 * amplitude[b])

        p1_word = solve.factor_store[3 * b]
        p2_word = solve.factor_store[3 * b + 1]
        ns_word = solve.factor_store[3 * b + 2]
        ns = fp32.to_float(ns_word)
        print(f"  bin {b}: count {count:4d}  ns {ns:.6e}  float64 {ns_ref:.6e}  known {ns_known:.6e}  "
              f"NS {solve.bins[b][2]}  p1 {fp32.to_float(p1_word):+.4f}  p2 {fp32.to_float(p2_word):+.4f}")
        check.expect_true(f"bin {b} ns against float64", abs(ns / ns_ref - 1.0) < 1e-5)
        check.expect_true(f"bin {b} ns against known variance", abs(ns / ns_known - 1.0) < 0.03)
        check.expect_true(f"bin {b} p1 against float64", abs(fp32.to_float(p1_word) - p1) < 1e-5)
        check.expect_true(f"bin {b} p2 against float64", abs(fp32.to_float(p2_word) - p2) < 1e-5)
        check.expect_true(f"bin {b} NS rounding", abs(solve.bins[b][2] - ns_ref * 2 ** 15) <= 0.5 + 1e-3)


# Solve 1 against a float64 solve of the same system
def test_solve1(check):
    import numpy

    taps = 16
    samples, bits = gen_cases.case_workload(taps)
    R, C, B, _ = tpa_model.pass1(samples, bits, taps)
    words, vector = tpa_model.solve1_system(R, C, B, taps)
    n = taps + 3
    matrix = numpy.zeros((n, n))
    for i in range(n):
        for j in range(i + 1):
            matrix[i, j] = matrix[j, i] = fp32.to_float(words[i][j])
    rhs = numpy.array([fp32.to_float(w) for w in vector])
    reference = numpy.linalg.solve(matrix, rhs)
    result = tpa_model.solve1(R, C, B, taps)
    check.expect_true("workload solve 1 succeeds", result.ok)
    tri = n * (n + 1) // 2
    solution = numpy.array([fp32.to_float(result.factor_store[tri + i]) for i in range(n)])
    error = numpy.max(numpy.abs(solution - reference)) / numpy.max(numpy.abs(reference))
    print(f"  condition {numpy.linalg.cond(matrix):.3e}, largest FP32 deviation {error:.2e} of the largest unknown")
    check.expect_true("solve 1 against float64", error < 1e-4)
    quantized = [int(round(v * 2 ** 14)) for v in reference[:taps]]
    worst = max(abs(a - b) for a, b in zip(quantized, result.F))
    print(f"  F against float64 after quantization: worst difference {worst} LSB")
    check.expect_true("F within 1 LSB", worst <= 1)


# Case files in step with the generator
def test_case_files(check):
    taps = tpa_model.read_taps()
    for name, build in gen_cases.CASES:
        base = os.path.join(gen_cases.CASE_DIR, name)
        paths = [base + suffix for suffix in (".smp", ".exp", ".sts")]
        missing = [p for p in paths if not os.path.exists(p)]
        if missing:
            print(f"  {name}: missing {', '.join(missing)}")
            check.expect(f"{name} files present", 0, 1)
            continue
        samples, bits = build(taps)
        pairs = tpa_model.join_pairs(samples, bits)
        run = tpa_model.adapt(pairs, taps)
        stored = tpa_model.read_hex(paths[0])
        check.expect(f"{name}.smp", stored, pairs)
        expected = [len(run.words)] + [tpa_model.encode_word(i, v) for i, v in run.words]
        check.expect(f"{name}.exp", tpa_model.read_hex(paths[1]), expected)
        check.expect(f"{name}.sts", tpa_model.read_hex(paths[2]), [run.status & 0xFF08])
        print(f"  {name}: {len(run.words)} words, status {run.status:08x}")


# Store contents after an adaptation, against the rules of the interface
def expected_defined(run, taps):
    n = taps + 3
    map_words = n * (n + 1) // 2 + n
    matrix = set(range(map_words))
    if not run.solve1.ok:
        return matrix, set()
    factor = set(range(32, map_words))
    for b in range(tpa_model.NBINS):
        if run.solve2.bins[b] is not None:
            factor |= {3 * b, 3 * b + 1, 3 * b + 2}
    return matrix, factor


def test_store_images(check):
    # Check that solve 2 and its scratch words sit inside the solve 1 map
    for taps in range(12, 19):
        n = taps + 3
        map_words = n * (n + 1) // 2 + n
        matrix, factor = tpa_model.solve2_map()
        scratch = set(tpa_model.FACTOR_SCRATCH)
        check.expect_true(f"TAPS {taps} solve 2 matrix words inside the map", max(matrix.values()) < map_words)
        check.expect_true(f"TAPS {taps} scratch inside the map", max(scratch) < map_words)
        check.expect_true(f"TAPS {taps} scratch apart from bin results", not scratch & set(factor.values()))
        check.expect(f"TAPS {taps} low factor words", sorted(set(factor.values()) | scratch), list(range(32)))

    # Check each case against the rules and its files
    taps = tpa_model.read_taps()
    for name, build in gen_cases.CASES:
        samples, bits = build(taps)
        run = tpa_model.adapt(tpa_model.join_pairs(samples, bits), taps)
        matrix, factor = tpa_model.store_images(run, taps)
        matrix_defined, factor_defined = expected_defined(run, taps)
        check.expect(f"{name} matrix words defined", [a for a, w in enumerate(matrix) if w is not None],
                     sorted(matrix_defined))
        check.expect(f"{name} factor words defined", [a for a, w in enumerate(factor) if w is not None],
                     sorted(factor_defined))

        # Compare words with the solves that wrote them
        solve1_matrix, solve1_factor, solve2_matrix, solve2_factor = tpa_model.store_words(run)
        for a in sorted(matrix_defined):
            source = solve2_matrix if a < 56 and run.solve1.ok else solve1_matrix
            check.expect(f"{name} matrix word {a}", matrix[a], source[a])
        for a in sorted(factor_defined):
            source = solve2_factor if a < 32 else solve1_factor
            check.expect(f"{name} factor word {a}", factor[a], source[a])

        # Compare the committed files
        for suffix, image in ((".mst", matrix), (".fst", factor)):
            path = os.path.join(gen_cases.CASE_DIR, name + suffix)
            if not os.path.exists(path):
                print(f"  {name}: missing {path}")
                check.expect(f"{name}{suffix} present", 0, 1)
                continue
            with open(path) as handle:
                lines = handle.read().splitlines()
            check.expect(f"{name}{suffix} header", lines[0], gen_cases.HEADER)
            check.expect_true(f"{name}{suffix} format", all(re.fullmatch("[0-9a-f]{9}", line) for line in lines[1:]))
            check.expect(f"{name}{suffix} words", [int(line, 16) for line in lines[1:]],
                         [int(line, 16) for line in tpa_model.image_lines(image)])
        print(f"  {name}: {len(matrix_defined)} matrix and {len(factor_defined)} factor words defined")


def main():
    parser = argparse.ArgumentParser(description="Test the Parana-TPA reference model")
    parser.add_argument("--inject-fault", action="store_true",
                        help="corrupt the first expected value of every group, to see each group fail")
    parser.add_argument("--no-rtl-table", action="store_true",
                        help="do not compare the seed table in the RTL")
    parser.add_argument("--vectors", type=int, default=100000)
    args = parser.parse_args()

    groups = [
        ("memory map", test_memory_map),
        ("fp32 directed", test_fp32_directed),
        ("fp32 random", lambda check: test_fp32_random(check, args.vectors)),
        ("rsqrt", lambda check: test_rsqrt(check, not args.no_rtl_table)),
        ("noise scale", test_noise_scale),
        ("solve 1", test_solve1),
        ("case files", test_case_files),
        ("store images", test_store_images),
    ]
    passed = 0
    for name, body in groups:
        start = time.time()
        print(f"running {name}")
        check = Checker(name, args.inject_fault)
        try:
            body(check)
        except Exception as error:
            print(f"  FAIL {name}: {type(error).__name__}: {error}")
            check.failures += 1
        if check.checks == 0:
            print(f"  FAIL {name}: nothing was checked")
            check.failures += 1
        passed += check.report()
        print(f"  ({time.time() - start:.1f} s)")

    print(f"{'PASS' if passed == len(groups) else 'FAIL'}: {passed} of {len(groups)} groups passed")
    return 0 if passed == len(groups) else 1


if __name__ == "__main__":
    sys.exit(main())
