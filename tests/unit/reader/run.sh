#!/bin/bash
# Reader, link control and backlog scanner unit tests
set -u
cd "$(dirname "$0")/../../.."
out=build/reader
mkdir -p "$out"
passed=0
failed=0

# Lint one unit alone.
lint() {
    echo "== lint $1"
    if verilator --lint-only -Wall -Irtl/common "rtl/core/$1.v" --top-module "$1"; then
        passed=$((passed + 1))
    else
        echo "$1: lint failed"
        failed=$((failed + 1))
    fi
}

# Run one testbench and add its closing counts to the totals.
run_bench() {
    local name=$1
    shift
    echo "== $name"
    if ! iverilog -g2005 -Irtl/common -o "$out/$name" "$@"; then
        echo "$name: compile failed"
        failed=$((failed + 1))
        return
    fi
    timeout 600 vvp -n "$out/$name" | tee "$out/$name.log"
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
        echo "$name: exit status $status"
        failed=$((failed + 1))
    fi
}

lint reader
lint link_ctrl
lint backlog_scan

run_bench tb_reader tests/unit/reader/tb_reader.v rtl/core/reader.v \
    rtl/core/shared_buffer.v rtl/common/secded72.v rtl/sim/PDPW16KD.v

run_bench tb_link_ctrl tests/unit/reader/tb_link_ctrl.v rtl/core/reader.v \
    rtl/core/link_ctrl.v rtl/core/shared_buffer.v rtl/common/secded72.v rtl/sim/PDPW16KD.v

run_bench tb_backlog_scan tests/unit/reader/tb_backlog_scan.v rtl/core/backlog_scan.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
