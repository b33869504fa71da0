#!/bin/sh
# Link fault and grant discard event tests

cd "$(dirname "$0")/../../.." || exit 1

build=build/faults/unit
mkdir -p "$build"
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

echo "lint fault_events"
if verilator --lint-only -Wall --top-module fault_events rtl/core/fault_events.v \
    > "$build/lint.log" 2>&1; then
    pass "lint fault_events"
else
    cat "$build/lint.log"
    fail "lint fault_events"
fi

echo "simulate tb_fault_events"
rm -f "$build/tb_fault_events.vvp" "$build/tb_fault_events.log"
if iverilog -g2005 -o "$build/tb_fault_events.vvp" tests/unit/faults/tb_fault_events.v \
    rtl/core/fault_events.v > "$build/build.log" 2>&1; then
    timeout 300 vvp -n "$build/tb_fault_events.vvp" | tee "$build/tb_fault_events.log"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/tb_fault_events.log" | tail -n 1)
    if [ -z "$summary" ]; then
        fail "tb_fault_events ended without a summary"
    elif [ "$(echo "$summary" | cut -d' ' -f3)" -eq 0 ] && [ "$(echo "$summary" | cut -d' ' -f1)" -gt 0 ]; then
        pass "tb_fault_events"
    else
        fail "tb_fault_events ($summary)"
    fi
else
    cat "$build/build.log"
    fail "tb_fault_events build"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
