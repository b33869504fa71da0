#!/bin/bash
# Common block testbenches
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/unit/common
mkdir -p "$out"
echo "common: building the asynchronous FIFO testbench"
iverilog -g2005 -o "$out/tb_async_fifo" -Irtl/common tests/unit/common/tb_async_fifo.v \
    rtl/common/async_fifo.v rtl/common/sync_bit.v || { echo "0 passed, 1 failed"; exit 1; }
vvp -n "$out/tb_async_fifo" | tee "$out/tb_async_fifo.log"
grep -q "^[0-9]* passed, 0 failed" "$out/tb_async_fifo.log"
