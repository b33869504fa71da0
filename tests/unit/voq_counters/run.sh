#!/bin/bash
# VOQ counter unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=build/voq_counters
mkdir -p "$out/mutants"
unit=rtl/host/voq_counters.v
bench=tests/unit/voq_counters/tb_voq_counters.v
passed=0
failed=0

echo "== lint"
if verilator --lint-only -Wall "$unit" --top-module voq_counters; then
    passed=$((passed + 1))
else
    echo "lint FAILED"
    failed=$((failed + 1))
fi

# Run the testbench on SOURCE and report its closing line
run_bench() {
    local name=$1 source=$2 log=$3
    iverilog -g2005 -o "$out/$name.vvp" "$bench" "$source" > "$log" 2>&1 || return 2
    timeout 600 vvp -n "$out/$name.vvp" >> "$log" 2>&1
    grep -qE '^[0-9]+ passed, 0 failed$' "$log"
}

echo "== testbench"
run_bench tb_voq_counters "$unit" "$out/tb_voq_counters.log"
status=$?
grep -E '^(==|pass|FAIL|forwarded)' "$out/tb_voq_counters.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/tb_voq_counters.log" | tail -1)
if [ -z "$line" ]; then
    echo "testbench: no result line (status $status)"
    failed=$((failed + 1))
else
    echo "$line"
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    [ "$status" -ne 0 ] && [ "$(echo "$line" | cut -d' ' -f3)" -eq 0 ] && failed=$((failed + 1))
fi

# Plant one fault at a time in a copy of the unit; the testbench must fail
mutant() {
    local name=$1 from=$2 to=$3
    local copy="$out/mutants/$name.v" log="$out/mutants/$name.log"
    if ! grep -qF -- "$from" "$unit"; then
        echo "mutant $name: text not found"
        failed=$((failed + 1))
        return
    fi
    python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[2],"w").write(s.replace(sys.argv[3], sys.argv[4], 1))' \
        "$unit" "$copy" "$from" "$to"
    run_bench "mutant_$name" "$copy" "$log"
    case $? in
        0) echo "mutant $name: NOT caught"; failed=$((failed + 1)) ;;
        2) echo "mutant $name: does not build"; failed=$((failed + 1)) ;;
        *) echo "mutant $name: caught, $(grep -m 1 FAIL "$log")"; passed=$((passed + 1)) ;;
    esac
}

echo "== planted faults"
mutant no_forward_one "s2_from_s3 ? s3_value" "1'b0 ? s3_value"
mutant no_forward_two "s2_from_h1 ? h1_value" "1'b0 ? h1_value"
mutant no_forward_three "s2_from_h2 ? h2_value" "1'b0 ? h2_value"
mutant short_sweep "if (sweep_index == 9'd511)" "if (sweep_index == 9'd510)"
mutant stale_read_in_sweep "s2_zero    ? 64'd0" "1'b0       ? 64'd0"
mutant no_carry_to_high "current + {53'd0, s2_amount}" "{current[63:32], current[31:0] + {21'd0, s2_amount}}"
mutant pop_in_sweep "!sweeping && !host_take" "!host_take"
mutant ecc_not_counted "second_valid = (k == 3) ? ecc_valid" "second_valid = (k == 7) ? ecc_valid"
mutant second_push_lost "kept + 3'd1 == slot[2:0]" "kept + 3'd2 == slot[2:0]"
mutant vlan_miss_counted "adm_cause >= CAUSE_BUFFER_FULL" "adm_cause >= 4'd5"
mutant shared_limit_not_counted "adm_cause == CAUSE_SHARED_LIMIT" "1'b0"
mutant limit_range_open "adm_cause <= CAUSE_PORT_LIMIT) ||" "adm_cause <= 4'd12) ||"
mutant bad_frame_sent "event_valid[1] <= free_take && !free_bad" "event_valid[1] <= free_take"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
