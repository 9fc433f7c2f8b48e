import re
import sys
from pathlib import Path

CONTROL = ["frame_tready", "tile_in_tready", "tile_out_tvalid", "tile_out_tlast", "tile_out_tuser",
           "tile_req_tvalid", "pose_tvalid", "ring_dout", "scan_out"]
DATA = {"tile_out_tdata": "tile_out_tvalid", "tile_req_tdata": "tile_req_tvalid", "pose_tdata": "pose_tvalid"}


def main():
    if len(sys.argv) != 2:
        print("usage: four_state.py LOG")
        return 1
    log = Path(sys.argv[1])
    if not log.exists():
        print(f"four-state: no simulation log {log}")
        return 1

    results = {}
    ended = False
    ready = None
    faults = []
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        if not line.startswith("FOURSTATE"):
            continue
        output = re.match(r"FOURSTATE output (\w+) samples (\d+) unknown (\d+) first (\S+) last (\S+)$", line)
        if output:
            name, samples, unknown, first, last = output.groups()
            results[name] = (int(samples), int(unknown), first, last)
        elif line == "FOURSTATE end":
            ended = True
        elif re.match(r"FOURSTATE frame_tready (\S+) after the set$", line):
            ready = line.split()[2]
        else:
            faults.append(f"unparsed line: {line}")

    if not ended:
        faults.append("the simulation did not reach its end")
    if ready != "1":
        faults.append(f"frame_tready is {ready} after a valid set, so the ready state was not reached")

    print(f"{'output':<16} {'kind':<8} {'samples':>7} {'unknown':>7}  {'first unknown':<13} {'last value':<34} result")
    failed = 0
    for name in CONTROL + list(DATA):
        kind = "control" if name in CONTROL else "data"
        if name not in results:
            print(f"{name:<16} {kind:<8} {'':>7} {'':>7}  {'':<13} {'':<34} no result")
            faults.append(f"{name} has no result in the log")
            continue
        samples, unknown, first, last = results[name]
        if samples == 0:
            faults.append(f"{name} was never sampled")
        verdict = "pass" if unknown == 0 else "FAIL"
        if name in DATA:
            verdict += f" (judged while {DATA[name]} is 1)"
        failed += unknown > 0
        print(f"{name:<16} {kind:<8} {samples:>7} {unknown:>7}  {first:<13} {last:<34} {verdict}")

    for fault in faults:
        print(f"four-state: {fault}")
    passed = len(CONTROL) + len(DATA) - failed
    print(f"four-state: {passed} passed, {failed} failed")
    return 0 if failed == 0 and not faults else 1


if __name__ == "__main__":
    sys.exit(main())
