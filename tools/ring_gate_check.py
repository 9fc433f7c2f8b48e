import argparse
import collections
import re
import sys

PHASES = 201

# flip-flops whose data or reset changes asynchronously by design: the first stage of every synchronizer and
# both stages of the ring's watch of the core reset
SYNCHRONIZER = re.compile(r"^(\w+\.stage1|core_reset_sync\.stage2)\$")


def taps(arguments):
    text = open(arguments.netlist).read()
    names = {}
    for match in re.finditer(r"^\s*sg13g2_df\w+\s+\\(settings_pending\[(\d+)\]\S*)\s+\(", text, re.M):
        bit = int(match.group(2))
        if bit in names:
            sys.exit(f"ring gate taps: two flip-flops for settings_pending[{bit}]")
        names[bit] = match.group(1)
    missing = [bit for bit in range(176) if bit not in names]
    if missing:
        sys.exit(f"ring gate taps: no flip-flop for settings_pending bits {missing}")
    with open(arguments.out, "w") as out:
        for bit in range(176):
            out.write(f"assign pending[{bit}] = dut.\\{names[bit]} .Q;\n")


def violations(path):
    counts = collections.Counter()
    total = None
    header = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = re.match(r"\[tchk\] timing checks .*: (\d+) violation\(s\) on (\d+) instance\(s\)$", line)
        if match and not header:
            total = int(match.group(1))
            continue
        if line == "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by":
            header = True
            continue
        fields = line.split("\t")
        if not header or len(fields) != 8 or not fields[1].startswith("ring_gate_tb.dut."):
            sys.exit(f"ring gate: {path} line {number} not understood: {line}")
        counts[(fields[1][len("ring_gate_tb.dut."):], fields[3])] += 1
    if not header:
        sys.exit(f"ring gate: {path} has no table of violations")
    if total is not None and total != sum(counts.values()):
        sys.exit(f"ring gate: {path} counts {total} violations, its table {sum(counts.values())}")
    return counts


def check(arguments):
    folder = arguments.folder
    status = open(f"{folder}/sim.status").read().strip()
    log = open(f"{folder}/sim.log").read().splitlines()

    # the bench's own lines, the simulator's report of the failed phases and its count of timing violations
    known = re.compile(r"phase \d+: settings_ready rose at |ring gate: |\[tchk\] timing checks |"
                       r"ERROR: \S+: ring gate: \d+ phases failed$|\s+Time: \d+\s+Scope: ring_gate_tb$")
    for line in log:
        if not known.match(line):
            sys.exit(f"ring gate: line of {folder}/sim.log not understood: {line}")

    summaries = [line for line in log if re.match(r"ring gate: \d+ of \d+ phases failed$", line)]
    failures = [line for line in log if re.match(r"ring gate: phase \d+ failed, ", line)]
    for line in failures:
        print(line)
    if len(summaries) != 1:
        sys.exit(f"ring gate: the simulation ended without its summary line (exit status {status}), "
                 f"see {folder}/sim.log")

    # every phase either reached its second reset or failed before it, and failed at most once
    failed, run = (int(word) for word in re.findall(r"\d+", summaries[0]))
    failed_phases = {int(line.split()[3]) for line in failures}
    reached = {int(line.split()[1].rstrip(":")) for line in log if line.startswith("phase ")}
    if run != PHASES or len(failed_phases) != failed or len(failures) != failed \
            or reached | failed_phases != set(range(PHASES)):
        sys.exit(f"ring gate: the log of {folder} does not account for every phase once")

    counts = violations(f"{folder}/violations.txt")
    others = 0
    print("timing check violations by instance:")
    for (instance, kind), count in sorted(counts.items()):
        allowed = SYNCHRONIZER.match(instance)
        print(f"  {count:6d}  {kind:10s} {instance}{'' if allowed else '  (not a synchronizer stage)'}")
        if not allowed:
            others += count
    if not counts:
        print("  none")
    print(summaries[0])

    if arguments.expect == "pass":
        if failed or others or status != "0":
            sys.exit(f"ring gate: FAIL, {failed} phases failed, {others} violations outside the synchronizers, "
                     f"exit status {status}")
        print("ring gate: PASS")
    else:
        if not failed or status != "1":
            sys.exit(f"ring gate negative: FAIL, the planted fault went unseen ({failed} phases failed, "
                     f"exit status {status})")
        print(f"ring gate negative: PASS, the planted fault fails {failed} phases")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("taps")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(run=taps)
    command = commands.add_parser("check")
    command.add_argument("folder")
    command.add_argument("--expect", choices=["pass", "fail"], required=True)
    command.set_defaults(run=check)
    arguments = parser.parse_args()
    arguments.run(arguments)
