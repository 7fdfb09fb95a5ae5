import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import mos_model as model
import scenes

CASES = os.environ.get("MOS_CASES", gen_cases.CASES)

# Bounds from the study in doc/model.rst, with margin. The rounded cosine and sine pair misses
# unit length by up to about 2e-5 a rotation, and every column of V takes part in 42 rotations.
ORTHOGONALITY_BOUND = 1.0e-3
EIGENVALUE_BOUND = 1.0e-4


def cases():
    if not hasattr(cases, "list"):
        cases.list = [(name, beats, chosen, model.detection_details(beats, 0, chosen))
                      for name, beats, chosen, _ in gen_cases.case_list()]
    return cases.list


def random_details(count=60):
    generator = np.random.default_rng(77)
    found = []
    for index in range(count):
        beats, _ = gen_cases.random_scene(generator, 5000 + index)
        found.append(model.detection_details(beats, 0))
    return found


def by_name(name):
    return next(details for case, _, _, details in cases() if case == name)


# ARITHMETIC
def test_constants():
    gain = 1.0
    for i in range(model.STEPS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    assert model.COSINE_START == round(2 ** (16 + model.PAIR_GUARD) / gain)
    assert model.LENGTH_SCALE == round(2 ** 18 / gain ** 2)
    assert model.PENALTY_AIC == [0, 44320, 82730, 115231, 141823, 162505, 177278, 186142]
    assert model.PENALTY_MDL[7] == 1536 * 7 * 9
    assert model.LOG_TABLE[0] == 0 and model.LOG_TABLE[64] == 1024


def test_primitives():
    assert model.rnd(7, 4) == 0 and model.rnd(8, 4) == 1 and model.rnd(-8, 4) == 0
    assert model.rnd(-9, 4) == -1
    assert model.sat24(1 << 23) == (1 << 23) - 1 and model.sat24(-(1 << 24)) == -(1 << 23)
    assert model.signed(0x8000, 16) == -32768


def test_log2():
    assert model.log2_fixed(1) == 0
    for n in range(24):
        assert model.log2_fixed(1 << n) == 1024 * n
    assert model.log2_fixed(3) == 1024 + 599
    previous = -1
    for value in list(range(1, 1 << 17)) + list(range((1 << 23) - 4096, 1 << 23)):
        result = model.log2_fixed(value)
        assert result >= previous
        assert abs(result - 1024 * math.log2(value)) < 1.5
        previous = result if value < (1 << 17) - 1 else -1


def test_unitary_matches_matrix_product():
    details = model.detection_details(scenes.scene([(20.0, -10.0), (-35.0, -14.0)], -30.0, 9), 0)
    smoothed = np.array(details["smoothed"][0]) + 1j * np.array(details["smoothed"][1])
    exchange = np.fliplr(np.eye(4))
    identity = np.eye(4)
    transform = np.block([[identity, 1j * identity], [exchange, -1j * exchange]])
    product = transform.conj().T @ smoothed @ transform
    assert np.abs(product.imag).max() == 0
    assert np.array_equal(product.real, np.array(details["T"], dtype=np.float64))


def test_zero_pivot_changes_nothing():
    matrix = [[0] * model.SIZE for _ in range(model.SIZE)]
    for a in range(model.SIZE):
        matrix[a][a] = 1000 * (a % 3) - 700 * a
    final, vectors = model.solve(matrix)
    assert final == matrix
    assert vectors == [[model.VECTOR_ONE if r == c else 0 for c in range(8)] for r in range(8)]


def test_angle_unit():
    for app, aqq, apq in ((1000000, 250000, 90000), (-3000, 5000, -4000), (7, 7, 300000),
                          ((1 << 23) - 1, -(1 << 23), (1 << 23) - 1)):
        events = model.Counter()
        unit = model.angle(app, aqq, apq, events)
        if aqq == app:
            theta = math.copysign(math.pi / 4, apq)
        else:
            theta = 0.5 * math.atan(2 * apq / (aqq - app))
        assert not events
        assert abs(unit["c"] - 65536 * math.cos(theta)) < 12
        assert abs(unit["s"] - 65536 * math.sin(theta)) < 12
        assert abs(unit["r"] - math.hypot(aqq - app, 2 * apq)) <= 4 + 2e-5 * abs(unit["r"])


def test_pair_length():
    # The guard bits keep |c + j s| within about one LSB of 2^16, where 18 bits throughout
    # missed by up to 9.
    generator = np.random.default_rng(31)
    worst = 0.0
    for _ in range(3000):
        app, aqq, apq = (int(v) for v in generator.integers(-(1 << 23), 1 << 23, 3))
        unit = model.angle(app, aqq, apq)
        worst = max(worst, abs(math.hypot(unit["c"], unit["s"]) - 65536))
    assert worst < 1.5, worst


# INVARIANTS
def test_no_wrap_or_clip():
    for name, _, _, details in cases():
        assert not details["events"], f"{name}: {dict(details['events'])}"
    for details in random_details():
        assert not details["events"]


def test_trace_is_kept():
    # A diagonal update floors (sum - r) and (sum + r), which have the same parity, so a
    # rotation loses 0 or 1 of the trace and nothing else changes it.
    for details in [c[3] for c in cases()] + random_details():
        total = sum(details["eigenvalues"])
        assert details["t"] - 168 <= total <= details["t"], (details["t"], total)


def test_vectors_stay_orthonormal():
    for details in [c[3] for c in cases()] + random_details():
        columns = np.array(details["eigenvectors"], dtype=np.float64) / model.VECTOR_ONE
        gram = columns @ columns.T
        assert np.abs(gram - np.eye(model.SIZE)).max() < ORTHOGONALITY_BOUND


def test_sort_is_stable():
    matrix = [[0] * model.SIZE for _ in range(model.SIZE)]
    for a, value in enumerate((5, 9, 5, 9, 1, 1, 0, 9)):
        matrix[a][a] = value
    vectors = [[r * 8 + c for c in range(8)] for r in range(8)]
    values, columns = model.sort_eigen(matrix, vectors)
    assert values == [9, 9, 9, 5, 5, 1, 1, 0]
    assert [column[0] for column in columns] == [1, 3, 7, 0, 2, 4, 5, 6]


# REVIEW CASES
def test_review_cases():
    for name in ("r1_full_scale_min", "r1_source_m3dbfs", "r2_noise_free_30deg",
                 "r2_noise_free_broadside", "r4_snr40", "r4_snr60", "r4_snr80", "r4_noise_free",
                 "trace_upper_limit", "trace_rounded_to_limit"):
        assert by_name(name)["count"] == 1, name
    for name in ("r4_snr60", "r4_snr80", "r4_noise_free"):
        assert by_name(name)["clamp"] == 1, name
    assert by_name("r3_unequal_power")["count"] == 2
    rotations = model.detection_details(
        gen_cases.case_list()[4][1], 0, record_rotations=True)["rotations"]
    assert any(rotation[6] == 1 for rotation in rotations)
    assert by_name("trace_upper_limit")["t"] == (1 << 22) - 1
    assert by_name("trace_rounded_to_limit")["t"] == 1 << 22
    zero = by_name("zero_input")
    assert zero["e"] == 0 and zero["t"] == 0 and zero["count"] == 0 and zero["clamp"] == 1


def test_result_beats():
    details = by_name("r3_unequal_power")
    beats = details["beats"]
    header = beats[0]
    assert (header >> 16) & 0xF == details["count"]
    assert model.signed((header >> 20) & 0xFF, 8) == details["e"]
    assert (header >> 32) & 0xFFFFFF == details["t"] and header >> 56 == 0
    assert len(beats) == 5 + 4 * details["count"]
    for j in range(8):
        assert model.signed((beats[1 + j // 2] >> (32 * (j % 2))) & 0xFFFFFFFF, 32) == \
            details["eigenvalues"][j]
    assert model.signed(beats[5] & 0xFFFFFFFF, 32) == details["eigenvectors"][0][0]


def test_result_limit():
    detections = [(name, beats, chosen) for name, beats, chosen, _ in cases()
                  if name in ("r3_unequal_power", "aic_03")] + gen_cases.limit_case_list()
    selected = set()
    for name, beats, chosen in detections:
        whole = model.run_detection(beats, 0x5A5A, chosen)
        count = (whole[0] >> 16) & 0xF
        selected.add(count)
        assert model.run_detection(beats, 0x5A5A, chosen, max_sources=7) == whole, name
        for limit in range(8):
            beats_out = model.run_detection(beats, 0x5A5A, chosen, max_sources=limit)
            sent = min(count, limit)
            assert (beats_out[0] >> 16) & 0xF == sent, (name, limit)
            assert beats_out[0] & ~(0xF << 16) == whole[0] & ~(0xF << 16), (name, limit)
            assert len(beats_out) == 5 + 4 * sent, (name, limit)
            assert beats_out[1:] == whole[1:len(beats_out)], (name, limit)
    assert 7 in selected and 2 in selected


# DETECTION SLOTS
def test_slots_default():
    assert model.SLOTS == 12 and model.Slots().slots == 12
    held = model.burst(range(14))
    assert held["taken"] == list(range(12)) and held["waiting"] == [12, 13]
    assert held["status"] == 0x0C00


def test_slots_fill_and_free():
    for slots in (12, 6):
        tags = list(range(slots + 2))
        held = model.burst(tags, slots=slots)
        assert held["taken"] == tags[:slots] and held["waiting"] == tags[slots:], slots
        assert held["status"] == slots << 8, slots
        one_out = model.burst(tags, 1, slots)
        assert one_out["sent"] == [0] and one_out["waiting"] == [slots + 1], slots
        two_out = model.burst(tags, 2, slots)
        assert two_out["sent"] == [0, 1] and two_out["waiting"] == [], slots
        assert two_out["status"] == slots << 8, slots


def test_six_slots():
    held = model.burst(range(8), slots=6)
    assert held["taken"] == list(range(6)) and held["waiting"] == [6, 7]
    assert held["status"] == 0x0600
    assert model.burst(range(8), 1, 6)["taken"] == list(range(7))

    # after two results, four held (slots less two) still leave the next detection a slot
    assert model.burst(range(14), 2, 6)["taken"] == list(range(8))

    # eight held results do not fit, two held groups of four do
    assert len(model.burst(range(8), slots=6)["taken"]) < 8
    order = model.Slots(6)
    for group in range(2):
        tags = list(range(4 * group, 4 * group + 4))
        assert all(order.first_beat(tag) for tag in tags)
        assert order.status() == 0x0400
        assert [order.result_sent() for _ in tags] == tags


def test_slot_discard():
    for slots in (12, 6):
        order = model.Slots(slots)
        for tag in range(slots):
            assert order.first_beat(tag), slots
        assert not order.first_beat(slots), slots
        assert order.discard() == slots - 1, slots
        assert order.first_beat(slots) and not order.first_beat(slots + 1), slots
        sent = [order.result_sent() for _ in range(slots)]
        assert sent == list(range(slots - 1)) + [slots], slots
        assert order.status() == 0, slots


def test_slot_count_range():
    for slots in (0, 16):
        try:
            model.Slots(slots)
        except ValueError:
            continue
        raise AssertionError(f"{slots} slots accepted")


# FLOATING-POINT REFERENCE
def test_agrees_with_float_on_easy_cases():
    for name, _, chosen, details in cases():
        reference = model.float_reference(details["T"], details["e"], chosen)
        comparison = model.compare(details, reference)
        assert comparison["value_error"] < EIGENVALUE_BOUND, name
        if name.startswith(("r1", "r2", "r3", "r4", "trace", "zero")):
            assert details["count"] == reference["count"], name


def test_vectors_regenerate():
    assert os.path.exists(os.path.join(CASES, "results.hex")), f"no vectors in {CASES}"
    assert gen_cases.check(CASES), f"vectors in {CASES} differ from the model"


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
