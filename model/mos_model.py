import math
from collections import Counter, deque

import numpy as np

# CONSTANTS
SNAPSHOTS = 8
CHANNELS = 12
SIZE = 8
SUBARRAYS = 5
SWEEPS = 6
STEPS = 18
COSINE_START = 636751                 # round(2^20 / K), K of 18 single steps
PAIR_GUARD = 4                        # guard bits of the pair
LENGTH_SCALE = 96667                  # round(2^18 / K^2)
VECTOR_ONE = 1 << 22
PAIRS = [(p, q) for p in range(SIZE) for q in range(p + 1, SIZE)]
LOG_TABLE = [round(1024 * math.log2(1 + h / 64)) for h in range(65)]
PENALTY_MDL = [1536 * k * (16 - k) for k in range(SIZE)]
PENALTY_AIC = [round(2048 * k * (16 - k) / math.log(2)) for k in range(SIZE)]
DEFAULT_SETTINGS = {"criterion": 0, "floor_shift": 16, "offsets": [0] * SIZE}
MAX_SOURCES_RESET = SIZE - 1
SLOTS = 12
SLOTS_FIELD = 15                      # STATUS [11:8]


# PRIMITIVES
def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat24(value, events=None):
    clipped = min(max(value, -(1 << 23)), (1 << 23) - 1)
    if events is not None and clipped != value:
        events["sat24"] += 1
    return clipped


def wrap(value, width, name=None, events=None):
    half = 1 << (width - 1)
    wrapped = ((value + half) & ((1 << width) - 1)) - half
    if events is not None and wrapped != value:
        events[name] += 1
    return wrapped


def signed(value, width):
    return wrap(value & ((1 << width) - 1), width)


def get(matrix, row, column):
    if row > column:
        return matrix[column][row]
    return matrix[row][column]


def put(matrix, row, column, value):
    if row > column:
        matrix[column][row] = value
    else:
        matrix[row][column] = value


# SNAPSHOT BEATS
def decode_beats(beats):
    in_phase = [[0] * CHANNELS for _ in range(SNAPSHOTS)]
    quadrature = [[0] * CHANNELS for _ in range(SNAPSHOTS)]
    for beat_index, beat in enumerate(beats):
        snapshot = beat_index // 3
        for lane in range(4):
            channel = 4 * (beat_index % 3) + lane
            word = (beat >> (32 * lane)) & 0xFFFFFFFF
            in_phase[snapshot][channel] = signed(word, 16)
            quadrature[snapshot][channel] = signed(word >> 16, 16)
    return in_phase, quadrature


def encode_beats(in_phase, quadrature):
    beats = []
    for beat_index in range(3 * SNAPSHOTS):
        snapshot = beat_index // 3
        beat = 0
        for lane in range(4):
            channel = 4 * (beat_index % 3) + lane
            word = (int(in_phase[snapshot][channel]) & 0xFFFF) | (
                (int(quadrature[snapshot][channel]) & 0xFFFF) << 16)
            beat |= word << (32 * lane)
        beats.append(beat)
    return beats


# COVARIANCE
def covariance(in_phase, quadrature, events=None):
    real = [[0] * CHANNELS for _ in range(CHANNELS)]
    imaginary = [[0] * CHANNELS for _ in range(CHANNELS)]
    for snapshot in range(SNAPSHOTS):
        i_row = in_phase[snapshot]
        q_row = quadrature[snapshot]
        for i in range(CHANNELS):
            for j in range(i, CHANNELS):
                product_real = i_row[i] * i_row[j] + q_row[i] * q_row[j]
                real[i][j] = wrap(real[i][j] + rnd(product_real, 4), 32, "accumulator", events)
                if i < j:
                    product_imaginary = q_row[i] * i_row[j] - i_row[i] * q_row[j]
                    imaginary[i][j] = wrap(imaginary[i][j] + rnd(product_imaginary, 4), 32,
                                           "accumulator", events)
    return real, imaginary


def hermitian(real, imaginary):
    full_real = [[0] * CHANNELS for _ in range(CHANNELS)]
    full_imaginary = [[0] * CHANNELS for _ in range(CHANNELS)]
    for i in range(CHANNELS):
        for j in range(i, CHANNELS):
            full_real[i][j] = real[i][j]
            full_real[j][i] = real[i][j]
            full_imaginary[i][j] = imaginary[i][j]
            full_imaginary[j][i] = -imaginary[i][j]
    return full_real, full_imaginary


# SMOOTHING AND UNITARY TRANSFORM
def forward_sum(real, imaginary):
    forward_real = [[0] * SIZE for _ in range(SIZE)]
    forward_imaginary = [[0] * SIZE for _ in range(SIZE)]
    for a in range(SIZE):
        for b in range(SIZE):
            forward_real[a][b] = sum(real[a + m][b + m] for m in range(SUBARRAYS))
            forward_imaginary[a][b] = sum(imaginary[a + m][b + m] for m in range(SUBARRAYS))
    return forward_real, forward_imaginary


def forward_backward(forward_real, forward_imaginary):
    last = SIZE - 1
    real = [[forward_real[a][b] + forward_real[last - a][last - b] for b in range(SIZE)]
            for a in range(SIZE)]
    imaginary = [[forward_imaginary[a][b] - forward_imaginary[last - a][last - b]
                  for b in range(SIZE)] for a in range(SIZE)]
    return real, imaginary


def unitary(real, imaginary, events=None):
    # Blocks of G with the exchange J folded into the indices: (G12 J)[a][b] = G[a][7-b],
    # (J G21)[a][b] = G[7-a][b], (J G22 J)[a][b] = G[7-a][7-b].
    last = SIZE - 1
    half = SIZE // 2
    transformed = [[0] * SIZE for _ in range(SIZE)]
    for a in range(half):
        for b in range(half):
            direct_real = real[a][b]
            right_real = real[a][last - b]
            left_real = real[last - a][b]
            both_real = real[last - a][last - b]
            direct_imaginary = imaginary[a][b]
            right_imaginary = imaginary[a][last - b]
            left_imaginary = imaginary[last - a][b]
            both_imaginary = imaginary[last - a][last - b]
            transformed[a][b] = direct_real + right_real + left_real + both_real
            cross = -(direct_imaginary - right_imaginary + left_imaginary - both_imaginary)
            transformed[a][half + b] = cross
            transformed[half + b][a] = cross
            transformed[half + a][half + b] = direct_real - right_real - left_real + both_real
    for a in range(SIZE):
        for b in range(SIZE):
            transformed[a][b] = wrap(transformed[a][b], 40, "transform", events)
    return transformed


# NORMALISATION
def normalise(transformed, events=None):
    trace = sum(transformed[a][a] for a in range(SIZE))
    exponent = trace.bit_length() - 22 if trace > 0 else 0
    matrix = [[0] * SIZE for _ in range(SIZE)]
    for a in range(SIZE):
        for b in range(a, SIZE):
            if exponent > 0:
                value = rnd(transformed[a][b], exponent)
            else:
                value = transformed[a][b] << -exponent
            matrix[a][b] = wrap(value, 24, "load", events)
    normalised_trace = sum(matrix[a][a] for a in range(SIZE))
    return exponent, matrix, normalised_trace


# ANGLE UNIT
def angle(app, aqq, apq, events=None):
    if apq == 0:
        return {"c": 1 << 16, "s": 0, "r": abs(aqq - app), "neg": int(aqq < app),
                "x": None, "y": None, "directions": None}
    x = aqq - app
    y = 2 * apq
    neg = 0
    if x < 0:
        x = -x
        y = -y
        neg = 1
    x = wrap(x, 27, "vectoring", events)
    y = wrap(y, 27, "vectoring", events)
    c = COSINE_START
    s = 0
    directions = []
    for i in range(STEPS):
        d = 1 if y >= 0 else -1
        if i == 0:
            u = y << 1
            w = x << 1
        else:
            u = y >> (i - 1)
            w = x >> (i - 1)
        x, y = x - (x >> (2 * i)) + d * u, y - (y >> (2 * i)) - d * w
        x = wrap(x, 27, "vectoring", events)
        y = wrap(y, 27, "vectoring", events)
        c, s = c - d * (s >> i), s + d * (c >> i)
        c = wrap(c, 22, "pair", events)
        s = wrap(s, 22, "pair", events)
        directions.append(d)
    c = wrap(rnd(c, PAIR_GUARD), 18, "cosine", events)
    s = wrap(rnd(s, PAIR_GUARD), 18, "cosine", events)
    r = rnd(x * LENGTH_SCALE, 18)
    return {"c": c, "s": s, "r": r, "neg": neg, "x": x, "y": y, "directions": directions}


# ROTATION
def rotate_pair(c, s, a, b, events=None):
    return (sat24(rnd(c * a - s * b, 16), events), sat24(rnd(s * a + c * b, 16), events))


def rotate(matrix, vectors, p, q, events=None):
    app = matrix[p][p]
    aqq = matrix[q][q]
    apq = matrix[p][q]
    unit = angle(app, aqq, apq, events)
    if apq == 0:
        return unit
    c = unit["c"]
    s = unit["s"]
    r = unit["r"]
    total = app + aqq
    low = sat24((total - r) >> 1, events)
    high = sat24((total + r) >> 1, events)
    if unit["neg"]:
        low, high = high, low

    updates = []
    for k in range(SIZE):
        if k != p and k != q:
            updates.append((k, rotate_pair(c, s, get(matrix, k, p), get(matrix, k, q), events)))
    for k, (new_p, new_q) in updates:
        put(matrix, k, p, new_p)
        put(matrix, k, q, new_q)
    for k in range(SIZE):
        vectors[k][p], vectors[k][q] = rotate_pair(c, s, vectors[k][p], vectors[k][q], events)
    matrix[p][p] = low
    matrix[q][q] = high
    matrix[p][q] = 0
    return unit


def solve(matrix, events=None, record=None):
    matrix = [row[:] for row in matrix]
    vectors = [[VECTOR_ONE if row == column else 0 for column in range(SIZE)]
               for row in range(SIZE)]
    for sweep in range(SWEEPS):
        for p, q in PAIRS:
            unit = rotate(matrix, vectors, p, q, events)
            if record is not None:
                record.append((sweep, p, q, unit["c"], unit["s"], unit["r"], unit["neg"]))
    return matrix, vectors


# SORT
def sort_eigen(matrix, vectors):
    order = sorted(range(SIZE), key=lambda j: -matrix[j][j])
    values = [matrix[j][j] for j in order]
    columns = [[vectors[row][j] for row in range(SIZE)] for j in order]
    return values, columns


# SCORING
def log2_fixed(value):
    assert value >= 1
    n = value.bit_length() - 1
    if n > 16:
        m = value >> (n - 16)
    else:
        m = value << (16 - n)
    g = m - (1 << 16)
    h = g >> 10
    fraction = g & 1023
    step = ((LOG_TABLE[h + 1] - LOG_TABLE[h]) * fraction + 512) >> 10
    return 1024 * n + LOG_TABLE[h] + step


def score(values, normalised_trace, settings):
    floor = max(1, normalised_trace >> settings["floor_shift"])
    floored = [max(value, floor) for value in values]
    clamp = int(any(value < floor for value in values))
    logs = [log2_fixed(value) for value in floored]
    offsets = [signed(offset, 32) for offset in settings["offsets"]]
    criteria = []
    scores = []
    for k in range(SIZE):
        tail = SIZE - k
        mean = sum(floored[k:]) // tail
        spread = tail * log2_fixed(mean) - sum(logs[k:])
        if settings["criterion"]:
            criterion = 16 * spread + PENALTY_AIC[k]
        else:
            criterion = 8 * spread + PENALTY_MDL[k]
        criteria.append(criterion)
        scores.append(criterion + offsets[k])
    count = min(range(SIZE), key=lambda k: (scores[k], k))
    return {"floor": floor, "floored": floored, "clamp": clamp, "logs": logs,
            "criteria": criteria, "scores": scores, "count": count}


# RESULT BEATS
# A limit below the selected count drops the weakest eigenvectors, and the header reports the
# count sent.
def result_beats(tag, count, exponent, clamp, criterion, normalised_trace, values, columns,
                 max_sources=MAX_SOURCES_RESET):
    count = min(count, max_sources)
    header = (tag & 0xFFFF) | (count << 16) | ((exponent & 0xFF) << 20) | (clamp << 28)
    header |= (criterion << 29) | ((normalised_trace & 0xFFFFFF) << 32)
    beats = [header]
    for j in range(4):
        beats.append((values[2 * j] & 0xFFFFFFFF) | ((values[2 * j + 1] & 0xFFFFFFFF) << 32))
    for m in range(count):
        column = columns[m]
        for j in range(4):
            beats.append((column[2 * j] & 0xFFFFFFFF) | ((column[2 * j + 1] & 0xFFFFFFFF) << 32))
    return beats


# DETECTION SLOTS
# A detection takes a slot at its first beat and frees it when its result's last beat is taken.
# A discarded detection is the newest and frees its slot at once.
class Slots:
    def __init__(self, slots=SLOTS):
        if not 1 <= slots <= SLOTS_FIELD:
            raise ValueError(f"{slots} slots do not fit STATUS [11:8]")
        self.slots = slots
        self.tags = deque()

    def in_use(self):
        return len(self.tags)

    def status(self):
        return self.in_use() << 8

    def first_beat(self, tag):
        if len(self.tags) == self.slots:
            return False
        self.tags.append(tag)
        return True

    def discard(self):
        return self.tags.pop()

    def result_sent(self):
        return self.tags.popleft()


# A burst sent to an idle block whose sink lets out results_sent results and holds the rest.
def burst(tags, results_sent=0, slots=SLOTS):
    order = Slots(slots)
    waiting = deque(tags)
    taken = []
    sent = []
    for step in range(results_sent + 1):
        if step > 0:
            sent.append(order.result_sent())
        while waiting and order.first_beat(waiting[0]):
            taken.append(waiting.popleft())
    return {"taken": taken, "waiting": list(waiting), "sent": sent, "status": order.status()}


# WHOLE DETECTION
def settings_of(settings):
    merged = dict(DEFAULT_SETTINGS)
    if settings:
        merged.update(settings)
    merged["offsets"] = [signed(offset, 32) for offset in merged["offsets"]]
    return merged


def detection_details(beats, tag=0, settings=None, record_rotations=False,
                      max_sources=MAX_SOURCES_RESET):
    settings = settings_of(settings)
    events = Counter()
    in_phase, quadrature = decode_beats(beats)
    real, imaginary = covariance(in_phase, quadrature, events)
    full_real, full_imaginary = hermitian(real, imaginary)
    forward = forward_sum(full_real, full_imaginary)
    smoothed = forward_backward(*forward)
    transformed = unitary(*smoothed, events)
    exponent, matrix, normalised_trace = normalise(transformed, events)
    rotations = [] if record_rotations else None
    final, vectors = solve(matrix, events, rotations)
    values, columns = sort_eigen(final, vectors)
    scoring = score(values, normalised_trace, settings)
    beats_out = result_beats(tag, scoring["count"], exponent, scoring["clamp"],
                             settings["criterion"], normalised_trace, values, columns,
                             max_sources)
    return {"settings": settings, "in_phase": in_phase, "quadrature": quadrature,
            "covariance": (real, imaginary), "forward": forward, "smoothed": smoothed,
            "T": transformed, "e": exponent, "A": matrix, "t": normalised_trace,
            "final": final, "V": vectors, "eigenvalues": values, "eigenvectors": columns,
            "scoring": scoring, "count": scoring["count"], "clamp": scoring["clamp"],
            "rotations": rotations, "events": events, "beats": beats_out}


def run_detection(beats, tag, settings=None, max_sources=MAX_SOURCES_RESET):
    return detection_details(beats, tag, settings, max_sources=max_sources)["beats"]


# FLOATING-POINT REFERENCE
def float_reference(transformed, exponent, settings=None):
    settings = settings_of(settings)
    matrix = np.array(transformed, dtype=np.float64) * 2.0 ** (-exponent)
    values, vectors = np.linalg.eigh(matrix)
    order = np.argsort(-values, kind="stable")
    values = values[order]
    vectors = vectors[:, order]
    trace = float(np.trace(matrix))
    floor = max(1.0, trace * 2.0 ** (-settings["floor_shift"]))
    floored = np.maximum(values, floor)
    logs = np.log2(floored)
    criteria = []
    scores = []
    for k in range(SIZE):
        tail = SIZE - k
        spread = 1024.0 * (tail * math.log2(floored[k:].mean()) - logs[k:].sum())
        if settings["criterion"]:
            criterion = 16 * spread + 2048 * k * (16 - k) / math.log(2)
        else:
            criterion = 8 * spread + PENALTY_MDL[k]
        criteria.append(criterion)
        scores.append(criterion + settings["offsets"][k])
    count = int(np.argmin(scores))
    return {"matrix": matrix, "trace": trace, "eigenvalues": values, "eigenvectors": vectors,
            "floor": floor, "criteria": criteria, "scores": scores, "count": count}


def compare(details, reference):
    trace = max(reference["trace"], 1.0)
    fixed_values = np.array(details["eigenvalues"], dtype=np.float64)
    value_error = np.abs(fixed_values - reference["eigenvalues"]).max() / trace
    fixed_vectors = np.array(details["eigenvectors"], dtype=np.float64).T / VECTOR_ONE
    gram = fixed_vectors.T @ fixed_vectors
    orthogonality = np.abs(gram - np.eye(SIZE)).max()
    vector_errors = []
    values = reference["eigenvalues"]
    for m in range(SIZE):
        gaps = [abs(values[m] - values[other]) for other in range(SIZE) if other != m]
        exact = reference["eigenvectors"][:, m]
        fixed = fixed_vectors[:, m]
        sign = 1.0 if fixed @ exact >= 0 else -1.0
        vector_errors.append((min(gaps) / trace, np.abs(fixed - sign * exact).max()))
    return {"value_error": value_error, "orthogonality": orthogonality,
            "vector_errors": vector_errors}
