#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pollino import lane, sequencer, top
from pollino import settings as settings_format

GENERATOR = "model/gen_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
MASK32 = 0xFFFFFFFF
NO_TLAST = 0xFFFF


def texture(seed, x, y):
    # same hash as the frame source of the testbench
    h = (seed * 0x9E3779B1 + x * 0x85EBCA77 + y * 0xC2B2AE3D) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return (h >> 8) & 0xFF


def frame(seed, shift_b=0, shift_r=0, length=4096, tlast=4095, no_user=False, dim=0):
    # dim shifts every sample right, for a darker copy of the same scene
    return {"seed": seed, "shift_b": shift_b, "shift_r": shift_r, "length": length,
            "tlast": tlast, "no_user": no_user, "dim": dim}


def encode_frame(item):
    return (item["seed"] & 0xFFFF
            | (item["shift_b"] & 0xFFFF) << 16
            | (item["shift_r"] & 0xFFFF) << 32
            | (item["length"] & 0xFFFF) << 48
            | (item["tlast"] & 0xFFFF) << 64
            | int(item["no_user"]) << 80
            | (item["dim"] & 0xF) << 84)


def frame_beats(item):
    beats = []
    for k in range(item["length"]):
        r = (k & 4095) >> 4
        data = 0
        for i in range(8):
            b = 8 * (k & 15) + i
            sample = texture(item["seed"], b - item["shift_b"], r - item["shift_r"]) >> item["dim"]
            data |= sample << (8 * i)
        beats.append((data, k == 0 and not item["no_user"], k == item["tlast"]))
    return beats


def fan(x, y, heading, fan_half, range_max, range_min=0, beams=127.0, bins=255.0, move=True):
    """A set whose beams span the fan and whose range bins end near range_max.

    x and y are the apex in whole cells. beams and bins give where the fan's
    edge and range_max fall on the frame, so 127 and 255 put them on its last
    beam and bin.
    """
    beam_scale = min(65535, int(beams * 256 * 16384 / (2 * fan_half)))
    range_scale = -(-int(bins * 256) // (range_max - range_min))
    values = {
        "init_x": x << 8,
        "init_y": y << 8,
        "init_heading": heading,
        "fan_half": fan_half,
        "beam_scale": beam_scale,
        "range_scale": range_scale,
        "range_min": range_min,
        "window_angle": 2 * 256 * 16384 // beam_scale if move else 0,
        "window_range": 8 * 256 * 256 // range_scale if move else 0,
        "range_max": range_max,
        "valid": 1,
    }
    return values


# each part is the frames offered between two core resets, as (frame, set)
TESTS = {
    "workload": {
        "sets": [fan(1288, 1282, 8192, 8192, 180, beams=126.9, move=False)],
        "frames": [frame(1), frame(1, 2, 8), frame(1, 3, 4)],
        "parts": [[(0, 0), (1, 0), (2, 0)]],
    },
    "fans": {
        "sets": [fan(2992, 2992, 8192 + 910, 2549, 230), fan(2992, 2992, 16384, 11833, 128),
                 dict(fan(2992, 2992, 0, 8192, 135, move=False), range_scale=65535)],
        "frames": [frame(11), frame(11, 2, 8), frame(11, 3, 4), frame(11, 1, -4, dim=5), frame(11, 1, 0)],
        "parts": [[(0, 0), (1, 0), (2, 1), (3, 1), (4, 2)]],
    },
    "neighbors": {
        "sets": [fan(4016, 4016, 24576, 10000, 150, beams=128.0, bins=257.0)],
        "frames": [frame(21), frame(21, -2, 0), frame(21, -2, -8)],
        "parts": [[(0, 0), (1, 0), (2, 0)]],
        "peaks": {1: (63, 0), 2: (0, 31)},
    },
    "truncated": {
        "sets": [fan(5008, 5008, 0, 6000, 70)],
        "frames": [frame(31), frame(31, 2, 8, length=3000, tlast=NO_TLAST), frame(31, 2, 8),
                   frame(31, 4, 0, length=1001, tlast=1000),
                   frame(31, length=40, tlast=NO_TLAST, no_user=True), frame(31, 4, 8)],
        "parts": [[(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0)]],
    },
    "stalls": {
        "sets": [fan(6032, 6032, 40000, 9000, 110)],
        "frames": [frame(41), frame(41, 2, 8), frame(41, -1, 4)],
        "parts": [[(0, 0), (1, 0), (2, 0)]],
    },
    "core_reset": {
        "sets": [fan(7024, 7024, 12000, 8000, 120)],
        "frames": [frame(51), frame(51, 2, 8), frame(51), frame(51, 2, 8)],
        "parts": [[(0, 0), (1, 0)], [(2, 0), (3, 0)]],
        "reset_in_warp": True,
    },
    "ring_reset": {
        "sets": [fan(8016, 8016, 30000, 7000, 100), fan(9000, 9000, 20000, 9000, 110)],
        "frames": [frame(61), frame(61, 2, 8), frame(61, 4, 16), frame(61, 5, 12)],
        "parts": [[(0, 0), (1, 0), (2, 1), (3, 1)]],
    },
    "reset_min": {
        "sets": [fan(9008, 9008, 5000, 4000, 60), fan(9104, 9040, 50000, 5000, 64)],
        "frames": [frame(71), frame(72), frame(73)],
        "parts": [[(0, 0)], [(1, 1)], [(2, 0)]],
    },
    "writeback_reset": {
        "sets": [fan(10032, 10032, 20000, 6000, 80)],
        "frames": [frame(81), frame(81), frame(81, 2, 8)],
        "parts": [[(0, 0)], [(1, 0), (2, 0)]],
        "reset_in_writeback": True,
    },
    "writeback_stall": {
        "sets": [fan(11024, 11024, 45000, 6000, 60)],
        "frames": [frame(91), frame(91, 2, 8), frame(91, 4, 16)],
        "parts": [[(0, 0), (1, 0), (2, 0)]],
    },
    "edges": {
        "sets": [fan(40, 65490, 61000, 7000, 120, range_min=24), fan(65500, 30, 28000, 6000, 100, range_min=9)],
        "frames": [frame(101), frame(101, 2, 8), frame(101, -3, 4), frame(102),
                   frame(103, length=1, tlast=0), frame(102, 1, -8)],
        "parts": [[(0, 0), (1, 0), (2, 0)], [(3, 1), (4, 1), (5, 1)]],
    },
}

# the map holds data on tiles of these tests' first lists
MAP_TESTS = ["workload", "fans", "neighbors", "truncated", "stalls", "core_reset", "ring_reset",
             "reset_min", "writeback_reset", "writeback_stall"]


def checksum(words):
    value = 0xcbf29ce484222325
    for word in words:
        value = ((value ^ word) * 0x100000001b3) & 0xFFFFFFFFFFFFFFFF
    return value


def first_list(values):
    return sequencer.tile_list(values["init_x"], values["init_y"], values["init_heading"], values)


def initial_map():
    # a few tiles of the first lists hold data, with empty and saturated counts among them
    rng = random.Random(7)
    touched = set()
    for name in MAP_TESTS:
        case = TESTS[name]
        touched.update(sequencer.tile_index(x, y) for x, y in first_list(case["sets"][0]))
    chosen = sorted(touched)[::max(1, len(touched) // 12)][:12]
    counts = [0, 0, 1, 2, 3, 7, 30, 128, 254, 255]
    tiles = {}
    for index in chosen:
        cells = []
        for _ in range(1024):
            count = rng.choice(counts + [rng.randrange(256)])
            intensity = 0 if count == 0 else rng.randrange(256)
            cells.append((count << 8) | intensity)
        tiles[index] = cells
    return tiles


def offer(engine, case, part, results):
    stream = [(frame_beats(case["frames"][f]), case["sets"][s]) for f, s in part]
    for (f, _), result in zip(part, engine.offer(stream)):
        results[f] = result


def run_case(case, tiles):
    """Expected poses and requests by part, allowed tile checksums and the last status."""
    engine = top.Engine(tiles)
    results = {}
    variants = None
    for number, part in enumerate(case["parts"]):
        if number > 0:
            engine.reset()
        uncertain = number == 0 and case.get("reset_in_warp")
        if not uncertain:
            before = copy.deepcopy(engine.words)
            offer(engine, case, part, results)
            if number == 0 and case.get("reset_in_writeback"):
                # the reset cuts the first write-back, so no tile of this part reaches the map
                engine.words = before
            continue

        # the reset falls in the last frame's warp, so each tile holds the
        # contents after one of the frames of this part
        snapshots = []
        for item in part:
            offer(engine, case, [item], results)
            snapshots.append(copy.deepcopy(engine.words))
        variants = snapshots
    last = engine

    finals = [engine.words]
    if variants is not None:
        finals = []
        rest = [item for part in case["parts"][1:] for item in part]
        for words in variants:
            branch = top.Engine()
            branch.words = copy.deepcopy(words)
            offer(branch, case, rest, {})
            finals.append(branch.words)
            last = branch

    allowed = {}
    for words in finals:
        for index, tile in words.items():
            allowed.setdefault(index, set()).add(checksum(tile))
    for index in set(allowed) | set(tiles):
        for words in finals:
            allowed.setdefault(index, set()).add(checksum(words.get(index, [0] * 256)))
    return results, allowed, last.status(), finals[-1]


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        for line in lines:
            handle.write(line + "\n")


def write_case(name, case, results, allowed, status):
    base = os.path.join(CASES, name)
    write(base + "_settings.hex", ["%044x" % settings_format.pack(values) for values in case["sets"]])
    write(base + "_frames.hex", ["%032x" % encode_frame(item) for item in case["frames"]])

    poses = []
    requests = []
    for part in case["parts"]:
        poses.append("1%016x" % 0)
        requests.append("1%06x" % 0)
        for f, _ in part:
            result = results[f]
            if result["accepted"]:
                poses.append("0%016x" % top.pose_word(result["pose"]))
                requests.extend("0%06x" % index for index in result["requests"])
    poses.append("f%016x" % 0)
    requests.append("f%06x" % 0)
    write(base + "_poses.hex", poses)
    write(base + "_requests.hex", requests)

    tiles = []
    for index in sorted(allowed):
        tiles.extend("0%06x%016x" % (index, value) for value in sorted(allowed[index]))
    tiles.append("f%06x%016x" % (0, 0))
    write(base + "_tiles.hex", tiles)
    write(base + "_status.hex", ["%016x" % (status & MASK32)])


def write_map(tiles):
    lines = ["%016x" % len(tiles)]
    for index in sorted(tiles):
        lines.append("%016x" % index)
        lines.extend("%016x" % word for word in top.cells_to_words(tiles[index]))
    write(os.path.join(CASES, "map.hex"), lines)


def coverage(case, results):
    """Cells of the listed tiles that reach the last beams and bins and the bank word edge."""
    counts = {"b126": 0, "b127": 0, "r254": 0, "r255": 0, "r8k7": 0}
    for f, s in case["parts"][0]:
        result = results[f]
        if not result["accepted"]:
            continue
        heading, pos_x, pos_y = result["pose"]
        values = dict(case["sets"][s], heading=heading, pos_x=pos_x, pos_y=pos_y)
        for index in result["requests"]:
            tile_x, tile_y = index & 0x7FF, index >> 11
            for row in range(32):
                for cx in range(32):
                    status, b, _, r, _ = lane.locate_cell(tile_x, tile_y, row, cx, values)
                    if status == "inside":
                        counts["b126"] += b == 126
                        counts["r254"] += r == 254
                        counts["r8k7"] += r & 7 == 7
                    counts["b127"] += status == "beam" and b == 127
                    counts["r255"] += status == "range" and r == 255
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tests", nargs="*", help="tests to write, all by default")
    parser.add_argument("--show-tile", type=lambda text: int(text, 0),
                        help="print the words of this tile index after each test")
    arguments = parser.parse_args()

    os.makedirs(CASES, exist_ok=True)
    tiles = initial_map()
    write_map(tiles)
    for name in arguments.tests or TESTS:
        case = TESTS[name]
        results, allowed, status, final = run_case(case, tiles)
        if arguments.show_tile is not None:
            for word in final.get(arguments.show_tile, [0] * 256):
                print("%016x" % word)
        for f, result in sorted(results.items()):
            if result["accepted"]:
                print("%s frame %d: pose %s, %d tiles, peak %s"
                      % (name, f, result["pose"], len(result["requests"]), result["peak"]))
            else:
                print("%s frame %d: dropped" % (name, f))
        for f, expected in case.get("peaks", {}).items():
            got = results[f]["peak"][:2]
            assert got == expected, (name, f, got, expected)
        if name == "neighbors":
            counts = coverage(case, results)
            print("neighbors coverage:", counts)
            assert all(counts.values()), counts
        write_case(name, case, results, allowed, status)


if __name__ == "__main__":
    main()
