#!/bin/sh
# usage: tests/mutants/collect_proof.sh proof|negative FOLDER
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-proof}
work=${2:?usage: collect_proof.sh proof|negative FOLDER}/$mode
rtl=$root/rtl
limit=${COLLECT_PROOF_LIMIT:-900}

if [ "$mode" != proof ] && [ "$mode" != negative ]; then
    echo "FAIL collect: unknown mode $mode"
    exit 1
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/*.log "$work"/*.aig "$work"/*.map

# an undecided dprove leaves its reduced miter in the current folder
cd "$work"

# mutant copy, renamed so that both copies elaborate side by side
check_line() {
    count=$(grep -cxF -- "$1" "$rtl/phase_correlator.sv" || true)
    if [ "$count" != 1 ]; then
        echo "FAIL collect: expected one line '$1' in rtl/phase_correlator.sv, found $count"
        exit 1
    fi
}

check_line '    if (phase_valid) begin'
check_line '          write_address_q <= phase_index[10:2];'
if [ "$mode" = negative ]; then
    check_line "        2'd0: begin"
    check_line '          if (phase_index[2]) begin'
    check_line '            first_odd_q <= phase;'
    check_line '            first_even_q <= phase;'
fi

# the address is loaded by every phase instead of the group's last one
sed -e 's/^module phase_correlator (/module phase_correlator_mutant (/' \
    -e '/^          write_address_q <= phase_index\[10:2\];$/d' \
    -e 's/^    if (phase_valid) begin$/&\n      write_address_q <= phase_index[10:2];/' \
    "$rtl/phase_correlator.sv" > "$work/phase_correlator_mutant.sv"

# the negative run also loads the first phase of the group parity at every phase
if [ "$mode" = negative ]; then
    sed -i -e "/^        2'd0: begin\$/,/^        end\$/c\\        2'd0: ;" \
        -e 's/^    if (phase_valid) begin$/&\n      if (phase_index[2]) begin\n        first_odd_q <= phase;\n      end else begin\n        first_even_q <= phase;\n      end/' \
        "$work/phase_correlator_mutant.sv"
fi

diff "$rtl/phase_correlator.sv" "$work/phase_correlator_mutant.sv" > "$work/mutation.diff" || true
changed="$(grep -c '^<' "$work/mutation.diff") $(grep -c '^>' "$work/mutation.diff")"
if [ "$changed" != "$([ "$mode" = negative ] && echo '9 8' || echo '2 2')" ]; then
    echo "FAIL collect: the mutant copy differs in the wrong number of lines"
    cat "$work/mutation.diff"
    exit 1
fi

# miter network
# the reference macro is cut out of both copies and one free read word is shared, which is sound
# only because the first step also proves that both macros see the same pins
yosys -q -l "$work/yosys.log" -p "
read_slang --ignore-assertions --top collect_miter \
    $root/tests/mutants/collect_miter.sv \
    $rtl/phase_correlator.sv $work/phase_correlator_mutant.sv \
    $rtl/corr_cordic_rotate.sv $rtl/corr_cordic_vector.sv $rtl/corr_multiply.sv \
    $rtl/corr_peak.sv $rtl/corr_pose.sv $rtl/corr_refine.sv $root/tests/mutants/collect_sram_cut.sv
hierarchy -top collect_miter
proc
flatten
delete collect_miter/u_original.u_reference collect_miter/u_mutant.u_reference
connect -set u_mutant.ram_rdata u_original.ram_rdata
setundef -undriven -expose collect_miter/u_original.ram_rdata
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
" > /dev/null 2>&1 || { tail -20 "$work/yosys.log"; echo "FAIL collect: miter build"; exit 1; }

printf 'output 0 0 mismatch\noutput 1 0 count_mismatch\noutput 2 0 macro_mismatch\n' > "$work/outputs.expected"
grep '^output' "$work/miter.map" | cmp -s - "$work/outputs.expected" ||
    { echo "FAIL collect: unexpected miter outputs"; grep '^output' "$work/miter.map"; exit 1; }
head -1 "$work/miter.aig" | cut -d' ' -f1-6

# first step, the macro pins, with the counter relation that the induction needs
step1="read_aiger $work/miter.aig; zeropo -N 0; strash; scleanup; print_stats; dprove -v -F 24 -T 120"
echo "abc: $step1"
start=$(date +%s)
timeout "$limit" yosys-abc -c "$step1" > "$work/macro.log" 2>&1 || true
echo "macro: $(( $(date +%s) - start )) s"
grep -E "^(Original miter|Latch-corr|K-step|Property|Invariant|Verification|Networks)" "$work/macro.log" || true
if ! grep -q "^Networks are equivalent" "$work/macro.log"; then
    tail -5 "$work/macro.log"
    trace="read_aiger $work/miter.aig; zeropo -N 0; strash; bmc3 -F 60"
    echo "abc: $trace"
    timeout "$limit" yosys-abc -c "$trace" > "$work/trace.log" 2>&1 || true
    grep -E "asserted|No output" "$work/trace.log" || tail -3 "$work/trace.log"
    echo "FAIL collect: macro pins not proved equal"
    exit 1
fi

# second step, the unit outputs for any shared read word
step2="read_aiger $work/miter.aig; zeropo -N 1; zeropo -N 2; strash; scleanup; print_stats; scorr -v; strash; scleanup; print_stats; &get; &cec -m"
echo "abc: $step2"
start=$(date +%s)
timeout "$limit" yosys-abc -c "$step2" > "$work/outputs.log" 2>&1 || true
echo "outputs: $(( $(date +%s) - start )) s"
grep -E "^(NBeg|Networks)|i/o =" "$work/outputs.log" | sed 's/\x1b\[[0-9;]*m//g' || true
if ! grep -q "^Networks are equivalent" "$work/outputs.log"; then
    trace="read_aiger $work/miter.aig; zeropo -N 1; zeropo -N 2; strash; bmc3 -F 60"
    echo "abc: $trace"
    timeout "$limit" yosys-abc -c "$trace" > "$work/trace.log" 2>&1 || true
    grep -E "asserted|No output" "$work/trace.log" || tail -3 "$work/trace.log"
    echo "FAIL collect: outputs not proved equal"
    exit 1
fi

echo "PASS collect: the mutant is equivalent to the original"
