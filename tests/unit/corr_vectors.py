# usage: corr_vectors.py FOLDER [SEED]

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

from pollino.correlator import BINS, COLUMNS, ROWS, PhaseCorrelator  # noqa: E402
from pollino.fft import bit_reverse  # noqa: E402

FIELDS = 16

# flags per frame
REFERENCE = 1
ABORT_FIRST = 2
GAPS = 4


def stream_order(rows):
    # rows in the order given, columns in the transform's bit-reversed output order
    return [(bit_reverse(n, 6), v) for v in rows for n in range(COLUMNS)]


def surface(rng, peak=None, neighbors=None):
    values = {(u, v): rng.randint(-20000, 20000) for u in range(COLUMNS) for v in range(ROWS)}
    if peak is not None:
        u, v = peak
        values[peak] = 30000
        for du, dv in ((-1, 0), (1, 0), (0, -1), (0, 1)):
            key = ((u + du) % COLUMNS, (v + dv) % ROWS)
            values[key] = neighbors if neighbors is not None else rng.randint(15000, 29999)
    return values


def frame_plan():
    # (flags, peak, equal neighbors, recomputed rows differ from the pass)
    return [
        (0, None, None, False),
        (REFERENCE | GAPS, (5, 0), None, False),
        (REFERENCE | GAPS, (40, 31), None, False),
        (REFERENCE, (63, 10), None, False),
        (REFERENCE | GAPS, (0, 0), 30000, False),
        (REFERENCE | GAPS, None, None, 'clamp'),
        (REFERENCE | GAPS | ABORT_FIRST, (17, 16), None, False),
        (REFERENCE | GAPS, (32, 15), None, True),
    ]


def bin_value(rng):
    pick = rng.random()
    if pick < 0.02:
        return rng.choice([-32768, 0, 32767, -1, 1])
    if pick < 0.5:
        return rng.randint(-32768, 32767)
    return rng.randint(-300, 300)


def main():
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    os.makedirs(out, exist_ok=True)
    model = PhaseCorrelator()
    fwd, cph, inv, nb, info = [], [], [], [], []

    for flags, peak, equal, differ in frame_plan():
        settings = {
            'init_x': rng.getrandbits(24),
            'init_y': rng.getrandbits(24),
            'init_heading': rng.getrandbits(16),
            'window_angle': rng.getrandbits(16),
            'window_range': rng.getrandbits(16),
        }
        model.start_frame(settings)
        assert bool(flags & REFERENCE) == model.frame_reference

        bins = [(bin_value(rng), bin_value(rng)) for _ in range(BINS)]
        phasors = model.forward_pass(bins)
        for (re, im), (cos, sin) in zip(bins, phasors):
            gap = rng.choice([0, 0, 0, 1, 2, 3, 4]) if flags & GAPS else 0
            fwd.append((gap << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF))
            cph.append(((cos & 0xFFFF) << 16) | (sin & 0xFFFF))

        du = dv = 0
        if model.frame_reference:
            values = surface(rng, peak, equal)
            for u, v in stream_order(range(ROWS)):
                gap = rng.choice([0, 0, 0, 1, 3]) if flags & GAPS else 0
                re = values[(u, v)]
                inv.append((gap << 48) | (u << 40) | (v << 32) | ((re & 0xFFFF) << 16) | rng.getrandbits(16))
                model.peak_sample(u, v, re)
            if peak is not None:
                assert (model.peak_u, model.peak_v) == peak
            rows = model.neighbor_rows()
            recomputed = {v: [rng.randint(-32768, 32767) if differ else values[(u, v)] for u in range(COLUMNS)]
                          for v in rows}
            if differ == 'clamp':
                # a divisor below the numerator saturates the row offset at -128
                u0, v0 = model.peak_u, model.peak_v
                recomputed[v0][(u0 - 1) % COLUMNS] = 30000
                recomputed[v0][u0] = 20000
                recomputed[v0][(u0 + 1) % COLUMNS] = -20000
            for u, v in stream_order(rows):
                gap = rng.choice([0, 0, 1]) if flags & GAPS else 0
                re = recomputed[v][u]
                nb.append((gap << 48) | (u << 40) | (v << 32) | ((re & 0xFFFF) << 16) | rng.getrandbits(16))
            du, dv = model.neighbor_pass(recomputed)
        else:
            inv.extend([0] * BINS)
            nb.extend([0] * 3 * COLUMNS)

        heading, x, y = model.pose_update()
        fields = [flags, settings['init_x'], settings['init_y'], settings['init_heading'],
                  settings['window_angle'], settings['window_range'], model.peak_u, model.peak_v,
                  du & 0x1FF, dv & 0x1FF, heading, x, y]
        info.extend(fields + [0] * (FIELDS - len(fields)))
        print('frame %d peak (%d, %d) offsets (%d, %d) pose %04x %06x %06x'
              % (len(info) // FIELDS - 1, model.peak_u, model.peak_v, du, dv, heading, x, y))

    def write(name, words, digits):
        with open(os.path.join(out, name), 'w') as handle:
            for word in words:
                handle.write('%0*x\n' % (digits, word))

    write('fwd.hex', fwd, 10)
    write('cph.hex', cph, 8)
    write('inv.hex', inv, 14)
    write('nb.hex', nb, 14)
    write('frame.hex', info, 8)
    with open(os.path.join(out, 'frames.txt'), 'w') as handle:
        handle.write('%d\n' % (len(info) // FIELDS))


if __name__ == '__main__':
    main()
