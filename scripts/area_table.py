import argparse
import collections
import math
import re
import sys
from pathlib import Path

STAGES = [
    ("1_synth", "synthesis"),
    ("2_1_floorplan", "scan swap and floorplan repair"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement repair_design"),
    ("3_6_place_repair_timing", "placement repair_timing"),
    ("4_1_cts", "clock tree, post-tree setup and hold"),
    ("5_1_grt", "global route repair"),
    ("5_2_route", "detailed route"),
    ("route_repair_round1", "route repair, round 1"),
    ("route_repair_round2", "route repair, round 2"),
]
CLASSES = ["logic", "tie cells", "scan flops", "clock tree", "setup and slew buffers", "hold cells", "antenna diodes"]
CATEGORIES = ["scan_en", "resets", "high-fanout control", "frame-bank channels and mouths", "crossbar", "other logic"]

FILL = re.compile(r"sg13g2_(fill|decap)_")
REPAIR = re.compile(r"^(rebuffer|fanout|load|wire|split|max_|port|input|output)")
FANOUT_LIMIT = 8
HIGH_FANOUT = 64
RESET = re.compile(r"rst|reset", re.I)
MOUTH_UM = 105.0


class InputError(Exception):
    pass


def read_cells(path):
    if not path.exists():
        raise InputError(f"no cell list {path}")
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise InputError(f"{path}:{number}: unparsed line")
        cells[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))
    if not cells:
        raise InputError(f"{path} lists no cells")
    return cells


def read_buffers(path):
    if not path.exists():
        raise InputError(f"no buffer list {path}")
    buffers = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) not in (7, 8):
            raise InputError(f"{path}:{number}: unparsed line")
        name, master, net, driver, output, x, y = words[:7]
        loads = words[7].split(",") if len(words) == 8 else []
        buffers[name] = {"master": master, "net": net, "driver": driver, "output": output,
                         "x": float(x), "y": float(y), "loads": loads}
    return buffers


def cell_class(name, master):
    if re.match(r"sg13g2_s?df|sg13g2_dl[hl]", master):
        return "scan flops"
    if re.match(r"sg13g2_tie", master):
        return "tie cells"
    if re.match(r"sg13g2_antenna", master):
        return "antenna diodes"
    if re.match(r"(clkbuf|clkload|clkinv|delaybuf|cts)[_\d]", name):
        return "clock tree"
    if name.startswith("hold") or re.match(r"sg13g2_dlygate", master):
        return "hold cells"
    if REPAIR.match(name):
        return "setup and slew buffers"
    return "logic"


def bank_channels(path):
    if not path.exists():
        raise InputError(f"no macro list {path}")
    banks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise InputError(f"{path}:{number}: unparsed line")
        if words[0].startswith("u_frame_store."):
            banks.append(tuple(float(value) for value in words[1:]))
    if len(banks) != 8:
        raise InputError(f"{path} holds {len(banks)} frame banks, not 8")
    banks.sort(key=lambda box: box[1])
    channels = []
    for lower, upper in zip(banks[0::2], banks[1::2]):
        channels.append((lower[0], lower[3], lower[2] + MOUTH_UM, upper[1]))
    return channels


def tree_roots(buffers):
    def is_repair(name):
        return name in buffers and REPAIR.match(name) is not None

    roots = {}
    for name in buffers:
        if not is_repair(name):
            continue
        top = name
        for _ in range(500):
            if not is_repair(buffers[top]["driver"]):
                break
            top = buffers[top]["driver"]
        else:
            raise InputError(f"buffer chain above {name} does not end")
        roots[name] = (buffers[top]["driver"], buffers[top]["net"])
    return roots, is_repair


def categorize(root, members, buffers, is_repair, channels):
    driver, net = root
    sinks = [load for member in members for load in buffers[member]["loads"] if not is_repair(load)]
    if driver == "port:scan_en":
        return "scan_en", sinks
    if RESET.search(driver) or RESET.search(net):
        return "resets", sinks
    if len(sinks) >= HIGH_FANOUT:
        return "high-fanout control", sinks
    inside = sum(1 for member in members
                 if any(x0 <= buffers[member]["x"] <= x1 and y0 <= buffers[member]["y"] <= y1
                        for x0, y0, x1, y1 in channels))
    if inside * 2 > len(members):
        return "frame-bank channels and mouths", sinks
    if "u_bank_crossbar" in driver or "u_bank_crossbar" in net or \
            sum(1 for sink in sinks if sink.startswith("u_bank_crossbar")) * 2 > len(sinks):
        return "crossbar", sinks
    return "other logic", sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="cell lists of the stages, as area_dump.tcl writes them")
    parser.add_argument("--buffers", type=Path, required=True, help="buffer list of the last stage")
    parser.add_argument("--names", type=Path, help="folder for the buffer names of each category")
    args = parser.parse_args()

    try:
        stages = [(key, label, read_cells(args.folder / f"{key}.txt")) for key, label in STAGES]
        buffers = read_buffers(args.buffers)
        channels = bank_channels(args.folder / f"{STAGES[-1][0]}.txt.macros")
    except (InputError, ValueError) as error:
        print(f"area table: {error}", file=sys.stderr)
        return 1

    final = stages[-1][2]
    birth = {}
    for name in final:
        for key, label, cells in stages:
            if name in cells:
                birth[name] = label
                break

    count = collections.Counter()
    area = collections.Counter()
    for name, (master, cell_area, _, _) in final.items():
        if FILL.match(master):
            continue
        key = (birth[name], cell_class(name, master))
        count[key] += 1
        area[key] += cell_area

    print("cells of the last stage by the stage that added them (count / um2)")
    print("| stage | " + " | ".join(CLASSES) + " | total |")
    for _, label in STAGES:
        row = [f"{count[(label, group)]:,} / {area[(label, group)]:,.0f}" if count[(label, group)] else "" for group in CLASSES]
        total = sum(area[(label, group)] for group in CLASSES)
        cells = sum(count[(label, group)] for group in CLASSES)
        print(f"| {label} | " + " | ".join(row) + f" | {cells:,} / {total:,.0f} |")
    row = [f"{sum(count[(label, group)] for _, label in STAGES):,} / "
           f"{sum(area[(label, group)] for _, label in STAGES):,.0f}" for group in CLASSES]
    print("| all | " + " | ".join(row) + f" | {sum(count.values()):,} / {sum(area.values()):,.0f} |")

    resized = collections.Counter()
    previous = None
    for key, label, cells in stages:
        if previous is not None:
            for name, (master, cell_area, _, _) in cells.items():
                if name in previous and previous[name][0] != master:
                    resized[label] += cell_area - previous[name][1]
        previous = cells
    print()
    print("area change of cells resized or swapped, by stage (um2)")
    for _, label in STAGES[1:]:
        print(f"| {label} | {resized[label]:+,.0f} |")

    roots, is_repair = tree_roots(buffers)
    trees = collections.defaultdict(list)
    for name, root in roots.items():
        trees[root].append(name)
    by_category = collections.defaultdict(lambda: [0, 0.0, 0, 0, 0])
    names = collections.defaultdict(list)
    for root, members in trees.items():
        category, sinks = categorize(root, members, buffers, is_repair, channels)
        bound = math.ceil((len(sinks) - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)) if len(sinks) > FANOUT_LIMIT else 0
        entry = by_category[category]
        entry[0] += len(members)
        entry[1] += sum(final[member][1] for member in members if member in final)
        entry[2] += bound
        entry[3] += 1
        entry[4] += len(sinks)
        names[category].extend(members)
    print()
    print("setup and slew buffers of the last stage by the net that they buffer")
    print("| nets | trees | sinks | buffers | um2 | fanout bound |")
    for category in CATEGORIES:
        buffers_count, buffer_area, bound, tree_count, sink_count = by_category[category]
        print(f"| {category} | {tree_count:,} | {sink_count:,} | {buffers_count:,} | {buffer_area:,.0f} | {bound:,} |")
    if args.names:
        args.names.mkdir(parents=True, exist_ok=True)
        for category in CATEGORIES:
            slug = re.sub(r"[^a-z]+", "_", category.lower()).strip("_")
            (args.names / f"{slug}.txt").write_text("\n".join(sorted(names[category])) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
