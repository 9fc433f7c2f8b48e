import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

from pollino.spectrum import SpectrumEngine, process_frame  # noqa: E402

FRAME_WORDS = 8 + 2048 + 2048 + 2240

# stand-in phasor rules, also coded in tb_fft.sv
IDENTITY = 0
CONJUGATE = 1


def stand_in(rule, fwd_stream):
    def correlate(index, re, im):
        fwd_stream.append((index, re, im))
        if rule == CONJUGATE:
            return re, min(32767, -im)
        return re, im
    return correlate


def window_with_spot(rng, u, v, spread):
    window = [[rng.randrange(spread) for _ in range(64)] for _ in range(32)]
    window[v][u] = 255
    return window


def pack(value, bits):
    return value & ((1 << bits) - 1)


def frame_words(window, has_reference, rule, latency, abort_after, jitter=0):
    fwd_stream = []
    stream = process_frame(SpectrumEngine(), window, stand_in(rule, fwd_stream), has_reference)
    peaks = [entry for entry in stream if not entry[4]]
    peak_row = max(peaks, key=lambda entry: entry[0])[3] if peaks else 0
    words = [int(has_reference), rule, latency, abort_after, peak_row, jitter, 0, 0]
    words += [window[v][u] for v in range(32) for u in range(64)]
    words += [(pack(im, 16) << 16) | pack(re, 16) for _, re, im in fwd_stream]
    inverse = [(int(nb) << 43) | (v << 38) | (u << 32) | (pack(im, 16) << 16) | pack(re, 16)
               for re, im, u, v, nb in stream]
    words += inverse + [0] * (2240 - len(inverse))
    assert len(words) == FRAME_WORDS
    return words, peak_row, max(peaks, key=lambda entry: entry[0])[2] if peaks else None


def main():
    out = sys.argv[1]
    rng = random.Random(20)
    frames = [
        (window_with_spot(rng, 20, 9, 256), 0, IDENTITY, 4, 0),
        (window_with_spot(rng, 10, 0, 120), 1, IDENTITY, 3, 0),
        (window_with_spot(rng, 1, 1, 120), 1, CONJUGATE, 34, 0),
        (window_with_spot(rng, 30, 12, 120), 1, IDENTITY, 9, 3000),
        (window_with_spot(rng, 1, 0, 120), 1, CONJUGATE, 40, 0),
        (window_with_spot(rng, 63, 30, 60), 1, IDENTITY, 1, 0),
        (window_with_spot(rng, 40, 31, 120), 1, CONJUGATE, 5, 0, 1),
    ]
    with open(out, 'w') as handle:
        for number, frame in enumerate(frames):
            words, row, column = frame_words(*frame)
            print('frame %d: reference %d rule %d latency %d abort %d jitter %d peak row %s column %s'
                  % (number, frame[1], frame[2], frame[3], frame[4], frame[5] if len(frame) > 5 else 0,
                     row if frame[1] else '-', column))
            for word in words:
                handle.write('%016x\n' % word)
    print('frames %d' % len(frames))


if __name__ == '__main__':
    main()
