#!/bin/sh
# usage: tests/mutants/frame_store_proof.sh proof|negative|stuck FOLDER
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-proof}
work=${2:?usage: frame_store_proof.sh proof|negative|stuck FOLDER}/$mode
rtl=$root/rtl
macro_model=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
limit=${FRAME_STORE_PROOF_LIMIT:-600}

case "$mode" in
    proof|negative|stuck) ;;
    *) echo "FAIL frame store: unknown mode $mode"; exit 1 ;;
esac

if [ ! -f "$macro_model" ]; then
    echo "FAIL frame store: no macro model at $macro_model"
    exit 1
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work"/*.log "$work"/*.aig "$work"/*.map "$work"/*.sv "$work"/*.diff

# mutant copy, renamed so that both copies elaborate side by side
address_line='    assign addr = bank_we ? bank_waddr : rd_addr[9*bank +: 9];'
count=$(grep -cxF -- "$address_line" "$rtl/frame_store.sv" || true)
if [ "$count" != 1 ]; then
    echo "FAIL frame store: expected one line '$address_line' in rtl/frame_store.sv, found $count"
    exit 1
fi

# bit 1 of bank 7's address inverted for writes and reads alike, and in the negative run for reads alone
if [ "$mode" = negative ]; then
    mutant_line="    assign addr = bank_we ? bank_waddr : (rd_addr[9*bank +: 9] ^ ((bank == 7) ? 9'd2 : 9'd0));"
else
    mutant_line="    assign addr = (bank_we ? bank_waddr : rd_addr[9*bank +: 9]) ^ ((bank == 7) ? 9'd2 : 9'd0);"
fi

sed -e 's/^module frame_store (/module frame_store_mutant (/' \
    -e "s/^    assign addr = bank_we ? bank_waddr : rd_addr\[9\*bank +: 9\];\$/$mutant_line/" \
    "$rtl/frame_store.sv" > "$work/frame_store_mutant.sv"

diff "$rtl/frame_store.sv" "$work/frame_store_mutant.sv" > "$work/mutation.diff" || true
if [ "$(grep -c '^>' "$work/mutation.diff")" != 2 ] || ! grep -qxF "> $mutant_line" "$work/mutation.diff"; then
    echo "FAIL frame store: the mutant copy differs in the wrong lines"
    cat "$work/mutation.diff"
    exit 1
fi

# miter of the two frame stores
# the macros are cut out of both copies and each bank's read word is shared, which stands for two macros
# that return the same words; the first step shows that they see the same accesses up to the address flip,
# and the third that the flipped macro model returns the same words
shared=""
for bank in 0 1 2 3 4 5 6 7; do
    shared="$shared
connect -set u_mutant.g_bank[$bank].u_sram.u_macro.A_DOUT u_original.g_bank[$bank].u_sram.u_macro.A_DOUT"
done

yosys -q -l "$work/yosys.log" -p "
read_slang --ignore-assertions --top frame_store_miter \
    $root/tests/mutants/frame_store_miter.sv $rtl/frame_store.sv $work/frame_store_mutant.sv \
    $rtl/sram_512x64.sv $root/tests/mutants/frame_store_macro_cut.sv
hierarchy -top frame_store_miter
proc
flatten
delete t:read_word_box
$shared
setundef -undriven -expose w:u_original.g_bank*.u_sram.u_macro.A_DOUT
opt_clean
async2sync
setundef -zero
setundef -zero -init
techmap
dffunmap
aigmap
opt_clean
write_aiger -no-sort -zinit -map $work/miter.map $work/miter.aig
" > /dev/null 2>&1 || { tail -20 "$work/yosys.log"; echo "FAIL frame store: miter build"; exit 1; }

printf 'output 0 0 mismatch\noutput 1 0 pin_mismatch\n' > "$work/outputs.expected"
grep '^output' "$work/miter.map" | cmp -s - "$work/outputs.expected" ||
    { echo "FAIL frame store: unexpected miter outputs"; grep '^output' "$work/miter.map"; exit 1; }
words=$(grep -c '^input .* u_original\.g_bank\[[0-7]\]\.u_sram\.u_macro\.A_DOUT$' "$work/miter.map" || true)
if [ "$words" != 512 ]; then
    echo "FAIL frame store: $words shared read bits, expected 512"
    exit 1
fi
head -1 "$work/miter.aig" | cut -d' ' -f1-6

# miter of the macro model, plain against addressed through the flip, or through a stuck bit in the stuck run
yosys -q -l "$work/macro_yosys.log" -p "
read_slang --top macro_flip_miter $([ "$mode" = stuck ] && echo '-G STUCK=1') \
    $root/tests/mutants/macro_flip_miter.sv $macro_model
hierarchy -top macro_flip_miter
proc
flatten
memory -nomap
memory_map
opt_clean
setundef -zero
setundef -zero -init
techmap
dffunmap
aigmap
opt_clean
write_aiger -no-sort -zinit -map $work/macro.map $work/macro.aig
" > /dev/null 2>&1 || { tail -20 "$work/macro_yosys.log"; echo "FAIL frame store: macro miter build"; exit 1; }

latches=$(head -1 "$work/macro.aig" | cut -d' ' -f4)
if [ "$latches" != $((2 * (512 * 64 + 64))) ]; then
    echo "FAIL frame store: $latches latches in the macro miter, expected two arrays of 512 words and their outputs"
    exit 1
fi
head -1 "$work/macro.aig" | cut -d' ' -f1-6

# each step passes only on a definite verdict
prove() {
    name=$1
    what=$2
    aig=$3
    command="read_aiger $aig; $4"
    echo "abc: $command"
    start=$(date +%s)
    timeout $((limit + 120)) yosys-abc -c "$command" > "$work/$name.log" 2>&1 || true
    echo "$name: $(( $(date +%s) - start )) s"
    grep -E "^(Original miter|Sequential cleanup|Latch-corr|Networks)|i/o =" "$work/$name.log" |
        sed 's/\x1b\[[0-9;]*m//g' || true
    if ! grep -q "^Networks are equivalent" "$work/$name.log"; then
        trace="read_aiger $aig; $5 strash; bmc3 -F 20"
        echo "abc: $trace"
        timeout "$limit" yosys-abc -c "$trace" > "$work/trace.log" 2>&1 || true
        grep -E "asserted|No output" "$work/trace.log" || tail -3 "$work/trace.log"
        echo "FAIL frame store: $what not proved"
        exit 1
    fi
}

# first step, every macro pin, bank 7's address through the flip
# the pins depend on the ports alone, so this is a combinational check, and &cec reads only the first
# output of a miter, hence orpos
prove pins "macro pins" "$work/miter.aig" "zeropo -N 0; orpos; strash; scleanup; print_stats; &get; &cec -m" "zeropo -N 0;"
if ! sed 's/\x1b\[[0-9;]*m//g' "$work/pins.log" | grep -q "lat = *0 "; then
    echo "FAIL frame store: the macro pins depend on registers"
    exit 1
fi

# second step, the read data for any shared read words
prove outputs "read data" "$work/miter.aig" "zeropo -N 1; orpos; strash; print_stats; dprove -v -T $limit" "zeropo -N 1;"

# third step, the macro model returns the same words through the flip, from equal contents
prove macro "macro model" "$work/macro.aig" "strash; print_stats; dprove -v -T $limit" ""

echo "PASS frame store: bank 7's macro sees the original accesses with address bit 1 inverted and returns the same words"
