#!/bin/bash
# Smoke test of the synthesized netlist
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

synth_json=build/synth/oxted_tm.json
plant=0
plant_kind=none
while [ $# -gt 0 ]; do
    case $1 in
        --synth-json) synth_json=${2:-}; shift 2 || shift ;;
        --plant) plant=1; plant_kind=framer; shift ;;
        --plant-reserve) plant=1; plant_kind=reserve; shift ;;
        *) echo "usage: $0 [--synth-json PATH] [--plant | --plant-reserve]"; exit 2 ;;
    esac
done

build=${NETLIST_BUILD:-build/netlist}
jobs=${NETLIST_JOBS:-3}
passed=0
failed=0

step_pass() {
    echo "netlist: $1 PASS"
    passed=$((passed + 1))
}

step_fail() {
    echo "netlist: $1 FAIL"
    failed=$((failed + 1))
}

# A step that cannot run fails the whole test
stop() {
    step_fail "$1"
    echo "$passed passed, $failed failed"
    exit 1
}

seconds() {
    echo $(( $(date +%s) - $1 ))
}

# Synthesize a copy of the RTL with a planted fault. In the framer fault,
# CRC bit 0 of every control word that ends an odd number of packets is
# flipped, so the link still comes up and the first such frame fails at the
# fabric. In the reservation fault, a free lowers its group's count by one
# cell less than it frees, so GROUP_CELLS stays above 0 after the traffic.
work=$build
if [ $plant -eq 1 ]; then
    work=$build/plant
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"
    if [ "$plant_kind" = framer ]; then
        planted_file=rtl/link/framer.v
        expect="control word CRC 0x[0-9a-f]+, computed"
        sed -i 's/lane_word <= {crc_final, out_word\[47:0\]};/lane_word <= {crc_final ^ {15'"'"'d0, out_word[13]}, out_word[47:0]};/' \
            "$work/$planted_file"
    else
        planted_file=rtl/core/cell_manager.v
        expect="GROUP_CELLS [0-9]+: [0-9]+, model"
        sed -i "s/issue_cells_change = pick_free ? 14'd0 - /issue_cells_change = pick_free ? 14'd1 - /" \
            "$work/$planted_file"
    fi
    cmp -s "$planted_file" "$work/$planted_file" && stop "planted fault not applied"
    diff "$planted_file" "$work/$planted_file" | sed 's/^/    /'
    echo "netlist: synthesizing the planted copy with flow/synth.sh"
    start=$(date +%s)
    (cd "$work" && "$root/flow/synth.sh" synth) > "$work/synth.log" 2>&1 ||
        { tail -5 "$work/synth.log"; stop "synthesis of the planted copy"; }
    step_pass "synthesis of the planted copy ($(seconds $start) s)"
    synth_json=$work/synth/oxted_tm.json
fi
mkdir -p "$work"

# Write the netlist from the synthesis result
[ -f "$synth_json" ] || stop "no synthesis result at $synth_json (run make synth)"
command -v yosys-config > /dev/null || stop "yosys-config not found"
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/common_sim.vh" ] && [ -f "$cells/ccu2c_sim.vh" ] ||
    stop "Yosys ECP5 cell models not found in $cells"
echo "netlist: writing the netlist of $synth_json"
start=$(date +%s)
yosys -q -l "$work/write.log" \
    -p "read_json $synth_json; write_verilog -noattr $work/oxted_tm_netlist.v" ||
    stop "netlist written"
step_pass "netlist written ($(seconds $start) s, $(grep -c '^  TRELLIS_FF ' "$work/oxted_tm_netlist.v") flip-flops)"

# Take the Yosys cell models without TRELLIS_IO, which the project's own
# model replaces. NO_INCLUDES below leaves out Yosys's Diamond I/O wrappers,
# whose BB would clash with the project's own, and the netlist uses none.
awk '/^module TRELLIS_IO\(/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$cells/common_sim.vh" > "$work/yosys_cells.v"
grep -q "^module TRELLIS_FF" "$work/yosys_cells.v" && ! grep -q "^module TRELLIS_IO" "$work/yosys_cells.v" ||
    stop "Yosys cell models not split"

# Take Yosys's generic tristate buffer, which the host pins keep in the
# synthesis result until nextpnr packs them into their pads
awk '/^module \\\$_TBUF_ / { keep = 1 } keep { print } keep && /^endmodule/ { keep = 0 }' \
    "$(yosys-config --datdir)/simcells.v" > "$work/yosys_tbuf.v"
grep -q "_TBUF_" "$work/yosys_tbuf.v" || stop "Yosys tristate buffer model not found"

# Build the reference model and the testbench with the netlist in place of
# the RTL. Compile at -O1, because GCC spends over half an hour at -O2 on
# the largest group of the netlist's evaluation code, and 2.5 minutes at -O1.
echo "netlist: building the reference model"
make --no-print-directory -C ref BUILD_DIR="$root/$build/ref" > "$build/ref_build.log" 2>&1 ||
    { tail -20 "$build/ref_build.log"; stop "reference model build"; }

echo "netlist: building the testbench with Verilator ($jobs jobs)"
start=$(date +%s)
rm -rf "$work/obj"
verilator --binary --timing -j "$jobs" --top-module tb_top \
    +define+NETLIST +define+NO_INCLUDES -I"$cells" -Itests/tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    -CFLAGS "-O1 -std=c++17 -DNETLIST -I$root/ref -I$root/tests/tb" \
    -LDFLAGS "$root/$build/ref/libref.a" --MAKEFLAGS OPT_FAST=-O1 \
    --Mdir "$work/obj" -o tb_top \
    tests/tb/tb_phy.sv tests/tb/tb_top.sv tests/tb/tb_mdio_phy.sv \
    "$work/yosys_cells.v" "$work/yosys_tbuf.v" "$cells/ccu2c_sim.vh" rtl/sim/*.v "$work/oxted_tm_netlist.v" \
    tests/tb/harness.cpp tests/tb/fabric*.cpp > "$work/build.log" 2>&1 ||
    { grep -m 20 -E '%Error|error' "$work/build.log"; stop "testbench build"; }
[ -x "$work/obj/tb_top" ] || stop "testbench build left no binary"
step_pass "testbench build ($(seconds $start) s)"

# Run smoke, which must pass, or fail on the planted fault with its message
echo "netlist: running smoke"
start=$(date +%s)
log=$work/smoke.log
"$work/obj/tb_top" +test=smoke +seed=1 > "$log" 2>&1
status=$?
summary=$(grep -E "^tb: smoke: [0-9]+ checks passed, [0-9]+ failed" "$log" | tail -1)
echo "netlist: ${summary:-no summary} (exit $status, $(seconds $start) s)"
if [ $plant -eq 1 ]; then
    if [ $status -ne 0 ] && grep -qE "^tb: FAIL.*($expect)" "$log"; then
        grep -m 1 -E "^tb: FAIL.*($expect)" "$log" | sed 's/^/    /'
        step_pass "planted fault caught by smoke"
    else
        grep -m 8 -E "FAIL|Error|Fatal" "$log" | sed 's/^/    /'
        step_fail "planted fault caught by smoke"
    fi
elif [ $status -eq 0 ] && echo "$summary" | grep -q " 0 failed$" &&
        ! echo "$summary" | grep -q ": 0 checks passed"; then
    step_pass "smoke"
else
    grep -m 8 -E "FAIL|Error|Fatal" "$log" | sed 's/^/    /'
    step_fail "smoke"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
