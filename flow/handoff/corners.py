"""Each output's clock-to-output in a fast timing view must be shorter than in the slow view of its mode.

A view written with several corners loaded takes the slow corner's delays into the fast view, which hides
hold misses at the top; the views are written one corner a session, and this check reads the result.

usage: corners.py SLOW.lib FAST.lib [SLOW.lib FAST.lib ...]
Exits 1 on any output whose fast clock-to-output is not below its slow one, and on a view from which no
clock-to-output arc is read.
"""
import re
import sys


def clock_to_output(path):
    """Least cell_rise or cell_fall value of each output's rising_edge arcs, by pin name."""
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = pin.group(1)
        depth = 0
        start = pin.end() - 1
        for end in range(start, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        for timing in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
            if not re.search(r"timing_type\s*:\s*rising_edge\s*;", timing):
                continue
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", timing):
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table.group(1))]
                if values:
                    arcs[name] = min(values + ([arcs[name]] if name in arcs else []))
    return arcs


def main(paths):
    if not paths or len(paths) % 2:
        print("FAIL corners: give slow and fast views in pairs")
        return 1
    failed = 0
    for slow_path, fast_path in zip(paths[0::2], paths[1::2]):
        slow = clock_to_output(slow_path)
        fast = clock_to_output(fast_path)
        if not slow or not fast:
            print(f"FAIL corners: no clock-to-output arc read from {slow_path if not slow else fast_path}")
            failed += 1
            continue
        missing = sorted(set(slow) ^ set(fast))
        for name in missing:
            print(f"FAIL corners: {name} has a clock-to-output arc in only one of {slow_path} and {fast_path}")
            failed += 1
        slower = [name for name in sorted(set(slow) & set(fast)) if fast[name] >= slow[name]]
        for name in slower:
            print(f"FAIL corners: {name} is {fast[name]:.3f} ns in {fast_path}, not below {slow[name]:.3f} ns in {slow_path}")
            failed += 1
        if not missing and not slower:
            ratio = max(fast[name] / slow[name] for name in slow)
            print(f"corners: {len(slow)} outputs, fast view at most {ratio:.2f} of the slow one ({fast_path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
