#!/bin/sh
# usage: tests/mutants/pose_proof.sh proof|negative FOLDER
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-proof}
work=${2:?usage: pose_proof.sh proof|negative FOLDER}/$mode
rtl=$root/rtl
limit=${POSE_PROOF_LIMIT:-900}

mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.aig "$work"/*.map

# mutant copy, renamed so that both copies elaborate side by side
pose_line='    .rotate_valid   (rotate_out_valid & rotate_out_pose),'
cph_line='  assign cph_valid = rotate_out_valid & ~rotate_out_pose;'
check_line() {
    count=$(grep -cxF -- "$1" "$rtl/phase_correlator.sv" || true)
    if [ "$count" != 1 ]; then
        echo "FAIL pose: expected one line '$1' in rtl/phase_correlator.sv, found $count"
        exit 1
    fi
}

check_line "$pose_line"
[ "$mode" = negative ] && check_line "$cph_line"

sed -e 's/^module phase_correlator (/module phase_correlator_mutant (/' \
    -e 's/^    \.rotate_valid   (rotate_out_valid & rotate_out_pose),$/    .rotate_valid   (rotate_out_pose),/' \
    "$rtl/phase_correlator.sv" > "$work/phase_correlator_mutant.sv"

# the negative run holds rotate_out_valid at 1 on the whole net, so cph_valid sees it too
if [ "$mode" = negative ]; then
    sed -i 's/^  assign cph_valid = rotate_out_valid & ~rotate_out_pose;$/  assign cph_valid = ~rotate_out_pose;/' \
        "$work/phase_correlator_mutant.sv"
fi

diff "$rtl/phase_correlator.sv" "$work/phase_correlator_mutant.sv" > "$work/mutation.diff" || true
if [ "$(grep -c '^>' "$work/mutation.diff")" != "$([ "$mode" = negative ] && echo 3 || echo 2)" ]; then
    echo "FAIL pose: the mutant copy differs in the wrong number of lines"
    cat "$work/mutation.diff"
    exit 1
fi

# miter network
# the reference macro is cut out of both copies and its read data shared, because its inputs
# come from the bin phase logic alone and the mutation does not reach them
yosys -q -l "$work/yosys.log" -p "
read_slang --ignore-assertions --top pose_miter $root/tests/mutants/pose_miter.sv \
    $rtl/phase_correlator.sv $work/phase_correlator_mutant.sv \
    $rtl/corr_cordic_rotate.sv $rtl/corr_cordic_vector.sv $rtl/corr_multiply.sv \
    $rtl/corr_peak.sv $rtl/corr_pose.sv $rtl/corr_refine.sv $root/tests/mutants/pose_sram_cut.sv
hierarchy -top pose_miter
proc
flatten
delete pose_miter/u_original.u_reference pose_miter/u_mutant.u_reference
connect -set u_mutant.ram_rdata u_original.ram_rdata
setundef -undriven -expose pose_miter/u_original.ram_rdata
memory -nomap
memory_map
opt_clean
async2sync
setundef -zero
setundef -zero -init
opt -full
techmap
opt -fast
dffunmap
abc -g AND
aigmap
opt_clean
setundef -zero -init
write_aiger -no-sort -zinit -map $work/miter.map $work/miter.aig
" > /dev/null 2>&1 || { tail -20 "$work/yosys.log"; echo "FAIL pose: miter build"; exit 1; }

printf 'output 0 0 mismatch\noutput 1 0 held_mismatch\noutput 2 0 translate_mismatch\n' > "$work/outputs.expected"
grep '^output' "$work/miter.map" | cmp -s - "$work/outputs.expected" ||
    { echo "FAIL pose: unexpected miter outputs"; grep '^output' "$work/miter.map"; exit 1; }
head -1 "$work/miter.aig" | cut -d' ' -f1-6

# first step, translation control alone
step1="read_aiger $work/miter.aig; zeropo -N 0; zeropo -N 1; strash; scleanup; print_stats; dprove -v -T 600"
echo "abc: $step1"
start=$(date +%s)
timeout "$limit" yosys-abc -c "$step1" > "$work/translate.log" 2>&1 || true
echo "translate: $(( $(date +%s) - start )) s"
grep -E "^(Original miter|Latch-corr|K-step|Property|Invariant|Verification|Networks)" "$work/translate.log" || true
if ! grep -q "^Networks are equivalent" "$work/translate.log"; then
    tail -5 "$work/translate.log"
    echo "FAIL pose: translation control not proved"
    exit 1
fi

# second step, every output under the first step's result
step2="read_aiger $work/miter.aig; constr -N 1; print_stats; scorr -c -v; constr -r; zeropo -N 2; orpos; strash; scleanup; print_stats; &get; &cec -m"
echo "abc: $step2"
start=$(date +%s)
timeout "$limit" yosys-abc -c "$step2" > "$work/outputs.log" 2>&1 || true
echo "outputs: $(( $(date +%s) - start )) s"
grep -E "^(Setting|Warning|NBeg|Networks)|i/o =" "$work/outputs.log" | sed 's/\x1b\[[0-9;]*m//g' || true
if ! grep -q "^Networks are equivalent" "$work/outputs.log"; then
    trace="read_aiger $work/miter.aig; zeropo -N 1; zeropo -N 2; strash; bmc3 -F 40"
    echo "abc: $trace"
    timeout "$limit" yosys-abc -c "$trace" > "$work/trace.log" 2>&1 || true
    grep -E "asserted|No output" "$work/trace.log" || tail -3 "$work/trace.log"
    echo "FAIL pose: outputs not proved equal"
    exit 1
fi

echo "PASS pose: the mutant is equivalent to the original"
