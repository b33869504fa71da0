#!/bin/sh
# Host bus and top-level unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/host"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

step() {
    name=$1
    shift
    echo "== $name"
    if "$@" > "$build/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        echo "   FAIL (see $build/$name.log)"
        tail -n 20 "$build/$name.log"
    fi
}

# Lint the host bus and reset logic
step lint_host_regs verilator --lint-only -Wall -Irtl/common \
    rtl/host/host_regs.v rtl/host/host_spi.v rtl/host/port_counters.v \
    rtl/common/sync_bit.v --top-module host_regs
step lint_resets verilator --lint-only -Wall -Irtl/common \
    rtl/top/resets.v rtl/top/reset_hold.v rtl/common/reset_sync.v \
    --top-module resets
step lint_clock_monitor verilator --lint-only -Wall -Irtl/common \
    rtl/top/clock_monitor.v rtl/common/sync_bit.v --top-module clock_monitor

# Synthesize the resets and check that no gate drives an asynchronous reset
reset_sources="rtl/top/reset_hold.v rtl/common/reset_sync.v"
step synth_resets yosys -q -p "read_verilog -Irtl/common rtl/top/resets.v $reset_sources;
    synth_ecp5 -nowidelut -top resets -json $build/resets.json"
step async_inputs_resets python3 tests/unit/host/async_inputs.py "$build/resets.json" rst_n

# Plant a gate before the link domain's reset, which the check must find
sed 's/\.rst_in(link_request)/.rst_in(link_request || !link_lock)/' rtl/top/resets.v \
    > "$build/resets_gated.v"
expect_gate_found() {
    cmp -s rtl/top/resets.v "$build/resets_gated.v" && return 1
    yosys -q -p "read_verilog -Irtl/common $build/resets_gated.v $reset_sources;
        synth_ecp5 -nowidelut -top resets -json $build/resets_gated.json" || return 1
    python3 tests/unit/host/async_inputs.py "$build/resets_gated.json" rst_n
    [ $? -eq 1 ]
}
step async_inputs_gate_found expect_gate_found

# Build and run the reset testbench, then again without the link lock
run_tb_resets() {
    iverilog -g2005 -Wall -o "$build/tb_resets.vvp" -Irtl/common \
        tests/unit/host/tb_resets.v "$1" $reset_sources || return 1
    vvp -n "$build/tb_resets.vvp" | tee "$build/tb_resets.out"
    grep -q '^[0-9]* passed, 0 failed$' "$build/tb_resets.out"
}
step run_tb_resets run_tb_resets rtl/top/resets.v

sed 's/ || link_unlocked\[1\]//' rtl/top/resets.v > "$build/resets_no_link_lock.v"
expect_link_lock_missed() {
    cmp -s rtl/top/resets.v "$build/resets_no_link_lock.v" && return 1
    ! run_tb_resets "$build/resets_no_link_lock.v"
}
step tb_resets_catches_link_lock expect_link_lock_missed

# Build and run the SPI testbench
step build_tb_host iverilog -g2005 -Wall -o "$build/tb_host.vvp" \
    -Irtl/common tests/unit/host/tb_host.v \
    rtl/host/host_regs.v rtl/host/host_spi.v rtl/host/port_counters.v \
    rtl/top/resets.v rtl/top/reset_hold.v rtl/top/clock_monitor.v \
    rtl/common/sync_bit.v rtl/common/reset_sync.v

run_tb_host() {
    vvp -n "$build/tb_host.vvp" | tee "$build/tb_host.out"
    grep -q '^[0-9]* passed, 0 failed$' "$build/tb_host.out"
}
step run_tb_host run_tb_host

# Check the committed pin plan and a set of broken ones
step pinplan_check python3 scripts/pinplan.py --check

bad_plans=$(ls tests/cases/pinplan_bad_*.json 2>/dev/null)
if [ -z "$bad_plans" ]; then
    echo "   FAIL no bad pin plans in tests/cases"
    failed=$((failed + 1))
fi
for case in $bad_plans; do
    name=$(basename "$case" .json)
    expect_failure() {
        ! python3 scripts/pinplan.py --check --override "$1"
    }
    step "$name" expect_failure "$case"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
