import math

from .cordic import rotation

TILE_CELLS = 32
TILE_Q8 = TILE_CELLS << 8
CENTER_LOW = 128
CENTER_HIGH = ((TILE_CELLS - 1) << 8) + 128
CORNER_STEP = (TILE_CELLS - 1) << 8


def edge_margin(range_max):
    # covers the rotation and vectoring CORDIC angle errors out to range_max
    return (range_max + 256) << 13


def candidate_box(pos, range_max):
    apex_cell = pos >> 8
    low = max(apex_cell - range_max, 0)
    high = min(apex_cell + range_max, 65535)
    return low >> 5, high >> 5


def near_cells(apex, tile):
    # whole cells, rounded down, from the apex to the nearest cell center of the tile
    low = (tile << 13) + CENTER_LOW
    high = (tile << 13) + CENTER_HIGH
    if apex < low:
        return (low - apex) >> 8
    if apex > high:
        return (apex - high) >> 8
    return 0


def far_cells(apex, tile):
    # whole cells, rounded up and saturated at 256, to the farthest cell center
    low = (tile << 13) + CENTER_LOW
    high = (tile << 13) + CENTER_HIGH
    distance = max(abs(apex - low), abs(apex - high))
    return min((distance + 255) >> 8, 256)


def edge_setup(pos_x, pos_y, heading, fan_half, range_max):
    margin = edge_margin(range_max)
    cw_cos, cw_sin = rotation((heading - fan_half) & 0xFFFF)
    ccw_cos, ccw_sin = rotation((heading + fan_half) & 0xFFFF)

    # cross product bounds over the four corners, relative to the low corner
    cw_max = max(0, -cw_sin * CORNER_STEP) + max(0, cw_cos * CORNER_STEP)
    ccw_min = min(0, -ccw_sin * CORNER_STEP) + min(0, ccw_cos * CORNER_STEP)
    return {
        "cw": (cw_cos, cw_sin),
        "ccw": (ccw_cos, ccw_sin),
        "cw_limit": -margin - cw_max,
        "ccw_limit": margin - ccw_min,
    }


def cross(direction, pos_x, pos_y, tile_x, tile_y):
    cos, sin = direction
    dx = (tile_x << 13) + CENTER_LOW - pos_x
    dy = (tile_y << 13) + CENTER_LOW - pos_y
    return cos * dy - sin * dx


def tile_accepted(tile_x, tile_y, pos_x, pos_y, range_min, range_max, edges):
    near_x = near_cells(pos_x, tile_x)
    near_y = near_cells(pos_y, tile_y)
    if near_x > range_max or near_y > range_max:
        return False
    if near_x * near_x + near_y * near_y > range_max * range_max:
        return False

    far_x = far_cells(pos_x, tile_x)
    far_y = far_cells(pos_y, tile_y)
    inner = max(range_min - 1, 0)
    if far_x * far_x + far_y * far_y < inner * inner:
        return False

    if cross(edges["cw"], pos_x, pos_y, tile_x, tile_y) < edges["cw_limit"]:
        return False
    if cross(edges["ccw"], pos_x, pos_y, tile_x, tile_y) > edges["ccw_limit"]:
        return False
    return True


def tile_list(pos_x, pos_y, heading, settings):
    fan_half = settings["fan_half"]
    range_min = settings["range_min"]
    range_max = settings["range_max"]
    edges = edge_setup(pos_x, pos_y, heading, fan_half, range_max)
    x_first, x_last = candidate_box(pos_x, range_max)
    y_first, y_last = candidate_box(pos_y, range_max)

    tiles = []
    for tile_y in range(y_first, y_last + 1):
        for tile_x in range(x_first, x_last + 1):
            if tile_accepted(tile_x, tile_y, pos_x, pos_y, range_min, range_max, edges):
                tiles.append((tile_x, tile_y))
    return tiles


def tile_index(tile_x, tile_y):
    return (tile_y << 11) | tile_x


def _cell_in_fan(x, y, pos_x, pos_y, heading, fan_half, range_min, range_max):
    dx = (x * 256 + 128 - pos_x) / 256.0
    dy = (y * 256 + 128 - pos_y) / 256.0
    distance = math.hypot(dx, dy)
    if distance > range_max or distance < range_min:
        return False
    if distance == 0:
        return True
    offset = math.atan2(dy, dx) - heading * 2 * math.pi / 65536
    offset = (offset + math.pi) % (2 * math.pi) - math.pi
    return abs(offset) <= fan_half * 2 * math.pi / 65536


def touched_tiles(pos_x, pos_y, heading, settings):
    # exact floating-point reference by cell centers, for checking only
    range_max = settings["range_max"]
    apex_x = pos_x >> 8
    apex_y = pos_y >> 8
    touched = set()
    for y in range(max(apex_y - range_max, 0), min(apex_y + range_max, 65535) + 1):
        for x in range(max(apex_x - range_max, 0), min(apex_x + range_max, 65535) + 1):
            if _cell_in_fan(x, y, pos_x, pos_y, heading, settings["fan_half"],
                            settings["range_min"], range_max):
                touched.add((x >> 5, y >> 5))
    return touched


def _self_test():
    # apex at cell (16, 29) heading +y, outer range 100: tile (0, 4) is entered
    # by the arc between its corners and must be listed
    settings = {"fan_half": 12000, "range_min": 0, "range_max": 100}
    pos_x = (16 << 8) + 128
    pos_y = (29 << 8) + 128
    tiles = tile_list(pos_x, pos_y, 16384, settings)
    assert (0, 4) in tiles, tiles
    assert touched_tiles(pos_x, pos_y, 16384, settings) <= set(tiles)

    # 28 degree fan at 45 degrees
    settings = {"fan_half": 2549, "range_min": 4, "range_max": 181}
    pos_x = ((1000 << 5) + 16) << 8
    pos_y = ((1000 << 5) + 16) << 8
    tiles = tile_list(pos_x, pos_y, 8192, settings)
    assert touched_tiles(pos_x, pos_y, 8192, settings) <= set(tiles)
    box = candidate_box(pos_x, 181)
    assert len(tiles) < (box[1] - box[0] + 1) ** 2 // 2, len(tiles)


if __name__ == "__main__":
    _self_test()
    print("sequencer self-test passed")
