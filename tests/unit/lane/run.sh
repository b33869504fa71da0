#!/bin/bash
# Ingress lane unit tests
set -u
cd "$(dirname "$0")/../../.."
out=build/lane
mkdir -p "$out"
passed=0
failed=0

# Run one testbench and add its closing counts to the totals.
run_bench() {
    local name=$1
    shift
    echo "== $name"
    if ! iverilog -g2005 -o "$out/$name" "$@"; then
        echo "$name: compile failed"
        failed=$((failed + 1))
        return
    fi
    vvp -n "$out/$name" | tee "$out/$name.log"
    local status=${PIPESTATUS[0]}
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
    if [ -z "$line" ]; then
        echo "$name: no result line (status $status)"
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    if [ "$status" -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
        failed=$((failed + 1))
    fi
}

echo "== lint"
for lane in 0 1; do
    if verilator --lint-only -Wall -GLANE=$lane rtl/core/ingress_lane.v --top-module ingress_lane; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

sources="tests/unit/lane/tb_ingress_lane.v rtl/core/ingress_lane.v rtl/core/cell_manager.v"

for length in 64 65 73; do
    run_bench tb_lane_$length -Ptb_ingress_lane.FRAME_LENGTH=$length $sources
done
run_bench tb_lane_1521 -Ptb_ingress_lane.FRAME_LENGTH=1521 -Ptb_ingress_lane.FRAMES=20 $sources
run_bench tb_lane_drops -Ptb_ingress_lane.MODE=1 $sources

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
