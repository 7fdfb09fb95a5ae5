import argparse
import random
import sys
from pathlib import Path

import jacobi_reference as reference

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import mos_model as model

LIMIT = (1 << 22) - 1


def scaled_gram(rows, rank, generator, target):
    """Symmetric positive semi-definite upper triangle with trace just under target."""
    basis = [[generator.gauss(0, 1) for _ in range(rank)] for _ in range(rows)]
    full = [[sum(basis[a][t] * basis[b][t] for t in range(rank)) for b in range(rows)]
            for a in range(rows)]
    trace = sum(full[a][a] for a in range(rows))
    scale = target / trace
    return [int(full[a][b] * scale) for a in range(rows) for b in range(a, rows)]


def upper_of(matrix):
    return [matrix[a][b] for a in range(8) for b in range(a, 8)]


def diagonal_matrix(values):
    return upper_of([[values[a] if a == b else 0 for b in range(8)] for a in range(8)])


def solver_cases(generator):
    cases = {}
    cases["random"] = scaled_gram(8, 8, generator, LIMIT * 0.7)
    vector = [generator.randint(100, 800) for _ in range(8)]
    norm = sum(v * v for v in vector)
    scale = (LIMIT / norm) ** 0.5
    vector = [int(v * scale) for v in vector]
    cases["rank_one_limit"] = upper_of([[vector[a] * vector[b] for b in range(8)]
                                        for a in range(8)])
    cases["diagonal"] = diagonal_matrix([300000, 5000, 900000, 12, 700000, 0, 44, 2000000])
    equal = [[0] * 8 for _ in range(8)]
    for a in range(8):
        equal[a][a] = 400000
        for b in range(a + 1, 8):
            equal[a][b] = equal[b][a] = generator.randint(-40000, 40000)
    cases["equal_diagonal"] = upper_of(equal)
    falling = [[0] * 8 for _ in range(8)]
    for a in range(8):
        falling[a][a] = 900000 - 100000 * a
        for b in range(a + 1, 8):
            falling[a][b] = falling[b][a] = generator.randint(-60000, 60000)
    cases["negative_x"] = upper_of(falling)
    cases["ties"] = diagonal_matrix([500000, 700000, 500000, 700000, 3, 500000, 3, 900000])
    cases["scaled_identity"] = diagonal_matrix([262144] * 8)
    cases["rank_two"] = scaled_gram(8, 2, generator, LIMIT * 0.99)
    indefinite = [[0] * 8 for _ in range(8)]
    for a in range(8):
        indefinite[a][a] = generator.randint(-300000, 300000)
        for b in range(a + 1, 8):
            indefinite[a][b] = indefinite[b][a] = generator.randint(-150000, 150000)
    cases["indefinite"] = upper_of(indefinite)
    for index in range(3):
        cases[f"random_{index}"] = scaled_gram(8, 8, generator, LIMIT * generator.uniform(0.01, 1))
    return cases


def record_cases():
    """The normalised matrix of every record in tests/cases."""
    cases = {}
    for name, beats, chosen, _ in gen_cases.case_list():
        matrix = model.detection_details(beats, 0, chosen)["A"]
        cases[name] = [matrix[a][b] for a in range(8) for b in range(a, 8)]
    return cases


def angle_cases(generator):
    rows = [(0, 0, 0), (100, 100, 5), (-4000000, 4000000, 0), (4194303, 0, 0),
            (0, 0, 4194303), (0, 0, -4194304), (8388607, -8388608, 0), (5, 5, -7),
            (4194303, 4194303, 4194303), (-8388608, 8388607, -8388608),
            (8388607, -8388608, 8388607)]
    for _ in range(400):
        size = 1 << generator.randint(1, 22)
        rows.append(tuple(generator.randint(-size, size - 1) for _ in range(3)))
    for _ in range(100):
        app = generator.randint(0, LIMIT)
        aqq = generator.randint(0, LIMIT - app)
        limit = int((app * aqq) ** 0.5)
        rows.append((app, aqq, generator.randint(-limit, limit)))
    return rows


# MODEL
def model_words(upper):
    matrix = [[0] * 8 for _ in range(8)]
    words = iter(upper)
    for a in range(8):
        for b in range(a, 8):
            matrix[a][b] = next(words)
    final, vectors = model.solve(matrix)
    values, columns = model.sort_eigen(final, vectors)
    return list(values) + [w for column in columns for w in column]


def model_angle(app, aqq, apq):
    matrix = [[0] * 8 for _ in range(8)]
    matrix[0][0], matrix[1][1], matrix[0][1] = app, aqq, apq
    vectors = [[0] * 8 for _ in range(8)]
    unit = model.rotate(matrix, vectors, 0, 1)
    return unit["c"], unit["s"], matrix[0][0], matrix[1][1]


def hex24(value):
    return f"{value & 0xFFFFFF:06x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = solver_cases(generator)
    cases.update(record_cases())
    lines = []
    names = []
    differ = []
    for name, upper in cases.items():
        clips = []
        words = reference.result_words(upper)
        values = words[:8]
        if model_words(upper) != words:
            differ.append(name)
        reference.solve(upper, clips)
        print(f"case {name}: eigenvalues {values} clips {len(clips)}")
        names.append(name)
        lines.extend(hex24(w) for w in upper)
        lines.extend(hex24(w) for w in words)
    (out / "solver.hex").write_text("\n".join(lines) + "\n")
    (out / "solver_names.txt").write_text("\n".join(names) + "\n")

    angle_lines = []
    for app, aqq, apq in angle_cases(generator):
        clips = []
        row = reference.angle(app, aqq, apq, clips)
        if clips:
            continue
        if model_angle(app, aqq, apq) != row:
            differ.append(f"angle {app} {aqq} {apq}")
        angle_lines.append("".join(hex24(v) for v in (app, aqq, apq) + row))
    (out / "angle.hex").write_text("\n".join(angle_lines) + "\n")
    print(f"solver cases {len(cases)}, angle vectors {len(angle_lines)}")
    if differ:
        for name in differ:
            print(f"MODEL DIFFERS {name}")
        sys.exit(1)
    print("reference equals the model on every solver case and angle vector")


if __name__ == "__main__":
    main()
