#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))
from pollino import fft  # noqa: E402

TRIVIAL = {(16384, 0), (0, 16384), (0, -16384), (-16384, 0)}


def transform(re, im, inverse=False):
    # batch of transforms along axis 1, bit exact with fft.transform
    size = re.shape[1]
    re = re.astype(np.int64)
    im = im.astype(np.int64)
    for step in fft.stage_plan(size):
        if step in ('first', 'second'):
            exponents = [exponent(step, p, size) for p in range(size)]
            c = np.array([fft.twiddle(e, inverse)[0] for e in exponents])
            s = np.array([fft.twiddle(e, inverse)[1] for e in exponents])
            re, im = (np.clip((re * c - im * s + 8192) >> 14, -32768, 32767),
                      np.clip((re * s + im * c + 8192) >> 14, -32768, 32767))
            continue
        span, quarter = step
        index = np.arange(size)
        a = index[(index & span) == 0]
        b = a + span
        b_re = re[:, b]
        b_im = im[:, b]
        if quarter:
            rotate = ((b & span) != 0) & ((b & (2 * span)) != 0)
            if inverse:
                b_re, b_im = np.where(rotate, -b_im, b_re), np.where(rotate, b_re, b_im)
            else:
                b_re, b_im = np.where(rotate, b_im, b_re), np.where(rotate, -b_re, b_im)
        a_re = re[:, a]
        a_im = im[:, a]
        re = re.copy()
        im = im.copy()
        re[:, a] = (a_re + b_re) >> 1
        im[:, a] = (a_im + b_im) >> 1
        re[:, b] = (a_re - b_re) >> 1
        im[:, b] = (a_im - b_im) >> 1
    return re, im


def exponent(step, position, size):
    if step == 'first':
        return fft.first_twiddle_exponent(position, size)
    return fft.second_twiddle_exponent(position)


def error_steps(size, input_power):
    # exact linear map of each step, the error it can add at each position, and the known power of two
    power = [input_power] * size
    steps = []
    for step in fft.stage_plan(size):
        matrix = np.zeros((size, size), complex)
        kinds = [None] * size
        coefficient = np.zeros(size)
        if step in ('first', 'second'):
            for p in range(size):
                e = exponent(step, p, size)
                weight = fft.twiddle(e, False)
                exact = np.exp(-2j * math.pi * (e % 64) / 64)
                matrix[p, p] = exact
                if weight not in TRIVIAL:
                    kinds[p] = 'round'
                    coefficient[p] = abs(complex(*weight) / 16384 - exact)
                    power[p] = 0
        else:
            span, quarter = step
            new = list(power)
            for base in range(0, size, 2 * span):
                for n in range(span):
                    a = base + n
                    b = a + span
                    r = -1j if quarter and (b & span) and (b & 2 * span) else 1
                    matrix[a, a] += 0.5
                    matrix[a, b] += 0.5 * r
                    matrix[b, a] += 0.5
                    matrix[b, b] -= 0.5 * r
                    known = min(power[a], power[b])
                    # a sum of two even values halves without loss
                    if known >= 1:
                        new[a] = new[b] = known - 1
                    else:
                        kinds[a] = kinds[b] = 'floor'
                        new[a] = new[b] = 0
            power = new
        steps.append((matrix, kinds, coefficient))
    return steps


def error_bound(size, input_power, largest, directions=720):
    # largest distance of each output from the exact scaled DFT, as a sum of support functions
    after = []
    total = np.eye(size, dtype=complex)
    for matrix, kinds, coefficient in reversed(error_steps(size, input_power)):
        after.append((total.copy(), kinds, coefficient))
        total = total @ matrix
    after.reverse()
    d = np.exp(1j * np.linspace(0, 2 * math.pi, directions, endpoint=False))
    bound = np.zeros(size)
    for u in range(size):
        support = np.zeros(directions)
        for propagate, kinds, coefficient in after:
            for q in range(size):
                c = propagate[u, q]
                if abs(c) < 1e-15 or kinds[q] is None:
                    continue
                g = np.conj(c) * d
                if kinds[q] == 'round':
                    support += 0.5 * (np.abs(g.real) + np.abs(g.imag)) + abs(c) * coefficient[q] * largest
                else:
                    support += np.maximum(0, -0.5 * g.real) + np.maximum(0, -0.5 * g.imag)
        # directions are sampled, so pad by the largest gap
        bound[u] = support.max() / math.cos(math.pi / directions)
    return bound


def range_pass_error():
    # saturation inside the range pass can move a value by far more than a rounding step, so this
    # bound grows the largest input magnitude stage by stage instead of using the linear map
    worst = max(abs(complex(*fft.twiddle(e, False)) / 16384 - np.exp(-2j * math.pi * e / 64)) for e in range(64))
    return 5 * math.sqrt(0.5) + 2 * (math.sqrt(0.5) + worst * 46341)


def bounds(target):
    range_error = range_pass_error()
    print('range pass error bound %.3f' % range_error)
    print(' b  shift  bearing bound  largest |x_v|  needed |X|  verdict')
    for b in range(14):
        shift = 14 - b
        top = 2 ** (b + 1) - 1
        bearing = error_bound(64, 6, 16 * top + 64).max()
        needed = (target - range_error) / 2 ** shift
        reach = min((top + bearing) * 2 ** shift, math.hypot(top, top) * 2 ** shift)
        verdict = 'open' if reach + range_error >= target else 'excluded'
        print('%2d %6d %14.3f %14.0f %11.3f  %s' % (b, shift, bearing, reach, needed, verdict))


def score(rows, top, objective):
    re, im = transform(rows << 6, np.zeros_like(rows))
    magnitude = np.sqrt(re * re + im * im)[:, 1:].max(1)
    if objective == 'excess':
        magnitude = magnitude - rows.sum(1)
    fits = ((np.abs(re).max(1) <= top) & (np.abs(im).max(1) <= top) & (rows.sum(1) <= top)
            & (rows.min(1) >= 0))
    return np.where(fits, magnitude, -99.0)


def climb(top, objective, chains, steps, seed):
    # annealing over dim window rows, for the largest bearing output the pass maximum allows
    rng = np.random.default_rng(seed)
    rows = np.zeros((chains, 64), np.int64)
    index = np.arange(chains)
    for _ in range(top):
        rows[index, rng.integers(0, 64, chains)] += rng.random(chains) < 0.7
    current = score(rows, top, objective)
    best = current.max()
    best_row = rows[current.argmax()].copy()
    for step in range(steps):
        trial = rows.copy()
        kind = rng.integers(0, 3, chains)
        trial[index, rng.integers(0, 64, chains)] -= kind != 1
        trial[index, rng.integers(0, 64, chains)] += kind != 0
        new = score(trial, top, objective)
        temperature = 0.3 * (1 - step / steps) + 0.01
        accept = (new >= current) | (rng.random(chains) < np.exp((new - current) / temperature))
        rows[accept] = trial[accept]
        current[accept] = new[accept]
        if current.max() > best:
            best = current.max()
            best_row = rows[current.argmax()].copy()
    used = np.nonzero(best_row)[0]
    print('top %d, largest %s %.4f, row sum %d, positions %s, counts %s' % (
        top, objective, best, best_row.sum(), used.tolist(), best_row[used].tolist()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['bounds', 'climb'])
    parser.add_argument('--target', type=float, default=35992.26)
    parser.add_argument('--top', type=int, default=15)
    parser.add_argument('--objective', choices=['magnitude', 'excess'], default='magnitude')
    parser.add_argument('--chains', type=int, default=2000)
    parser.add_argument('--steps', type=int, default=2000)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    if args.command == 'bounds':
        bounds(args.target)
    else:
        climb(args.top, args.objective, args.chains, args.steps, args.seed)


if __name__ == '__main__':
    main()
