#!/bin/bash
# Reservation unit test against the reference model
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=build/reserve
mkdir -p "$out"
passed=0
failed=0

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
}

# Build the model library and the testbench
echo "reserve: building the reference model"
if ! make --no-print-directory -C ref BUILD_DIR="$root/$out/ref" "$root/$out/ref/libref.a" \
        > "$out/ref_build.log" 2>&1; then
    tail -20 "$out/ref_build.log"
    echo "reserve: reference model build failed"
    failed=$((failed + 1))
    finish
fi

echo "reserve: building the testbench"
rtl=${RESERVE_RTL:-rtl/core/cell_manager.v}
if ! verilator --cc --exe --build -j 1 -O2 -Wno-fatal --top-module reserve_top \
        -Irtl/common --Mdir "$out/obj" -o tb_reserve \
        -CFLAGS "-O2 -std=c++17 -I$root/ref" -LDFLAGS "$root/$out/ref/libref.a" \
        tests/unit/reserve/reserve_top.v "$rtl" tests/unit/reserve/tb_reserve.cpp \
        > "$out/build.log" 2>&1; then
    grep -m 20 -E '%Error|error' "$out/build.log"
    echo "reserve: testbench build failed"
    failed=$((failed + 1))
    finish
fi

# Run the directed cases and random traffic from two seeds
for seed in 1 2; do
    echo "== tb_reserve, seed $seed"
    "$out/obj/tb_reserve" --seed=$seed --scale=4 | tee "$out/seed$seed.log"
    status=${PIPESTATUS[0]}
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/seed$seed.log" | tail -1)
    if [ -z "$line" ]; then
        echo "tb_reserve, seed $seed: no result line (status $status)"
        failed=$((failed + 1))
        continue
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    if [ "$status" -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ]; then
        failed=$((failed + 1))
    fi
done

finish
