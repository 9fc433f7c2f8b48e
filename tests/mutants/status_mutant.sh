#!/bin/sh
# usage: tests/mutants/status_mutant.sh mutant|unchanged FOLDER
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-mutant}
work=${2:?usage: status_mutant.sh mutant|unchanged FOLDER}
unit=$root/rtl/config_ring.sv

if [ "$mode" != mutant ] && [ "$mode" != unchanged ]; then
    echo "FAIL status: unknown mode $mode"
    exit 1
fi

check_line() {
    count=$(grep -cxF -- "$1" "$unit" || true)
    if [ "$count" != 1 ]; then
        echo "FAIL status: expected one line '$1' in rtl/config_ring.sv, found $count"
        exit 1
    fi
}

check_line '        end else if (!status_request && !status_acknowledge_core) begin'
check_line '        end else if (status_request && status_acknowledge_core) begin'

mkdir -p "$work"
sed -e 's/^module config_ring (/module config_ring_mutant (/' "$unit" > "$work/config_ring_mutant.sv"

# the request falls in every cycle that does not raise it, instead of waiting for the acknowledge
if [ "$mode" = mutant ]; then
    sed -i 's/^        end else if (status_request && status_acknowledge_core) begin$/        end else begin/' \
        "$work/config_ring_mutant.sv"
fi

diff "$unit" "$work/config_ring_mutant.sv" > "$work/mutation.diff" || true
if [ "$(grep -c '^>' "$work/mutation.diff")" != "$([ "$mode" = mutant ] && echo 2 || echo 1)" ]; then
    echo "FAIL status: the mutant copy differs in the wrong number of lines"
    cat "$work/mutation.diff"
    exit 1
fi
echo "status: $mode copy in $work/config_ring_mutant.sv"
