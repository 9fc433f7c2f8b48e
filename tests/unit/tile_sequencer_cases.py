import sys

from model.pollino.sequencer import tile_index, tile_list

HALF_TILE = 16 << 8

CASES = [
    # pos_x, pos_y, heading, fan_half, range_min, range_max, writeback delay, warps
    ((16 << 8) + 128, (29 << 8) + 128, 16384, 12000, 0, 100, 40, 1),
    (((1000 << 5) << 8) + HALF_TILE, ((1000 << 5) << 8) + HALF_TILE, 8192, 2549, 4, 181, 40, 1),
    (((500 << 5) << 8) + HALF_TILE, ((700 << 5) << 8) + HALF_TILE, 0, 11833, 0, 128, 40, 1),
    (0x123456, 0x0789AB, 40000, 5000, 10, 150, 40, 1),
    (0x000310, 0xFFFF00, 30000, 16000, 0, 90, 40, 1),
    (0x654321, 0x2468AC, 32768, 8000, 200, 240, 40, 1),
    (0x400000, 0x400000, 49152, 3000, 0, 60, 40, 1),
    # same tiles twice with slow writebacks: later requests must wait
    (0x300080, 0x300080, 0x2000, 6000, 0, 70, 400, 2),
]


def main(path):
    with open(path, "w") as out:
        for pos_x, pos_y, heading, fan_half, range_min, range_max, delay, warps in CASES:
            settings = {"fan_half": fan_half, "range_min": range_min, "range_max": range_max}
            tiles = tile_list(pos_x, pos_y, heading, settings)
            out.write("%x %x %x %x %x %x %d %d %d\n" % (pos_x, pos_y, heading, fan_half, range_min,
                                                       range_max, delay, warps, len(tiles)))
            out.write(" ".join("%x" % tile_index(*tile) for tile in tiles) + "\n")


if __name__ == "__main__":
    main(sys.argv[1])
