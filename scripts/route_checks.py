import argparse
import re
import sys
from pathlib import Path

TIMING = re.compile(r"^final timing (\w+) (\w+): setup (-?\d+\.\d+) ns, hold (-?\d+\.\d+) ns$")
ROUTED = re.compile(r"^(signal_nets|unrouted_nets) (\d+)$")
MODES = {("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")}
CONGESTION = re.compile(r"violation type: \w+ congestion.*?comment: capacity:\d+ usage:\d+ congestion:(\d+)", re.S)
# the specification's bound on global-route overflow: no more than release 1.2's 204 tracks
OVERFLOW_LIMIT = 204


class InputError(Exception):
    pass


def read_timing(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = TIMING.match(line)
        if not match:
            raise InputError(f"{path}: unparsed line: {line}")
        found[(match[1], match[2])] = (float(match[3]), float(match[4]))
    if set(found) != MODES:
        raise InputError(f"{path}: needs func and shift at slow and fast, has {sorted(found)}")
    return found


def read_routed(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = ROUTED.match(line)
        if match:
            found[match[1]] = int(match[2])
    if set(found) != {"signal_nets", "unrouted_nets"} or found["signal_nets"] == 0:
        raise InputError(f"{path}: no count of signal and unrouted nets")
    return found


def count_violations(path):
    # the router's report lists each violation that is left with a line of its own starting with "violation type"
    if not Path(path).exists():
        raise InputError(f"no router report {path}")
    return sum(1 for line in Path(path).read_text().splitlines() if line.startswith("violation type"))


def read_overflow(path):
    # the global router's congestion report: one entry per overflowing gcell edge, each ending in its excess tracks;
    # an empty report is no overflow, a missing one or an entry that doesn't parse is an error
    if not Path(path).exists():
        raise InputError(f"no congestion report {path}")
    text = Path(path).read_text()
    entries = sum(1 for line in text.splitlines() if line.startswith("violation type"))
    excess = [int(value) for value in CONGESTION.findall(text)]
    if len(excess) != entries:
        raise InputError(f"{path}: {entries} entries, {len(excess)} parsed")
    return sum(excess)


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, check):
    return any(re.fullmatch(key.replace("*", ".*"), f"pollino_mos:{check}") or key.startswith(f"pollino_mos:{check}:")
               for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--drc", required=True, nargs="+")
    parser.add_argument("--congestion", required=True, nargs="+",
                        help="global-route congestion reports, the first route's and those after each repair")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    try:
        timing = read_timing(args.timing)
        routed = read_routed(args.routed)
        violations = sum(count_violations(path) for path in args.drc)
        overflow = {path: read_overflow(path) for path in args.congestion}
        keys = pending_keys(args.pending)
    except (InputError, OSError) as error:
        print(f"route checks: {error}")
        return 1

    failures = []
    for (mode, corner), (setup, hold) in sorted(timing.items()):
        print(f"setup_{mode}_{corner}_ns {setup:.3f}")
        print(f"hold_{mode}_{corner}_ns {hold:.3f}")
        if min(setup, hold) < 0 and not listed(keys, "slack"):
            failures.append(f"negative slack in {mode} at {corner}, not pending")
    print(f"router_violations {violations}")
    if violations and not listed(keys, "routing"):
        failures.append(f"{violations} router violations, not pending")
    for path, tracks in overflow.items():
        print(f"global_route_overflow_tracks {tracks} {Path(path).name}")
    worst = max(overflow.values())
    if worst > OVERFLOW_LIMIT and "global_route_overflow" not in keys:
        failures.append(f"global-route overflow {worst} tracks, over {OVERFLOW_LIMIT}, not pending")
    if worst <= OVERFLOW_LIMIT and "global_route_overflow" in keys:
        print(f"route checks: overflow is within {OVERFLOW_LIMIT} tracks, the global_route_overflow row can go")
    print(f"unrouted_nets {routed['unrouted_nets']}")
    if routed["unrouted_nets"]:
        failures.append(f"{routed['unrouted_nets']} unrouted nets")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
