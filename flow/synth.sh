#!/bin/bash
# Synthesize the whole device
set -euo pipefail

out=${1:-build/synth}
top=${TOP:-oxted_tm}
mkdir -p "$out"

# collect sources, simulation models excluded
mapfile -t sources < <(find rtl -name '*.v' -not -path 'rtl/sim/*' | sort)
echo "synth: ${#sources[@]} source files, top $top"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_verilog -Irtl/common ${sources[*]}
hierarchy -check -top $top
synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -o $out/utilization.txt stat
"
echo "synth: wrote $out/$top.json"
grep -E "LUT4|TRELLIS_FF|PDPW16KD|DP16KD|EHXPLLL|TRELLIS_IO|ODDRX2F|IDDRX2F|Number of cells" "$out/utilization.txt" | tail -12
