#!/bin/bash
# Run every unit testbench, UNIT_PARALLEL (default 4) at a time
set -uo pipefail
cd "$(dirname "$0")/.."

runners=(tests/unit/*/run.sh)
[ -e "${runners[0]}" ] || { echo "unit: no unit testbench found"; echo "0 passed, 1 failed"; exit 1; }

logs=build/unit/logs
mkdir -p "$logs"
rm -f "$logs"/*.rc
parallel=${UNIT_PARALLEL:-4}
echo "unit: running ${#runners[@]} unit testbenches, $parallel at a time"

# run each runner into its own log and keep its exit code
printf '%s\n' "${runners[@]}" | xargs -P "$parallel" -I{} bash -c '
    name=$(basename "$(dirname "{}")")
    if bash "{}" > "'"$logs"'/$name.log" 2>&1; then
        echo "unit: $name PASS"
        echo 0 > "'"$logs"'/$name.rc"
    else
        echo "unit: $name FAIL (log in '"$logs"'/$name.log)"
        echo 1 > "'"$logs"'/$name.rc"
    fi'

passed=0
failed=0
for runner in "${runners[@]}"; do
    name=$(basename "$(dirname "$runner")")
    if [ "$(cat "$logs/$name.rc" 2>/dev/null)" = "0" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -20 "$logs/$name.log" 2>/dev/null
    fi
done
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
