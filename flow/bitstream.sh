#!/bin/bash
# Pack the routed design into a bitstream
set -euo pipefail

seed=${1:-1}
config=build/pnr/seed$seed/oxted_tm.config
out=build/bitstream
mkdir -p "$out"
[ -f "$config" ] || { echo "bitstream: no routed configuration at $config"; exit 1; }

echo "bitstream: packing $config"
ecppack --spimode fast-read "$config" "$out/oxted_tm.bit"
ls -l "$out/oxted_tm.bit"
