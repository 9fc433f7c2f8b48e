SLOTS = 8
WORDS = 256
BEATS = 128
MACROS = 4


def cell_word(cx, cy):
    return cy * 8 + (cx >> 2)


def cell_shift(cx):
    return 16 * (cx & 3)


def pack_cell(intensity, count):
    return ((count & 0xFF) << 8) | (intensity & 0xFF)


def unpack_cell(value):
    return value & 0xFF, (value >> 8) & 0xFF


def tile_words(cells):
    # cells[cy][cx] = (intensity, count)
    words = [0] * WORDS
    for cy in range(32):
        for cx in range(32):
            words[cell_word(cx, cy)] |= pack_cell(*cells[cy][cx]) << cell_shift(cx)
    return words


def tile_cells(words):
    return [[unpack_cell(words[cell_word(cx, cy)] >> cell_shift(cx)) for cx in range(32)]
            for cy in range(32)]


def beat_data(words, beat):
    return (words[2 * beat + 1] << 64) | words[2 * beat]


def beats(words):
    return [beat_data(words, beat) for beat in range(BEATS)]


def words_from_beats(data):
    words = []
    for value in data:
        words.append(value & ((1 << 64) - 1))
        words.append(value >> 64)
    return words


def cache_location(slot, word):
    # (macro, address)
    return word & 3, slot * 64 + (word >> 2)


def beat_macros(beat):
    # the two macros that one stream beat touches
    return (2 * beat) & 3, (2 * beat + 1) & 3


def stream_user(tile_index, first):
    return (int(first) << 22) | (tile_index & 0x3FFFFF)
