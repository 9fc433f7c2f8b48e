#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cordic_reach  # noqa: E402
from pollino import fft  # noqa: E402

SIZE = 64
BITS = 11
BIAS = 1 << 19

# rows found by cordic_reach.py climb --top 15 with seeds 1 and 2, as (position, count)
CLIMBED = [
    [(8, 1), (30, 2), (32, 1), (49, 1), (50, 3), (51, 4), (52, 2), (53, 1)],
    [(17, 1), (18, 1), (19, 1), (20, 2), (21, 1), (22, 4), (23, 4), (28, 1)],
]


def least(re, im, total):
    # keep the least row sum of every value, ordered by that sum
    key = (((re.astype(np.int64) + BIAS) << 20 | (im.astype(np.int64) + BIAS)) << 5) | total
    key = np.unique(key)
    value = key >> 5
    key = key[np.r_[True, value[1:] != value[:-1]]]
    total = key & 31
    order = np.argsort(total, kind='stable')
    key = key[order]
    return ((key >> 25) - BIAS, ((key >> 5) & 0xFFFFF) - BIAS, total[order])


def rotate(node, e):
    re, im, total = node
    c, s = fft.twiddle(e, False)
    return (np.clip((re * c - im * s + 8192) >> 14, -32768, 32767),
            np.clip((re * s + im * c + 8192) >> 14, -32768, 32767), total)


def quarter(node):
    re, im, total = node
    return im, -re, total


def butterfly(first, second, top):
    upper = []
    lower = []
    for s in range(top + 1):
        a = slice(*np.searchsorted(first[2], [s, s + 1]))
        b = slice(0, np.searchsorted(second[2], top - s, 'right'))
        if a.start == a.stop or b.stop == 0:
            continue
        re_a = first[0][a][:, None]
        im_a = first[1][a][:, None]
        re_b = second[0][b][None, :]
        im_b = second[1][b][None, :]
        total = np.broadcast_to(s + second[2][b][None, :], (a.stop - a.start, b.stop)).ravel()
        upper.append(least(((re_a + re_b) >> 1).ravel(), ((im_a + im_b) >> 1).ravel(), total))
        lower.append(least(((re_a - re_b) >> 1).ravel(), ((im_a - im_b) >> 1).ravel(), total))
    return tuple(least(*(np.concatenate(part) for part in zip(*half))) for half in (upper, lower))


def is_turned(step, position):
    span, turn = step
    return turn and bool(position & span) and bool(position & 2 * span)


def twiddle_exponent(step, position):
    if step == 'first':
        return fft.first_twiddle_exponent(position, SIZE)
    return fft.second_twiddle_exponent(position)


def reachable(top):
    # every node of the transform, stage by stage, as the values its input cone reaches
    counts = np.arange(top + 1)
    data = [(counts << 6, np.zeros_like(counts), counts)] * SIZE
    history = [data]
    for step in fft.stage_plan(SIZE):
        if isinstance(step, str):
            data = [least(*rotate(node, twiddle_exponent(step, p))) for p, node in enumerate(data)]
        else:
            span = step[0]
            new = list(data)
            for a in range(SIZE):
                if a & span:
                    continue
                b = a + span
                second = quarter(data[b]) if is_turned(step, b) else data[b]
                new[a], new[b] = butterfly(data[a], second, top)
            data = new
        history.append(data)
    return history


def trace(history, depth, position, value, total):
    # one row that gives value at this node with the least sum
    if depth == 0:
        assert value == (64 * total, 0)
        return {position: total} if total else {}
    step = fft.stage_plan(SIZE)[depth - 1]
    before = history[depth - 1]
    if isinstance(step, str):
        node = before[position]
        re, im, _ = rotate(node, twiddle_exponent(step, position))
        hit = np.nonzero((re == value[0]) & (im == value[1]) & (node[2] == total))[0][0]
        return trace(history, depth - 1, position, (int(node[0][hit]), int(node[1][hit])), total)
    span = step[0]
    a = position & ~span
    b = a + span
    first = before[a]
    second = quarter(before[b]) if is_turned(step, b) else before[b]
    sign = -1 if position & span else 1
    for s in range(total + 1):
        for i in np.nonzero(first[2] == s)[0]:
            re = ((first[0][i] + sign * second[0]) >> 1) == value[0]
            im = ((first[1][i] + sign * second[1]) >> 1) == value[1]
            match = np.nonzero(re & im & (second[2] == total - s))[0]
            if len(match):
                j = match[0]
                row = trace(history, depth - 1, a, (int(first[0][i]), int(first[1][i])), s)
                raw = before[b]
                row.update(trace(history, depth - 1, b, (int(raw[0][j]), int(raw[1][j])), total - s))
                return row
    raise AssertionError('no pair for %s at depth %d position %d' % (value, depth, position))


def outputs(rows):
    re = np.zeros(rows.shape, np.int64)
    im = np.zeros(rows.shape, np.int64)
    for start in range(0, len(rows), 50000):
        re[start:start + 50000], im[start:start + 50000] = cordic_reach.transform(
            rows[start:start + 50000] << 6, np.zeros_like(rows[start:start + 50000]))
    return re, im


def covered(root, rows):
    # every output of every row must be a reachable value with a least sum no larger than the row sum
    re, im = outputs(rows)
    sums = rows.sum(1)
    for p in range(SIZE):
        key = ((root[p][0] + BIAS) << 20) | (root[p][1] + BIAS)
        order = np.argsort(key)
        wanted = ((re[:, p] + BIAS) << 20) | (im[:, p] + BIAS)
        at = np.clip(np.searchsorted(key[order], wanted), 0, len(key) - 1)
        if not np.all((key[order][at] == wanted) & (root[p][2][order][at] <= sums)):
            return False
    return True


def model_output(row, position):
    values = fft.transform([(64 * int(w), 0) for w in row])
    return values[position]


def as_row(counts):
    row = np.zeros(SIZE, np.int64)
    for p, w in counts.items():
        row[p] = w
    return row


def exhaustive_check(top):
    # the engine against every row with a sum of top or less
    rows = []
    for count in range(top + 1):
        for chosen in itertools.combinations_with_replacement(range(SIZE), count):
            row = [0] * SIZE
            for p in chosen:
                row[p] += 1
            rows.append(row)
    rows = np.array(rows, np.int64)
    re, im = outputs(rows)
    root = reachable(top)[-1]
    sums = rows.sum(1)
    for p in range(SIZE):
        expected = least(re[:, p], im[:, p], sums)
        found = set(zip(*(x.tolist() for x in expected)))
        if found != set(zip(*(x.tolist() for x in root[p]))):
            return len(rows), False
    return len(rows), True


def batch_check(rows):
    re, im = outputs(rows)
    for row, r, i in zip(rows[:200], re, im):
        values = fft.transform([(64 * int(w), 0) for w in row])
        if [v[0] for v in values] != r.tolist() or [v[1] for v in values] != i.tolist():
            return False
    return True


def random_rows(count, top, seed):
    rng = np.random.default_rng(seed)
    rows = np.zeros((count, SIZE), np.int64)
    index = np.arange(count)
    sums = rng.integers(1, top + 1, count)
    spread = rng.integers(1, SIZE + 1, count)
    start = rng.integers(0, SIZE, count)
    for k in range(top):
        # some rows spread their counts, others keep them within a few positions
        where = (start + rng.integers(0, spread)) % SIZE
        rows[index, where] += k < sums
    return rows


def largest(root, limit, component=None):
    best = (-1, None, None)
    for p, (re, im, total) in enumerate(root):
        keep = total <= limit
        if component is not None:
            keep &= (np.abs(re) <= component) & (np.abs(im) <= component)
        if not keep.any():
            continue
        square = re * re + im * im
        i = np.nonzero(keep)[0][np.argmax(square[keep])]
        if square[i] > best[0]:
            best = (int(square[i]), p, (int(re[i]), int(im[i]), int(total[i])))
    return best


def describe(row):
    used = np.nonzero(row)[0]
    return 'positions %s, counts %s' % (used.tolist(), row[used].tolist())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', type=int, default=15)
    parser.add_argument('--target', type=float, default=35992.26)
    parser.add_argument('--exhaustive', type=int, default=4)
    parser.add_argument('--random', type=int, default=20000)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    if not 1 <= args.top <= 31:
        parser.error('the row sum is packed into 5 bits')
    start = time.time()
    failed = []

    needed = (args.target - cordic_reach.range_pass_error()) / 2 ** BITS
    print('needed |X| %.4f, |X|^2 %.2f' % (needed, needed * needed))

    rows = random_rows(1000, args.top, args.seed)
    if not batch_check(rows):
        failed.append('batch transform against the model')

    count, same = exhaustive_check(args.exhaustive)
    print('sum <= %d: %d rows, reachable sets %s' % (args.exhaustive, count, 'equal' if same else 'differ'))
    if not same:
        failed.append('exhaustive rows')

    history = reachable(args.top)
    root = history[-1]
    print('reachable values at the outputs %d, largest node %d, %.0f s' % (
        sum(len(node[0]) for node in root), max(len(node[0]) for data in history for node in data),
        time.time() - start))

    rows = random_rows(args.random, args.top, args.seed + 1)
    climbed = np.array([as_row(dict(counts)) for counts in CLIMBED], np.int64).reshape(-1, SIZE)
    climbed = climbed[climbed.sum(1) <= args.top]
    if not covered(root, np.concatenate([rows, climbed])):
        failed.append('random and climbed rows')
    re, im = outputs(climbed)
    print('random rows %d, climbed rows %d (largest |X|^2 %s), all outputs reachable' % (
        len(rows), len(climbed), (re * re + im * im).max(1).tolist()))

    print(' sum  largest |X|^2  |X|      bin  value      with |re|, |im| <= sum')
    for limit in range(1, args.top + 1):
        square, p, found = largest(root, limit)
        bounded = largest(root, limit, limit)
        print('%4d %14d %7.3f %5d  (%d, %d) %10d' % (
            limit, square, math.sqrt(square), fft.bit_reverse(p, 6), found[0], found[1], bounded[0]))

    seven = largest(root, 7, 7)
    print('sum <= 7 with |re|, |im| <= 7: %d' % seven[0])
    if seven[0] != 74:
        failed.append('sum <= 7 figure')

    reached = False
    for name, component in (('any', None), ('|re|, |im| <= %d' % args.top, args.top)):
        square, p, (re, im, total) = largest(root, args.top, component)
        try:
            row = as_row(trace(history, len(history) - 1, p, (re, im), total))
        except AssertionError:
            failed.append('trace')
            continue
        if model_output(row, p) != (re, im) or row.sum() != total:
            failed.append('traced row')
        values = fft.transform([(64 * int(w), 0) for w in row])
        widest = max(max(abs(v[0]), abs(v[1])) for v in values)
        print('largest (%s): |X|^2 %d, |X| %.4f, bin %d (%d, %d), row sum %d, largest component %d, %s' % (
            name, square, math.sqrt(square), fft.bit_reverse(p, 6), re, im, total, widest, describe(row)))
        reached |= square >= needed * needed

    print('%.0f s' % (time.time() - start))
    if failed:
        print('cross-checks failed: %s' % ', '.join(failed))
        return 2
    print('a row reaches the region' if reached else 'no row reaches the region')
    return 1 if reached else 0


if __name__ == '__main__':
    sys.exit(main())
