BEAMS = 128
RANGE_BINS = 256
FRAME_BEATS = 4096
BANKS = 8
BANK_WORDS = 512
WIN_COLS = 64
WIN_ROWS = 32


def bank_of(beam, range_bin):
    return (beam + 2 * (range_bin >> 3)) & 7


def word_of(beam, range_bin):
    return (beam >> 3) * 32 + (range_bin >> 3)


def byte_of(range_bin):
    return range_bin & 7


def frame_to_beats(frame):
    """frame[b][r] -> 4096 beat words, byte i of beat k is beam 8 * (k & 15) + i at range bin k >> 4."""
    beats = []
    for k in range(FRAME_BEATS):
        r = k >> 4
        word = 0
        for i in range(8):
            word |= (frame[8 * (k & 15) + i][r] & 0xFF) << (8 * i)
        beats.append(word)
    return beats


def beat_write(k, data):
    """Bank write of beat k: (word address, byte lane, 64-bit word with byte j for bank j)."""
    shift = 2 * ((k >> 7) & 3)
    wdata = 0
    for j in range(BANKS):
        wdata |= ((data >> (8 * ((j - shift) & 7))) & 0xFF) << (8 * j)
    return ((k & 15) << 5) | (k >> 7), (k >> 4) & 7, wdata


def apply_beat(banks, k, data):
    address, lane, wdata = beat_write(k, data)
    for j in range(BANKS):
        byte = (wdata >> (8 * j)) & 0xFF
        word = banks[j][address] & ~(0xFF << (8 * lane))
        banks[j][address] = word | (byte << (8 * lane))


def bank_images(frame):
    """Eight lists of 512 words as the banks hold them after a good frame."""
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    for b in range(BEAMS):
        for r in range(RANGE_BINS):
            banks[bank_of(b, r)][word_of(b, r)] |= (frame[b][r] & 0xFF) << (8 * byte_of(r))
    return banks


def window(frame):
    """w[v][u] = (sum of the 2 x 8 samples) >> 4."""
    return [[sum(frame[2 * u + e][8 * v + t] for e in range(2) for t in range(8)) >> 4
             for u in range(WIN_COLS)] for v in range(WIN_ROWS)]


def window_row_from_beats(beats, v):
    row = []
    for u in range(WIN_COLS):
        total = 0
        for t in range(8):
            data = beats[16 * (8 * v + t) + (u >> 2)]
            pair = u & 3
            total += ((data >> (16 * pair)) & 0xFF) + ((data >> (16 * pair + 8)) & 0xFF)
        row.append(total >> 4)
    return row


def ingest(stream):
    """Run the acceptance rules over a list of (data, user, last) beats, with frame_allow always high.

    Returns the event list: ("start",), ("abort",), ("done", beats), ("row", v, means) and
    ("drop",) for a one-beat frame, which never starts.
    """
    events = []
    in_frame = False
    beats = []
    for data, user, last in stream:
        if in_frame and user:
            events.append(("abort",))
            in_frame = False
        if not in_frame:
            if not user:
                continue
            if last:
                events.append(("drop",))
                continue
            events.append(("start",))
            in_frame = True
            beats = [data]
            continue
        k = len(beats)
        beats.append(data)
        if last != (k == FRAME_BEATS - 1):
            events.append(("abort",))
            in_frame = False
            continue
        if (k & 127) == 127:
            v = k >> 7
            events.append(("row", v, window_row_from_beats(beats, v)))
        if k == FRAME_BEATS - 1:
            events.append(("done", list(beats)))
            in_frame = False
    return events


def counts(events):
    """(frames completed, frames dropped) as the status counters hold them."""
    done = sum(1 for event in events if event[0] == "done")
    dropped = sum(1 for event in events if event[0] in ("abort", "drop"))
    return done & 0xFFFF, dropped & 0xFFFF


def banks_from_beats(beats):
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    for k, data in enumerate(beats):
        apply_beat(banks, k, data)
    return banks
