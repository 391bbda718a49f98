# ============================================================================
# ldl_fixed.py
# Bit-exact arithmetic of factoring and tone updates
# ============================================================================

LOW = -32768
HIGH = 32767

RECIP_TABLE = [((1 << 22) + (64 + i) // 2) // (64 + i) for i in range(65)]


class Flags:
    def __init__(self):
        self.overflow = False


def sat16(value, flags):
    if value < LOW:
        flags.overflow = True
        return LOW
    if value > HIGH:
        flags.overflow = True
        return HIGH
    return value


def rnd12(value):
    return (value + 2048) >> 12


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def recip(x):
    assert 1 <= x <= HIGH
    n = x.bit_length() - 1
    m = x << (14 - n)
    i = (m >> 8) - 64
    f = m & 255
    y = RECIP_TABLE[i] - (((RECIP_TABLE[i] - RECIP_TABLE[i + 1]) * f + 128) >> 8)
    return y, n


def scale(v, y, n, flags):
    half = 1 << (n + 3)
    shift = n + 4
    return (sat16((v[0] * y + half) >> shift, flags),
            sat16((v[1] * y + half) >> shift, flags))


# ----------------------------------------------------------------------------
# Column step and row operation
# ----------------------------------------------------------------------------

def column_step(p, d, t, flags):
    m2 = p[0] * p[0] + p[1] * p[1]
    m2r = (m2 + 128) >> 8
    e = (t * m2r + (1 << 18)) >> 19
    d_new = d + e
    if d_new > HIGH:
        flags.overflow = True
        d_new = HIGH
    y, n = recip(d)
    y_new, n_new = recip(d_new)
    t_new = (t * d * y_new + (1 << (15 + n_new))) >> (16 + n_new)
    t_new = min(32768, t_new)
    u = (sat16((t * p[0] + (1 << 14)) >> 15, flags),
         sat16((-t * p[1] + (1 << 14)) >> 15, flags))
    q = scale(p, y, n, flags)
    return d_new, t_new, u, q


def row_operation(l, w, u, q, flags):
    uw = cmul(u, w)
    ql = cmul(q, l)
    l_new = (sat16(l[0] + rnd12(uw[0]), flags), sat16(l[1] + rnd12(uw[1]), flags))
    w_new = (sat16(w[0] - rnd12(ql[0]), flags), sat16(w[1] - rnd12(ql[1]), flags))
    return l_new, w_new


# ----------------------------------------------------------------------------
# Factor container: D[0..3] and Lb[(r, j)] for r > j
# ----------------------------------------------------------------------------

LOWER = [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


def update_tone(d, lb, vectors):
    """Four rank-one updates. Returns (d, lb, overflow)."""
    d = list(d)
    lb = dict(lb)
    flags = Flags()
    for h in vectors:
        w = list(h)
        t = 32768
        for j in range(4):
            d[j], t_next, u, q = column_step(w[j], d[j], t, flags)
            for r in range(j + 1, 4):
                lb[(r, j)], w[r] = row_operation(lb[(r, j)], w[r], u, q, flags)
            t = t_next
    return d, lb, flags.overflow


def factor(diag, off):
    """diag: 4 ints, off: dict (r, s) -> complex pair. Returns (d, lb, faulty)."""
    flags = Flags()
    faulty = False
    s = {}
    for j in range(4):
        s[(j, j)] = (diag[j], 0)
    for key in LOWER:
        s[key] = off[key]
    d = [0, 0, 0, 0]
    lb = {}
    for j in range(4):
        pivot = s[(j, j)][0]
        if pivot <= 0:
            d[j] = 1
            faulty = True
        else:
            d[j] = pivot
        for r in range(j + 1, 4):
            lb[(r, j)] = s[(r, j)]
        y, n = recip(d[j])
        q = {}
        for k in range(j + 1, 4):
            q[k] = scale(lb[(k, j)], y, n, flags)
        for r in range(j + 1, 4):
            for c in range(j + 1, r + 1):
                prod = cmul(lb[(r, j)], conj(q[c]))
                old = s[(r, c)]
                new = (sat16(old[0] - rnd12(prod[0]), flags),
                       sat16(old[1] - rnd12(prod[1]), flags))
                if r == c:
                    new = (new[0], 0)
                s[(r, c)] = new
    return d, lb, faulty or flags.overflow


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def to_u16(value):
    return value & 0xFFFF


def to_s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_values(values):
    word = 0
    for i, v in enumerate(values):
        word |= to_u16(v) << (16 * i)
    return word


def unpack_values(word, count=16):
    return [to_s16(word >> (16 * i)) for i in range(count)]


def pack_triangle(diag, off):
    values = list(diag)
    for key in LOWER:
        values += [off[key][0], off[key][1]]
    return pack_values(values)


def unpack_triangle(word):
    values = unpack_values(word)
    diag = values[0:4]
    off = {}
    for i, key in enumerate(LOWER):
        off[key] = (values[4 + 2 * i], values[5 + 2 * i])
    return diag, off


def pack_vector(vector):
    values = []
    for entry in vector:
        values += [entry[0], entry[1]]
    return pack_values(values)


def unpack_vector(word):
    values = unpack_values(word, 8)
    return [(values[2 * i], values[2 * i + 1]) for i in range(4)]
