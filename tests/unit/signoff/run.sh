#!/bin/bash
# Sign-off script tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/signoff/tests"
cases="$root/tests/cases"
mkdir -p "$build"
cd "$root"

passed=0
failed=0

pass() {
    passed=$((passed + 1))
    echo "   pass"
}

fail() {
    failed=$((failed + 1))
    echo "   FAIL: $1"
}

# Run a command, then compare its exit code and look for a line in its output
expect() {
    local name=$1 code=$2 pattern=$3
    shift 3
    echo "== $name"
    "$@" > "$build/$name.log" 2>&1
    local status=$?
    if [ "$status" -ne "$code" ]; then
        fail "exit $status, expected $code (see $build/$name.log)"
        tail -n 15 "$build/$name.log"
    elif ! grep -q -- "$pattern" "$build/$name.log"; then
        fail "no line matching '$pattern' (see $build/$name.log)"
        tail -n 15 "$build/$name.log"
    else
        pass
    fi
}

# Check the tools
for tool in yosys nextpnr-ecp5 python3 verilator rsvg-convert; do
    if ! command -v "$tool" > /dev/null; then
        echo "signoff: $tool not found"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

# Lint the cases
common="rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/reset_pair.v rtl/common/async_fifo.v"
expect lint_hold_bad 0 "" verilator --lint-only -Wall "$cases/signoff_hold_bad.v"
expect lint_cdc_bad 0 "" verilator --lint-only -Wall "$cases/signoff_cdc_bad.v"
expect lint_cdc_good 0 "" verilator --lint-only -Wall -Irtl/common "$cases/signoff_cdc_good.v" $common \
    --top-module signoff_cdc_good
# The ODDRX1F model carries a timescale and the case does not
expect lint_hold_good 0 "" verilator --lint-only -Wall -Wno-TIMESCALEMOD "$cases/signoff_hold_good.v" \
    rtl/sim/ODDRX1F.v --top-module signoff_hold_good

# Place and route one case with seed 1
place() {
    local design=$1
    shift
    local out="$build/$design"
    mkdir -p "$out"
    echo "== build $design"
    if ! yosys -q -l "$out/yosys.log" -p "read_verilog -Irtl/common $common $cases/$design.v;
            synth_ecp5 -nowidelut -top $design -json $out/$design.json" > /dev/null 2>&1; then
        fail "synthesis of $design (see $out/yosys.log)"
        return
    fi
    if ! nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$out/$design.json" \
            --freq 100 --seed 1 --placer static "$@" \
            --sdf "$out/routed.sdf" --write "$out/routed.json" \
            --report "$out/report.json" --detailed-timing-report \
            --placed-svg "$out/placed.svg" --log "$out/nextpnr.log" --quiet > /dev/null 2>&1; then
        fail "place and route of $design (see $out/nextpnr.log)"
        return
    fi
    pass
}

place signoff_hold_good --lpf "$cases/signoff_hold_good.lpf" --lpf-allow-unconstrained
# nextpnr stops on the planted hold violation, so let it finish and write the SDF
place signoff_hold_bad --timing-allow-fail
place signoff_cdc_good
place signoff_cdc_bad
place signoff_cdc_pll

good="$build/signoff_hold_good"
bad="$build/signoff_hold_bad"

# Hold check on the routed cases
expect hold_good 0 "hold: PASS" flow/hold_check.py "$good/routed.sdf" --netlist "$good/routed.json"
expect hold_good_lists_iologic 0 "| IOLOGIC | 1 |" flow/hold_check.py "$good/routed.sdf"
expect hold_good_lists_lut_ram 0 "| LUT RAM write to read | 8 |" flow/hold_check.py "$good/routed.sdf"
expect hold_bad 1 "hold: FAIL" flow/hold_check.py "$bad/routed.sdf" --netlist "$bad/routed.json"
expect hold_bad_path 1 "| -[0-9.]* | launch_TRELLIS_FF_Q" flow/hold_check.py "$bad/routed.sdf"
expect hold_bad_nextpnr_agrees 0 "Hold/min time violation" cat "$bad/nextpnr.log"

# nextpnr's own hold count in the timing summary, also when its report is cut
for name in hold_summary_good hold_summary_bad hold_summary_cut; do
    mkdir -p "$build/$name"
done
cp "$good/report.json" "$good/nextpnr.log" "$build/hold_summary_good/"
cp "$bad/report.json" "$bad/nextpnr.log" "$build/hold_summary_bad/"
cp "$good/report.json" "$build/hold_summary_cut/"
sed '/Critical path report/,$d' "$good/nextpnr.log" > "$build/hold_summary_cut/nextpnr.log"
expect hold_summary_good 1 "hold, nextpnr: PASS (0 violations)" flow/timing_summary.py "$build/hold_summary_good"
expect hold_summary_bad 1 "hold, nextpnr: FAIL (4 violations)" flow/timing_summary.py "$build/hold_summary_bad"
expect hold_summary_cut 1 "hold, nextpnr: FAIL (nextpnr.log has no timing report after routing)" \
    flow/timing_summary.py "$build/hold_summary_cut"

# Delay the clock of the stage[1] registers by 3 ns in a copy of the good SDF
python3 - "$good/routed.sdf" "$build/hold_late_clock.sdf" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(INTERCONNECT \S+ stage\\\[1\\\]_TRELLIS_FF_Q\S*/CLK) \(0:0:0\) \(0:0:0\)",
                      r"\1 (3000:3000:3000) (3000:3000:3000)", text)
print(f"edited {count} clock arcs")
open(sys.argv[2], "w").write(text)
EOF
expect hold_late_clock 1 "hold: FAIL" flow/hold_check.py "$build/hold_late_clock.sdf"

# Cut the SDF short
head -c 3000 "$good/routed.sdf" > "$build/hold_truncated.sdf"
expect hold_truncated 2 "truncated" flow/hold_check.py "$build/hold_truncated.sdf"
expect hold_missing 2 "cannot read" flow/hold_check.py "$build/no_such_file.sdf"

good="$build/signoff_cdc_good"
bad="$build/signoff_cdc_bad"

# Crossing report on the routed cases
expect cdc_good 0 "cdc: PASS" flow/cdc_report.py "$good/routed.json" "$good/report.json"
expect cdc_good_write_pointer 0 "| clk_a | clk_b | fifo.wr_gray | Gray pointer | 5 |" \
    flow/cdc_report.py "$good/routed.json" "$good/report.json"
expect cdc_good_read_pointer 0 "| clk_b | clk_a | fifo.rd_gray | Gray pointer | 5 |" \
    flow/cdc_report.py "$good/routed.json" "$good/report.json"
expect cdc_good_level 0 "| level_a | two-flop level | 1 |" flow/cdc_report.py "$good/routed.json" "$good/report.json"
expect cdc_good_ram 0 "| fifo.storage | FIFO RAM read | 8 |" flow/cdc_report.py "$good/routed.json" "$good/report.json"
expect cdc_good_reset 0 "| rst_a | reset | 3 |" flow/cdc_report.py "$good/routed.json" "$good/report.json"
expect cdc_good_wide_ram 0 "| clk_a | clk_b | wide.0.0 | block RAM, two clocks |" \
    flow/cdc_report.py "$good/routed.json" "$good/report.json"
expect cdc_bad 1 "cdc: FAIL" flow/cdc_report.py "$bad/routed.json" "$bad/report.json"

# Two outputs of one PLL are clocks of their own
pll="$build/signoff_cdc_pll"
expect cdc_pll_outputs 1 "| data_fast | unsynchronized | 4 |" flow/cdc_report.py "$pll/routed.json" "$pll/report.json"
expect cdc_bad_bus 1 "| data_a | unsynchronized | 4 |" flow/cdc_report.py "$bad/routed.json" "$bad/report.json"
expect cdc_bad_level 1 "| level_a | unsynchronized | 1 | .* first flip-flop does not drive a second" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json"

# Tighten the read clock to 1 GHz, so the routed delays exceed their bounds
expect cdc_fast_clock 1 "Gray pointer .* exceeds the bound" \
    flow/cdc_report.py "$good/routed.json" "$good/report.json" --clock clk_b=1000

# Add 12 ns to one bit of the write pointer in a copy of the report
python3 - "$good/report.json" "$build/cdc_slow_bit.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
count = 0
for net in report["detailed_net_timings"]:
    for end in net["endpoints"]:
        if end["cell"].startswith("fifo.wr_to_rd.meta") and count == 0:
            end["delay"] = [value + 12.0 for value in end["delay"]]
            count += 1
print(f"edited {count} endpoints")
json.dump(report, open(sys.argv[2], "w"))
EOF
expect cdc_slow_bit 1 "fifo.wr_gray | Gray pointer .* exceeds the bound" \
    flow/cdc_report.py "$good/routed.json" "$build/cdc_slow_bit.json"

# Drop the net timings from a copy of the report
python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r.pop('detailed_net_timings'); \
json.dump(r, open(sys.argv[2], 'w'))" "$good/report.json" "$build/cdc_no_nets.json"
expect cdc_no_net_timings 2 "detailed-timing-report" \
    flow/cdc_report.py "$good/routed.json" "$build/cdc_no_nets.json"

# The committed waivers parse and apply to the whole device only
expect cdc_committed_waivers 0 "0 waivers for signoff_cdc_good and [1-9][0-9]* for other designs" \
    flow/cdc_report.py "$good/routed.json" "$good/report.json"

# Waive both bad crossings, then only one, then add one that matches nothing
expect cdc_waived 0 "cdc: 2 crossings, 0 failing, 2 waived, 0 unused waivers" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$cases/signoff_waivers_good.txt"
expect cdc_waived_reason 0 "| data_a | unsynchronized | 4 | .* | waived (.*): The data bus is held still" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$cases/signoff_waivers_good.txt"
expect cdc_waived_listed 0 "signoff_waivers_good.txt:4 | level_? | clk_\* | signoff_cdc_bad | 1 | pass" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$cases/signoff_waivers_good.txt"
expect cdc_waived_other_clock 1 "| level_a | unsynchronized | 1 | .* | FAIL: first flip-flop" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$cases/signoff_waivers_partial.txt"
expect cdc_waiver_unused 1 "removed_a | clk_b | .* | 0 | FAIL: matches no failing crossing" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$cases/signoff_waivers_stale.txt"
expect cdc_waiver_on_pass 1 "cdc: 6 crossings, 0 failing, 0 waived, 1 unused waivers" \
    flow/cdc_report.py "$good/routed.json" "$good/report.json" --waivers "$cases/signoff_waivers_passing.txt"

# Break copies of the good waivers: no reason, two sentences, unknown assertion
waivers="$cases/signoff_waivers_good.txt"
sed 's/ | The data bus.*$//' "$waivers" > "$build/waivers_no_reason.txt"
sed 's/samples it\./samples it. It never changes./' "$waivers" > "$build/waivers_two_sentences.txt"
sed 's/^\(signoff_cdc_bad | data_a | clk_b | \)signoff_cdc_bad/\1no_such_check/' "$waivers" \
    > "$build/waivers_no_assertion.txt"
expect cdc_waiver_no_reason 2 "expected design | signal" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$build/waivers_no_reason.txt"
expect cdc_waiver_two_sentences 2 "must be one sentence" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$build/waivers_two_sentences.txt"
expect cdc_waiver_no_assertion 2 "assertion no_such_check not found" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$build/waivers_no_assertion.txt"
expect cdc_waiver_file_missing 2 "cannot read" \
    flow/cdc_report.py "$bad/routed.json" "$bad/report.json" --waivers "$build/no_such_waivers.txt"

# Floorplan check on the routed crossing case, against tables around its
# placement and against tables whose regions lie far from it
tables="$cases/signoff_regions_good.py"
expect regions_good 0 "regions: PASS" flow/region_check.py "$good/routed.json" --floorplan "$tables"
expect regions_good_counts 0 "regions: 45 constrained cells, 0 outside" \
    flow/region_check.py "$good/routed.json" --floorplan "$tables"
expect regions_far 1 "| fifo.rd_bin_TRELLIS_FF_Q | TRELLIS_FF | fifo (10, 60, 30, 80) | X [0-9]* Y [0-9]*, [0-9]* tiles out |" \
    flow/region_check.py "$good/routed.json" --floorplan "$cases/signoff_regions.py"

# Move one flip-flop and the fixed block RAM in a copy of the netlist
python3 - "$good/routed.json" "$build/regions_moved.json" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[1]))
cells = next(module for module in design["modules"].values() if module.get("cells"))["cells"]
cells["fifo.rd_bin_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X100/Y90/SLICEA.FF0"
cells["wide.0.0"]["attributes"]["NEXTPNR_BEL"] = "X102/Y82/EBR0"
json.dump(design, open(sys.argv[2], "w"))
print("moved 2 cells")
PYTHON
expect regions_moved_ff 1 "| fifo.rd_bin_TRELLIS_FF_Q | TRELLIS_FF | fifo (56, 0, 70, 12) | X 100 Y 90, 108 tiles out |" \
    flow/region_check.py "$build/regions_moved.json" --floorplan "$tables"
expect regions_moved_ram 1 "| wide.0.0 | DP16KD | site X49/Y46/EBR0 | X102/Y82/EBR0 |" \
    flow/region_check.py "$build/regions_moved.json" --floorplan "$tables"

# Tables that constrain nothing, and inputs that cannot be read
sed 's/\["fifo\."\]/["no_such_unit."]/; s/^RAM_SITES = .*/RAM_SITES = None/' "$tables" > "$build/regions_none.py"
expect regions_nothing 1 "nothing was checked" flow/region_check.py "$good/routed.json" --floorplan "$build/regions_none.py"
expect regions_missing 2 "cannot read" flow/region_check.py "$build/no_such.json" --floorplan "$tables"
expect regions_no_tables 2 "cannot read the floorplan" \
    flow/region_check.py "$good/routed.json" --floorplan "$build/no_such_tables.py"

# Place the crossing case again with the far tables and the repair before
# routing: the cells fed through a mux input and the RAM move into their
# regions, and those fed from their slice's LUT stay out and are reported
repaired="$build/regions_repaired"
mkdir -p "$repaired"
expect repair_run 0 "region_repair: wide.0.0 moved from X 49 Y 46 to X [0-9]* Y [0-9]* in wide_ram" \
    env FLOORPLAN_TABLES="$cases/signoff_regions.py" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$good/signoff_cdc_good.json" --freq 100 --seed 1 --placer static \
    --pre-route flow/region_repair.py --write "$repaired/routed.json" --log "$repaired/nextpnr.log" --quiet
expect repair_result 1 "regions: 45 constrained cells, 19 outside" \
    flow/region_check.py "$repaired/routed.json" --floorplan "$cases/signoff_regions.py"
expect repair_left_di 1 "| fifo.rd_bin_TRELLIS_FF_Q | TRELLIS_FF | fifo" \
    flow/region_check.py "$repaired/routed.json" --floorplan "$cases/signoff_regions.py"

# Placement picture, drawn from the routed netlist with the floorplan regions
expect png_good 0 "800 pixels wide" flow/placement_png.sh "$good/routed.json" "$build/placed.png" flow/floorplan.py
echo "== png_size"
if [ -s "$build/placed.png" ] && [ "$(stat -c %s "$build/placed.png")" -lt 200000 ]; then
    pass
else
    fail "$build/placed.png is missing or not under 200 KB"
fi

# Hide the converter behind a PATH of the other tools only
tools="$build/tools_without_rsvg"
mkdir -p "$tools"
for tool in bash sed grep head stat od awk mktemp rm python3 dirname; do
    ln -sf "$(command -v "$tool")" "$tools/$tool"
done
expect png_no_converter 2 "install the Debian package librsvg2-bin" \
    env PATH="$tools" bash flow/placement_png.sh "$good/routed.json" "$build/unused.png"
expect png_not_netlist 2 "is not a routed netlist" flow/placement_png.sh "$good/report.json" "$build/unused.png"
expect png_unplaced 2 "is not a routed netlist" flow/placement_png.sh "$good/signoff_cdc_good.json" "$build/unused.png"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
