#!/bin/bash
# Four-state reset run
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/fourstate
mkdir -p "$build"

fail() {
    echo "fourstate: $1"
    echo "0 passed, 1 failed"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

sources=$(find rtl -name '*.v' -not -path 'rtl/sim/*' | sort)
[ -n "$sources" ] || fail "no design sources"

# Plant a fault in a copy of core.v: link_epoch_reg loses its reset and
# only ever toggles itself, so it stays X. The run must then fail.
plant=0
if [ "${1:-}" = "--plant" ]; then
    plant=1
    planted=$build/core_planted.v
    sed '/link_epoch_reg <= 1.b0;/d' rtl/core/core.v > "$planted"
    cmp -s rtl/core/core.v "$planted" && fail "planted fault not applied"
    sources=$(echo "$sources" | sed "s|^rtl/core/core.v\$|$planted|")
    echo "fourstate: planted link_epoch_reg without reset in $planted"
fi

# Build
echo "fourstate: building"
iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -Wno-portbind \
    -D SETTLE_NS=${SETTLE_NS:-1000} -I rtl/common -s tb_fourstate \
    -o "$build/tb_fourstate.vvp" tests/fourstate/tb_fourstate.v rtl/sim/*.v $sources \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "build failed"; }

# Run
echo "fourstate: running"
vvp -n "$build/tb_fourstate.vvp" | tee "$build/run.log"
status=${PIPESTATUS[0]}
tail -2 "$build/run.log" | grep -q '^[0-9]* passed, 0 failed$' || status=1

# A planted run passes only when the fault is caught
if [ $plant -eq 1 ]; then
    if [ $status -ne 0 ] && grep -q '^FAIL control link_epoch is X' "$build/run.log"; then
        echo "fourstate: planted fault caught"
        echo "1 passed, 0 failed"
        exit 0
    fi
    echo "fourstate: planted fault missed"
    echo "0 passed, 1 failed"
    exit 1
fi
exit $status
