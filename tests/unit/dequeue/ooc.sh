#!/bin/bash
# Out-of-context timing of the dequeue unit
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/dequeue/ooc
mkdir -p "$out"
seeds="${SEEDS:-1 2 3}"
top="${TOP:-dequeue}"

echo "ooc: synthesizing $top"
yosys -q -l "$out/${top}_synth.log" -p "read_verilog -Irtl/common rtl/core/dequeue.v rtl/core/dequeue_bank.v rtl/core/dequeue_slot.v; synth_ecp5 -nowidelut -top $top -json $out/$top.json" || exit 1
grep -A40 "Printing statistics" "$out/${top}_synth.log" | grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|TRELLIS_DPR16X4|CCU2C" | sed "s/^/ooc: /"

for seed in $seeds; do
    echo "ooc: placing and routing $top with seed $seed"
    timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
        --json "$out/$top.json" --freq 100 --seed "$seed" \
        --report "$out/${top}_seed$seed.json" > "$out/${top}_seed$seed.log" 2>&1 &
done
wait

# Report the achieved frequency of each seed
status=0
for seed in $seeds; do
    log="$out/${top}_seed$seed.log"
    if ! grep -q "Max frequency for clock" "$log"; then
        echo "ooc: seed $seed FAILED, see $log"
        status=1
        continue
    fi
    grep "Max frequency for clock" "$log" | tail -n 1 | sed -E "s/^(Info|ERROR|Warning): */ooc: seed $seed: /"
    grep -q "FAIL at" "$log" && status=1
done
exit $status
