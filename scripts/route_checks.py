import argparse
import re
import sys
from pathlib import Path

TIMING = re.compile(r"^final timing (\w+) (\w+): setup (-?\d+\.\d+) ns, hold (-?\d+\.\d+) ns$")
ROUTED = re.compile(r"^(signal_nets|unrouted_nets) (\d+)$")
MODES = {("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")}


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
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    try:
        timing = read_timing(args.timing)
        routed = read_routed(args.routed)
        violations = sum(count_violations(path) for path in args.drc)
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
    print(f"unrouted_nets {routed['unrouted_nets']}")
    if routed["unrouted_nets"]:
        failures.append(f"{routed['unrouted_nets']} unrouted nets")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
