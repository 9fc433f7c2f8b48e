import argparse
import hashlib
import re
import sys
from decimal import Decimal
from pathlib import Path

COLUMNS = ["pin", "edge", "layer", "x", "y", "width", "height"]
EDGES = ["west", "south", "east", "north"]

# a shape (x, y) of a pin turned by the pin's orientation, as the DEF reference gives it
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
SHAPE = re.compile(rf"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?{POINT}\s*{POINT}")
PLACEMENT = re.compile(rf"\+\s*(PLACED|FIXED|COVER|FIRM)\s+{POINT}\s+(\S+)")


class InputError(Exception):
    pass


def read_header(handle, path):
    units = die = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [int(value) for value in re.findall(NUMBER, line)]
            if len(points) != 4:
                raise InputError(f"{path}: the die is not a rectangle: {line.strip()}")
            die = points
        elif re.match(r"PINS\s+\d+\s*;", line):
            if units is None or die is None:
                raise InputError(f"{path}: no UNITS or DIEAREA before PINS")
            return units, die, int(line.split()[1])
    raise InputError(f"{path} has no PINS section")


def read_statements(handle, path):
    statement = []
    for line in handle:
        if line.startswith("END PINS"):
            if "".join(statement).strip():
                raise InputError(f"{path}: unfinished pin at END PINS")
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(part.strip() for part in statement)
            statement = []
    raise InputError(f"{path}: PINS section has no END")


def pin_row(statement, units, die):
    words = statement.split()
    if words[0] != "-" or len(words) < 2:
        raise InputError(f"unparsed pin: {statement[:80]}")
    name = words[1].replace("\\", "")

    shapes = SHAPE.findall(statement)
    placements = PLACEMENT.findall(statement)
    if not placements:
        raise InputError(f"pin {name} is not placed")
    if "POLYGON" in words or "VIA" in words or len(shapes) != 1 or len(placements) != 1:
        raise InputError(f"pin {name} has {len(shapes)} rectangles and {len(placements)} placements, "
                         "the table takes one of each")
    layer, *corners = shapes[0]
    status, origin_x, origin_y, orient = placements[0]
    if orient not in TURNS:
        raise InputError(f"pin {name} has orientation {orient}")

    low = TURNS[orient](int(corners[0]), int(corners[1]))
    high = TURNS[orient](int(corners[2]), int(corners[3]))
    x_low, x_high = sorted((low[0], high[0]))
    y_low, y_high = sorted((low[1], high[1]))
    x_low, x_high = x_low + int(origin_x), x_high + int(origin_x)
    y_low, y_high = y_low + int(origin_y), y_high + int(origin_y)

    die_x_low, die_y_low, die_x_high, die_y_high = die
    touches = {
        "west": x_low == die_x_low,
        "south": y_low == die_y_low,
        "east": x_high == die_x_high,
        "north": y_high == die_y_high,
    }
    edges = [edge for edge in EDGES if touches[edge]]
    if len(edges) != 1:
        raise InputError(f"pin {name} touches {len(edges)} die edges, the table takes one")

    scale = Decimal(units)
    micron = lambda value: format((Decimal(value) / scale).normalize(), "f")
    return {
        "pin": name,
        "edge": edges[0],
        "layer": layer,
        "x": micron(Decimal(x_low + x_high) / 2),
        "y": micron(Decimal(y_low + y_high) / 2),
        "width": micron(x_high - x_low),
        "height": micron(y_high - y_low),
    }


def read_pins(path):
    if not Path(path).exists():
        raise InputError(f"no DEF {path}")
    rows = []
    supplies = 0
    with open(path, errors="replace") as handle:
        units, die, declared = read_header(handle, path)
        statements = 0
        for statement in read_statements(handle, path):
            statements += 1
            words = statement.split()
            if "SPECIAL" in words or re.search(r"\+\s*USE\s+(POWER|GROUND)\b", statement):
                supplies += 1
                continue
            rows.append(pin_row(statement, units, die))
    if statements != declared:
        raise InputError(f"{path}: PINS says {declared}, {statements} were read")
    names = [row["pin"] for row in rows]
    if len(set(names)) != len(names):
        raise InputError(f"{path}: a pin name appears twice")
    return rows, supplies


def along_edge(row):
    position = Decimal(row["y"] if row["edge"] in ("west", "east") else row["x"])
    return EDGES.index(row["edge"]), position, row["pin"]


def file_hash(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layout", required=True, help="which layout the DEF is, for the table's first line")
    parser.add_argument("-o", "--output", help="table to write, else standard output")
    arguments = parser.parse_args()

    try:
        rows, supplies = read_pins(arguments.def_file)
    except (InputError, OSError, ValueError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"pin table: {arguments.def_file} has no signal pins", file=sys.stderr)
        return 1

    lines = [f"# scripts/pin_table.py from {arguments.layout}, "
             f"{Path(arguments.def_file).name} sha1 {file_hash(arguments.def_file)}",
             ",".join(COLUMNS)]
    lines += [",".join(row[column] for column in COLUMNS) for row in sorted(rows, key=along_edge)]
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)

    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}
    print(f"pin table: {len(rows)} signal pins ({', '.join(f'{counts[edge]} {edge}' for edge in EDGES)}), "
          f"{supplies} supply pins left out", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
