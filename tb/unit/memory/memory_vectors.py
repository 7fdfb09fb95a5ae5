"""Snapshot streams and expected smoothing outputs for the memory-side testbench."""
import argparse
import random
import sys
from pathlib import Path

SIZE = 8
CHANNELS = 12


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def covariance(samples):
    """samples[s][c] = (I, Q); returns the Hermitian R as a dict of complex ints."""
    real = {}
    imaginary = {}
    for i in range(CHANNELS):
        for j in range(i, CHANNELS):
            real[i, j] = 0
            imaginary[i, j] = 0
            for snapshot in samples:
                ii, qi = snapshot[i]
                ij, qj = snapshot[j]
                real[i, j] = to_signed(real[i, j] + rnd(ii * ij + qi * qj, 4), 32)
                if i < j:
                    imaginary[i, j] = to_signed(imaginary[i, j] + rnd(qi * ij - ii * qj, 4), 32)
    full = {}
    for i in range(CHANNELS):
        for j in range(CHANNELS):
            if i <= j:
                full[i, j] = complex(real[i, j], imaginary[i, j])
            else:
                full[i, j] = complex(real[j, i], -imaginary[j, i])
    return full


def smoothed(full):
    forward = {(a, b): sum((full[a + m, b + m] for m in range(5)), 0j)
               for a in range(SIZE) for b in range(SIZE)}
    g = {(a, b): forward[a, b] + forward[7 - a, 7 - b].conjugate()
         for a in range(SIZE) for b in range(SIZE)}
    t = [[0] * SIZE for _ in range(SIZE)]
    for a in range(4):
        for b in range(4):
            d, r, l, x = g[a, b], g[a, 7 - b], g[7 - a, b], g[7 - a, 7 - b]
            t[a][b] = int((d + r + l + x).real)
            t[a][4 + b] = int(-(d - r + l - x).imag)
            t[4 + b][a] = t[a][4 + b]
            t[4 + a][4 + b] = int((d - r - l + x).real)
    return t


def normalise(t):
    trace = sum(t[a][a] for a in range(SIZE))
    exponent = trace.bit_length() - 22 if trace > 0 else 0
    words = []
    for a in range(SIZE):
        for b in range(a, SIZE):
            value = rnd(t[a][b], exponent) if exponent > 0 else t[a][b] << -exponent
            words.append(to_signed(value, 24))
    normalised_trace = 0
    index = 0
    for a in range(SIZE):
        for b in range(a, SIZE):
            if a == b:
                normalised_trace += words[index]
            index += 1
    return exponent, words, normalised_trace


def beats_of(samples):
    beats = []
    for snapshot in samples:
        for group in range(3):
            beat = 0
            for lane in range(4):
                i, q = snapshot[4 * group + lane]
                beat |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * lane)
            beats.append(beat)
    return beats


def scene(rng, kind):
    if kind == "full":
        return [[(-32768, -32768)] * CHANNELS for _ in range(8)]
    if kind == "zero":
        return [[(0, 0)] * CHANNELS for _ in range(8)]
    if kind == "tiny":
        return [[(rng.randint(-1, 1), rng.randint(-1, 1)) for _ in range(CHANNELS)] for _ in range(8)]
    if kind == "extreme":
        return [[(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(CHANNELS)]
                for _ in range(8)]
    if kind == "source":
        import cmath
        samples = []
        for _ in range(8):
            phase = rng.uniform(0, 6.283)
            amplitude = rng.uniform(2000, 30000)
            row = []
            for channel in range(CHANNELS):
                value = amplitude * cmath.exp(1j * (phase + 1.1 * channel))
                noise = complex(rng.gauss(0, 300), rng.gauss(0, 300))
                value += noise
                row.append((max(-32768, min(32767, int(value.real))),
                            max(-32768, min(32767, int(value.imag)))))
            samples.append(row)
        return samples
    scale = rng.choice([1, 30, 1000, 32767])
    return [[(rng.randint(-scale - 1, scale), rng.randint(-scale - 1, scale)) for _ in range(CHANNELS)]
            for _ in range(8)]


def cross_check(samples, exponent, words, normalised_trace):
    model_dir = Path(__file__).resolve().parents[3] / "model"
    sys.path.insert(0, str(model_dir))
    try:
        import mos_model
    except ImportError:
        return False
    details = mos_model.detection_details(beats_of(samples))
    flat = [details["A"][a][b] for a in range(SIZE) for b in range(a, SIZE)]
    assert details["e"] == exponent and flat == words and details["t"] == normalised_trace, \
        "reference model disagrees with the bench arithmetic"
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=24)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stream = []
    expected = []
    kinds = ["full", "zero", "tiny", "extreme", "source", "source"] + ["random"] * (args.count - 6)
    checked = 0
    for number, kind in enumerate(kinds):
        samples = scene(rng, kind)
        beats = beats_of(samples)
        # framing faults between good detections: a short one and a long one
        if number % 5 == 3:
            cut = rng.randint(1, 23)
            for position in range(cut):
                stream.append((0xBAD0, beats[position], int(position == cut - 1)))
        if number % 7 == 5:
            extra = rng.randint(1, 4)
            for position in range(24 + extra):
                stream.append((0xBAD1, beats[position % 24], int(position == 23 + extra)))
        for position, beat in enumerate(beats):
            stream.append((0x1000 + number, beat, int(position == 23)))
        exponent, words, normalised_trace = normalise(smoothed(covariance(samples)))
        if cross_check(samples, exponent, words, normalised_trace):
            checked += 1
        expected.append((0x1000 + number, exponent, words, normalised_trace))
    with open(out / "stream.hex", "w") as handle:
        handle.write("// tag, last, beat; bit 147 ends the stream\n")
        for tag, beat, last in stream:
            handle.write("%037x\n" % ((tag << 129) | (last << 128) | beat))
        handle.write("8" + "0" * 36 + "\n")
    with open(out / "expected.hex", "w") as handle:
        handle.write("// per detection: tag, exponent, trace, 36 words\n")
        for tag, exponent, words, normalised_trace in expected:
            handle.write("%06x\n" % tag)
            handle.write("%06x\n" % (exponent & 0xFFFFFF))
            handle.write("%06x\n" % (normalised_trace & 0xFFFFFF))
            for word in words:
                handle.write("%06x\n" % (word & 0xFFFFFF))
    print("vectors: beats %d detections %d model cross-checked %d" % (len(stream), len(expected), checked))


if __name__ == "__main__":
    main()
