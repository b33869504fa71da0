#!/bin/bash
# Time every unit out of context at about a third above its clock
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ooc
mkdir -p "$out"

# SEEDS picks the seeds, and PLACER puts every unit on one placer
seeds=${SEEDS:-"1 2"}

# unit, top module, target MHz, placer, clocks held at their own target, files
units=(
    "cells cell_manager 100 static - rtl/core/cell_manager.v"
    "lane ingress_lane 100 static - rtl/core/ingress_lane.v"
    "buffer shared_buffer 100 heap - rtl/core/shared_buffer.v rtl/common/secded72.v"
    "dequeue dequeue 100 heap - rtl/core/dequeue.v rtl/core/dequeue_bank.v rtl/core/dequeue_slot.v"
    "reader reader 100 static - rtl/core/reader.v"
    "link_ctrl link_ctrl 100 heap - rtl/core/link_ctrl.v"
    "backlog backlog_scan 100 heap - rtl/core/backlog_scan.v"
    "classifier classifier 100 heap - rtl/port/classifier.v"
    "port port_rx 167 static core_clk:100 rtl/port/port_rx.v rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/reset_sync.v"
    "framer framer 187 static core_clk:100 rtl/link/framer.v rtl/link/tx_fifo.v rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/reset_pair.v"
    "link_side link_side 187 static core_clk:100 tests/unit/link/link_side.v rtl/link/framer.v rtl/link/tx_fifo.v rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/reset_pair.v"
    "grant_rx grant_rx 187 static core_clk:100 rtl/link/grant_rx.v rtl/link/grant_lane.v rtl/link/tx_fifo.v rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/reset_pair.v"
    "host host_regs 100 static - rtl/host/host_regs.v rtl/host/host_spi.v rtl/host/port_counters.v rtl/common/sync_bit.v"
    "voq_counters voq_counters 100 static - rtl/host/voq_counters.v"
    "pause_tx pause_tx 167 static - rtl/port/pause_tx.v rtl/common/sync_bit.v"
    "pause_ctrl pause_ctrl 100 static - rtl/core/pause_ctrl.v rtl/common/sync_bit.v"
    "mdio mdio_master 100 static - rtl/host/mdio_master.v"
)

run_unit() {
    local name=$1 top=$2 mhz=$3 placer=${PLACER:-$4} clocks=$5
    shift 5
    local dir=$out/$name
    mkdir -p "$dir"
    echo "ooc: $name ($top) at $mhz MHz"
    # Drop syn_useioff, since nextpnr cannot pack a register into an I/O
    # cell without its pin and stops out of context.
    if ! TMPDIR=/tmp yosys -q -l "$dir/yosys.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog -Irtl/common $*; setattr -unset syn_useioff w:* c:*; synth_ecp5 -nowidelut -top $top -json $dir/$top.json"; then
        echo "ooc: $name synthesis FAILED"
        return 1
    fi
    # give a second clock its own target, since --freq sets every clock
    local prepack=()
    if [ "$clocks" != "-" ]; then
        : > "$dir/clocks.py"
        for clock in ${clocks//,/ }; do
            echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >> "$dir/clocks.py"
        done
        prepack=(--pre-pack "$dir/clocks.py")
    fi

    # stop a placer that makes no progress, which counts as a miss
    for seed in $seeds; do
        rm -f "$dir/report_seed$seed.json"
        timeout "${OOC_TIMEOUT:-1800}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer "$placer" \
            --json "$dir/$top.json" --freq "$mhz" --seed "$seed" "${prepack[@]}" \
            --report "$dir/report_seed$seed.json" --log "$dir/nextpnr_seed$seed.log" --quiet \
            --timing-allow-fail >/dev/null 2>&1 &
    done
    wait
    local result=0
    for seed in $seeds; do
        if ! python3 - "$dir/report_seed$seed.json" "$name" "$seed" <<'PY'
import json, sys
path, name, seed = sys.argv[1:]
try:
    fmax = json.load(open(path))["fmax"]
except (OSError, ValueError, KeyError):
    print(f"ooc: {name} seed {seed} did not finish")
    sys.exit(1)
ok = True
for clock, data in sorted(fmax.items()):
    met = data["achieved"] >= data["constraint"]
    ok = ok and met
    print(f"ooc: {name} seed {seed}: {clock} {data['achieved']:.1f} MHz "
          f"against {data['constraint']:.1f} ({'met' if met else 'MISSED'})")
sys.exit(0 if ok else 1)
PY
        then
            result=1
        fi
    done
    return $result
}

passed=0
failed=0
for unit in "${units[@]}"; do
    # pick units by name when UNITS is given
    if [ -n "${UNITS:-}" ] && [[ " $UNITS " != *" ${unit%% *} "* ]]; then
        continue
    fi
    # shellcheck disable=SC2086
    if run_unit $unit; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
