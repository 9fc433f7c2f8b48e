#!/usr/bin/env python3
"""Writes warp lane bench vectors and the tile words that the model expects."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.pollino import lane  # noqa: E402

MAX_WARPS = 16


def angle(degrees):
    return round(degrees * 65536 / 360) & 0xFFFF


def make_settings(rng, apex_x, apex_y, heading_degrees, fan_degrees, bins_per_cell, range_min, beam_edge):
    fan_half = angle(fan_degrees / 2)
    return {
        "heading": angle(heading_degrees),
        "pos_x": ((apex_x << 8) + rng.randrange(256)) & 0xFFFFFF,
        "pos_y": ((apex_y << 8) + rng.randrange(256)) & 0xFFFFFF,
        "fan_half": fan_half,
        # beam_edge is the beam index reached at the counter-clockwise edge
        "beam_scale": min(0xFFFF, round(beam_edge * 256 * 16384 / (2 * fan_half))),
        "range_scale": round(bins_per_cell * 256),
        "range_min": range_min,
    }


def tile_status(tile_x, tile_y, settings):
    return [[lane.locate_cell(tile_x, tile_y, row, cx, settings) for cx in range(32)] for row in range(32)]


def random_tile_words(rng):
    words = []
    for _ in range(256):
        word = 0
        for j in range(4):
            pick = rng.random()
            if pick < 0.3:
                count = 0
            elif pick < 0.4:
                count = 255
            elif pick < 0.5:
                count = 254
            else:
                count = rng.randrange(1, 254)
            word |= ((count << 8) | rng.randrange(256)) << (16 * j)
        words.append(word)
    return words


def categories(located, count):
    status, b, _, r, _ = located
    found = set()
    found.add(status)
    if status == "inside":
        if r & 7 == 7:
            found.add("range 8k+7")
        if b == 126:
            found.add("beam 126")
        if r == 254:
            found.add("range 254")
        if count == 255:
            found.add("count stays 255")
        if count == 254:
            found.add("count reaches 255")
        if count == 0:
            found.add("count 0")
    if status == "beam" and b == 127:
        found.add("beam 127")
    if status == "range" and r == 255:
        found.add("range 255")
    return found


class Warp:
    def __init__(self, rng, settings):
        self.settings = settings
        self.frame = [[rng.randrange(256) for _ in range(lane.BINS)] for _ in range(lane.BEAMS)]
        self.slots = []
        self.cache = [0] * 2048
        self.tasks = []

    def add_tile(self, rng, tile_x, tile_y):
        slot = len(self.slots)
        self.slots.append((tile_x, tile_y))
        self.cache[slot * 256:(slot + 1) * 256] = random_tile_words(rng)
        return slot

    def expected(self):
        cache = list(self.cache)
        for tile_x, tile_y, row, slot in self.tasks:
            base = slot * 256 + row * 8
            cache[base:base + 8] = lane.warp_row(self.frame, cache[base:base + 8], tile_x, tile_y, row, self.settings)
        return cache


def directed_warp(rng, settings, tile_span, rows_per_tile, wanted):
    warp = Warp(rng, settings)
    apex_tx = (settings["pos_x"] >> 13) & 2047
    apex_ty = (settings["pos_y"] >> 13) & 2047
    candidates = []
    for ty in range(apex_ty - tile_span, apex_ty + tile_span + 1):
        for tx in range(apex_tx - tile_span, apex_tx + tile_span + 1):
            located = tile_status(tx & 2047, ty & 2047, settings)
            inside = sum(cell[0] == "inside" for row in located for cell in row)
            if inside:
                candidates.append((tx & 2047, ty & 2047, located))
    rng.shuffle(candidates)

    # tiles that reach the rare cases first, then the rest
    def rare(item):
        found = set()
        for row in item[2]:
            for cell in row:
                found |= categories(cell, 1)
        return len(found & wanted)

    candidates.sort(key=rare, reverse=True)
    covered = set()
    for tile_x, tile_y, located in candidates[:8]:
        slot = warp.add_tile(rng, tile_x, tile_y)
        row_found = []
        for row in range(32):
            found = set()
            for cx in range(32):
                word = warp.cache[slot * 256 + row * 8 + (cx >> 2)]
                count = (word >> (16 * (cx & 3) + 8)) & 255
                found |= categories(located[row][cx], count)
            row_found.append(found)
        rows = set(rng.sample(range(32), rows_per_tile))
        for row in range(32):
            if row_found[row] - covered:
                rows.add(row)
        for row in sorted(rows, key=lambda _: rng.random()):
            warp.tasks.append((tile_x, tile_y, row, slot))
            covered |= row_found[row]
    return warp, covered


def full_tiles(rng, settings, want, fill):
    # tiles whose every cell is inside (fill True) or outside (fill False)
    warp = Warp(rng, settings)
    apex_tx = settings["pos_x"] >> 13
    apex_ty = settings["pos_y"] >> 13
    for ty in range(apex_ty - 9, apex_ty + 10):
        for tx in range(apex_tx - 9, apex_tx + 10):
            if len(warp.slots) == want:
                break
            corners = [lane.locate_cell(tx, ty, row, cx, settings)[0] for row in (0, 31) for cx in (0, 31)]
            if fill and corners.count("inside") < 4:
                continue
            if not fill and corners.count("fan") < 4:
                continue
            located = tile_status(tx, ty, settings)
            statuses = {cell[0] for row in located for cell in row}
            if statuses != ({"inside"} if fill else {"fan"}):
                continue
            slot = warp.add_tile(rng, tx, ty)
            for row in range(32):
                warp.tasks.append((tx, ty, row, slot))
    assert len(warp.slots) == want, "geometry gives too few tiles"
    return warp


def write_vectors(out, warps):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "settings.hex"), "w") as handle:
        for warp in warps:
            s = warp.settings
            for value in (s["heading"], s["pos_x"], s["pos_y"], s["fan_half"], s["beam_scale"],
                          s["range_scale"], s["range_min"], len(warp.tasks)):
                handle.write(f"{value:08x}\n")
    with open(os.path.join(out, "tasks.hex"), "w") as handle:
        for warp in warps:
            for tile_x, tile_y, row, slot in warp.tasks:
                handle.write(f"{(slot << 27) | (row << 22) | (tile_y << 11) | tile_x:08x}\n")
    with open(os.path.join(out, "banks.hex"), "w") as handle:
        for warp in warps:
            for bank in lane.bank_images(warp.frame):
                handle.writelines(f"{word:016x}\n" for word in bank)
    with open(os.path.join(out, "cache_in.hex"), "w") as handle:
        for warp in warps:
            handle.writelines(f"{word:016x}\n" for word in warp.cache)
    with open(os.path.join(out, "cache_out.hex"), "w") as handle:
        for warp in warps:
            handle.writelines(f"{word:016x}\n" for word in warp.expected())
    with open(os.path.join(out, "warps.txt"), "w") as handle:
        handle.write(f"{len(warps)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--set", choices=("directed", "throughput"), default="directed")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    warps = []

    if args.set == "directed":
        wanted = {"range 8k+7", "beam 126", "beam 127", "range 254", "range 255", "fan",
                  "count stays 255", "count reaches 255", "count 0", "near"}
        covered = set()
        wide = make_settings(rng, 20000, 31000, rng.uniform(0, 360), 130, 2.0, 4, 127.4)
        for settings, span, rows in (
            (wide, 5, 3),
            (make_settings(rng, 41000, 9000, rng.uniform(0, 360), 40, 0.75, 20, 127.6), 8, 2),
            (make_settings(rng, 300, 65300, rng.uniform(0, 360), 170, 1.6, 0, 127.2), 6, 2),
        ):
            warp, found = directed_warp(rng, settings, span, rows, wanted)
            warps.append(warp)
            covered |= found

        # the same bank words again with a new frame, so held words must not survive a warp
        repeat = Warp(rng, wide)
        repeat.slots = warps[0].slots
        repeat.cache = random_tile_words(rng) * 8
        repeat.tasks = warps[0].tasks
        warps.append(repeat)

        # every cell maps near bin (0, 0), so a word held over from the last warp would be reused
        tiny = make_settings(rng, 5000, 5000, 45, 90, 0.004, 0, 0.5)
        for _ in range(2):
            warp = Warp(rng, tiny)
            slot = warp.add_tile(rng, 157, 157)
            for row in rng.sample(range(32), 3):
                warp.tasks.append((157, 157, row, slot))
            warps.append(warp)

        # cells out to the 4096-cell limit, where the vectoring words are widest
        for heading in (20, 110, 200, 290):
            distant = make_settings(rng, 30000, 30000, heading, 170, 0.06, 0, 127.0)
            warp = Warp(rng, distant)
            for distance in (700, 1600, 2500, 3400, 4040):
                bearing = math.radians(heading + rng.uniform(-80, 80))
                tile_x = int(30000 + distance * math.cos(bearing)) >> 5
                tile_y = int(30000 + distance * math.sin(bearing)) >> 5
                slot = warp.add_tile(rng, tile_x, tile_y)
                for row in rng.sample(range(32), 2):
                    warp.tasks.append((tile_x, tile_y, row, slot))
            warps.append(warp)

        # far cells and position wrap
        far = make_settings(rng, 10, 65530, 90, 120, 1.0, 0, 127.0)
        warp = Warp(rng, far)
        for tile_x, tile_y in ((0, 2047), (2047, 2047), (0, 0), (140, 2047), (0, 1900)):
            slot = warp.add_tile(rng, tile_x, tile_y)
            for row in rng.sample(range(32), 4):
                warp.tasks.append((tile_x, tile_y, row, slot))
                covered |= {c for cx in range(32) for c in categories(lane.locate_cell(tile_x, tile_y, row, cx, far), 1)}
        warps.append(warp)

        missing = (wanted | {"far"}) - covered
        print("covered:", ", ".join(sorted(covered)))
        if missing:
            print("not covered:", ", ".join(sorted(missing)))
            return 1
    else:
        wide = make_settings(rng, 30000, 30000, 30, 150, 1.0, 0, 127.0)
        warps.append(full_tiles(rng, wide, 8, True))
        warps.append(full_tiles(rng, wide, 4, False))

    assert len(warps) <= MAX_WARPS
    write_vectors(args.out, warps)
    cells = sum(len(w.tasks) for w in warps) * 32
    print(f"{len(warps)} warps, {cells} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
