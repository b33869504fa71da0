#!/bin/bash
# Run every unit testbench
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
for runner in tests/unit/*/run.sh; do
    [ -e "$runner" ] || { echo "unit: no unit testbench found"; exit 1; }
    echo "unit: $runner"
    if bash "$runner"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "unit: $runner FAILED"
    fi
done
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
