#!/bin/bash
# Shared buffer and SECDED unit tests
set -u
cd "$(dirname "$0")/../../.."
out=build/buffer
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
if verilator --lint-only -Wall rtl/core/shared_buffer.v rtl/common/secded72.v rtl/sim/PDPW16KD.v \
        --top-module shared_buffer; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

run_bench tb_secded72 tests/unit/buffer/tb_secded72.v rtl/common/secded72.v
run_bench tb_shared_buffer tests/unit/buffer/tb_shared_buffer.v rtl/core/shared_buffer.v \
    rtl/common/secded72.v rtl/sim/PDPW16KD.v
run_bench tb_shared_buffer_latency6 -Ptb_shared_buffer.READ_LATENCY=6 \
    tests/unit/buffer/tb_shared_buffer.v rtl/core/shared_buffer.v \
    rtl/common/secded72.v rtl/sim/PDPW16KD.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
