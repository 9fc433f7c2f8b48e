import re
import sys

# a line per run: "PLUSARGS: PASS, N edges, U with unknown bits, hash H"
LINE = re.compile(r"^(.+): (PASS|FAIL), (\d+) edges, (\d+) with unknown bits, hash ([0-9a-f]{16})$")


def read(path):
    runs = {}
    for number, line in enumerate(open(path), 1):
        match = LINE.match(line.rstrip("\n"))
        if not match:
            sys.exit(f"mutant trace: {path} line {number} not understood: {line.rstrip()}")
        runs[match.group(1)] = match.groups()[1:]
    if not runs:
        sys.exit(f"mutant trace: {path} holds no run")
    return runs


original_path, mutant_path, negative_path = sys.argv[1:]
original = read(original_path)
mutant = read(mutant_path)
negative = read(negative_path)

if set(original) != set(mutant) or set(original) != set(negative):
    sys.exit("mutant trace: the three traces do not hold the same runs")

for name, (verdict, edges, unknown, digest) in sorted(original.items()):
    if verdict != "PASS" or unknown != "0":
        sys.exit(f"mutant trace: run {name} of the RTL did not pass with known outputs")

same = [name for name in original if mutant[name] == original[name]]
moved = [name for name in original if negative[name][3] != original[name][3] or negative[name][1] != original[name][1]]
print(f"mutant trace: mutant 102 leaves every output unchanged in {len(same)} of {len(original)} runs")
print(f"mutant trace: the negative changes the outputs in {len(moved)} of {len(original)} runs")
if len(same) != len(original):
    sys.exit("mutant trace: FAIL, mutant 102 changes an output in " + ", ".join(sorted(set(original) - set(same))))
if not moved:
    sys.exit("mutant trace: FAIL, the negative changed no output, so the trace sees nothing")
print("mutant trace: PASS")
