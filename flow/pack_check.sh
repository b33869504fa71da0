#!/bin/bash
# Pack the synthesized design for the device against the LPF
set -euo pipefail

json=${1:-build/synth/oxted_tm.json}
out=build/pack
mkdir -p "$out"

echo "pack: nextpnr-ecp5 --pack-only on LFE5U-85F-7 CABGA554"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$json" --lpf constr/oxted_tm.lpf \
    --pack-only --log "$out/nextpnr.log" --quiet

# fail on any constraint that named nothing
if grep -E "Warning: .*(does not exist|not found|unconstrained|Unmatched)" "$out/nextpnr.log"; then
    echo "pack: constraint warnings above" >&2
    exit 1
fi
grep -A40 "Device utilisation" "$out/nextpnr.log" | sed -n '1,40p'
echo "pack: done"
