import argparse
import json
import re
import sys
from pathlib import Path

LIST_ASSERTIONS = ["pose_at_start", "settings_idle", "settings_before_start", "busy_until_end"]
PASS_ASSERTIONS = ["bins_in_turn"]
ASSERTIONS = LIST_ASSERTIONS + PASS_ASSERTIONS

LIST_SUMMARY = re.compile(r"^GUARANTEE list (\S+) starts (\d+) lists (\d+) list_cycles (\d+) pose_loads (\d+) "
                          r"settings_changes (\d+) cycles (\d+) fired (\d+) (\d+) (\d+) (\d+)$")
PASS_SUMMARY = re.compile(r"^GUARANTEE bins (\S+) beats (\d+) passes (\d+) whole (\d+) group_restarts (\d+) "
                          r"cycles (\d+) fired (\d+)$")
PROBE = re.compile(r"^GUARANTEE probe (\w+) at cycle (\d+)$")
FIRED = re.compile(r"guarantee (\w+): ")
ERROR = re.compile(r"\bERROR\b|\berror\b|\$error|[Aa]ssertion")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def list_runs(design_path):
    design = json.loads(Path(design_path).read_text())
    period = design["clocks"][0]["period_ns"]
    for plusargs in design["bench"]["plusargs"]:
        print(f"{run_name(plusargs)} {plusargs} +period_ns={period}")


def read_run(folder, name):
    log = folder / f"{name}.log"
    status = folder / f"{name}.status"
    if not log.is_file() or not status.is_file():
        raise FileNotFoundError(f"no log or exit status for the run {name}")
    return log.read_text(errors="replace").splitlines(), int(status.read_text().strip())


def summaries(lines, faults, name):
    list_found = [LIST_SUMMARY.match(line.strip()) for line in lines if line.startswith("GUARANTEE list")]
    pass_found = [PASS_SUMMARY.match(line.strip()) for line in lines if line.startswith("GUARANTEE bins")]
    if len(list_found) != 1 or not all(list_found):
        faults.append(f"{name}: expected one list summary, found {len(list_found)} or an unread one")
        return None, None
    if len(pass_found) != 1 or not all(pass_found):
        faults.append(f"{name}: expected one range pass summary, found {len(pass_found)} or an unread one")
        return None, None
    fields = [int(value) for value in list_found[0].groups()[1:]]
    lists = dict(zip(["starts", "lists", "list_cycles", "pose_loads", "settings_changes", "cycles"], fields[:6]))
    lists["fired"] = dict(zip(LIST_ASSERTIONS, fields[6:]))
    fields = [int(value) for value in pass_found[0].groups()[1:]]
    passes = dict(zip(["beats", "passes", "whole", "group_restarts", "cycles"], fields[:5]))
    passes["fired"] = dict(zip(PASS_ASSERTIONS, fields[5:]))
    return lists, passes


def fired_lines(lines):
    fired = {}
    for line in lines:
        match = FIRED.search(line)
        if match:
            fired.setdefault(match.group(1), []).append(line.strip())
    return fired


def check_bench(folder, name, faults):
    try:
        lines, status = read_run(folder, name)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        return None
    if status == 124:
        faults.append(f"{name}: the run timed out")
    elif status != 0:
        faults.append(f"{name}: the run ended with status {status}")
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        faults.append(f"{name}: the bench did not pass")
    for assertion, found in fired_lines(lines).items():
        faults.append(f"{name}: {assertion} fired {len(found)} times, first: {found[0]}")
    errors = [line.strip() for line in lines if ERROR.search(line) and not FIRED.search(line)]
    if errors:
        faults.append(f"{name}: {len(errors)} error lines, first: {errors[0]}")
    lists, passes = summaries(lines, faults, name)
    if lists is None:
        return None
    if any(lists["fired"].values()) or any(passes["fired"].values()):
        faults.append(f"{name}: the checkers counted failures {lists['fired']} {passes['fired']}")
    if lists["lists"] == 0 or passes["whole"] == 0:
        faults.append(f"{name}: the run built {lists['lists']} lists and {passes['whole']} whole range passes")
    return lists, passes


def check_probe(folder, assertion, faults):
    name = f"probe_{assertion}"
    try:
        lines, status = read_run(folder, name)
    except (OSError, ValueError) as error:
        faults.append(str(error))
        return None
    if status == 124:
        faults.append(f"{name}: the run timed out")
    elif status == 0:
        faults.append(f"{name}: the run ended with status 0, so no assertion failed")
    probe_at = next((index for index, line in enumerate(lines)
                     if PROBE.match(line.strip()) and PROBE.match(line.strip()).group(1) == assertion), None)
    if probe_at is None:
        faults.append(f"{name}: the probe never broke its guarantee")
        return None
    fired = fired_lines(lines)
    if assertion not in fired:
        faults.append(f"{name}: {assertion} did not fire")
    elif any(FIRED.search(line) for line in lines[:probe_at]):
        faults.append(f"{name}: an assertion fired before the probe")
    others = sorted(set(fired) - {assertion})
    if others:
        faults.append(f"{name}: other assertions fired too: {', '.join(others)}")
    errors = [line.strip() for line in lines if ERROR.search(line) and not FIRED.search(line)]
    errors = [line for line in errors if not line.startswith("Time:")]
    if errors:
        faults.append(f"{name}: {len(errors)} other error lines, first: {errors[0]}")
    lists, passes = summaries(lines, faults, name)
    if lists is not None:
        counted = {**lists["fired"], **passes["fired"]}
        if counted[assertion] == 0 or any(count for other, count in counted.items() if other != assertion):
            faults.append(f"{name}: the checkers counted failures {counted}")
    return int(PROBE.match(lines[probe_at].strip()).group(2)), len(fired.get(assertion, []))


def check(folder):
    folder = Path(folder)
    faults = []
    runs_file = folder / "runs.txt"
    if not runs_file.is_file():
        print(f"guarantees: no list of runs in {folder}")
        return 1
    names = [line.split()[0] for line in runs_file.read_text().splitlines() if line.strip()]
    if not names:
        faults.append("the list of runs is empty")

    width = max([len(name) for name in names] + [8])
    print(f"{'run':<{width}} {'starts':>6} {'lists':>6} {'pose loads':>10} {'settings':>8} {'bins':>7} "
          f"{'passes':>6} {'whole':>6}")
    totals = dict(starts=0, lists=0, list_cycles=0, settings_changes=0, beats=0, passes=0, whole=0, restarts=0)
    failed_items = 0
    for name in names:
        before = len(faults)
        result = check_bench(folder, name, faults)
        failed_items += len(faults) > before
        if result is None:
            print(f"{name:<{width}} no result")
            continue
        lists, passes = result
        print(f"{name:<{width}} {lists['starts']:>6} {lists['lists']:>6} {lists['pose_loads']:>10} "
              f"{lists['settings_changes']:>8} {passes['beats']:>7} {passes['passes']:>6} {passes['whole']:>6}")
        for key in ["starts", "lists", "list_cycles", "settings_changes"]:
            totals[key] += lists[key]
        for key in ["beats", "passes", "whole"]:
            totals[key] += passes[key]
        totals["restarts"] += passes["group_restarts"]
    print(f"{'all runs':<{width}} {totals['starts']:>6} {totals['lists']:>6} {'':>10} {totals['settings_changes']:>8} "
          f"{totals['beats']:>7} {totals['passes']:>6} {totals['whole']:>6}")
    print(f"cycles in a list {totals['list_cycles']}, passes restarted at a group boundary {totals['restarts']}")

    for assertion in ASSERTIONS:
        before = len(faults)
        result = check_probe(folder, assertion, faults)
        if result is not None:
            print(f"probe {assertion:<22} broken at cycle {result[0]}, fired {result[1]} times")
        failed_items += len(faults) > before

    for fault in faults:
        print(f"guarantees: {fault}")
    print(f"guarantees: {len(names) + len(ASSERTIONS) - failed_items} passed, {failed_items} failed")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs")
    runs.add_argument("design")
    commands.add_parser("probes")
    checked = commands.add_parser("check")
    checked.add_argument("folder")
    arguments = parser.parse_args()

    if arguments.command == "runs":
        list_runs(arguments.design)
        return 0
    if arguments.command == "probes":
        print(" ".join(ASSERTIONS))
        return 0
    return check(arguments.folder)


if __name__ == "__main__":
    sys.exit(main())
