FIELDS = [
    ("init_x", 0, 24),
    ("init_y", 24, 24),
    ("init_heading", 48, 16),
    ("fan_half", 64, 16),
    ("beam_scale", 80, 16),
    ("range_scale", 96, 16),
    ("range_min", 112, 8),
    ("window_angle", 120, 16),
    ("window_range", 136, 16),
    ("range_max", 152, 16),
    ("valid", 175, 1),
]

SETTINGS_BITS = 176


def pack(values):
    word = 0
    for name, low, width in FIELDS:
        word |= (values.get(name, 0) & ((1 << width) - 1)) << low
    return word


def unpack(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}
