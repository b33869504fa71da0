#!/bin/bash
# Release run
set -uo pipefail
cd "$(dirname "$0")/.."

seed=${SEED:-2}
seeds=${SEEDS:-1 2 3 4}
rate_cores=${RATE_CORES:-7}
out=build/release
mkdir -p "$out"
rm -f "$out"/*.log "$out"/stages.tsv "$out"/record.md

# note what the run starts from
{
    echo "commit $(git rev-parse HEAD)"
    echo "started $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo "host $(nproc) cores"
    if [ -z "$(git status --porcelain --untracked-files=no)" ]; then
        echo "tree clean"
    else
        echo "tree modified"
    fi
    echo "build entries at start $(find build/ -mindepth 1 -maxdepth 1 ! -name release | wc -l)"
    echo "yosys $(yosys -V | head -1)"
    echo "nextpnr $(nextpnr-ecp5 --version 2>&1 | head -1)"
    echo "verilator $(verilator --version | head -1)"
    echo "golden commit $(flow/golden.sh --commit)"
} > "$out/start.txt"
cat "$out/start.txt"

# run one stage, keeping its log, wall time and exit code
stage() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "release: $name started $(date -u +%H:%M:%S)"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - start ))
    printf '%s\t%d\t%d\n' "$name" "$seconds" "$status" >> "$out/stages.tsv"
    echo "release: $name finished in $seconds s, exit $status"
    tail -3 "$out/$name.log" | sed 's/^/    /'
    return $status
}

# synthesis first, since every later stage reads its netlist
stage synthesis make --no-print-directory synth

# place and route, the golden image, rate runs, netlist smoke test,
# four-state run and coverage side by side
stage place-and-route make --no-print-directory pnr-seeds SEEDS="$seeds" &
stage golden make --no-print-directory golden &
stage rate-runs tests/tb/rate_runs.sh --build build/rate --cores "$rate_cores" &
stage four-state bash tests/fourstate/run.sh &
( stage netlist-smoke tests/netlist/run.sh
  stage netlist-plant tests/netlist/run.sh --plant-reserve
  stage coverage bash -c 'TB_BUILD=build/tb_cov tests/tb/run.sh --coverage;
      status=$?
      python3 scripts/coverage_record.py --info build/tb_cov/coverage.info \
          --commit "$(git rev-parse --short HEAD)" --output build/tb_cov/coverage_record.md || status=1
      exit $status' ) &
wait

# bitstream, flash image with the golden image, and I/O budgets of the committed seed
stage bitstream flow/bitstream.sh "$seed"
stage flash make --no-print-directory flash SEED="$seed"
stage io-budget python3 flow/io_budget.py "build/pnr/seed$seed"

# one record of every figure
python3 scripts/release_record.py "$out" --seed "$seed" --seeds $seeds > "$out/record.md"
record=$?
echo "release: record written to $out/record.md (exit $record)"

passed=$(awk -F'\t' '$3 == 0' "$out/stages.tsv" | wc -l)
failed=$(awk -F'\t' '$3 != 0' "$out/stages.tsv" | wc -l)
[ "$record" -eq 0 ] || failed=$((failed + 1))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
