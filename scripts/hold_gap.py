import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
BANDS = [(0.0, 0.15), (0.1, 0.2), (0.0, 0.4)]


class InputError(Exception):
    pass


def read_ends(path):
    if not path.exists():
        raise InputError(f"no report {path}")
    ends = {}
    table = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("Endpoint"):
            table = True
            continue
        if not table or not line.strip() or line.startswith("---"):
            continue
        if line.startswith(("min_delay", "max_delay")):
            table = False
            continue
        match = LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed line")
        ends[match.group(1)] = min(float(match.group(4)), ends.get(match.group(1), float("inf")))
    if not ends:
        raise InputError(f"{path} lists no ends")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", type=Path, help="hold ends of the tree stage, on placement estimates")
    parser.add_argument("routed", type=Path, help="hold ends of the routed layout, on extracted parasitics")
    args = parser.parse_args()
    try:
        tree = read_ends(args.tree)
        routed = read_ends(args.routed)
    except InputError as error:
        print(f"hold gap: {error}")
        return 1

    common = [name for name in tree if name in routed]
    print(f"hold ends under 0.4 ns: {len(tree)} at the tree, {len(routed)} routed, {len(common)} in both")
    print(f"worst hold slack: {min(tree.values()):+.4f} ns at the tree, {min(routed.values()):+.4f} ns routed")
    print("| tree-stage slack (ns) | ends | worst change | 0.1% | 1% | 5% | median |")
    for low, high in BANDS:
        changes = sorted(routed[name] - tree[name] for name in common if low <= tree[name] < high)
        if not changes:
            print(f"hold gap: no end between {low} and {high} ns")
            return 1

        def share(part):
            return changes[min(len(changes) - 1, int(part * len(changes)))]

        print(f"| {low:.2f} to {high:.2f} | {len(changes)} | {changes[0]:+.4f} | {share(0.001):+.4f} | "
              f"{share(0.01):+.4f} | {share(0.05):+.4f} | {share(0.5):+.4f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
