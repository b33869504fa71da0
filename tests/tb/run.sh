#!/bin/bash
# Top-level testbench runner
set -uo pipefail
cd "$(dirname "$0")/../.."

long=0
coverage=0
plant=0
tests=()
for arg in "$@"; do
    case $arg in
        --long) long=1 ;;
        --coverage) coverage=1 ;;
        --plant) plant=1 ;;
        -*) echo "usage: $0 [--long] [--coverage] [--plant] [test or planted fault ...]"; exit 2 ;;
        *) tests+=("$arg") ;;
    esac
done
if [ $plant -eq 1 ] && [ ${#tests[@]} -eq 0 ]; then
    tests=(word crc admit latency free drops delivery stop spacing bound epoch resume_epoch
           reset_cut vlan report pacing grant_count hold down reset_error sweep priority edge
           pause_field obey mdio_turnaround statistic late_word miso pause_cut totals one_grant)
elif [ ${#tests[@]} -eq 0 ]; then
    tests=(smoke empty_grant ecc_short voq_limit spacing stress resets short_frames one_voq_64
           backlog link_fault rate_64 rate_65 rate_73 spread_65 backlog_64 backlog_65 backlog_73
           grant_crc control_crc fabric_down
           grant_reset reset_edges pause statistics mdio pause_reset clock_loss
           reserve_guarantee reserve_threshold reserve_changes reserve_pause reserve_faults
           pause_line_rate preamble_sfd shared_limit_count grant_stop_discard enable_fault_count
           link_reset_then_down link_reset_down clock_stop_sweep)
fi

build=${TB_BUILD:-build/tb}
mkdir -p "$build"
root=$(pwd)

fail_build() {
    echo "tb: $1"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
}

# Build the reference model and the testbench
echo "tb: building the reference model"
make --no-print-directory -C ref BUILD_DIR="$root/$build/ref" > "$build/ref_build.log" 2>&1 ||
    { tail -20 "$build/ref_build.log"; fail_build "reference model build failed"; }

echo "tb: building the testbench (coverage $coverage)"
make --no-print-directory -C tests/tb COVERAGE=$coverage BUILD="$root/$build" \
    > "$build/build.log" 2>&1 ||
    { grep -m 20 -E '%Error|error' "$build/build.log"; fail_build "testbench build failed"; }

if [ $coverage -eq 1 ]; then
    binary=$build/obj_cov/tb_top
    rm -f "$build"/*.dat
else
    binary=$build/obj/tb_top
fi
[ -x "$binary" ] || fail_build "no testbench binary"

# Planted faults must make their test fail with the matching message
run_planted() {
    local name=$1
    local log=$build/plant_$name.log
    local start=$(date +%s)
    local test=smoke
    case $name in
        stop|epoch) test=link_fault ;;
        spacing|bound) test=spacing ;;
        reset_cut|vlan) test=resets ;;
        pacing) test=spread_65 ;;
        grant_count) test=grant_crc ;;
        hold) test=control_crc ;;
        down) test=fabric_down ;;
        reset_error) test=grant_reset ;;
        sweep|priority) test=smoke ;;
        edge) test=reset_edges ;;
        pause_field|obey) test=pause ;;
        mdio_turnaround) test=mdio ;;
        statistic) test=statistics ;;
        late_word) test=short_frames ;;
        pause_cut) test=pause_reset ;;
        one_grant) test=one_voq_64 ;;
    esac
    "$binary" +test=$test +seed=1 +plant=$name > "$log" 2>&1
    local status=$?
    echo $status > "$build/plant_$name.rc"
    local expect
    case $name in
        word) expect="link word" ;;
        crc) expect="control word CRC" ;;
        admit) expect="device (admitted|refused).*model (admitted|refused)" ;;
        latency) expect="latency [0-9.]+ ns" ;;
        free) expect="FREE_CELLS" ;;
        drops) expect="DROPS port 0 cause 0" ;;
        delivery) expect="delivered [0-9]+ times" ;;
        stop) expect="stop took" ;;
        spacing) expect="spacing: word [0-9]+ differs" ;;
        bound) expect="grant to VOQ [0-9]+ took [0-9]+ words" ;;
        epoch) expect="training epoch" ;;
        resume_epoch) expect="resume of epoch" ;;
        reset_cut) expect="port 2 status taken with no complete frame" ;;
        vlan) expect="VLAN 1 reads" ;;
        report) expect="report word for VOQ [0-9]+: [0-9]+ packets" ;;
        pacing) expect="65-byte frames at line rate: the queues grew" ;;
        grant_count) expect="GRANTS_DISCARDED rose by [0-9]+ for a failed grant word" ;;
        hold) expect="freed as sent, but the fabric never took its status" ;;
        down) expect="device still sends data [0-9]+ ns after the fabric's first down word" ;;
        reset_error) expect="GRANT_ERRORS rose by 1 over an idle grant domain reset" ;;
        sweep) expect="backlog report of unchanged VOQ [0-9]+, the sweep is at VOQ" ;;
        priority) expect="(sweep report of VOQ [0-9]+|backlog report of VOQ [0-9]+) while VOQ 4" ;;
        edge) expect="port 2 preamble at the first RXC edge" ;;
        pause_field) expect="PAUSE EtherType 0x8809" ;;
        obey) expect="frames dropped for lack of room|PHY holds its frames" ;;
        mdio_turnaround) expect="device drives MDIO in the read turnaround" ;;
        statistic) expect="PORT_STATS port 1 entry 12: [0-9]+, expected" ;;
        late_word) expect="ended [0-9.]+ ns after F" ;;
        miso) expect="spi_miso is 0 35 ns after spi_cs_n rose" ;;
        pause_cut) expect="PAUSE frame on the pins as rst_n fell ended complete with a good FCS" ;;
        totals) expect="reservation totals: free [0-9]+, group counts sum to [0-9]+; U [0-9]+, recomputed [0-9]+; S [0-9]+, recomputed [0-9]+" ;;
        one_grant) expect="frame [0-9a-f]+ delivered 2 times" ;;
    esac
    if [ $status -ne 0 ] && grep -qE "^tb: FAIL.*($expect)" "$log"; then
        # A plant in a listed test must not pass for its known miss
        if known_field "$test" 2 > /dev/null && known_miss "$test" "$log"; then
            echo "tb: planted $name NOT caught, $test reads as its known miss"
            return 1
        fi
        echo "tb: planted $name caught ($(( $(date +%s) - start )) s)"
        grep -m 1 -E "^tb: FAIL.*($expect)" "$log" | sed 's/^/    /'
        return 0
    fi
    echo "tb: planted $name NOT caught (exit $status)"
    return 1
}

# Run the tests, TB_PARALLEL (default 5) at a time
run_test() {
    local name=$1
    local log=$build/$name.log
    local extra=()
    [ $long -eq 1 ] && extra+=(+long +timeout_us=60000)
    [ $coverage -eq 1 ] && extra+=(+coverage_file=$build/$name.dat +verilator+coverage+file+$build/$name.dat)
    local start=$(date +%s)
    "$binary" +test=$name +seed=1 "${extra[@]}" > "$log" 2>&1
    local status=$?
    echo $status > "$build/$name.rc"
    local summary
    summary=$(grep -E "^tb: $name: [0-9]+ checks passed, [0-9]+ failed" "$log" | tail -1)
    if [ $status -eq 0 ] && echo "$summary" | grep -q " 0 failed$" &&
        ! echo "$summary" | grep -q ": 0 checks passed"; then
        echo "tb: $name PASS ($(( $(date +%s) - start )) s) ${summary#tb: $name: }"
        return 0
    fi
    echo "tb: $name FAIL ($(( $(date +%s) - start )) s, exit $status) ${summary#tb: $name: }"
    grep -m 8 -E "FAIL|Error|Fatal" "$log" | sed 's/^/    /'
    return 1
}

# Tests listed with their expected failure and reason stay in the set, and
# one that passes must be taken off the list
known=tests/tb/known_misses.txt
known_field() {
    [ -f "$known" ] || return 1
    awk -F'\t' -v name="$1" -v field="$2" '
        $1 == name && $field != "" { print $field; found = 1 } END { exit !found }' "$known"
}

# A listed test is a known miss only if its one failed check is the listed
# one and the test went on to its end-of-test checks. Only the $fatal that
# follows those checks prints "test NAME failed"; a give-up or the watchdog
# prints its own message and a FAIL line of its own, and a crash exits with
# another status.
known_miss() {
    local name=$1
    local log=$2
    local expect status
    expect=$(known_field "$name" 2) || return 1
    status=$(cat "${log%.log}.rc" 2>/dev/null) || return 1
    [ "$status" -eq 1 ] || return 1
    grep -qE "^tb: $name: [1-9][0-9]* checks passed, 1 failed$" "$log" || return 1
    [ "$(grep -c '^tb: FAIL' "$log")" -eq 1 ] || return 1
    grep -qE "^tb: FAIL at [0-9.]+ ns: ($expect)$" "$log" || return 1
    [ "$(grep -cE 'Error|Fatal' "$log")" -eq 2 ] || return 1
    grep -qE "%Fatal: .*: test $name failed$" "$log" || return 1
    grep -qE '%Error: .*: Verilog \$stop$' "$log"
}

passed=0
failed=0
running=0
results=$build/results.txt
: > "$results"
for name in "${tests[@]}"; do
    echo "tb: starting $name"
    runner=run_test
    [ $plant -eq 1 ] && runner=run_planted
    (
        if $runner "$name"; then
            if [ $plant -eq 0 ] && known_field "$name" 2 > /dev/null; then
                echo "tb: $name passes but is listed as a known miss ($known)"
                echo fail >> "$results"
            else
                echo pass >> "$results"
            fi
        elif [ $plant -eq 0 ] && expect=$(known_field "$name" 2); then
            if known_miss "$name" "$build/$name.log"; then
                echo "tb: $name KNOWN MISS: $(known_field "$name" 3)"
                echo miss >> "$results"
            else
                echo "tb: $name is not its known miss, which must fail only on \"$expect\" and then run its end-of-test checks"
                echo fail >> "$results"
            fi
        else
            echo fail >> "$results"
        fi
    ) &
    running=$((running + 1))
    if [ $running -ge "${TB_PARALLEL:-5}" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait
passed=$(grep -c pass "$results")
failed=$(grep -c fail "$results")
missed=$(grep -c miss "$results")
[ $((passed + failed + missed)) -eq ${#tests[@]} ] || failed=$(( ${#tests[@]} - passed - missed ))

# Line coverage of the RTL outside rtl/sim
if [ $coverage -eq 1 ]; then
    echo "tb: merging coverage"
    if verilator_coverage --write-info "$build/coverage.info" "$build"/*.dat > /dev/null; then
        awk -v root="$root/" '
            /^SF:/ { file = substr($0, 4); sub(root, "", file); keep = file ~ /^rtl\// && file !~ /^rtl\/sim\// }
            /^DA:/ && keep { split(substr($0, 4), f, ","); total[file]++; if (f[2] > 0) hit[file]++ }
            END { for (file in total) printf "%-40s %6d %6d %6.1f %%\n", file, hit[file], total[file], 100 * hit[file] / total[file] }
        ' "$build/coverage.info" | sort > "$build/coverage_files.txt"
        {
            printf "%-40s %6s %6s %8s\n" "File" "Hit" "Lines" "Cover"
            cat "$build/coverage_files.txt"
            awk '{ hit += $2; lines += $3 } END { if (lines) printf "%-40s %6d %6d %6.1f %%\n", "total (target 90 %)", hit, lines, 100 * hit / lines }' \
                "$build/coverage_files.txt"
        } > "$build/coverage.txt"
        cat "$build/coverage.txt"
        [ -s "$build/coverage_files.txt" ] || { echo "tb: no RTL lines in the coverage data"; failed=$((failed + 1)); }
    else
        echo "tb: coverage merge failed"
        failed=$((failed + 1))
    fi
fi

[ "$missed" -eq 0 ] || echo "tb: $missed known misses, listed with their reasons in $known"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
