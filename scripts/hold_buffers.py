import argparse
import sys
from pathlib import Path

from utilization import FILL, InputError, read_def, read_lefs

LIMIT_PERCENT = 2.0


def read_hold_cells(path):
    if not Path(path).exists():
        raise InputError(f"no list of hold cells {path}")
    cells = {}
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
        cells[words[0]] = words[1]
    return cells


def check_complete(path):
    with open(path, "rb") as stream:
        stream.seek(0, 2)
        stream.seek(max(0, stream.tell() - 4096))
        if b"END DESIGN" not in stream.read():
            raise InputError(f"{path} does not end with END DESIGN")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("hold_cells")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    try:
        masters, _ = read_lefs(arguments.lefs)
        check_complete(arguments.def_file)
        _, _, components = read_def(arguments.def_file)
        hold_cells = read_hold_cells(arguments.hold_cells)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"hold_buffers: {error}")
        return 1

    placed = {}
    for name, master in components:
        if master not in masters:
            print(f"hold_buffers: master {master} of {name} is in no LEF")
            return 1
        area, block = masters[master]
        if not block and not FILL.search(master):
            placed[name.replace("\\", "")] = (master, area)

    hold_area = 0.0
    for name, master in hold_cells.items():
        found = placed.get(name.replace("\\", ""))
        if found is None:
            print(f"hold_buffers: hold cell {name} is not placed in {arguments.def_file}")
            return 1
        if found[0] != master:
            print(f"hold_buffers: hold cell {name} is {found[0]} in the DEF, {master} in the list")
            return 1
        hold_area += found[1]

    cell_area = sum(area for _, area in placed.values())
    if cell_area <= 0.0:
        print(f"hold_buffers: {arguments.def_file} has no placed cells")
        return 1
    share = 100.0 * hold_area / cell_area

    print(f"hold_buffer_cells {len(hold_cells)}")
    print(f"hold_buffer_area_um2 {hold_area:.2f}")
    print(f"cell_area_um2 {cell_area:.2f}")
    print(f"hold_buffer_share {share:.3f}")
    if share > LIMIT_PERCENT:
        print(f"hold_buffers: {share:.3f}% of the cell area is over the {LIMIT_PERCENT:.0f}% limit")
        print("hold_buffers: 0 passed, 1 failed")
        return 1
    print("hold_buffers: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
