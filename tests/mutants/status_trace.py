#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"^status trace, seed (\d+): (\d+) of (\d+) captures differ, (-?\d+) to (-?\d+) cycles "
                     r"after the change, (\d+) at (\d+) or more$")


# exit 1 when a phase shows no difference, 3 on a late difference, 2 for every other failure
def fail(message, code=2):
    print(f"FAIL status trace: {message}")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("seeds", type=int, nargs="+")
    args = parser.parse_args()

    quiet = []
    late = []
    for seed in args.seeds:
        log = args.folder / f"seed{seed}.log"
        status = args.folder / f"seed{seed}.status"
        if not log.is_file() or not status.is_file():
            fail(f"no log or exit status for seed {seed}")
        if status.read_text().strip() != "0":
            fail(f"the simulation of seed {seed} exited with {status.read_text().strip()}, see {log}")
        lines = log.read_text().splitlines()
        summaries = [SUMMARY.match(line) for line in lines if line.startswith("status trace")]
        if len(summaries) != 1 or summaries[0] is None:
            fail(f"no summary line for seed {seed} in {log}")
        summary = summaries[0]
        if int(summary.group(1)) != seed:
            fail(f"{log} reports seed {summary.group(1)}")
        print(summary.group(0))
        differ = int(summary.group(2))
        if differ == 0:
            quiet.append(seed)
        if int(summary.group(6)) > 0:
            late.append(seed)
        errors = [line for line in lines if line.startswith("ERROR") and "late difference" not in line]
        if errors:
            fail(f"seed {seed}: {errors[0]}")

    if late:
        fail(f"a capture long after the change differs for seeds {late}", 3)
    if quiet:
        fail(f"no capture differs for seeds {quiet}", 1)
    print("PASS status trace: the captured status differs in every phase, and only soon after a change")


if __name__ == "__main__":
    main()
