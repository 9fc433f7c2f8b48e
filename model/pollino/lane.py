from .cordic import to_signed, vectoring

BEAMS = 128
BINS = 256
ROW_CELLS = 32
INVERSE_K = 39797
OUTSIDE_LIMIT = 1 << 20

RECIPROCAL = [0] + [round(65536 / (c + 1)) for c in range(1, 256)]


def locate_cell(tile_x, tile_y, row, cx, settings):
    # returns (status, b, fb, r, fr), the indices are None where they were not reached
    xc = (((tile_x * 32 + cx) << 8) + 128) & 0xFFFFFF
    yc = (((tile_y * 32 + row) << 8) + 128) & 0xFFFFFF
    dx = to_signed(xc - settings["pos_x"], 24)
    dy = to_signed(yc - settings["pos_y"], 24)
    if abs(dx) >= OUTSIDE_LIMIT or abs(dy) >= OUTSIDE_LIMIT:
        return "far", None, None, None, None

    rho, phi = vectoring(dx, dy)
    rho_q8 = (rho * INVERSE_K) >> 16
    range_q8 = ((rho_q8 - (settings["range_min"] << 8)) * settings["range_scale"]) >> 8
    r, fr = range_q8 >> 8, range_q8 & 255

    # the bearing is taken modulo one turn before the fan offset is added
    fan_half = settings["fan_half"]
    bearing = to_signed(phi - settings["heading"], 16) + fan_half
    if bearing < 0 or bearing > 2 * fan_half:
        return "fan", None, None, r, fr

    beam_q8 = (bearing * settings["beam_scale"]) >> 14
    b, fb = beam_q8 >> 8, beam_q8 & 255
    if range_q8 < 0:
        return "near", b, fb, r, fr
    if b >= BEAMS - 1:
        return "beam", b, fb, r, fr
    if r >= BINS - 1:
        return "range", b, fb, r, fr
    return "inside", b, fb, r, fr


def map_cell(tile_x, tile_y, row, cx, settings):
    # returns None for a cell outside the frame, else (b, fb, r, fr)
    status, b, fb, r, fr = locate_cell(tile_x, tile_y, row, cx, settings)
    if status != "inside":
        return None
    return b, fb, r, fr


def bank_of(b, r):
    return (b + 2 * (r >> 3)) & 7


def address_of(b, r):
    return (b >> 3) * 32 + (r >> 3)


def bank_words(b, r):
    # (slot, bank, address) of every bank word that the neighborhood of (b, r) reads.
    # The words lie in consecutive banks, and each is requested on slot bank & 3.
    words = [(b, r), (b + 1, r)]
    if r & 7 == 7:
        words += [(b, r + 1), (b + 1, r + 1)]
    return [(bank_of(beam, bin_) & 3, bank_of(beam, bin_), address_of(beam, bin_)) for beam, bin_ in words]


def bank_images(frame):
    # frame[b][r] to eight banks of 512 words
    banks = [[0] * 512 for _ in range(8)]
    for b in range(BEAMS):
        for r in range(BINS):
            banks[bank_of(b, r)][address_of(b, r)] |= (int(frame[b][r]) & 255) << (8 * (r & 7))
    return banks


def neighborhood(frame, b, r):
    return (int(frame[b][r]), int(frame[b + 1][r]), int(frame[b][r + 1]), int(frame[b + 1][r + 1]))


def bilinear(s00, s10, s01, s11, fb, fr):
    top = s00 * (256 - fb) + s10 * fb
    bottom = s01 * (256 - fb) + s11 * fb
    return (top * (256 - fr) + bottom * fr + 32768) >> 16


def blend(cell, sample):
    # cell is {count, intensity}
    intensity, count = cell & 255, cell >> 8
    if count == 0:
        intensity = sample
    else:
        intensity += ((sample - intensity) * RECIPROCAL[count] + 32768) >> 16
    count = min(count + 1, 255)
    return (count << 8) | intensity


def warp_row(frame, words, tile_x, tile_y, row, settings):
    # words: the row's eight tile words, returns the blended words
    cells = [(words[cx >> 2] >> (16 * (cx & 3))) & 0xFFFF for cx in range(ROW_CELLS)]
    for cx in range(ROW_CELLS):
        mapped = map_cell(tile_x, tile_y, row, cx, settings)
        if mapped is None:
            continue
        b, fb, r, fr = mapped
        cells[cx] = blend(cells[cx], bilinear(*neighborhood(frame, b, r), fb, fr))
    return [sum(cells[4 * k + j] << (16 * j) for j in range(4)) for k in range(8)]
