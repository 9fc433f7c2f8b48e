import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

WIDTH = 1200
VIOLATION = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                       r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = [(int(x) / units, int(y) / units) for x, y in
              re.findall(r"RM_IHPSG13_\w+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)]
    if not macros:
        raise ValueError(f"{path}: no SRAM found")
    return die, macros


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()
    try:
        die, macros = read_def(args.def_file)
        found = VIOLATION.findall(Path(args.report).read_text())
    except (OSError, ValueError, TypeError) as error:
        print(f"congestion picture: {error}")
        return 1
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (WIDTH * height * 3)

    def fill(x0, y0, x1, y1, color):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                pixels[(row * WIDTH + x) * 3:(row * WIDTH + x) * 3 + 3] = bytes(color)

    # sram outlines in grey, overflowing gcells from yellow to red by their excess tracks
    for x, y in macros:
        fill(x, y, x + 784.48, y + 191.34, (190, 190, 190))
    total = 0
    for kind, capacity, usage, congestion, x0, y0, x1, y1 in found:
        excess = int(congestion)
        total += excess
        level = min(1.0, excess / 10.0)
        fill(float(x0), float(y0), float(x1), float(y1), (255, int(220 * (1 - level)), 0))
    write_png(args.png, pixels, WIDTH, height)
    print(f"global_route_overflow_tracks {total}")
    print(f"overflowing_gcells {len(found)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
