#!/bin/bash
# Place and route the whole device with one seed
set -euo pipefail

seed=${1:-1}
json=${2:-build/synth/oxted_tm.json}
out=build/pnr/seed$seed
mkdir -p "$out"

echo "pnr: seed $seed, placer static"
start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$json" --lpf constr/oxted_tm.lpf \
    --placer static --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" \
    --textcfg "$out/oxted_tm.config" \
    --log "$out/nextpnr.log" --quiet && status=0 || status=$?
end=$(date +%s)
echo "pnr: seed $seed finished in $((end - start)) s with status $status"
echo "$((end - start))" > "$out/runtime_s"
exit $status
