from .fft import transform, bit_reverse

COLUMNS = 64
ROWS = 32
WINDOW_SCALE = 6


def magnitude(value):
    # |-32768| counts as 32767
    return min(abs(value), 32767)


def normalization_shift(largest):
    if largest == 0:
        return 0
    return max(0, 14 - (largest.bit_length() - 1))


def to_unsigned16(value):
    return value & 0xFFFF


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def bin_location(u, v):
    # (macro, address, half)
    return u & 1, (u >> 1) * 16 + (v >> 1), v & 1


class SpectrumBuffer:

    def __init__(self):
        self.macros = [[0] * 512, [0] * 512]

    def read(self, u, v):
        macro, address, half = bin_location(u, v)
        word = self.macros[macro][address] >> (32 * half)
        return to_signed16(word), to_signed16(word >> 16)

    def write(self, u, v, value):
        macro, address, half = bin_location(u, v)
        packed = (to_unsigned16(value[1]) << 16) | to_unsigned16(value[0])
        word = self.macros[macro][address] & ~(0xFFFFFFFF << (32 * half))
        self.macros[macro][address] = word | (packed << (32 * half))


class PassMaximum:

    def __init__(self):
        self.largest = 0

    def add(self, value):
        self.largest |= magnitude(value[0]) | magnitude(value[1])

    def shift(self):
        return normalization_shift(self.largest)


def shifted(value, shift):
    return value[0] << shift, value[1] << shift


# correlate(index, re, im) -> (re, im) is called for every forward range output in stream order,
# index = 32 * u + position, where the range frequency is bit_reverse(position, 5). It returns the
# phasor for that bin. Without a reference its result is dropped and the frame ends there.
# emit(re, im, u, v, neighbor) takes the inverse bearing stream row by row, u being the bearing
# lag of each output position, then the three recomputed rows with neighbor set.
class SpectrumEngine:

    def __init__(self):
        self.buffer = SpectrumBuffer()
        self.shifts = {}

    def forward_bearing(self, window):
        maximum = PassMaximum()
        for v in range(ROWS):
            row = [(window[v][u] << WINDOW_SCALE, 0) for u in range(COLUMNS)]
            for position, value in enumerate(transform(row)):
                maximum.add(value)
                self.buffer.write(bit_reverse(position, 6), v, value)
        self.shifts['forward_range'] = maximum.shift()

    def forward_range(self, correlate, has_reference):
        shift = self.shifts['forward_range']
        maximum = PassMaximum()
        columns = []
        for u in range(COLUMNS):
            column = [shifted(self.buffer.read(u, v), shift) for v in range(ROWS)]
            columns.append(transform(column))
        for u, outputs in enumerate(columns):
            for position, value in enumerate(outputs):
                phasor = correlate(32 * u + position, value[0], value[1])
                if has_reference:
                    maximum.add(phasor)
                    self.buffer.write(u, bit_reverse(position, 5), phasor)
        self.shifts['inverse_range'] = maximum.shift()

    def inverse_range(self):
        shift = self.shifts['inverse_range']
        maximum = PassMaximum()
        for u in range(COLUMNS):
            column = [shifted(self.buffer.read(u, v), shift) for v in range(ROWS)]
            for position, value in enumerate(transform(column, inverse=True)):
                maximum.add(value)
                self.buffer.write(u, bit_reverse(position, 5), value)
        self.shifts['inverse_bearing'] = maximum.shift()

    def bearing_row(self, v, emit, neighbor):
        shift = self.shifts['inverse_bearing']
        row = [shifted(self.buffer.read(u, v), shift) for u in range(COLUMNS)]
        for position, value in enumerate(transform(row, inverse=True)):
            emit(value[0], value[1], bit_reverse(position, 6), v, neighbor)

    def inverse_bearing(self, emit):
        for v in range(ROWS):
            self.bearing_row(v, emit, False)

    def neighbor_rows(self, peak_row, emit):
        for offset in (-1, 0, 1):
            self.bearing_row((peak_row + offset) % ROWS, emit, True)


def peak_row_of(stream):
    best = None
    for re, im, u, v, neighbor in stream:
        if not neighbor and (best is None or re > best[0]):
            best = (re, u, v)
    return best[2]


def process_frame(engine, window, correlate, has_reference, choose_row=peak_row_of):
    stream = []

    def emit(re, im, u, v, neighbor):
        stream.append((re, im, u, v, neighbor))

    engine.forward_bearing(window)
    engine.forward_range(correlate, has_reference)
    if not has_reference:
        return stream
    engine.inverse_range()
    engine.inverse_bearing(emit)
    engine.neighbor_rows(choose_row(stream), emit)
    return stream
