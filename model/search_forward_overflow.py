#!/usr/bin/env python3
# Solve 1 overflow search

import argparse
import math
import multiprocessing
import random
import sys
import time

import numpy

import fp32
import gen_cases
import tpa_model

NPAIRS = tpa_model.NPAIRS
OVERFLOW_LOG2 = 128
ORIGINAL_FMA = fp32.fma
ORIGINAL_PIVOT_TEST = fp32.is_pivot_ok

# Bit responses of the clean readback: the cases' own two and a single cursor
PULSES = (
    gen_cases.PULSE,
    (0.1, 0.35, 0.75, 1.0, 0.55, 0.2, 0.05),
    (0.0, 0.0, 0.0, 1.0, 0.0, 0.0, 0.0),
)


class SearchError(Exception):
    pass


# Observe the model's pivots and infinite first operands
class Observer:

    def __init__(self):
        self.pivots = []
        self.infinite_first = 0

    def reset(self):
        self.pivots = []
        self.infinite_first = 0


OBSERVER = Observer()


def observed_fma(a, b, c):
    if a & 0x7FFFFFFF == fp32.POS_INF:
        OBSERVER.infinite_first += 1
    return ORIGINAL_FMA(a, b, c)


def observed_pivot_test(value):
    OBSERVER.pivots.append(value)
    return ORIGINAL_PIVOT_TEST(value)


# Both hooks return what the model's own functions return, so no result changes.
def install_hooks():
    fp32.fma = observed_fma
    fp32.is_pivot_ok = observed_pivot_test


def magnitude_log2(word):
    sign, kind, mantissa, exponent = fp32.decode(word)
    if kind == fp32.ZERO:
        return -math.inf
    if kind != fp32.FINITE:
        return math.inf
    return math.log2(mantissa) + exponent


def plain_mul(a, b):
    return ORIGINAL_FMA(a, b, fp32.NEG_ZERO)


# Pass 1 sums with numpy, exact because no sum can reach 2^31
def fast_pass1(samples, bits, taps):
    delay = taps // 2
    x = numpy.asarray(samples, dtype=numpy.int64)
    level = 2 * numpy.asarray(bits, dtype=numpy.int64) - 1
    count = len(samples)
    R = [int(numpy.dot(x[l:], x[:count - l])) for l in range(taps)]
    shift = delay + 3
    decision = numpy.concatenate((-numpy.ones(shift, dtype=numpy.int64), level[:count - shift]))
    C = [int(numpy.dot(x[:count - q], decision[q:])) for q in range(taps + 3)]
    B = [count]
    for l in range(1, 4):
        B.append(int(numpy.dot(level[l:], level[:count - l])) - int(level[:l].sum()))
    return R, C, B


def check_pass1(samples, bits, taps, fast, inject):
    R, C, B, saturated = tpa_model.pass1(samples, bits, taps)
    expected = (R, C, B)
    if inject == "pass1":
        expected = (R, [C[0] ^ 1] + C[1:], B)
    if saturated or tuple(fast) != expected:
        raise SearchError("fast pass 1 differs from the model's pass 1")


# Run solve 1 of the model and replay its substitutions for their entries
def evaluate(samples, bits, taps, validate=False, inject=None):
    fast = fast_pass1(samples, bits, taps)
    if validate:
        check_pass1(samples, bits, taps, fast, inject)
    R, C, B = fast
    OBSERVER.reset()
    result = tpa_model.solve1(R, C, B, taps)
    pivots = [magnitude_log2(p) for p in OBSERVER.pivots]
    outcome = {
        "ok": result.ok,
        "infinite_first": OBSERVER.infinite_first,
    }
    if not result.ok:
        return outcome

    # Replay forward and back substitution from the stored factors
    n = taps + 3
    tri = n * (n + 1) // 2
    store = result.factor_store
    _, r = tpa_model.solve1_system(R, C, B, taps)
    forward = []
    numerators = []
    for i in range(n):
        acc = r[i]
        for k in range(i):
            acc = ORIGINAL_FMA(fp32.neg(store[i * (i + 1) // 2 + k]), forward[k], acc)
        numerators.append(acc)
        forward.append(plain_mul(acc, store[i * (i + 1) // 2 + i]))
    back = list(forward)
    for i in range(n - 1, -1, -1):
        acc = back[i]
        for k in range(i + 1, n):
            acc = ORIGINAL_FMA(fp32.neg(store[k * (k + 1) // 2 + i]), back[k], acc)
        back[i] = plain_mul(acc, store[i * (i + 1) // 2 + i])
    if inject == "replay":
        back[0] ^= 1
    if back != [store[tri + i] for i in range(n)]:
        raise SearchError("replayed substitution differs from the model's solution")

    forward_log2 = [magnitude_log2(v) for v in forward]
    energy = sum(fp32.to_float(v) ** 2 for v in forward)
    if math.isnan(energy):
        energy = math.inf
    back_log2 = [magnitude_log2(v) for v in back]
    outcome.update({
        "pivot_min": min(pivots),
        "pivot_row": pivots.index(min(pivots)),
        "equalizer_pivot_min": min(pivots[:taps]),
        "forward_max": max(forward_log2),
        "forward_row": forward_log2.index(max(forward_log2)),
        "forward_energy": math.log2(energy) if energy > 0 else -math.inf,
        "numerator_max": max(magnitude_log2(v) for v in numerators),
        "back_max": max(back_log2[1:]),
        "hit": OBSERVER.infinite_first > 0 or max(forward_log2) == math.inf or max(back_log2[1:]) == math.inf,
    })
    return outcome


def slicer(samples):
    return [1 if x > 0 else 0 for x in samples]


def clip_all(values):
    return [gen_cases.clip_sample(v) for v in values]


def tile(pattern, phase=0):
    repeats = NPAIRS // len(pattern) + 2
    return (list(pattern) * repeats)[phase:phase + NPAIRS]


# Short periodic patterns
def family_periodic(rng):
    period = rng.randint(2, 16)
    phase = rng.randrange(period)
    kind = rng.choice(("readback", "binary", "levels", "shape"))
    if kind in ("readback", "binary"):
        pattern = [rng.getrandbits(1) for _ in range(period)]
        bits = tile(pattern, phase)
        if kind == "readback":
            pulse = rng.choice(PULSES)
            scale = rng.uniform(2.0, 45.0)
            samples = gen_cases.readback(bits, scale, 0.0, None, pulse)
            return f"P{period} readback scale {scale:.2f}", samples, bits
        amplitude = rng.randint(1, 63)
        samples = [amplitude * (2 * b - 1) for b in bits]
        return f"P{period} binary A{amplitude}", samples, bits
    if kind == "levels":
        amplitude = rng.randint(1, 64)
        pattern = [rng.randint(-amplitude, min(amplitude, 63)) for _ in range(period)]
        samples = tile(pattern, phase)
        return f"P{period} levels A{amplitude}", samples, slicer(samples)
    shape = rng.choice(("square", "triangle", "sawtooth", "sine"))
    amplitude = rng.uniform(1.0, 66.0)
    offset = rng.choice((0.0, 0.0, rng.uniform(-8.0, 8.0)))
    pattern = []
    for k in range(period):
        u = k / period
        if shape == "square":
            value = 1.0 if u < 0.5 else -1.0
        elif shape == "triangle":
            value = 1.0 - 4.0 * abs(u - 0.5)
        elif shape == "sawtooth":
            value = 2.0 * u - 1.0
        else:
            value = math.sin(2.0 * math.pi * u)
        pattern.append(amplitude * value + offset)
    samples = tile(clip_all(pattern), phase)
    return f"P{period} {shape} A{amplitude:.1f}", samples, slicer(samples)


# Sums of two or three quantized sinusoids
def family_sinusoids(rng):
    tones = rng.choice((2, 3))
    total = rng.uniform(3.0, 72.0)
    weights = [rng.random() + 0.05 for _ in range(tones)]
    amplitudes = [total * w / sum(weights) for w in weights]
    frequencies = []
    for _ in range(tones):
        if rng.random() < 0.5:
            denominator = rng.randint(2, 32)
            frequencies.append(rng.randint(1, denominator // 2) / denominator)
        else:
            frequencies.append(rng.uniform(0.002, 0.498))
    phases = [rng.uniform(0.0, 2.0 * math.pi) for _ in range(tones)]
    offset = rng.choice((0.0, 0.0, rng.uniform(-4.0, 4.0)))
    samples = clip_all(offset + sum(a * math.sin(2.0 * math.pi * f * k + p)
                                    for a, f, p in zip(amplitudes, frequencies, phases))
                       for k in range(NPAIRS))
    strongest = amplitudes.index(max(amplitudes))
    if rng.random() < 0.7:
        bits = slicer(samples)
        source = "slicer"
    else:
        f = frequencies[strongest]
        p = phases[strongest]
        bits = [1 if math.sin(2.0 * math.pi * f * k + p) > 0 else 0 for k in range(NPAIRS)]
        source = "strongest tone"
    label = " + ".join(f"{a:.1f}@{f:.4f}" for a, f in zip(amplitudes, frequencies))
    return f"{tones} tones {label} {source}", samples, bits


# Long runs with rare transitions
def family_long_runs(rng):
    if rng.random() < 0.5:
        shortest = rng.choice((4, 16, 64, 256, 1024))
        flip = rng.choice((0.001, 0.01, 0.05))
        bits = gen_cases.run_bits(rng, shortest, flip)
        shape = f"runs from {shortest} flip {flip}"
    else:
        count = rng.randint(1, 8)
        edges = sorted(rng.sample(range(1, NPAIRS), count))
        value = rng.getrandbits(1)
        bits = []
        for k in range(NPAIRS):
            if edges and k == edges[0]:
                value ^= 1
                edges.pop(0)
            bits.append(value)
        shape = f"{count} transitions"
    if rng.random() < 0.5:
        pulse = rng.choice(PULSES)
        scale = rng.uniform(2.0, 45.0)
        samples = gen_cases.readback(bits, scale, 0.0, None, pulse)
        return f"{shape} readback scale {scale:.2f}", samples, bits
    amplitude = rng.randint(1, 63)
    return f"{shape} binary A{amplitude}", [amplitude * (2 * b - 1) for b in bits], bits


# Constants with a single glitch
def family_glitch(rng):
    level = rng.randint(-64, 63)
    where = rng.choice(("start", "end", "anywhere"))
    if where == "start":
        position = rng.randrange(40)
    elif where == "end":
        position = NPAIRS - 1 - rng.randrange(40)
    else:
        position = rng.randrange(NPAIRS)
    glitch = rng.randint(-64, 63)
    samples = [level] * NPAIRS
    samples[position] = glitch
    source = rng.choice(("constant", "slicer", "random", "flipped"))
    if source == "constant":
        bits = [1 if level > 0 else 0] * NPAIRS
    elif source == "slicer":
        bits = slicer(samples)
    elif source == "random":
        bits = [rng.getrandbits(1) for _ in range(NPAIRS)]
    else:
        bits = [1 if level > 0 else 0] * NPAIRS
        bits[min(NPAIRS - 1, position + rng.randint(-3, 3))] ^= 1
    return f"level {level} glitch {glitch} at {position} decisions {source}", samples, bits


FAMILIES = {
    "periodic": family_periodic,
    "sinusoids": family_sinusoids,
    "long_runs": family_long_runs,
    "glitch": family_glitch,
}


# Change one pair, mostly within EDGE pairs of either end, where the windows of the sums differ
EDGE = 40


def mutate(rng, samples, bits):
    samples = list(samples)
    bits = list(bits)
    where = rng.random()
    if where < 0.45:
        position = rng.randrange(EDGE)
    elif where < 0.9:
        position = NPAIRS - 1 - rng.randrange(EDGE)
    else:
        position = rng.randrange(NPAIRS)
    move = rng.random()
    if move < 0.4:
        samples[position] = max(-64, min(63, samples[position] + rng.choice((-1, 1))))
    elif move < 0.6:
        samples[position] = rng.randint(-64, 63)
    else:
        bits[position] ^= 1
    return samples, bits


# Walk from a passing sector near the pivot limit toward a smaller pivot or a longer forward vector, one pair at a time
def walk(rng, taps, steps, goal, record):
    # Start from the passing draw with the smallest pivot among the first twenty
    start = None
    passing = 0
    for draw in range(200):
        family = rng.choice(sorted(FAMILIES))
        label, samples, bits = FAMILIES[family](rng)
        outcome = evaluate(samples, bits, taps)
        record(outcome, f"start draw {draw}")
        if outcome["ok"]:
            passing += 1
            if start is None or outcome["pivot_min"] < start[0]["pivot_min"]:
                start = (outcome, family, label, samples, bits)
            if passing == 20:
                break
    if start is None:
        return "no passing start in 200 draws"
    outcome, family, label, samples, bits = start
    sign = -1.0 if goal == "pivot_min" else 1.0
    best = outcome
    for step in range(steps):
        trial_samples, trial_bits = mutate(rng, samples, bits)
        trial = evaluate(trial_samples, trial_bits, taps)
        record(trial, f"step {step}")
        if trial["ok"] and sign * trial[goal] >= sign * best[goal]:
            samples, bits, best = trial_samples, trial_bits, trial
    return (f"{family} start: {label}; pivot 2^{outcome['pivot_min']:.1f} to 2^{best['pivot_min']:.1f}, "
            f"forward 2^{outcome['forward_max']:.1f} to 2^{best['forward_max']:.1f}, "
            f"squared length 2^{outcome['forward_energy']:.1f} to 2^{best['forward_energy']:.1f}, "
            f"back 2^{outcome['back_max']:.1f} to 2^{best['back_max']:.1f}")


class Tally:

    def __init__(self):
        self.tried = 0
        self.passed = 0
        self.hits = 0
        self.pivot_min = math.inf
        self.equalizer_pivot_min = math.inf
        self.forward_max = -math.inf
        self.numerator_max = -math.inf
        self.back_max = -math.inf
        self.best_forward = ""
        self.best_pivot = ""
        self.hit_labels = []

    def add(self, outcome, label):
        self.tried += 1
        if not outcome["ok"]:
            return
        self.passed += 1
        if outcome["pivot_min"] < self.pivot_min:
            self.pivot_min = outcome["pivot_min"]
            self.best_pivot = f"{label} (row {outcome['pivot_row']})"
        if outcome["forward_max"] > self.forward_max:
            self.forward_max = outcome["forward_max"]
            self.best_forward = f"{label} (row {outcome['forward_row']})"
        self.equalizer_pivot_min = min(self.equalizer_pivot_min, outcome["equalizer_pivot_min"])
        self.numerator_max = max(self.numerator_max, outcome["numerator_max"])
        self.back_max = max(self.back_max, outcome["back_max"])
        if outcome["hit"]:
            self.hits += 1
            self.hit_labels.append(label)

    def merge(self, other):
        for name in ("tried", "passed", "hits"):
            setattr(self, name, getattr(self, name) + getattr(other, name))
        if other.pivot_min < self.pivot_min:
            self.pivot_min, self.best_pivot = other.pivot_min, other.best_pivot
        if other.forward_max > self.forward_max:
            self.forward_max, self.best_forward = other.forward_max, other.best_forward
        self.equalizer_pivot_min = min(self.equalizer_pivot_min, other.equalizer_pivot_min)
        self.numerator_max = max(self.numerator_max, other.numerator_max)
        self.back_max = max(self.back_max, other.back_max)
        self.hit_labels += other.hit_labels


# Run one chunk of one family in a worker
def run_task(task):
    family, taps, chunk, count, validate, inject = task
    rng = random.Random(f"{family}:{taps}:{chunk}")
    tally = Tally()
    notes = []
    start = time.time()
    if family.startswith("walk"):
        goal = "forward_energy" if family == "walk_forward" else "pivot_min"
        notes.append(walk(rng, taps, count, goal, lambda outcome, at: tally.add(outcome, f"{family} chunk {chunk} {at}")))
    else:
        for index in range(count):
            label, samples, bits = FAMILIES[family](rng)
            check = validate and index == 0
            outcome = evaluate(samples, bits, taps, validate=check, inject=inject if check else None)
            tally.add(outcome, f"{label} (chunk {chunk} sector {index})")
    return family, taps, chunk, tally, notes, time.time() - start


def plan(quick):
    if quick:
        chunks = {"periodic": 2, "sinusoids": 2, "long_runs": 2, "glitch": 2, "walk_pivot": 1, "walk_forward": 1}
        size = {"walk_pivot": 60, "walk_forward": 60}
        per_chunk = 40
        side = ()
    else:
        chunks = {"periodic": 60, "sinusoids": 40, "long_runs": 30, "glitch": 30, "walk_pivot": 24, "walk_forward": 24}
        size = {"walk_pivot": 3000, "walk_forward": 3000}
        per_chunk = 1000
        side = (16, 18)
    tasks = []
    for family, number in chunks.items():
        for chunk in range(number):
            tasks.append((family, 12, chunk, size.get(family, per_chunk)))
    for taps in side:
        for family in ("periodic", "sinusoids"):
            for chunk in range(8):
                tasks.append((family, taps, chunk, per_chunk))
    return tasks


def fmt(value):
    if value == math.inf:
        return "inf"
    if value == -math.inf:
        return "-"
    return f"2^{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Search sectors for a solve 1 that passes with an infinite substitution entry")
    parser.add_argument("--quick", action="store_true", help="a few hundred sectors, under a minute")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--family", action="append", choices=sorted(FAMILIES) + ["walk_forward", "walk_pivot"],
                        help="run only this family (repeatable)")
    parser.add_argument("--inject-fault", choices=("pass1", "replay"),
                        help="corrupt the model's pass 1 sums or the replayed solution of the first sector of each chunk, "
                             "so that the run must fail")
    args = parser.parse_args()

    install_hooks()
    tasks = [task + (True, args.inject_fault) for task in plan(args.quick) if not args.family or task[0] in args.family]
    print(f"searching {len(tasks)} chunks on {args.jobs} processes, overflow at 2^{OVERFLOW_LOG2}")
    totals = {}
    start = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        for done, (family, taps, chunk, tally, notes, seconds) in enumerate(pool.imap_unordered(run_task, tasks), 1):
            key = (family, taps)
            totals.setdefault(key, Tally()).merge(tally)
            total = totals[key]
            print(f"[{done}/{len(tasks)} {time.time() - start:7.1f} s] {family} TAPS {taps} chunk {chunk}: "
                  f"{tally.tried} sectors ({tally.passed} pass) in {seconds:.1f} s, "
                  f"pivot min {fmt(tally.pivot_min)}, forward max {fmt(tally.forward_max)}, "
                  f"back max {fmt(tally.back_max)}, hits {tally.hits}; "
                  f"family so far {total.tried}, pivot {fmt(total.pivot_min)}, forward {fmt(total.forward_max)}",
                  flush=True)
            for note in notes:
                print(f"    {note}", flush=True)

    print()
    print(f"{'family':14s} {'TAPS':>4s} {'tried':>7s} {'passed':>7s} {'pivot min':>10s} {'equalizer':>10s} "
          f"{'forward max':>11s} {'numerator':>10s} {'back max':>9s} {'hits':>5s}")
    overall = Tally()
    for (family, taps), tally in sorted(totals.items(), key=lambda item: (item[0][1], item[0][0])):
        overall.merge(tally)
        print(f"{family:14s} {taps:4d} {tally.tried:7d} {tally.passed:7d} {fmt(tally.pivot_min):>10s} "
              f"{fmt(tally.equalizer_pivot_min):>10s} {fmt(tally.forward_max):>11s} {fmt(tally.numerator_max):>10s} {fmt(tally.back_max):>9s} {tally.hits:5d}")
    for (family, taps), tally in sorted(totals.items(), key=lambda item: (item[0][1], item[0][0])):
        print(f"  {family} TAPS {taps} smallest pivot: {tally.best_pivot}")
        print(f"  {family} TAPS {taps} largest forward entry: {tally.best_forward}")
    print(f"all: {overall.tried} sectors, {overall.passed} passing solves, smallest passing pivot {fmt(overall.pivot_min)} "
          f"({fmt(overall.equalizer_pivot_min)} in the equalizer rows), "
          f"largest forward entry {fmt(overall.forward_max)} ({OVERFLOW_LOG2 - overall.forward_max:.1f} octaves short), "
          f"largest back entry {fmt(overall.back_max)}, in {time.time() - start:.0f} s")
    for label in overall.hit_labels:
        print(f"FOUND {label}")
    print("FOUND" if overall.hits else "NONE FOUND")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SearchError as error:
        print(f"FAIL {error}")
        sys.exit(1)
