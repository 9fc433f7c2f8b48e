import argparse
import math
import re
import sys
from pathlib import Path

TARGET = 66.0
GROWTH_LIMIT = 3.0
ASPECT = 1.5
MARGIN_UM = 10.0

FILL = re.compile(r"sg13g2_(fill|decap)_|tap|TAP|FILLER")
FLOP = re.compile(r"sg13g2_s?df|sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clkinv|delaybuf|cts)[_\d]")
REPAIR_NAME = re.compile(r"(rebuffer|split|fanout|load_slew|hold|input|output|wire|max_length|max_cap|ANTENNA)[_\d]")
GROUPS = ["logic", "flops", "clock tree", "buffers/repair"]


class InputError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).exists():
            raise InputError(f"no LEF {path}")
        kind = None
        name = None
        size = None
        properties = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] == "PROPERTYDEFINITIONS"
                continue
            if properties:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                kind, name, size, block = words[0], words[1], None, False
            elif kind and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[0] == "CLASS":
                block = words[1] == "BLOCK"
            elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    raise InputError(f"{path}: {kind.lower()} {name} has no SIZE")
                if kind == "MACRO":
                    masters[name] = (size[0] * size[1], block)
                else:
                    sites[name] = size
                kind = None
    return masters, sites


def read_def(path):
    if not Path(path).exists():
        raise InputError(f"no DEF {path}")
    text = Path(path).read_text(errors="replace")

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, flags=re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {statement[:80]}")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise InputError(f"COMPONENTS says {section.group(1)}, {len(components)} were read")
    return die, rows, components


def core_box(rows, sites):
    if not rows:
        raise InputError("the DEF has no rows")
    low_x = low_y = math.inf
    high_x = high_y = -math.inf
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF")
        width, height = sites[site]
        low_x, low_y = min(low_x, x), min(low_y, y)
        high_x = max(high_x, x + (count_x - 1) * step_x + width)
        high_y = max(high_y, y + (count_y - 1) * step_y + height)
    return low_x, low_y, high_x, high_y


def grid(rows):
    steps = {step_x for _, _, _, count_x, _, step_x, _ in rows if count_x > 1}
    heights = sorted({y for _, _, y, _, _, _, _ in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if len(steps) != 1 or not pitches:
        raise InputError("the rows give no single site width and row height")
    return steps.pop(), min(pitches)


def pending_keys(path):
    if not Path(path).exists():
        raise InputError(f"no pending list {path}")
    keys = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(maxsplit=1)
        if len(words) < 2:
            raise InputError(f"{path}: row without a reason: {line}")
        keys.append(words[0])
    return keys


def group_of(name, master):
    if FILL.search(master):
        return "fill/tap"
    if FLOP.match(master) and not master.startswith("sg13g2_dlygate"):
        return "flops"
    if CLOCK_GATE.match(master) or CLOCK_NAME.match(name):
        return "clock tree"
    if REPAIR_NAME.match(name) or master.startswith("sg13g2_antenna"):
        return "buffers/repair"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--base", help="the base's DEF, when def_file is a revision made from it")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lefs)
        die, rows, components = read_def(arguments.def_file)
        core = core_box(rows, sites)
        site_width, row_height = grid(rows)
        pending = "utilization" in pending_keys(arguments.pending)
        if arguments.base:
            base_die, base_rows, base_components = read_def(arguments.base)
            if core_box(base_rows, sites) != core:
                raise InputError(f"{arguments.base} has another core than {arguments.def_file}")
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"utilization: {error}")
        return 1

    counts = {group: 0 for group in GROUPS + ["fill/tap", "macros"]}
    areas = {group: 0.0 for group in counts}
    unknown = sorted({master for _, master in components if master not in masters})
    if unknown:
        print(f"utilization: {len(unknown)} masters are in no LEF, first {unknown[0]}")
        return 1
    for name, master in components:
        area, block = masters[master]
        group = "macros" if block else group_of(name, master)
        counts[group] += 1
        areas[group] += area

    cell_count = sum(counts[group] for group in GROUPS)
    cell_area = sum(areas[group] for group in GROUPS)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    utilization = 100.0 * (cell_area + areas["macros"]) / core_area

    print(f"DEF   {arguments.def_file}")
    print(f"die   {die_width:9.2f} x {die_height:8.2f} um   {die_width * die_height / 1e6:.3f} mm2")
    print(f"core  {core_width:9.2f} x {core_height:8.2f} um   {core_area / 1e6:.3f} mm2")
    print()
    print(f"{'group':<16} {'cells':>8} {'area (mm2)':>11} {'of cells':>9}")
    for group in GROUPS:
        print(f"{group:<16} {counts[group]:>8} {areas[group] / 1e6:>11.4f} {100.0 * areas[group] / cell_area:>8.1f}%")
    print(f"{'placed cells':<16} {cell_count:>8} {cell_area / 1e6:>11.4f} {100.0:>8.1f}%")
    print(f"{'fill/tap':<16} {counts['fill/tap']:>8} {areas['fill/tap'] / 1e6:>11.4f} {'excluded':>9}")
    print(f"{'macros':<16} {counts['macros']:>8} {areas['macros'] / 1e6:>11.4f}")
    print()

    # the outline that the placed area asks for, at the target and the usual aspect and margin
    needed = (cell_area + areas["macros"]) / (TARGET / 100.0)
    height = math.sqrt(needed / ASPECT)
    width = ASPECT * height
    die_needed = (width + 2 * MARGIN_UM) * (height + 2 * MARGIN_UM)
    print(f"placed cell area {cell_area / 1e6:.4f} mm2, macro area {areas['macros'] / 1e6:.4f} mm2")
    print(f"utilization {utilization:.1f}% against the {TARGET:.0f}% target ({utilization - TARGET:+.1f} points)")
    print(f"at {TARGET:.0f}% this area needs a core of {width:.0f} x {height:.0f} um "
          f"({needed / 1e6:.3f} mm2) and a die of {die_needed / 1e6:.3f} mm2")

    # the same cells in a core one site narrower and one row lower read this much higher, so a layout
    # within it meets the target up to the rounding of the outline to whole sites and rows
    tolerance = TARGET * (core_area / ((core_width - site_width) * (core_height - row_height)) - 1.0)
    limit = TARGET + tolerance
    print(f"tolerance {tolerance:.2f} points for one site ({site_width:.2f} um) and one row ({row_height:.2f} um), "
          f"limit {limit:.2f}%")

    # a revision keeps the base's outline, so the target judges the base, and the revision's growth is bounded
    # by the late change's own limit on added and resized instances
    if arguments.base:
        unknown = sorted({master for _, master in base_components if master not in masters})
        if unknown:
            print(f"utilization: {len(unknown)} masters of the base are in no LEF, first {unknown[0]}")
            return 1
        base_count = 0
        base_area = 0.0
        for name, master in base_components:
            area, block = masters[master]
            if not block and group_of(name, master) in GROUPS:
                base_count += 1
                base_area += area
        base_utilization = 100.0 * (base_area + areas["macros"]) / core_area
        added = cell_count - base_count
        print(f"base {arguments.base}: {base_count} cells, {base_area / 1e6:.4f} mm2, utilization {base_utilization:.1f}%")
        print(f"revision adds {added} cells ({100.0 * added / base_count:.2f}% of the base's) and "
              f"{(cell_area - base_area) / 1e6:.4f} mm2, {utilization - base_utilization:+.2f} points")
        if added > GROWTH_LIMIT / 100.0 * base_count:
            print(f"utilization: the revision adds more than {GROWTH_LIMIT:.0f}% of the base's cells")
            print("utilization: 0 passed, 1 failed")
            return 1
        utilization = base_utilization

    if utilization <= limit:
        if pending:
            print(f"utilization: the target is met, the utilization row in {arguments.pending} can go")
        print("utilization: 1 passed, 0 failed")
        return 0
    if pending:
        print(f"utilization: {utilization:.1f}% misses the {TARGET:.0f}% target, pending in {arguments.pending}")
        print("utilization: 0 passed, 0 failed, 1 pending")
        return 0
    print(f"utilization: {utilization:.1f}% is over {limit:.2f}% and {arguments.pending} has no utilization row")
    print("utilization: 0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
