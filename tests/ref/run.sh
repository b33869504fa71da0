#!/bin/bash
# Reference model tests
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/ref_tests
mkdir -p "$build"
passed=0
failed=0
failures=()

pass() {
    passed=$((passed + 1))
    echo "ref: PASS $1"
}

fail() {
    failed=$((failed + 1))
    failures+=("$1")
    echo "ref: FAIL $1"
}

finish() {
    for name in "${failures[@]}"; do echo "ref: failed: $name"; done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# Build the library and the case runner
echo "ref: building the reference model"
if make --no-print-directory -C ref -j3 > "$build/ref_build.log" 2>&1 \
        && [ -f build/ref/libref.a ] && [ -x build/ref/oxted_ref ]; then
    pass "reference model build"
else
    tail -n 20 "$build/ref_build.log"
    fail "reference model build (see $build/ref_build.log)"
    finish
fi

# Build and run the unit tests
echo "ref: building the unit tests"
if make --no-print-directory -C tests/ref -j3 > "$build/test_build.log" 2>&1; then
    pass "unit test build"
    echo "ref: running the unit tests"
    build/ref_tests/ref_tests | tee "$build/unit.log"
    status=${PIPESTATUS[0]}
    summary=$(tail -n 1 "$build/unit.log")
    if [[ "$summary" =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
        passed=$((passed + BASH_REMATCH[1]))
        failed=$((failed + BASH_REMATCH[2]))
        while read -r _ name; do failures+=("unit test $name"); done < <(grep '^  FAIL ' "$build/unit.log")
        if [ "$status" -ne 0 ] && [ "${BASH_REMATCH[2]}" -eq 0 ]; then
            fail "unit tests exited with status $status"
        fi
    else
        fail "unit tests ended without a summary (status $status)"
    fi
else
    tail -n 20 "$build/test_build.log"
    fail "unit test build (see $build/test_build.log)"
fi

# Run every case file, each one a test
shopt -s nullglob
own_cases=(tests/cases/ref_*.case)
[ ${#own_cases[@]} -gt 0 ] || fail "no tests/cases/ref_*.case found"
for case_file in "${own_cases[@]}" tests/cases/model_*.case; do
    echo "ref: case $case_file"
    log="$build/$(basename "$case_file" .case).log"
    timeout 120 build/ref/oxted_ref "$case_file" > "$log" 2>&1
    status=$?
    sed "s/^/    /" "$log"
    if [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^[1-9][0-9]* passed, 0 failed$'; then
        pass "$case_file"
    else
        fail "$case_file (status $status)"
    fi
done

finish
