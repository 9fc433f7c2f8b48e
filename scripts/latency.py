import argparse
import re
import sys
from pathlib import Path

LIMIT = 5
SUMMARY = re.compile(r"LATENCY (\S+) uncontended (\d+) longest (\d+) contended (\d+) longest (\d+) "
                     r"late (\d+) unmatched (\d+) cycles (\d+)$")
FIRED = re.compile(r"bank_crossbar: slot (\d+) return is not exactly three cycles")


def read_run(log_path, status_path):
    log = Path(log_path)
    status = Path(status_path)
    if not log.exists() or not status.exists():
        raise FileNotFoundError(f"no log or exit status for {log}")
    lines = log.read_text(errors="replace").splitlines()
    return lines, int(status.read_text().strip())


def summary(lines):
    found = [SUMMARY.search(line) for line in lines if "LATENCY " in line and "probe" not in line]
    if not found or not all(found):
        return None
    fields = found[-1].groups()
    return dict(zip(["scope", "uncontended", "longest", "contended", "contended_longest", "late", "unmatched",
                     "cycles"], [fields[0]] + [int(field) for field in fields[1:]]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench_log")
    parser.add_argument("bench_status")
    parser.add_argument("probe_log")
    parser.add_argument("probe_status")
    arguments = parser.parse_args()
    faults = []

    try:
        bench, bench_status = read_run(arguments.bench_log, arguments.bench_status)
        probe, probe_status = read_run(arguments.probe_log, arguments.probe_status)
    except (OSError, ValueError) as error:
        print(f"latency: {error}")
        return 1

    # bench run
    if bench_status == 124:
        faults.append("the bench run timed out")
    elif bench_status != 0:
        faults.append(f"the bench run ended with status {bench_status}")
    if not any(line.strip() == "BENCH PASS" for line in bench):
        faults.append("the bench did not report BENCH PASS")
    fired = [line.strip() for line in bench if FIRED.search(line)]
    if fired:
        faults.append(f"the latency assertion fired {len(fired)} times, first: {fired[0]}")
    result = summary(bench)
    if result is None:
        faults.append("the bench log has no latency summary")
    else:
        if result["uncontended"] == 0:
            faults.append("no uncontended request was checked")
        if result["longest"] > LIMIT or result["late"] > 0:
            faults.append(f"an uncontended read took {result['longest']} cycles, more than {LIMIT}")
        if result["unmatched"] > 0:
            faults.append(f"{result['unmatched']} returns had no granted request")

    # probe run: the assertion must fire on the false return and on slot 0 alone
    probe_cycle = next((int(line.split()[-1]) for line in probe if line.startswith("LATENCY probe at cycle")), None)
    probe_fired = {int(FIRED.search(line).group(1)) for line in probe if FIRED.search(line)}
    if probe_status == 124:
        faults.append("the probe run timed out")
    if probe_cycle is None:
        faults.append("the probe run never made its false return")
    elif probe_fired != {0}:
        faults.append(f"the probe's false return on slot 0 fired the assertion on slots {sorted(probe_fired)}")

    if result is not None:
        print(f"scope                    {result['scope']}")
        print(f"cycles simulated         {result['cycles']}")
        print(f"uncontended reads        {result['uncontended']}")
        print(f"longest uncontended      {result['longest']} cycles (limit {LIMIT})")
        print(f"contended reads          {result['contended']}")
        print(f"longest contended        {result['contended_longest']} cycles")
    print(f"assertion fired in bench {len(fired)}")
    print(f"probe at cycle           {probe_cycle}, assertion fired on slots {sorted(probe_fired)}")

    for fault in faults:
        print(f"latency: {fault}")
    print(f"latency: {'0 passed, 1 failed' if faults else '1 passed, 0 failed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
