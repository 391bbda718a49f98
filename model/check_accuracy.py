#!/usr/bin/env python3
# ============================================================================
# check_accuracy.py
# Fixed-point model against a floating-point LDL
# ============================================================================

import argparse
import random
import sys

import numpy as np

from ldl_fixed import factor, update_tone, LOWER

SCALE = 4096.0


def float_ldl(matrix):
    """Division-free form: returns pivots D and Lb = L * D."""
    size = matrix.shape[0]
    s = matrix.astype(complex).copy()
    d = np.zeros(size)
    lb = np.zeros((size, size), dtype=complex)
    for j in range(size):
        d[j] = s[j, j].real
        lb[j:, j] = s[j:, j]
        for r in range(j + 1, size):
            for c in range(j + 1, size):
                s[r, c] -= lb[r, j] * np.conj(lb[c, j]) / d[j]
    return d, lb


def random_case(rng):
    """A covariance with pivots of at least 0.125 and channels below 0.5."""
    while True:
        a = rng.normal(size=(4, 6)) + 1j * rng.normal(size=(4, 6))
        noise = rng.uniform(0.2, 1.0)
        r = a @ a.conj().T / 6.0 * rng.uniform(0.05, 0.8) + noise * np.eye(4)
        if np.max(np.abs(r)) >= 7.0:
            continue
        fixed = np.round(r.real * SCALE) + 1j * np.round(r.imag * SCALE)
        d, _ = float_ldl(fixed / SCALE)
        if d.min() < 0.125:
            continue
        h = [[(int(rng.integers(-2047, 2048)), int(rng.integers(-2047, 2048)))
              for _ in range(4)] for _ in range(4)]
        return fixed, h


def run(count, seed):
    rng = np.random.default_rng(seed)
    worst_factor = 0.0
    worst_update = 0.0
    overflows = 0
    for _ in range(count):
        fixed, h = random_case(rng)
        diag = [int(fixed[j, j].real) for j in range(4)]
        off = {(r, c): (int(fixed[r, c].real), int(fixed[r, c].imag)) for r, c in LOWER}
        d, lb, faulty = factor(diag, off)
        assert not faulty
        exact = fixed / SCALE
        d_ref, lb_ref = float_ldl(exact)
        worst_factor = max(worst_factor, max(abs(d[j] / SCALE - d_ref[j]) for j in range(4)))
        worst_factor = max(worst_factor, max(abs(complex(*lb[k]) / SCALE - lb_ref[k]) for k in LOWER))
        d2, lb2, overflow = update_tone(d, lb, h)
        if overflow:
            overflows += 1
            continue
        total = exact.copy()
        for vector in h:
            v = np.array([complex(*e) for e in vector]) / SCALE
            total += np.outer(v, v.conj())
        d_ref, lb_ref = float_ldl(total)
        worst_update = max(worst_update, max(abs(d2[j] / SCALE - d_ref[j]) for j in range(4)))
        worst_update = max(worst_update, max(abs(complex(*lb2[k]) / SCALE - lb_ref[k]) for k in LOWER))
    return worst_factor, worst_update, overflows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cases', type=int, default=2000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--bound-lsb', type=float, default=16.0,
                        help='largest error allowed, in LSB of Q3.12')
    args = parser.parse_args()
    worst_factor, worst_update, overflows = run(args.cases, args.seed)
    lsb = 1.0 / SCALE
    print(f'cases {args.cases}  factoring error {worst_factor / lsb:.2f} LSB  '
          f'update error {worst_update / lsb:.2f} LSB  overflows {overflows}')
    if worst_factor > args.bound_lsb * lsb or worst_update > args.bound_lsb * lsb or overflows:
        print('ACCURACY FAIL')
        return 1
    print('ACCURACY PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
