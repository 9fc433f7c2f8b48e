#!/usr/bin/env python3
"""Write the frame ingest unit vectors: a beat stream with good, cut, short and long frames."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from pollino import ingest  # noqa: E402


def random_frame(rng):
    return [[rng.randrange(256) for _ in range(ingest.RANGE_BINS)] for _ in range(ingest.BEAMS)]


def frame_beats(rng, length, last_at):
    beats = ingest.frame_to_beats(random_frame(rng))
    while len(beats) < length:
        beats.append(rng.getrandbits(64))
    return [(beats[k], k == 0, k == last_at) for k in range(length)]


def build_stream(rng):
    full = ingest.FRAME_BEATS
    stream = []
    stream += frame_beats(rng, full, full - 1)
    stream += frame_beats(rng, 3050, -1)
    stream += frame_beats(rng, full, full - 1)
    stream += frame_beats(rng, 101, 100)
    stream += [(rng.getrandbits(64), False, False) for _ in range(5)]
    stream += frame_beats(rng, full + 4, full + 3)
    stream += [(rng.getrandbits(64), True, True)]
    stream += frame_beats(rng, full, full - 1)
    return stream


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)

    rng = random.Random(args.seed)
    stream = build_stream(rng)
    events = ingest.ingest(stream)

    with open(os.path.join(args.outdir, "stream.hex"), "w") as out:
        for data, user, last in stream:
            out.write("%x%016x\n" % (int(user) * 2 + int(last), data))

    rows = [event for event in events if event[0] == "row"]
    with open(os.path.join(args.outdir, "window.hex"), "w") as out:
        for _, v, means in rows:
            for u, mean in enumerate(means):
                out.write("%05x\n" % ((v << 14) | (u << 8) | mean))

    frames = [event[1] for event in events if event[0] == "done"]
    with open(os.path.join(args.outdir, "banks.hex"), "w") as out:
        for beats in frames:
            for bank in ingest.banks_from_beats(beats):
                for word in bank:
                    out.write("%016x\n" % word)

    done, dropped = ingest.counts(events)
    starts = sum(1 for event in events if event[0] == "start")
    aborts = sum(1 for event in events if event[0] == "abort")
    with open(os.path.join(args.outdir, "summary.hex"), "w") as out:
        for value in (len(stream), len(rows) * ingest.WIN_COLS, len(frames), starts, aborts, done, dropped):
            out.write("%08x\n" % value)


if __name__ == "__main__":
    main()
