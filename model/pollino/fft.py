import math

TWIDDLE_COS = [math.floor(16384 * math.cos(2 * math.pi * e / 64) + 0.5) for e in range(64)]
TWIDDLE_SIN = [math.floor(16384 * math.sin(2 * math.pi * e / 64) + 0.5) for e in range(64)]


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def saturate16(value):
    return max(-32768, min(32767, value))


def twiddle(e, inverse):
    # w64^e, conjugated for the inverse transform
    c = TWIDDLE_COS[e & 63]
    s = TWIDDLE_SIN[e & 63]
    return (c, s) if inverse else (c, -s)


def multiply(value, weight):
    re, im = value
    c, s = weight
    return (saturate16((re * c - im * s + 8192) >> 14),
            saturate16((re * s + im * c + 8192) >> 14))


def rotate_quarter(value, inverse):
    # exact -j (forward) or +j (inverse), 17 bits wide before the butterfly
    re, im = value
    return (-im, re) if inverse else (im, -re)


def butterfly(data, span, rotate, inverse):
    # one sdf stage: position n pairs with n - span when bit span of n is set
    out = list(data)
    for base in range(0, len(data), 2 * span):
        for n in range(span):
            a = data[base + n]
            b = data[base + n + span]
            if rotate(base + n + span):
                b = rotate_quarter(b, inverse)
            out[base + n] = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
            out[base + n + span] = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
    return out


def first_twiddle_exponent(position, size):
    # exponent of w64 applied after the first stage pair (64 points) or the first stage (32 points)
    if size == 64:
        k1 = (position >> 5) & 1
        k2 = (position >> 4) & 1
        return (position & 15) * (k1 + 2 * k2)
    return 2 * (position & 15) if position & 16 else 0


def second_twiddle_exponent(position):
    # w16 of the middle pair, in units of w64
    q = position & 15
    k1 = (q >> 3) & 1
    k2 = (q >> 2) & 1
    return 4 * (q & 3) * (k1 + 2 * k2)


def stage_plan(size):
    # (span, -j applies) per butterfly stage in pipeline order, a name marks a twiddle multiplier
    if size == 64:
        return [(32, False), (16, True), 'first', (8, False), (4, True), 'second', (2, False), (1, True)]
    if size == 32:
        return [(16, False), 'first', (8, False), (4, True), 'second', (2, False), (1, True)]
    raise ValueError('size must be 32 or 64')


def transform(values, inverse=False):
    size = len(values)
    data = [(int(re), int(im)) for re, im in values]
    for step in stage_plan(size):
        if step == 'first':
            data = [multiply(v, twiddle(first_twiddle_exponent(p, size), inverse)) for p, v in enumerate(data)]
        elif step == 'second':
            data = [multiply(v, twiddle(second_twiddle_exponent(p), inverse)) for p, v in enumerate(data)]
        else:
            span, quarter = step
            rotate = (lambda p, span=span: bool(p & span) and bool(p & (2 * span))) if quarter else (lambda p: False)
            data = butterfly(data, span, rotate, inverse)
    return data


def natural_order(outputs):
    bits = len(outputs).bit_length() - 1
    return [outputs[bit_reverse(k, bits)] for k in range(len(outputs))]


def self_test(trials=200, seed=1):
    import numpy as np
    rng = np.random.default_rng(seed)
    worst = 0.0
    for size in (64, 32):
        bits = size.bit_length() - 1
        for inverse in (False, True):
            for _ in range(trials):
                re = rng.integers(-8192, 8192, size)
                im = rng.integers(-8192, 8192, size)
                outputs = transform(list(zip(re.tolist(), im.tolist())), inverse)
                got = np.array([complex(*outputs[bit_reverse(k, bits)]) for k in range(size)])
                x = re + 1j * im
                expected = np.fft.ifft(x) if inverse else np.fft.fft(x) / size
                error = np.max(np.abs(got - expected))
                worst = max(worst, error)
                assert error < 6.0, (size, inverse, error)
    return worst


if __name__ == '__main__':
    print('fft self-test passed, worst error %.2f lsb' % self_test())
