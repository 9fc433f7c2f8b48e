from .cordic import rotation, to_signed, vectoring

BINS = 2048
COLUMNS = 64
ROWS = 32


def lag(index, size):
    return index - size if index >= size // 2 else index


def refine(minus, center, plus):
    # parabolic sub-bin offset in 1/256 bin, truncated toward zero
    numerator = (minus - plus) * 128
    divisor = minus - 2 * center + plus
    if divisor == 0:
        return 0
    quotient = abs(numerator) // abs(divisor)
    if (numerator < 0) != (divisor < 0):
        quotient = -quotient
    return max(-128, min(128, quotient))


class PhaseCorrelator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.reference = [0] * BINS
        self.has_reference = False
        self.frame_reference = False
        self.heading = 0
        self.pos_x = 0
        self.pos_y = 0
        self.settings = {}
        self.start_frame({})

    def start_frame(self, settings):
        # settings: the active set as returned by settings.unpack
        self.settings = dict(settings)
        self.frame_reference = self.has_reference
        self.peak = None
        self.peak_u = 0
        self.peak_v = 0
        self.neighbors = {}
        self.offsets = (0, 0)
        self.trace = {}

    # forward range pass

    def phase(self, re, im):
        return vectoring(to_signed(re, 16), to_signed(im, 16))[1]

    def forward_bin(self, index, re, im):
        phase = self.phase(re, im)
        previous = self.reference[index] if self.frame_reference else 0
        self.reference[index] = phase
        if index == BINS - 1:
            self.has_reference = True
        return rotation((phase - previous) & 0xFFFF)

    def forward_pass(self, bins):
        # bins: (re, im) in forward range pass order
        return [self.forward_bin(index, re, im) for index, (re, im) in enumerate(bins)]

    # peak search over the inverse bearing pass

    def peak_sample(self, u, v, re):
        re = to_signed(re, 16)
        if self.peak is None or re > self.peak:
            self.peak = re
            self.peak_u = u
            self.peak_v = v

    def peak_stream(self, samples):
        # samples: (u, v, re) in stream order
        for u, v, re in samples:
            self.peak_sample(u, v, re)
        return self.peak_u, self.peak_v

    def neighbor_rows(self):
        # rows to recompute, nb_row is the middle one
        v = self.peak_v
        return [(v - 1) % ROWS, v, (v + 1) % ROWS]

    def neighbor_sample(self, u, v, re):
        u0 = self.peak_u
        v0 = self.peak_v
        re = to_signed(re, 16)
        if v == v0 and u == u0:
            self.neighbors['center'] = re
        if v == v0 and u == (u0 - 1) % COLUMNS:
            self.neighbors['u_minus'] = re
        if v == v0 and u == (u0 + 1) % COLUMNS:
            self.neighbors['u_plus'] = re
        if u == u0 and v == (v0 - 1) % ROWS:
            self.neighbors['v_minus'] = re
        if u == u0 and v == (v0 + 1) % ROWS:
            self.neighbors['v_plus'] = re

    def neighbor_pass(self, rows):
        # rows: {v: list of 64 re values in u order} for the recomputed rows
        for v, values in rows.items():
            for u, re in enumerate(values):
                self.neighbor_sample(u, v, re)
        return self.refine()

    def refine(self):
        n = self.neighbors
        du = refine(n['u_minus'], n['center'], n['u_plus'])
        dv = refine(n['v_minus'], n['center'], n['v_plus'])
        self.offsets = (du, dv)
        return self.offsets

    # pose

    def initial_pose(self):
        s = self.settings
        self.heading = s.get('init_heading', 0) & 0xFFFF
        self.pos_x = s.get('init_x', 0) & 0xFFFFFF
        self.pos_y = s.get('init_y', 0) & 0xFFFFFF
        return self.pose()

    def pose(self):
        return self.heading, self.pos_x, self.pos_y

    def pose_update(self):
        if not self.frame_reference:
            return self.initial_pose()
        du, dv = self.offsets
        lu = lag(self.peak_u, COLUMNS)
        lv = lag(self.peak_v, ROWS)
        turn = ((lu * 256 + du) * self.settings.get('window_angle', 0)) >> 8
        heading = (self.heading - turn) & 0xFFFF
        move = -(((lv * 256 + dv) * self.settings.get('window_range', 0)) >> 8)
        cos, sin = rotation(heading)
        self.heading = heading
        self.pos_x = (self.pos_x + ((move * cos) >> 14)) & 0xFFFFFF
        self.pos_y = (self.pos_y + ((move * sin) >> 14)) & 0xFFFFFF
        self.trace = {'turn': turn, 'move': move, 'cos': cos, 'sin': sin}
        return self.pose()
