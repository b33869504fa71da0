#!/bin/bash
# Cell manager unit tests
set -u
cd "$(dirname "$0")/../../.."
out=build/cells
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
if verilator --lint-only -Wall rtl/core/cell_manager.v --top-module cell_manager; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

run_bench tb_cell_manager tests/unit/cells/tb_cell_manager.v rtl/core/cell_manager.v
run_bench tb_reserve tests/unit/cells/tb_reserve.v rtl/core/cell_manager.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
