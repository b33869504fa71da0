#!/bin/bash
# Full-length line rate runs
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)

usage() {
    echo "usage: $0 [--build DIR] [--cores N] [--short] [--plant FAULT] [run ...]"
    echo "runs are PATTERN_SIZE[_fast][_resv|_tight], PATTERN one, own or spread, SIZE a length or mix,"
    echo "_resv with every group at 16 reserved cells and factor 2, _tight at factor 1/64"
    exit 2
}

build=build
cores=2
short=0
plant=""
runs=()
while [ $# -gt 0 ]; do
    case $1 in
        --build) build=$2; shift ;;
        --cores) cores=$2; shift ;;
        --short) short=1 ;;
        --plant) plant=$2; shift ;;
        -*) usage ;;
        *) runs+=("$1") ;;
    esac
    shift
done
[ "$cores" -ge 1 ] 2>/dev/null || usage

# Every pattern and size with drifting clocks, then with every port at
# +100 ppm against a board reference at -100 ppm, at the reset values and
# again with every reservation and factor set, and one run whose factors
# leave less than the line-rate backlog
if [ ${#runs[@]} -eq 0 ]; then
    if [ $short -eq 1 ]; then
        runs=(one_64 own_1518 spread_mix)
    else
        for config in "" _resv; do
            for clocks in "" _fast; do
                for pattern in one own spread; do
                    for size in 64 65 73 457 1518 1521 1522 mix; do
                        runs+=("${pattern}_${size}${clocks}${config}")
                    done
                done
            done
        done
        runs+=(spread_65_tight)
    fi
fi

# Settling and measured time in microseconds
if [ $short -eq 1 ]; then
    settle_us=200
    measure_us=200
else
    settle_us=1500
    measure_us=2000
fi

out=$build/rate
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.result

fail_all() {
    echo "rate: $1"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
}

# Build the reference model and the testbench once
echo "rate: building the reference model"
make --no-print-directory -C ref BUILD_DIR="$root/$build/tb/ref" > "$out/ref_build.log" 2>&1 ||
    { tail -20 "$out/ref_build.log"; fail_all "reference model build failed"; }
echo "rate: building the testbench with $cores jobs"
start=$(date +%s)
make --no-print-directory -C tests/tb BUILD="$root/$build/tb" JOBS="$cores" \
    > "$out/build.log" 2>&1 ||
    { grep -m 20 -E '%Error|error' "$out/build.log"; fail_all "testbench build failed"; }
binary=$build/tb/obj/tb_top
[ -x "$binary" ] || fail_all "no testbench binary"
echo "rate: testbench built in $(( $(date +%s) - start )) s"

# One run: its options from its name, its result in NAME.result
run_one() {
    local name=$1
    local log=$out/$name.log
    local pattern=${name%%_*}
    local rest=${name#*_}
    local size=${rest%%_*}
    local reserve=none
    case $rest in
        *_resv) reserve=line; rest=${rest%_resv} ;;
        *_tight) reserve=tight; rest=${rest%_tight} ;;
    esac
    local args=(+test=rate_run +seed=1 +long +pattern="$pattern" +settle_us=$settle_us
                +measure_us=$measure_us)
    case $pattern in one|own|spread) ;; *) echo "rate: $name: unknown pattern"; return 1 ;; esac
    case $size in
        mix) args+=(+size=0) ;;
        [0-9]*) args+=(+size="$size") ;;
        *) echo "rate: $name: unknown size"; return 1 ;;
    esac
    [ "$rest" != "${rest%_fast}" ] && args+=(+ppm=100)
    args+=(+reserve=$reserve)
    [ "$rest" = 64 ] && args+=(+clock_loss)
    [ -n "$plant" ] && args+=(+plant="$plant")

    # Simulated time: bring-up and SPI writes, the run, the drain and the
    # counters read at the end
    args+=(+timeout_us=$(( settle_us + measure_us + 20000 )))
    local begin=$(date +%s)
    timeout 3600 "$binary" "${args[@]}" > "$log" 2>&1
    local status=$?
    local seconds=$(( $(date +%s) - begin ))
    local summary
    summary=$(grep -E "^tb: rate_run: [0-9]+ checks passed, [0-9]+ failed" "$log" | tail -1)
    local record
    record=$(grep -m 1 "^tb: rate-record " "$log")
    local simulated
    simulated=$(grep -oE '\$finish at [0-9.]+[mu]?s|walltime [0-9.]+ s' "$log" | tr '\n' ' ')
    if [ $status -eq 0 ] && [ -n "$record" ] && echo "$summary" | grep -q " 0 failed$"; then
        echo "pass ${seconds} ${record#tb: rate-record }" > "$out/$name.result"
        echo "rate: $name PASS ($seconds s, $simulated) ${summary#tb: rate_run: }"
        return 0
    fi
    local cause
    cause=$(grep -m 1 -E "^tb: FAIL|%Fatal|%Error" "$log" | sed 's/^tb: FAIL at [0-9.]* ns: //')
    [ $status -eq 124 ] && cause="wall-clock time-out after $seconds s"
    [ -z "$cause" ] && cause="exit $status with no failing check"
    echo "miss ${seconds} ${record#tb: rate-record } cause=${cause// /_}" > "$out/$name.result"
    echo "rate: $name FAIL ($seconds s, exit $status) ${summary#tb: rate_run: }"
    grep -m 6 -E "FAIL|Error|Fatal" "$log" | sed 's/^/    /'
    return 1
}

commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
dirty=$(git status --porcelain --untracked-files=no 2>/dev/null | grep -qv '^$' && echo ", with local changes")
echo "rate: ${#runs[@]} runs, $cores at a time, ${settle_us} us settling and ${measure_us} us measured"
start=$(date +%s)
running=0
for name in "${runs[@]}"; do
    echo "rate: starting $name"
    run_one "$name" &
    running=$((running + 1))
    if [ $running -ge "$cores" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait
elapsed=$(( $(date +%s) - start ))

# Write the record, naming the commit that the runs started from
python3 - "$out" "$commit$dirty" "$elapsed" "$cores" "$settle_us" "$measure_us" "$short" "${runs[@]}" <<'EOF'
import os
import sys

out, commit, elapsed, cores, settle, measure, short = sys.argv[1:8]
names = sys.argv[8:]
patterns = [("one", "All ports to one VOQ"), ("own", "Each port to its own VOQ"),
            ("spread", "Spread over 512 VOQs")]
results = {}
for name in names:
    path = os.path.join(out, name + ".result")
    if not os.path.exists(path):
        results[name] = ("miss", "0", {"cause": "no result"})
        continue
    words = open(path).read().split()
    fields = dict(word.split("=", 1) for word in words[2:] if "=" in word)
    results[name] = (words[0], words[1], fields)

passed = sum(1 for r in results.values() if r[0] == "pass")
lines = ["# Line rate runs", ""]
lines.append(f"Commit {commit}. {len(names)} runs, {cores} at a time, in {int(elapsed) // 60} min "
             f"{int(elapsed) % 60} s of wall time. Each run settles for {settle} µs and is "
             f"measured over the next {measure} µs.")
if short == "1":
    lines.append("This is a short run of the runner itself, too short to settle eight VOQs.")
lines.append("")
lines.append(f"{passed} of {len(names)} runs pass.")

def cell(fields, key, form="{}"):
    return form.format(float(fields[key])) if key in fields else "-"

configs = [("", "reset values"), ("_resv", "16 reserved cells and factor 2 for every group"),
           ("_tight", "factor 1/64 and no reservation for every group")]

def config_of(name):
    for suffix, _ in configs[1:]:
        if name.endswith(suffix):
            return suffix
    return ""

for (pattern, title), (suffix, setting) in [(p, c) for c in configs for p in patterns]:
    chosen = [n for n in names if n.split("_")[0] == pattern and config_of(n) == suffix]
    if not chosen:
        continue
    lines += ["", f"## {title}, {setting}", ""]
    lines.append("| Run | Clocks | Link Gb/s | Figure | Buffer Gb/s | Figure | Backlog cells "
                 "(first half, second) | Latency ns | Stop ns | Drops | Report age µs (any, "
                 "from empty) | Wall s per ms | Result |")
    lines.append("| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |")
    for name in chosen:
        result, seconds, fields = results[name]
        clocks = "+100 ppm" if "_fast" in name else "drifting"
        backlog = (f"{fields['backlog_first']}, {fields['backlog_second']}"
                   if "backlog_first" in fields else "-")
        stop = cell(fields, "stop", "{:.0f}") if float(fields.get("stop", -1)) >= 0 else "-"
        outcome = "pass" if result == "pass" else "miss: " + fields.get("cause", "").replace("_", " ")
        age = (f"{float(fields['report_age']):.1f}, {float(fields['report_age_rising']):.1f}"
               if "report_age" in fields else "-")
        lines.append(f"| {name} | {clocks} | {cell(fields, 'link', '{:.3f}')} | "
                     f"{cell(fields, 'link_figure', '{:.3f}')} | {cell(fields, 'buffer', '{:.2f}')} | "
                     f"{cell(fields, 'buffer_figure', '{:.2f}')} | {backlog} | "
                     f"{cell(fields, 'latency', '{:.0f}')} | {stop} | {fields.get('drops', '-')} | "
                     f"{age} | {cell(fields, 'wall_per_ms', '{:.1f}')} | {outcome} |")
    lines += ["", "Offered and received frames per port, in thousands per second:", ""]
    lines.append("| Run | " + " | ".join(f"Port {p}" for p in range(8)) + " |")
    lines.append("| --- |" + " --- |" * 8)
    for name in chosen:
        ports = results[name][2].get("ports", "")
        pairs = [pair.replace("/", " / ") for pair in ports.split(",")] if ports else ["-"] * 8
        lines.append(f"| {name} | " + " | ".join(pairs) + " |")
lines.append("")
open(os.path.join(out, "record.md"), "w").write("\n".join(lines))
EOF
echo "rate: record written to $out/record.md"

passed=$(cat "$out"/*.result 2>/dev/null | grep -c "^pass")
failed=$(( ${#runs[@]} - passed ))
echo "rate: ${#runs[@]} runs in $elapsed s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
