#!/bin/bash
# Run every CI check and count the results
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/checks
mkdir -p "$logs"
rm -f "$logs"/*.rc "$logs"/*.log

# Run one check into its own log and keep its exit code and time
run() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "=== check $name: $*" > "$logs/$name.log"
    "$@" >> "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.rc"
    echo $(( $(date +%s) - start )) > "$logs/$name.time"
}

# Start the long checks side by side, the quick ones meanwhile
echo "checks: starting synthesis and pack, unit tests, testbench and planted faults"
( run synthesis make --no-print-directory synth
  if [ "$(cat "$logs/synthesis.rc")" = 0 ]; then
      run pack make --no-print-directory pack
  else
      echo "=== check pack: not run, synthesis failed" > "$logs/pack.log"
      echo 1 > "$logs/pack.rc"; echo 0 > "$logs/pack.time"
  fi ) &
run unit-tests scripts/unit_tests.sh &
run testbench tests/tb/run.sh &
run mutants python3 scripts/mutants.py run &

run lint scripts/lint.sh
run pinplan python3 scripts/pinplan.py --check
run constraints python3 scripts/check_constraints.py constr/oxted_tm.lpf
run same-io python3 scripts/check_same_io.py --plants tests/cases/same_io_plants.tsv
run reference-model tests/ref/run.sh
run four-state bash tests/fourstate/run.sh
run flash tests/flash/run.sh
wait

# Print every log in a fixed order and count
passed=0
failed=0
failures=()
for name in lint pinplan constraints same-io reference-model unit-tests testbench four-state \
            synthesis pack flash mutants; do
    cat "$logs/$name.log" 2>/dev/null
    if [ "$(cat "$logs/$name.rc" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        echo "=== check $name: PASS ($(cat "$logs/$name.time") s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== check $name: FAIL ($(cat "$logs/$name.time" 2>/dev/null || echo "?") s)"
    fi
done

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
