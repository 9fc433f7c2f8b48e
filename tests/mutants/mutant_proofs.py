#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
ENV = HERE / "list_builder_env.sv"

# each edit is (line, text expected there, replacement), with None for a line that is only checked
PASS_HALF = [
    (265, "always_ff @(posedge clk or negedge rst_n) begin", None),
    (282, "end else if (clear || frame_abort) begin", None),
    (291, "r1_valid <= 1'b0;", "r1_valid <= 1'b0; r1_half <= read_v[0];"),
    (294, "end else begin", None),
    (318, "r1_half <= read_v[0];", None),
]

MULTIPLY_COUNT = [
    (117, "always_ff @(posedge clk) begin", None),
    (118, "if (state == ROTATE_CCW) begin", "if (state == ROTATE_CW) begin"),
    (119, "bit_index <= 5'd23;", None),
    (120, "subtract_phase <= 1'b0;", None),
    (121, "end else if (state == MULTIPLY) begin", None),
    (127, "end", None),
]

TILE_BOX = [
    (57, "always_ff @(posedge clk) begin", None),
    (58, "if (state == BOX) begin", "if (!(state == BOX)) begin"),
    (63, "end", None),
    (64, "end", None),
]

FRAME_PARAMETERS = [
    (34, "always_ff @(posedge clk) begin", None),
    (35, "if (start && (state == IDLE || state == DONE)) begin",
         "if (!(start && (state == IDLE || state == DONE))) begin"),
    (36, "edge_half <= fan_half;", None),
    (37, "limit_outer <= range_max;", None),
    (38, "limit_inner <= (range_min == 8'd0) ? 8'd0 : range_min - 8'd1;", None),
    (40, "end", None),
]

# an observable change in the place of tile_box, for the negative run
TILE_SCAN = [
    (58, "if (state == BOX) begin", "if (state == SCAN) begin"),
]

# ring_rst_n inverted in the scan bypass of reset_sync, taken only by the status_reset instance of config_ring
SCAN_BYPASS = [
    (24, "assign rst_n_out = stage2 | (scan_mode & rst_n);", "assign rst_n_out = stage2 | (scan_mode & !rst_n);"),
]

STATUS_RESET = [
    (48, "reset_sync ring_reset (", None),
    (116, "reset_sync status_reset (", "reset_sync_mutant status_reset ("),
]

RING_SOURCES = ["rtl/sync_cell.sv", "rtl/clock_gate.sv", "tests/mutants/clock_gate_cell.sv"]

BUILDER = "rtl/tile_list_builder.sv"
ROTATION = ROOT / "rtl/tile_rotation.sv"

# the mutant copy of the unit and of the environment get names of their own, so that a proof module
# can hold both copies and assert facts about registers inside them
RENAMES = {
    "module tile_list_builder (": "module tile_list_builder_mutant (",
    "module list_builder_env #(": "module list_builder_env_mutant #(",
    "tile_list_builder builder (": "tile_list_builder_mutant builder (",
}

CASES = {
    "pass_half": dict(unit="rtl/fft_pass_control.sv", edits=PASS_HALF, top="fft_pass_control"),
    "scan_bypass": dict(unit="rtl/reset_sync.sv", edits=SCAN_BYPASS, top="config_ring",
                        parent=("rtl/config_ring.sv", STATUS_RESET), sources=RING_SOURCES, tie=["scan_mode"]),
    "multiply_count": dict(unit=BUILDER, edits=MULTIPLY_COUNT, proof="multiply_count_proof"),
    "tile_box": dict(unit=BUILDER, edits=TILE_BOX, proof="tile_box_proof", env=True),
    "frame_parameters": dict(unit=BUILDER, edits=FRAME_PARAMETERS, proof="frame_parameters_proof", env=True),
    "tile_scan": dict(unit=BUILDER, edits=TILE_SCAN, proof="tile_box_proof", env=True),
    "settings_free": dict(unit=BUILDER, edits=FRAME_PARAMETERS, proof="frame_parameters_proof", env=True,
                          params=["HOLD_SETTINGS=0"]),
    "scan_free": dict(unit="rtl/reset_sync.sv", edits=SCAN_BYPASS, top="config_ring",
                      parent=("rtl/config_ring.sv", STATUS_RESET), sources=RING_SOURCES),
}

# a miter of two netlists, matched by port name
MITER_SCRIPT = """\
read_slang --ignore-assertions --top {top} {files}
hierarchy -check -top {top}
{ties}proc
memory
flatten
async2sync
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -zero
zinit -all
opt_clean
check -assert
stat
write_aiger -symbols {aiger}
"""

# one netlist holding both copies, whose assertions are the properties
PROOF_SCRIPT = """\
read_slang {params} --top {top} {files}
hierarchy -check -top {top}
proc
memory
flatten
chformal -lower
async2sync
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -zero
zinit -all
opt_clean
check -assert
stat
select t:$assert
write_rtlil -selected {aiger}.asserts
select -clear
write_aiger -zinit -symbols -ywmap {aiger}.json {aiger}
"""


# exit 1 for a counterexample, 2 for every other failure
def fail(message, code=2):
    print(f"FAIL {message}")
    sys.exit(code)


def edit(source, edits, renames, target):
    lines = source.read_text().splitlines(keepends=True)
    changed = 0
    for number, expected, replacement in edits:
        if number > len(lines):
            fail(f"{source} has no line {number}")
        line = lines[number - 1]
        indent = line[:len(line) - len(line.lstrip())]
        if line.strip() != expected:
            fail(f"{source}:{number} reads '{line.strip()}', expected '{expected}'")
        if replacement is not None:
            lines[number - 1] = indent + replacement + "\n"
            changed += 1
    if edits and changed == 0:
        fail(f"no edit changes {source}")
    text = "".join(lines)
    for old, new in renames.items():
        if old in text:
            if text.count(old) != 1:
                fail(f"'{old}' appears more than once in {source}")
            text = text.replace(old, new)
    target.write_text(text)


def synthesize(script, files, top, params, aiger, log, ties=()):
    ties = "".join(f"delete -port {top}/{port}\ncd {top}\nconnect -set {port} 1'b0\ncd\n" for port in ties)
    text = script.format(files=" ".join(str(f) for f in files), top=top,
                         params=" ".join(f"-G {p}" for p in params), aiger=aiger, ties=ties)
    script_file = aiger.with_suffix(".ys")
    script_file.write_text(text)
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script_file)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not aiger.is_file():
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail(f"yosys did not write {aiger}, see {log}")


def abc(command, out, time_limit):
    (out / "abc.cmd").write_text(command + "\n")
    log = out / "abc.log"
    start = time.monotonic()
    with log.open("w") as stream:
        try:
            result = subprocess.run(["yosys-abc", "-c", command], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=time_limit + 120)
        except subprocess.TimeoutExpired:
            fail(f"yosys-abc timed out after {time_limit + 120} s")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        fail(f"yosys-abc exited with {result.returncode}, see {log}")
    return log.read_text(), seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--time-limit", type=int, default=600)
    args = parser.parse_args()

    case = CASES[args.case]
    out = (args.out / args.case).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*"):
        stale.unlink()

    unit = ROOT / case["unit"]
    mutant = out / unit.name.replace(".sv", "_mutant.sv")
    params = case.get("params", [])
    cex = out / "counterexample.txt"

    if "proof" not in case:
        sources = [ROOT / name for name in case.get("sources", [])]
        if "parent" in case:
            # the mutated module is renamed, and only the mutated instance of the parent takes the new name
            name = unit.stem
            edit(unit, case["edits"], {f"module {name} (": f"module {name}_mutant ("}, mutant)
            parent = ROOT / case["parent"][0]
            parent_mutant = out / parent.name.replace(".sv", "_mutant.sv")
            edit(parent, case["parent"][1], {}, parent_mutant)
            original_files = [parent, unit] + sources
            mutant_files = [parent_mutant, unit, mutant] + sources
        else:
            edit(unit, case["edits"], {}, mutant)
            original_files = [unit] + sources
            mutant_files = [mutant] + sources
        original = out / "original.aig"
        changed = out / "mutant.aig"
        synthesize(MITER_SCRIPT, original_files, case["top"], params, original, out / "original.log")
        synthesize(MITER_SCRIPT, mutant_files, case["top"], params, changed, out / "mutant.log")
        if original.read_bytes() == changed.read_bytes():
            fail(f"{args.case}: the mutant netlist equals the original")

        # the mutant must differ with every port free, and the proof then holds the tied ports at 0
        ties = case.get("tie", [])
        if ties:
            original = out / "original_tied.aig"
            changed = out / "mutant_tied.aig"
            synthesize(MITER_SCRIPT, original_files, case["top"], params, original, out / "original_tied.log", ties)
            synthesize(MITER_SCRIPT, mutant_files, case["top"], params, changed, out / "mutant_tied.log", ties)
            if original.read_bytes() == changed.read_bytes():
                print(f"  with {', '.join(ties)} at 0 both copies give the same netlist")
        command = (f"read {original}; print_stats; read {changed}; print_stats; "
                   f"miter {original} {changed}; print_stats; "
                   f"dprove -v -T {args.time_limit}; write_cex -n {cex}")
        text, seconds = abc(command, out, args.time_limit)
        if "Networks are equivalent" in text:
            verdict = "equivalent"
        elif "Networks are NOT EQUIVALENT" in text or "Networks are not equivalent" in text:
            verdict = "counterexample"
        else:
            verdict = "undecided"
    else:
        edit(unit, case["edits"], RENAMES, mutant)
        files = [unit, mutant, ROTATION]
        if case.get("env"):
            environment = out / ENV.name.replace(".sv", "_mutant.sv")
            edit(ENV, [], RENAMES, environment)
            files += [ENV, environment]
        files.append(HERE / f"{case['proof']}.sv")
        netlist = out / "proof.aig"
        synthesize(PROOF_SCRIPT, files, case["proof"], params, netlist, out / "proof.log")
        # the properties are written so that they are inductive together after one step, which the
        # induction shows without the long unrolling that the full miter needs
        command = (f"read {netlist}; print_stats; bmc3 -F 8; write_cex -n {cex}; "
                   f"orpos; ind -v -F 2 -T {args.time_limit}")
        text, seconds = abc(command, out, args.time_limit)
        failed = re.search(r"Output (\d+) of miter .* was asserted", text)
        if failed:
            verdict = "counterexample"
            cell = json.loads(out.joinpath("proof.aig.json").read_text())["asserts"][int(failed.group(1))][-1]
            cells = out.joinpath("proof.aig.asserts").read_text()
            source = re.search(r'attribute \\src "([^"]*)"\s*cell \$assert ' + re.escape(cell) + r"\b", cells)
            print(f"  property {cell} at {source.group(1) if source else 'unknown source'}")
        elif "No output asserted in 8 frames" in text and "Networks are equivalent" in text:
            verdict = "equivalent"
        else:
            verdict = "undecided"

    for line in text.splitlines():
        if re.search(r"Networks are|was asserted|No output asserted|i/o =|[Tt]imeout|Reached", line):
            print(f"  {line.strip()}")
    print(f"{args.case}: {verdict} in {seconds:.1f} s ({out / 'abc.log'})")

    if verdict == "counterexample":
        if cex.is_file():
            print(f"{args.case}: counterexample trace in {cex}")
        fail(f"{args.case}: the mutant is observable or a proof step does not hold", 1)
    if verdict != "equivalent":
        fail(f"{args.case}: no verdict")
    print(f"PASS {args.case}")


if __name__ == "__main__":
    main()
