"""Scoring vectors for the mos_score unit bench.

The scoring below is written from the plan's "Scoring" section on its own. When
the project's reference model has a scoring function, every case is also run
through it and any difference stops the script.
"""

import argparse
import math
import random
import sys
from pathlib import Path

SIZE = 8
WORDS_PER_CASE = 29
LOG_TABLE = [math.floor(1024 * math.log2(1 + h / 64) + 0.5) for h in range(65)]
PENALTY_MDL = [1536 * k * (16 - k) for k in range(SIZE)]
PENALTY_AIC = [0, 44320, 82730, 115231, 141823, 162505, 177278, 186142]


def log2_fixed(value):
    position = value.bit_length() - 1
    if position > 16:
        mantissa = value >> (position - 16)
    else:
        mantissa = value << (16 - position)
    fraction_bits = mantissa - (1 << 16)
    segment = fraction_bits >> 10
    fraction = fraction_bits & 1023
    step = LOG_TABLE[segment + 1] - LOG_TABLE[segment]
    return 1024 * position + LOG_TABLE[segment] + ((step * fraction + 512) >> 10)


def score(values, trace, criterion, floor_shift, offsets):
    floor = max(1, trace >> floor_shift)
    floored = [max(value, floor) for value in values]
    clamp = any(value < floor for value in values)
    scores = []
    for k in range(SIZE):
        tail = SIZE - k
        mean = sum(floored[k:]) // tail
        spread = tail * log2_fixed(mean) - sum(log2_fixed(value) for value in floored[k:])
        if criterion:
            value = 16 * spread + PENALTY_AIC[k]
        else:
            value = 8 * spread + PENALTY_MDL[k]
        scores.append(value + offsets[k])
    best = min(range(SIZE), key=lambda k: (scores[k], k))
    return best, int(clamp), scores


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# CASES
def radar_case(generator):
    sources = generator.randint(0, 7)
    trace_target = generator.randint(1 << 21, (1 << 22) - 1)
    noise = generator.choice([0, 1, 3, 20, 400, 5000])
    powers = sorted((generator.uniform(0.01, 1.0) for _ in range(sources)), reverse=True)
    budget = trace_target - SIZE * noise
    total = sum(powers) or 1.0
    values = [int(budget * power / total) + noise for power in powers]
    values += [noise + generator.randint(-3, 3) for _ in range(SIZE - sources)]
    values = [min(max(value, -(1 << 23)), (1 << 23) - 1) for value in values]
    values.sort(reverse=True)
    trace = max(0, sum(values) + generator.randint(-4, 4))
    trace = min(trace, (1 << 23) - 1)
    return values, trace


def random_case(generator):
    values = sorted((generator.randint(-(1 << 23), (1 << 23) - 1) for _ in range(SIZE)), reverse=True)
    if generator.random() < 0.5:
        values = sorted((generator.randint(-50, 1 << generator.randint(1, 23)) for _ in range(SIZE)), reverse=True)
        values = [min(value, (1 << 23) - 1) for value in values]
    trace = generator.randint(-(1 << 23), (1 << 23) - 1)
    return values, trace


def edge_cases():
    top = (1 << 23) - 1
    return [
        ([top] * SIZE, top, 0, 0),
        ([top] * SIZE, top, 1, 31),
        ([-(1 << 23)] * SIZE, 0, 0, 16),
        ([0] * SIZE, 0, 1, 16),
        ([1] * SIZE, 1, 0, 0),
        ([5000] * SIZE, 40000, 0, 3),
        ([top, 0, 0, 0, 0, 0, 0, 0], top, 0, 16),
        ([top, top, top, top, top, top, top, 1], top, 1, 23),
        ([4194303, 2, 1, 0, 0, -1, -2, -3], 4194300, 0, 16),
        ([3, 2, 2, 2, 2, 2, 2, 2], 17, 0, 0),
    ]


def make_cases(count, seed):
    generator = random.Random(seed)
    cases = []
    for values, trace, criterion, floor_shift in edge_cases():
        cases.append((values, trace, criterion, floor_shift, [0] * SIZE))
    while len(cases) < count:
        kind = generator.random()
        if kind < 0.5:
            values, trace = radar_case(generator)
            floor_shift = generator.choice([16, 16, 12, 20, generator.randint(0, 31)])
        else:
            values, trace = random_case(generator)
            floor_shift = generator.randint(0, 31)
        criterion = generator.randint(0, 1)
        mode = generator.random()
        if mode < 0.4:
            offsets = [0] * SIZE
        elif mode < 0.7:
            offsets = [generator.randint(-200000, 200000) for _ in range(SIZE)]
        elif mode < 0.85:
            offsets = [signed(generator.getrandbits(32), 32) for _ in range(SIZE)]
        else:
            # two orders tie at the minimum
            _, _, scores = score(values, trace, criterion, floor_shift, [0] * SIZE)
            low, high = sorted(generator.sample(range(SIZE), 2))
            offsets = [1 << 30] * SIZE
            offsets[low] = generator.randint(-1000, 1000)
            offsets[high] = scores[low] + offsets[low] - scores[high]
            if not -(1 << 31) <= offsets[high] < (1 << 31):
                offsets[high] = 0
        cases.append((values, trace, criterion, floor_shift, offsets))
    return cases


# REFERENCE MODEL CROSS-CHECK
def compare_with_model(cases):
    root = Path(__file__).resolve().parents[3]
    sys.path.insert(0, str(root / "model"))
    try:
        import mos_model
    except ImportError as error:
        print(f"reference model not importable ({error}); cross-check not run")
        return 0
    if not hasattr(mos_model, "score"):
        print("reference model has no score function; cross-check not run")
        return 0
    differences = 0
    for values, trace, criterion, floor_shift, offsets in cases:
        settings = {"criterion": criterion, "floor_shift": floor_shift, "offsets": offsets}
        theirs = mos_model.score(values, trace, settings)
        count, clamp, scores = score(values, trace, criterion, floor_shift, offsets)
        if (theirs["count"], theirs["clamp"], theirs["scores"]) != (count, clamp, scores):
            differences += 1
            if differences <= 5:
                print("model differs:", values, trace, settings, theirs["count"], count)
    print(f"reference model cross-check: {len(cases)} cases, {differences} differences")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    cases = make_cases(arguments.count, arguments.seed)
    lines = []
    for values, trace, criterion, floor_shift, offsets in cases:
        count, clamp, scores = score(values, trace, criterion, floor_shift, offsets)
        words = [trace & 0xFFFFFF, criterion, floor_shift]
        words += [offset & 0xFFFFFFFF for offset in offsets]
        words += [value & 0xFFFFFF for value in values]
        words += [count, clamp]
        words += [value & 0x3FFFFFFFF for value in scores]
        assert len(words) == WORDS_PER_CASE
        lines.append(" ".join(f"{word:09x}" for word in words))
    lines.insert(0, f"{len(cases):09x}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    counts = [score(*case[:2], *case[2:])[0] for case in cases]
    print(f"{len(cases)} cases, counts " + " ".join(str(counts.count(k)) for k in range(SIZE)))
    if compare_with_model(cases):
        sys.exit(1)


if __name__ == "__main__":
    main()
