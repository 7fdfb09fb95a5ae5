PAIR_START = 636751
PAIR_GUARD = 4
LENGTH_SCALE = 96667
VECTOR_ONE = 1 << 22


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat24(value, clips):
    limited = min(max(value, -(1 << 23)), (1 << 23) - 1)
    if limited != value:
        clips.append(value)
    return limited


def angle(app, aqq, apq, clips):
    """Cosine, sine and the new diagonal pair of one rotation."""
    x = aqq - app
    y = 2 * apq
    negated = x < 0
    if negated:
        x, y = -x, -y
    if apq == 0:
        c, s, length = 1 << 16, 0, x
    else:
        c, s = PAIR_START, 0
        for i in range(18):
            d = 1 if y >= 0 else -1
            u = y << 1 if i == 0 else y >> (i - 1)
            w = x << 1 if i == 0 else x >> (i - 1)
            x, y = x - (x >> (2 * i)) + d * u, y - (y >> (2 * i)) - d * w
            assert -(1 << 26) <= x < (1 << 26) and -(1 << 26) <= y < (1 << 26)
            c, s = c - d * (s >> i), s + d * (c >> i)
            assert -(1 << 21) <= c < (1 << 21) and -(1 << 21) <= s < (1 << 21)
        c, s = rnd(c, PAIR_GUARD), rnd(s, PAIR_GUARD)
        length = rnd(x * LENGTH_SCALE, 18)
    total = app + aqq
    low = sat24((total - length) >> 1, clips)
    high = sat24((total + length) >> 1, clips)
    if negated:
        low, high = high, low
    return c, s, low, high


def rotate_pair(c, s, a, b, clips):
    return sat24(rnd(c * a - s * b, 16), clips), sat24(rnd(s * a + c * b, 16), clips)


def solve(upper, clips=None):
    """Six sweeps on the 36 upper-triangle words; returns eigenvalues and columns, sorted."""
    clips = [] if clips is None else clips
    a = [[0] * 8 for _ in range(8)]
    words = iter(upper)
    for row in range(8):
        for column in range(row, 8):
            a[row][column] = next(words)
            a[column][row] = a[row][column]
    v = [[VECTOR_ONE if row == column else 0 for column in range(8)] for row in range(8)]
    for _ in range(6):
        for p in range(8):
            for q in range(p + 1, 8):
                c, s, new_p, new_q = angle(a[p][p], a[q][q], a[p][q], clips)
                for k in range(8):
                    if k not in (p, q):
                        a[k][p], a[k][q] = rotate_pair(c, s, a[k][p], a[k][q], clips)
                        a[p][k], a[q][k] = a[k][p], a[k][q]
                    v[k][p], v[k][q] = rotate_pair(c, s, v[k][p], v[k][q], clips)
                a[p][p], a[q][q] = new_p, new_q
                a[p][q] = a[q][p] = 0
    order = sorted(range(8), key=lambda j: (-a[j][j], j))
    values = [a[j][j] for j in order]
    columns = [[v[row][j] for row in range(8)] for j in order]
    return values, columns


def result_words(upper):
    values, columns = solve(upper)
    words = list(values)
    for column in columns:
        words.extend(column)
    return words
