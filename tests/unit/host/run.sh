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
    rtl/host/host_regs.v rtl/host/host_spi.v rtl/host/host_pins.v rtl/host/port_counters.v \
    rtl/top/resets.v rtl/top/reset_hold.v rtl/top/clock_monitor.v \
    rtl/common/sync_bit.v rtl/common/reset_sync.v

run_tb_host() {
    vvp -n "$build/tb_host.vvp" | tee "$build/tb_host.out"
    grep -q '^[0-9]* passed, 0 failed$' "$build/tb_host.out"
}
step run_tb_host run_tb_host

# Build and run the port counter testbench
run_tb_port_counters() {
    local source=$1 name=$2
    shift 2
    iverilog -g2005 -o "$build/$name.vvp" "$@" tests/unit/host/tb_port_counters.v \
        "$source" || return 2
    timeout 600 vvp -n "$build/$name.vvp" > "$build/$name.out" 2>&1
    grep -E '^(==|pass|FAIL)' "$build/$name.out" | head -40
    grep -q '^[0-9]* passed, 0 failed$' "$build/$name.out"
}
step run_tb_port_counters run_tb_port_counters rtl/host/port_counters.v tb_port_counters

# Plant one fault at a time in a copy of a unit; its testbench must fail
plant() {
    local unit=$1 name=$2 from=$3 to=$4
    grep -qF -- "$from" "$unit" || { echo "text not found: $from"; return 1; }
    python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[2],"w").write(s.replace(sys.argv[3], sys.argv[4], 1))' \
        "$unit" "$build/$name.v" "$from" "$to"
}

counter_fault() {
    local name=$1
    plant rtl/host/port_counters.v "$@" || return 1
    run_tb_port_counters "$build/$name.v" "$name" -Ptb_port_counters.RANDOM_CYCLES=1000 \
        -Ptb_port_counters.DENSE_CYCLES=400 -Ptb_port_counters.AIM_CYCLES=1000
    [ $? -eq 1 ] && grep -q '^FAIL' "$build/$name.out"
}
step caught_no_forward counter_fault no_forward \
    "b_host_forward ? b_forward" "1'b0 ? b_forward"
step caught_no_carry counter_fault no_carry \
    "d_high + {31'd0, d_low[32]}" "d_high + 32'd0"
step caught_stale_read_in_sweep counter_fault stale_read_in_sweep \
    "sweeping && rd_addr >= swept" "1'b0 && rd_addr >= swept"
step caught_short_sweep counter_fault short_sweep \
    "if (fold && scan_addr == LAST)" "if (fold && scan_addr == LAST - 8'd1)"
step caught_fold_during_read counter_fault fold_during_read \
    "wire       fold = !rd && !clear;" "wire       fold = !clear;"
step caught_narrow_pending counter_fault narrow_pending \
    "localparam COUNT_BITS = 8;" "localparam COUNT_BITS = 7;"
step caught_size_range_edge counter_fault size_range_edge \
    "length <= 11'd1518" "length <= 11'd1519"
step caught_crc_any_length counter_fault crc_any_length \
    "entry_hits[6]  = sized && fits && fcs_bad" "entry_hits[6]  = sized && fcs_bad"
step caught_cut_frame_sized counter_fault cut_frame_sized \
    "cause != CAUSE_PORT_RESET &&" ""
step caught_no_shared_limit_drop counter_fault no_shared_limit_drop \
    "c < ENTRIES - DROP_BASE;" "c < ENTRIES - DROP_BASE - 1;"

host_fault() {
    local name=$1
    plant rtl/host/host_regs.v "$@" || return 1
    iverilog -g2005 -o "$build/$name.vvp" -Irtl/common tests/unit/host/tb_host.v \
        "$build/$name.v" rtl/host/host_spi.v rtl/host/host_pins.v rtl/host/port_counters.v \
        rtl/top/resets.v rtl/top/reset_hold.v rtl/top/clock_monitor.v \
        rtl/common/sync_bit.v rtl/common/reset_sync.v || return 1
    timeout 600 vvp -n "$build/$name.vvp" +stop_on_fail $HOST_PLUSARGS > "$build/$name.out" 2>&1
    grep -m 1 '^FAIL' "$build/$name.out" && ! grep -q '^[0-9]* passed, 0 failed$' "$build/$name.out"
}

# Stop at the first failed check. Counter faults skip the reservation
# tests, and reservation faults run only those.
HOST_PLUSARGS=+skip_reserve
step caught_high_word_live host_fault high_word_live \
    "read_addr[0] ? counter_high" "read_addr[0] ? counter_word[63:32]"
step caught_drops_entry_shift host_fault drops_entry_shift \
    "6'd21 + {2'd0" "6'd20 + {2'd0"
step caught_unused_stats_counted host_fault unused_stats_counted \
    "read_addr[5:1] < 5'd21" "read_addr[5:1] < 5'd22"
HOST_PLUSARGS=+reserve_only
step caught_pool_equal_refused host_fault pool_equal_refused \
    "{2'd0, pause_free_xon} <= BUFFER_CELLS" "{2'd0, pause_free_xon} < BUFFER_CELLS"
step caught_reserve_before_status host_fault reserve_before_status \
    "reserve_ready <= core_up;" "reserve_ready <= core_ready;"
step caught_pause_free_checks_xoff host_fault pause_free_checks_xoff \
    "{2'd0, bus_wdata[27:16]} <= BUFFER_CELLS" "{2'd0, bus_wdata[11:0]} <= BUFFER_CELLS"

# Synthesize the host bus with its pin drivers and check that each pin has
# one tristate buffer whose enable comes straight from a register
synth_host_pins() {
    local sources="tests/unit/host/pins_top.v rtl/host/host_regs.v rtl/host/host_spi.v
        rtl/host/host_pins.v rtl/host/port_counters.v rtl/common/sync_bit.v"
    yosys -q -p "read_verilog -Irtl/common $(echo $sources);
        synth_ecp5 -nowidelut -top pins_top -json $build/pins_top.json" || return 1
    python3 tests/unit/host/pin_drivers.py "$build/pins_top.json"
}
step host_pin_drivers synth_host_pins

# Plant a pin or VERSION fault in a copy of host_regs.v, host_spi.v or
# host_pins.v; the short pin run of the SPI testbench must fail on the
# named check
pin_fault() {
    local name=$1 unit=$2 from=$3 to=$4 expect=$5
    local regs=rtl/host/host_regs.v spi=rtl/host/host_spi.v pins=rtl/host/host_pins.v
    grep -qF -- "$from" "$unit" || { echo "text not found: $from"; return 1; }
    python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[2],"w").write(s.replace(sys.argv[3], sys.argv[4], 1))' \
        "$unit" "$build/$name.v" "$from" "$to"
    [ "$unit" = "$regs" ] && regs=$build/$name.v
    [ "$unit" = "$spi" ] && spi=$build/$name.v
    [ "$unit" = "$pins" ] && pins=$build/$name.v
    iverilog -g2005 -o "$build/$name.vvp" -Irtl/common tests/unit/host/tb_host.v \
        "$regs" "$spi" "$pins" rtl/host/port_counters.v \
        rtl/top/resets.v rtl/top/reset_hold.v rtl/top/clock_monitor.v \
        rtl/common/sync_bit.v rtl/common/reset_sync.v || return 1
    timeout 120 vvp -n "$build/$name.vvp" +pins_only > "$build/$name.out" 2>&1
    grep "^FAIL" "$build/$name.out"
    grep -q "^FAIL $expect" "$build/$name.out" && ! grep -q '^[0-9]* passed, 0 failed$' "$build/$name.out"
}
step caught_miso_always_driven pin_fault miso_always_driven rtl/host/host_pins.v \
    "miso_enable ? miso_value : 1'bz" "miso_value" "MISO driven while spi_cs_n is 1"
step caught_miso_float_when_idle pin_fault miso_float_when_idle rtl/host/host_spi.v \
    "assign miso_enable = selected;" "assign miso_enable = active;" "MISO released while spi_cs_n is 0"
step caught_irq_driven_high pin_fault irq_driven_high rtl/host/host_pins.v \
    "irq_active ? 1'b0 : 1'bz" "irq_active ? 1'b0 : 1'b1" "irq_n is 1"
step caught_version_wrong pin_fault version_wrong rtl/host/host_regs.v \
    "VERSION_VALUE = 32'h00010003" "VERSION_VALUE = 32'h00010002" "VERSION"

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
