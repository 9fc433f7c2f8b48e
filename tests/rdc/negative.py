#!/usr/bin/env python3
"""Planted faults for the reset-domain crossing check: each must fail it with at least one crossing.

usage: negative.py BUILD_FOLDER
"""

import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

FAULTS = [
    ("the status word's settings bit taken straight from the core's pending set",
     "rtl/status_counters.sv",
     "  assign status = {15'd0, settings_ready_q,",
     "  assign status = {15'd0, settings_ready,"),
    ("the status counters cleared by the core's reset without the synchronizer",
     "rtl/status_counters.sv",
     "    if (!live) begin",
     "    if (!rst_n) begin"),
    ("release 1.5's watch of the core reset, which reached the ring's transfer logic without the two ring_clk stages",
     "rtl/config_ring.sv",
     "    sync_cell core_live_stages (\n        .clk  (ring_clk),\n        .rst_n(ring_reset_n),\n"
     "        .d    (core_reset_watch),\n        .q    (core_live_ring)\n    );",
     "    assign core_live_ring = core_reset_watch;"),
]


def netlist(work, files):
    script = work / "netlist.ys"
    sources = " ".join(str(work / name) for name in files)
    script.write_text("\n".join([
        f"read_slang --ignore-assertions --top rdc_top {sources} {ROOT}/tests/rdc/boxes.sv "
        f"{ROOT}/tests/rdc/functional_top.sv",
        "hierarchy -top rdc_top", "proc", "flatten", "opt -fast -nodffe -nosdff", "memory", "opt -nodffe -nosdff", "opt_clean",
        f"write_json {work}/netlist.json", ""]))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "netlist.log"), "-s", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not (work / "netlist.json").exists():
        sys.exit(f"FAIL yosys did not read the planted RTL, see {work}/netlist.log")


def main():
    folder = pathlib.Path(sys.argv[1])
    files = json.loads((ROOT / "design.json").read_text())["files"]
    shutil.rmtree(folder, ignore_errors=True)
    missed = 0
    for index, (what, name, original, faulty) in enumerate(FAULTS, 1):
        work = folder / f"fault{index}"
        for file in files:
            (work / file).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / file, work / file)
        text = (work / name).read_text()
        if text.count(original) != 1:
            sys.exit(f"FAIL fault {index}: the original text is not found once in {name}")
        (work / name).write_text(text.replace(original, faulty))
        netlist(work, files)
        result = subprocess.run([sys.executable, str(ROOT / "tests/rdc/rdc_check.py"), str(work / "netlist.json"),
                                 str(ROOT / "tests/rdc/rules.toml")], capture_output=True, text=True)
        (work / "check.log").write_text(result.stdout + result.stderr)
        crossings = [line for line in result.stdout.splitlines() if line.startswith("crossing: ")]
        if result.returncode != 0 and crossings:
            print(f"fault {index} ({what}): failed with {len(crossings)} crossings, first: {crossings[0]}")
        else:
            missed += 1
            print(f"fault {index} ({what}): NOT caught, exit {result.returncode}, see {work}/check.log")
    if missed:
        sys.exit(f"FAIL {missed} of {len(FAULTS)} planted faults pass the check")
    print(f"PASS all {len(FAULTS)} planted faults fail the check")


if __name__ == "__main__":
    main()
