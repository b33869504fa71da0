#!/bin/bash
# Place and route the whole device with one seed
set -euo pipefail

seed=${1:-1}
json=${2:-build/synth/oxted_tm.json}
out=${PNR_DIR:-build/pnr}/seed$seed
mkdir -p "$out"
rm -f "$out"/report.json "$out"/routed.sdf "$out"/routed.json "$out"/hold.txt "$out"/cdc.md "$out"/placement.png \
    "$out"/regions.txt "$out"/runtime_s "$out"/stopped.txt

# Place with the unit regions and put back any cell that the annealer left
# outside its region; FLOORPLAN=none places without them
floorplan=${FLOORPLAN:-flow/floorplan.py}
preplace=()
[ "$floorplan" = none ] || preplace=(--pre-place "$floorplan" --pre-route flow/region_repair.py)
export FLOORPLAN_TABLES=$floorplan

# Stop a run that passes the time limit, in timeout's units (75m, 90s)
limit=${PNR_TIME_LIMIT:-75m}

echo "pnr: seed $seed, placer static, floorplan $floorplan, time limit $limit"
start=$(date +%s)
timeout --kill-after=60 "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$json" --lpf constr/oxted_tm.lpf "${preplace[@]}" \
    --placer static --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --textcfg "$out/oxted_tm.config" \
    --sdf "$out/routed.sdf" --write "$out/routed.json" \
    --log "$out/nextpnr.log" --quiet && status=0 || status=$?
end=$(date +%s)
echo "$((end - start))" > "$out/runtime_s"

# timeout exits with 124 when it stopped nextpnr
if [ "$status" -eq 124 ]; then
    echo "stopped at the time limit of $limit after $((end - start)) s" > "$out/stopped.txt"
    rm -f "$out"/report.json "$out"/routed.sdf "$out"/routed.json
    echo "pnr: seed $seed FAILED, stopped at the time limit of $limit after $((end - start)) s"
    exit 1
fi
echo "pnr: seed $seed finished in $((end - start)) s with status $status"

# check hold and clock crossings on the routed design, also when setup
# failed, so that every seed's record is complete
[ -f "$out/routed.sdf" ] || exit $status
flow/hold_check.py "$out/routed.sdf" --netlist "$out/routed.json" > "$out/hold.txt" && hold=0 || hold=$?
flow/cdc_report.py "$out/routed.json" "$out/report.json" > "$out/cdc.md" && cdc=0 || cdc=$?
echo "pnr: seed $seed hold check exit $hold, crossing check exit $cdc"

# check that every constrained cell ended in its region, which fails a run
# without a floorplan too, because then nothing was checked
regions=1
if [ "$floorplan" != none ]; then
    flow/region_check.py "$out/routed.json" --floorplan "$floorplan" > "$out/regions.txt" && regions=0 || regions=$?
    echo "pnr: seed $seed floorplan check exit $regions"
fi
floorplan_regions=()
[ "$floorplan" = none ] || floorplan_regions=("$floorplan")
flow/placement_png.sh "$out/routed.json" "$out/placement.png" "${floorplan_regions[@]}" \
    || echo "pnr: no placement picture"
[ "$status" -eq 0 ] && [ "$hold" -eq 0 ] && [ "$cdc" -eq 0 ] && [ "$regions" -eq 0 ]
