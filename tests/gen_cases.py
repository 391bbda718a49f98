#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Vector files of the top-level testbench
# ============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, '..', 'model'))

from ldl_fixed import factor, update_tone, pack_triangle, pack_vector, LOWER  # noqa: E402

COVARIANCES = 65
TONES = 16
CASES = os.path.join(HERE, 'cases')
HEADER = '// Made by tests/gen_cases.py from the reference model; remake with: python3 tests/gen_cases.py\n'

# Pool layout by covariance index
CLEAN = range(0, 48)
LARGE_TONES = range(48, 54)
FAULTY = range(54, 60)
EDGE = range(60, 64)
PROBE = range(64, 65)


# ----------------------------------------------------------------------------
# Covariances
# ----------------------------------------------------------------------------

def quantize(value):
    return max(-32768, min(32767, int(round(value * 4096.0))))


def hermitian(rng, load, noise):
    rows = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(6)] for _ in range(4)]
    r = [[0j] * 4 for _ in range(4)]
    for a in range(4):
        for b in range(4):
            r[a][b] = sum(rows[a][k] * rows[b][k].conjugate() for k in range(6)) / 6.0 * load
        r[a][a] += noise
    return r


def to_triangle(r):
    diag = [quantize(r[j][j].real) for j in range(4)]
    off = {(a, b): (quantize(r[a][b].real), quantize(r[a][b].imag)) for a, b in LOWER}
    return diag, off


def clean_covariance(rng):
    while True:
        r = hermitian(rng, rng.uniform(0.05, 0.8), rng.uniform(0.2, 1.0))
        if max(abs(r[a][b]) for a in range(4) for b in range(4)) >= 7.0:
            continue
        diag, off = to_triangle(r)
        d, _, faulty = factor(diag, off)
        if not faulty and min(d) >= 512:
            return diag, off


def faulty_covariance(rng, kind):
    diag, off = clean_covariance(rng)
    if kind == 0:
        diag[0] = 0
    elif kind == 1:
        diag[1] = -rng.randint(1, 4096)
    elif kind == 2:
        # row 3 repeats row 2, so the last Schur pivot is about zero and is pushed below it
        off[(3, 0)] = off[(2, 0)]
        off[(3, 1)] = off[(2, 1)]
        off[(3, 2)] = (diag[2], 0)
        diag[3] = diag[2] - 64
    elif kind == 3:
        # tiny pivot with large entries below it saturates the scaling
        diag[0] = 3
        off[(1, 0)] = (30000, -30000)
        off[(2, 0)] = (-28000, 12000)
    elif kind == 4:
        diag = [-1, -32768, 0, -5]
    else:
        diag[2] = -32768
    return diag, off


def edge_covariance(rng, kind):
    if kind == 0:
        diag = [32767, 32767, 32767, 32767]
        off = {key: (0, 0) for key in LOWER}
    elif kind == 1:
        diag = [1, 1, 1, 1]
        off = {key: (0, 0) for key in LOWER}
    elif kind == 2:
        diag, off = clean_covariance(rng)
        off = {key: (-value[0], value[1]) for key, value in off.items()}
    else:
        diag = [4096, 4096, 4096, 4096]
        off = {key: (rng.randint(-600, 600), rng.randint(-600, 600)) for key in LOWER}
    return diag, off


# The quotient -3086j / 16384 of L10 needs the carry into bit 8 of the
# quotient adder's imaginary part, which random cases almost never give
def probe_covariance():
    diag = [16384, 16384, 16384, 16384]
    off = {key: (0, 0) for key in LOWER}
    off[(1, 0)] = (0, -3086)
    return diag, off


# ----------------------------------------------------------------------------
# Tones
# ----------------------------------------------------------------------------

def channel(rng, limit):
    return [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(4)]
            for _ in range(4)]


def tone_vectors(rng, index, j, d, lb):
    if index in PROBE and j == 0:
        return channel(rng, 0)
    if index in CLEAN or index in PROBE:
        while True:
            vectors = channel(rng, 2047)
            if not update_tone(d, lb, vectors)[2]:
                return vectors
    if index in LARGE_TONES:
        if j % 2 == 1:
            return channel(rng, 2047)
        vectors = channel(rng, 32767)
        if j == 0:
            # M2 reaches 2^31 for a leading entry of (-8, -8)
            vectors[0][0] = (-32768, -32768)
        return vectors
    if j % 4 == 3:
        return channel(rng, 32767)
    # a clamped pivot of 1 LSB saturates almost any update, so shrink the channel until it does not
    for limit in (2047, 256, 32, 4, 1):
        for _ in range(20):
            vectors = channel(rng, limit)
            if not update_tone(d, lb, vectors)[2]:
                return vectors
    return channel(rng, 0)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write(name, lines, digits):
    with open(os.path.join(CASES, name), 'w') as handle:
        handle.write(HEADER)
        for value in lines:
            handle.write(f'{value:0{digits}x}\n')


def main():
    rng = random.Random(20261224)
    cov_data, cov_factor, cov_flags = [], [], []
    tone_data, tone_result, tone_flags = [], [], []

    for index in range(COVARIANCES):
        if index in FAULTY:
            diag, off = faulty_covariance(rng, index - FAULTY.start)
        elif index in EDGE:
            diag, off = edge_covariance(rng, index - EDGE.start)
        elif index in PROBE:
            diag, off = probe_covariance()
        else:
            diag, off = clean_covariance(rng)
        d, lb, faulty = factor(diag, off)
        assert faulty == (index in FAULTY), index
        cov_data.append(pack_triangle(diag, off))
        cov_factor.append(pack_triangle(d, lb))
        cov_flags.append(int(faulty))

        for j in range(TONES):
            vectors = tone_vectors(rng, index, j, d, lb)
            d_new, lb_new, overflow = update_tone(d, lb, vectors)
            beats = [pack_vector(vectors[0]) | pack_vector(vectors[1]) << 128,
                     pack_vector(vectors[2]) | pack_vector(vectors[3]) << 128]
            tone_data += beats
            tone_result.append(pack_triangle(d_new, lb_new))
            err = faulty or overflow
            tone_flags.append(int(err) | int(faulty) << 1 | int(overflow) << 2)

    # The probe goes to files of its own, so that benches sized for the
    # random pool still read theirs to the end
    os.makedirs(CASES, exist_ok=True)
    for prefix, first, last in (('', 0, PROBE.start), ('probe_', PROBE.start, COVARIANCES)):
        write(prefix + 'cov_data.hex', cov_data[first:last], 64)
        write(prefix + 'cov_factor.hex', cov_factor[first:last], 64)
        write(prefix + 'cov_flags.hex', cov_flags[first:last], 1)
        write(prefix + 'tone_data.hex', tone_data[2 * TONES * first:2 * TONES * last], 64)
        write(prefix + 'tone_result.hex', tone_result[TONES * first:TONES * last], 64)
        write(prefix + 'tone_flags.hex', tone_flags[TONES * first:TONES * last], 1)

    overflows = sum(1 for flags in tone_flags if flags & 4)
    both = sum(1 for flags in tone_flags if flags & 6 == 6)
    print(f'{COVARIANCES} covariances, {COVARIANCES * TONES} tones, '
          f'{overflows} with overflow, {both} faulty and overflow')


if __name__ == '__main__':
    main()
