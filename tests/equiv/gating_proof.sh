#!/bin/sh
# usage: tests/equiv/gating_proof.sh proof|negative FOLDER
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-proof}
work=${2:?usage: gating_proof.sh proof|negative FOLDER}/$mode
release=${GATING_RELEASE:-3d2f8f7}
gated=${GATING_RTL:-eddab41}
limit=${GATING_PROOF_LIMIT:-600}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
gate_cell=sg13g2_slgcp_1

if [ "$mode" != proof ] && [ "$mode" != negative ]; then
    echo "FAIL gating: unknown mode $mode"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work/release" "$work/new"
work=$(cd "$work" && pwd)

field() {
    python3 -c "import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(' '.join(value) if isinstance(value, list) else value)" "$@"
}

# release 1.2's RTL, and the gated RTL of release 1.3
# the RTL after release 1.3.1 changes the ring and the frame input on purpose, so the gated side is taken
# from release 1.3's commit and not from the working tree
for side in release new; do
    if [ "$side" = release ]; then commit=$release; else commit=$gated; fi
    git -C "$root" show "$commit:design.json" > "$work/$side/design.json"
    for file in $(field "$work/$side/design.json" files); do
        mkdir -p "$work/$side/$(dirname "$file")"
        git -C "$root" show "$commit:$file" > "$work/$side/$file"
    done
done

# the negative copy opens the gate of held_data one cycle before its data returns
if [ "$mode" = negative ]; then
    line='      .enable      (return_pending[RETURN_DELAY][s]),'
    count=$(grep -cxF -- "$line" "$work/new/rtl/warp_lane.sv" || true)
    if [ "$count" != 1 ]; then
        echo "FAIL gating: expected one line '$line' in rtl/warp_lane.sv, found $count"
        exit 1
    fi
    sed -i 's/^      \.enable      (return_pending\[RETURN_DELAY\]\[s\]),$/      .enable      (return_pending[RETURN_DELAY-1][s]),/' \
        "$work/new/rtl/warp_lane.sv"
    git -C "$root" show "$gated:rtl/warp_lane.sv" | diff - "$work/new/rtl/warp_lane.sv" > "$work/mutation.diff" || true
fi

# each design flattened, its clock gates turned into load enables and its registers cut into
# state inputs and next-state outputs, then written as an AIG
# registers that nothing reads are kept, so that a change which leaves one of them unread still
# pairs its registers and ends in a difference
model() {
    side=$1
    top=$(field "$work/$side/design.json" top)
    libraries=""
    cuts=""
    for macro in $(field "$work/$side/design.json" macros); do
        libraries="$libraries $platform/lib/${macro}_slow_1p08V_125C.lib"
        cuts="$cuts --cut $macro"
    done
    (cd "$work/$side" && yosys -q -l "$work/$side.read.log" -p "
read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $libraries
read_slang --ignore-assertions --no-implicit-memories --top $top $(field design.json files)
hierarchy -top $top
proc
flatten
setattr -set keep 1 t:\$dff t:\$adff t:\$aldff t:\$dffe t:\$adffe t:\$aldffe
memory
opt_clean
write_json $work/$side.json
") > /dev/null 2>&1 || { tail -5 "$work/$side.read.log"; echo "FAIL gating: $side RTL not read"; return 1; }
    python3 "$root/tests/equiv/enable_model.py" "$work/$side.json" "$work/$side.model.json" --top "$top" \
        --name "$side" --gate $gate_cell --tie scan_en=0 $cuts --registers "$work/$side.registers"
    yosys -q -l "$work/$side.aig.log" -p "
read_json $work/$side.model.json
hierarchy -top $side
setundef -zero
opt -fast
wreduce
booth
techmap
setundef -zero
opt_clean
aigmap
write_aiger -symbols $work/$side.aig
" > /dev/null 2>&1 || { tail -5 "$work/$side.aig.log"; echo "FAIL gating: $side AIG not written"; return 1; }
}

start=$(date +%s)
model release > "$work/release.out" 2>&1 &
release_job=$!
model new > "$work/new.out" 2>&1 &
new_job=$!
status=0
wait $release_job || status=1
wait $new_job || status=1
cat "$work/release.out" "$work/new.out"
[ $status = 0 ] || exit 1
echo "models: $(( $(date +%s) - start )) s"

# registers pair by clock and name
if ! diff "$work/release.registers" "$work/new.registers" > "$work/registers.diff"; then
    echo "FAIL gating: $(grep -c '^[<>]' "$work/registers.diff") register bits without a partner"
    head -10 "$work/registers.diff"
    exit 1
fi

# next states and outputs for equal states and inputs
command="cec -v -T $limit -C 10000000 $work/release.aig $work/new.aig"
echo "abc: $command"
start=$(date +%s)
timeout $(( limit + 120 )) yosys-abc -c "$command" > "$work/cec.log" 2>&1 || true
echo "cec: $(( $(date +%s) - start )) s"
grep -E "^(Networks|Verification failed|Output |.*[Tt]ime ?out)" "$work/cec.log" | cut -c1-240 | head -4 || true
if ! grep -q "^Networks are equivalent" "$work/cec.log"; then
    echo "FAIL gating: the RTL of $gated is not proved equal to release $release"
    exit 1
fi
echo "PASS gating: the RTL of $gated equals release $release with every clock gate as a load enable"
