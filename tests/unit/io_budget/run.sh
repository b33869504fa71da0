#!/bin/bash
# I/O budget script on generated SDFs
set -u
cd "$(dirname "$0")/../../.."

build=build/unit_io_budget
mkdir -p "$build"
passed=0
failed=0

# Run the budget script on one generated SDF and compare its exit code
case_run() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    local dir=$build/$name
    mkdir -p "$dir"
    rm -f "$dir/routed.sdf" "$dir/io_budget.md"
    if [ "$name" != missing_sdf ]; then
        python3 tests/unit/io_budget/make_sdf.py constr/oxted_tm.lpf "$dir/routed.sdf" \
            ${SDF_OPTIONS:-} || { echo "FAIL $name: SDF not generated"; failed=$((failed + 1)); return; }
    fi
    python3 flow/io_budget.py "$dir" "$@" > "$dir/out.txt" 2>&1
    local status=$?
    if [ $status -eq "$expect" ] && grep -q -- "$pattern" "$dir/out.txt"; then
        echo "pass $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $expect and '$pattern'"
        cat "$dir/out.txt"
        failed=$((failed + 1))
    fi
}

echo "io_budget: nominal device"
case_run nominal 0 "6 passed, 0 failed"
[ -s "$build/nominal/io_budget.md" ] && [ "$(grep -c '^## ' "$build/nominal/io_budget.md")" -eq 6 ] &&
    { echo "pass nominal report"; passed=$((passed + 1)); } ||
    { echo "FAIL nominal report: io_budget.md lacks six interfaces"; failed=$((failed + 1)); }

echo "io_budget: faults that must fail"
SDF_OPTIONS="--rxc-route 1200" case_run late_rxc 1 "RGMII receive *FAIL"
SDF_OPTIONS="--drop spi_miso" case_run missing_pin 1 "pins not in the SDF: spi_miso"
case_run missing_sdf 1 "routed.sdf not found"
case_run slow_phy 1 "RGMII transmit *FAIL" --set phy_tx_setup=1.5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
