#!/bin/bash
# Dequeue unit tests
set -u
cd "$(dirname "$0")/../../.."
out=build/dequeue
mkdir -p "$out"
passed=0
failed=0
sources=(rtl/core/dequeue.v rtl/core/dequeue_bank.v rtl/core/dequeue_slot.v)

# Run one testbench and add its closing counts to the totals.
run_bench() {
    local name=$1
    shift
    echo "== $name"
    rm -f "$out/$name"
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
if verilator --lint-only -Wall -Wno-DECLFILENAME --top-module dequeue "${sources[@]}"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

run_bench tb_dequeue tests/unit/dequeue/tb_dequeue.v "${sources[@]}"

# Run the random traffic again from another seed
echo "== tb_dequeue, seed 2"
vvp -n "$out/tb_dequeue" +seed=2 | tee "$out/tb_dequeue_seed2.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/tb_dequeue_seed2.log" | tail -1)
if [ -z "$line" ]; then
    echo "tb_dequeue, seed 2: no result line"
    failed=$((failed + 1))
else
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
fi

# Run every model case that checks bank state as a directed test
cases=(tests/cases/model_*.case)
if [ ! -e "${cases[0]}" ]; then
    echo "cases: no model case found"
    failed=$((failed + 1))
fi
for case in "${cases[@]}"; do
    [ -e "$case" ] || continue
    name=$(basename "$case" .case)
    python3 tests/unit/dequeue/case_commands.py "$case" "$out/$name.cmd"
    status=$?
    if [ "$status" -eq 3 ]; then
        echo "$name: no bank state to check, not run"
        continue
    elif [ "$status" -ne 0 ]; then
        echo "$name: conversion failed"
        failed=$((failed + 1))
        continue
    fi
    echo "== $name"
    vvp -n "$out/tb_dequeue" "+commands=$out/$name.cmd" | tee "$out/$name.log"
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
    if [ -z "$line" ]; then
        echo "$name: no result line"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
