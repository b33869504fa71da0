#!/bin/bash
# Plant one bug at a time in a copy of the port units and require a failure
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${PORT_BUILD:-build/port}/mutants
mkdir -p "$out"
caught=0
missed=0
common="rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/async_fifo.v"

# mutant NAME FILE BENCH FROM TO: replace FROM by TO in FILE, run BENCH
mutant() {
    local name=$1 file=$2 bench=$3 from=$4 to=$5
    local copy="$out/$name.v"
    if [ -n "${ONLY:-}" ] && [ "$ONLY" != "$name" ]; then
        return
    fi
    if ! grep -qF -- "$from" "$file"; then
        echo "mutate: $name does not apply, text not found"
        missed=$((missed + 1))
        return
    fi
    python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[2],"w").write(s.replace(sys.argv[3], sys.argv[4], 1))' \
        "$file" "$copy" "$from" "$to"
    local sources
    if [ "$bench" = tb_port_rx ]; then
        sources="rtl/sim/IDDRX1F.v rtl/sim/DELAYG.v $common"
        for unit in rtl/port/rgmii_rx_io.v rtl/port/port_rx.v; do
            [ "$unit" = "$file" ] && sources="$sources $copy" || sources="$sources $unit"
        done
        [ "$file" = tests/unit/port/tb_port_rx.v ] && bench_file=$copy || bench_file=tests/unit/port/tb_port_rx.v
    elif [ "$bench" = tb_rgmii_tx_io ]; then
        sources="rtl/sim/ODDRX1F.v rtl/sim/DELAYG.v $copy"
        bench_file=tests/unit/port/tb_rgmii_tx_io.v
    elif [ "$bench" = tb_pause_tx ]; then
        sources="rtl/sim/ODDRX1F.v rtl/sim/DELAYG.v rtl/common/sync_bit.v"
        for unit in rtl/port/rgmii_tx_io.v rtl/port/pause_tx.v; do
            [ "$unit" = "$file" ] && sources="$sources $copy" || sources="$sources $unit"
        done
        [ "$file" = tests/unit/port/tb_pause_tx.v ] && bench_file=$copy || bench_file=tests/unit/port/tb_pause_tx.v
    elif [ "$bench" = tb_pause_ctrl ]; then
        sources="rtl/common/sync_bit.v $copy"
        bench_file=tests/unit/port/tb_pause_ctrl.v
    else
        sources=$copy
        bench_file=tests/unit/port/tb_classifier.v
    fi
    echo "mutate: $name"
    if ! iverilog -g2005 -Irtl/common -o "$out/$name.vvp" "$bench_file" $sources > "$out/$name.log" 2>&1; then
        echo "mutate: $name does not build"
        missed=$((missed + 1))
        return
    fi
    timeout 1200 vvp -n "$out/$name.vvp" >> "$out/$name.log" 2>&1
    if grep -qE "^$bench: [0-9]+ passed, 0 failed$" "$out/$name.log"; then
        echo "mutate: $name NOT caught"
        missed=$((missed + 1))
    else
        grep -m 3 "FAIL" "$out/$name.log" | sed "s/^/mutate: $name: /"
        caught=$((caught + 1))
    fi
}

mutant crc_residue rtl/port/port_rx.v tb_port_rx "32'hDEBB20E3" "32'hDEBB20E2"
mutant runt_limit rtl/port/port_rx.v tb_port_rx "MIN_LENGTH = 11'd64" "MIN_LENGTH = 11'd60"
mutant oversize_limit rtl/port/port_rx.v tb_port_rx "MAX_LENGTH = 11'd1522" "MAX_LENGTH = 11'd1600"
mutant rx_error_ignored rtl/port/port_rx.v tb_port_rx "error_seen <= error_seen | mac_er;

                // Write" "error_seen <= error_seen;

                // Write"
mutant commit_short rtl/port/port_rx.v tb_port_rx "commit_ptr <= wr_ptr + 11'd1;" "commit_ptr <= wr_ptr;"
mutant no_rollback_on_cut rtl/port/port_rx.v tb_port_rx "end else if (frame_end || cut)" "end else if (frame_end)"
mutant no_cut_status rtl/port/port_rx.v tb_port_rx "wire frame_event = frame_end || burst_end || cut;" "wire frame_event = frame_end || burst_end;"
mutant overflow_ignored rtl/port/port_rx.v tb_port_rx "!overflow && !fifo_full;" "1'b1;"
mutant tag_ignored rtl/port/port_rx.v tb_port_rx "vlan_tagged <= tpid_high && mac_zero;" "vlan_tagged <= 1'b0;"
mutant rx_reset_clears_pointers rtl/port/port_rx.v tb_port_rx ".rst_in(core_rst)" ".rst_in(core_rst | rx_rst)"
mutant core_reset_not_seen rtl/port/port_rx.v tb_port_rx ".rst_in(core_rst)" ".rst_in(1'b0)"
mutant data_before_status rtl/port/port_rx.v tb_port_rx "assign data_valid = out_full && (open_frames != 7'd0);" "assign data_valid = out_full;"
mutant status_in_reset rtl/port/port_rx.v tb_port_rx "assign data_valid = out_full && (open_frames != 7'd0);" "assign data_valid = (out_full && (open_frames != 7'd0)) || core_rst;"
mutant pairing_swapped rtl/port/rgmii_rx_io.v tb_port_rx "parameter FALLING_FIRST = 0" "parameter FALLING_FIRST = 1"
mutant no_drain_check tests/unit/port/tb_port_rx.v tb_port_rx "good_frame(7, 64, 0, 12'd0, 3'd0);
        wait_drained(\"bad frames" "push_expect(1'b1, 4'd0, 64, 1'b0, 1'b0, 12'd0, 3'd0);
        wait_drained(\"bad frames"
mutant lost_never_drains rtl/port/port_rx.v tb_port_rx "lost          <= lost - 16'd1;" "lost          <= lost;"
mutant mac_ignores_core_reset rtl/port/port_rx.v tb_port_rx "        if (rx_core_rst) begin
            state          <= SKIP;" "        if (1'b0) begin
            state          <= SKIP;"
mutant status_kept_in_core_reset rtl/port/port_rx.v tb_port_rx "        if (core_rst) begin
            status_rd_bin         <= 5'd0;" "        if (1'b0) begin
            status_rd_bin         <= 5'd0;"
mutant status_fifo_short rtl/port/port_rx.v tb_port_rx "(status_wr_bin - status_rd_bin_at_rx) == 5'd16;" "(status_wr_bin - status_rd_bin_at_rx) == 5'd15;"
mutant core_reset_skipped tests/unit/port/tb_port_rx.v tb_port_rx "                core_rst <= 1'b1;
                repeat (20) @(posedge core_clk);" "                repeat (20) @(posedge core_clk);"
mutant testbench_crc tests/unit/port/tb_port_rx.v tb_port_rx "32'hCBF43926" "32'hCBF43927"
mutant tx_halves_swapped rtl/port/rgmii_tx_io.v tb_rgmii_tx_io ".D0(low_half[i])," ".D0(high_half[i]),"
mutant tx_reset_lost rtl/port/rgmii_tx_io.v tb_rgmii_tx_io "reset_pipe <= {reset_pipe[0], tx_rst};" "reset_pipe <= 2'b00;"
mutant tx_clock_stopped rtl/port/rgmii_tx_io.v tb_rgmii_tx_io "clock_run <= 1'b1;" "clock_run <= 1'b0;"
mutant rx_tag_window_shut rtl/port/port_rx.v tb_port_rx "tag_window   <= byte_count[10:4] == 7'd0;" "tag_window   <= byte_count[10:3] == 8'd0;"
mutant rx_full_never rtl/port/port_rx.v tb_port_rx "fifo_full    <= (wr_ptr[9:0] == rd_ptr_at_rx[9:0]) &&" "fifo_full    <= 1'b0 && (wr_ptr[9:0] == rd_ptr_at_rx[9:0]) &&"
mutant rx_fifo_half_depth rtl/port/port_rx.v tb_port_rx "fifo_full    <= (wr_ptr[9:0] == rd_ptr_at_rx[9:0]) &&
                            (wr_ptr[10] != rd_ptr_at_rx[10]);" "fifo_full    <= (wr_ptr[8:0] == rd_ptr_at_rx[8:0]) &&
                            (wr_ptr[9] != rd_ptr_at_rx[9]);"
mutant sfd_start_as_fcs rtl/port/port_rx.v tb_port_rx "state          <= mac_sfd ? BODY : mac_preamble ? PREAMBLE : BAD;" "state          <= mac_preamble ? PREAMBLE : BAD;"
mutant stray_start_as_preamble rtl/port/port_rx.v tb_port_rx "state          <= mac_sfd ? BODY : mac_preamble ? PREAMBLE : BAD;" "state          <= mac_sfd ? BODY : PREAMBLE;"
mutant sfd_start_keeps_crc rtl/port/port_rx.v tb_port_rx "((state == PREAMBLE) || (state == IDLE) || (state == ENDING));" "(state == PREAMBLE);"
mutant rx_status_write_early rtl/port/port_rx.v tb_port_rx "if (pending_age == 2'd2)" "if (pending_age == 2'd0)"
mutant no_bypass rtl/port/classifier.v tb_classifier "wire bypass_next = table_we && (table_addr == lookup_addr);" "wire bypass_next = 1'b0;"
mutant no_parity_check rtl/port/classifier.v tb_classifier "result_cause[1] <= low_bad || high_bad;" "result_cause[1] <= 1'b0;"
mutant miss_as_hit rtl/port/classifier.v tb_classifier "wire low_ok    = first_low && lookup_low[7] && (low_half0 ^ low_half1);" "wire low_ok    = first_low && (low_half0 ^ low_half1 ^ !lookup_low[7]);"
mutant class_from_pcp_zero rtl/port/classifier.v tb_classifier "wire [2:0]  lookup_class = lookup_tagged ? lookup_pcp : 3'd0;" "wire [2:0]  lookup_class = 3'd0;"
mutant host_read_late rtl/port/classifier.v tb_classifier "first_host_rd <= host_rd && sweep_done;" "first_host_rd <= 1'b0;"
mutant sweep_short rtl/port/classifier.v tb_classifier "if (sweep_addr == 12'd4095)" "if (sweep_addr == 12'd2047)"
mutant init_done_early rtl/port/classifier.v tb_classifier "assign init_done = sweep_done;" "assign init_done = 1'b1;"
mutant result_one_cycle rtl/port/classifier.v tb_classifier "result_valid <= first_valid;" "result_valid <= lookup_valid;"
mutant result_in_reset rtl/port/classifier.v tb_classifier "            result_valid <= 1'b0;" "            result_valid <= 1'b1;"
mutant reset_reruns_sweep rtl/port/classifier.v tb_classifier "    always @(posedge clk) begin
        if (!rst && !sweep_done) begin" "    always @(posedge clk) begin
        if (rst) sweep_done <= 1'b0;
        if (!rst && !sweep_done) begin"

# Status entry fields and MAC control frames
mutant control_forwarded rtl/port/port_rx.v tb_port_rx "                       !control_frame && !overflow && !fifo_full;" "                       !overflow && !fifo_full;"
mutant control_cause_fifo rtl/port/port_rx.v tb_port_rx "end_cause = CAUSE_MAC_CONTROL;" "end_cause = CAUSE_FIFO_FULL;"
mutant control_over_fcs rtl/port/port_rx.v tb_port_rx "        else if (!crc_match)
            end_cause = CAUSE_FCS;
        else if (control_frame)
            end_cause = CAUSE_MAC_CONTROL;" "        else if (control_frame)
            end_cause = CAUSE_MAC_CONTROL;
        else if (!crc_match)
            end_cause = CAUSE_FCS;"
mutant pause_opcode_ignored rtl/port/port_rx.v tb_port_rx "pause_opcode <= opcode_high_zero && mac_one;" "pause_opcode <= opcode_high_zero;"
mutant control_after_tag rtl/port/port_rx.v tb_port_rx "control_frame <= type_high && mac_type_low;" "control_frame <= (type_high || tpid_high) && (mac_type_low || mac_zero);"
mutant broadcast_as_multicast rtl/port/port_rx.v tb_port_rx "dest_ones ? 2'd2 : 2'd1;" "2'd1;"
mutant dest_from_last_byte rtl/port/port_rx.v tb_port_rx "                    dest_group <= mac_data[0];" "                    dest_group <= 1'b0;"
mutant fcs_bad_constant rtl/port/port_rx.v tb_port_rx "frame_dest, !crc_match, frame_control};" "frame_dest, 1'b0, frame_control};"

# Status output register and FIFO level
mutant status_register_drops_stall rtl/port/port_rx.v tb_port_rx "wire        status_load    = status_waiting && (!stat_valid || stat_ready);" "wire        status_load    = status_waiting;"
mutant status_valid_sticks rtl/port/port_rx.v tb_port_rx "            end else if (stat_ready)
                stat_valid <= 1'b0;" "            end"
mutant fifo_level_no_hysteresis rtl/port/port_rx.v tb_port_rx "            else if (fifo_below)
                fifo_congested <= 1'b0;" "            else
                fifo_congested <= 1'b0;"
mutant fifo_level_strict rtl/port/port_rx.v tb_port_rx "fifo_above     <= {fifo_words, 3'd0} >= {1'b0, fifo_xoff_at_rx};" "fifo_above     <= {fifo_words, 3'd0} > {1'b0, fifo_xoff_at_rx};"
mutant fifo_level_narrow rtl/port/port_rx.v tb_port_rx "fifo_words     <= wr_ptr - rd_ptr_at_rx;" "fifo_words     <= (wr_ptr - rd_ptr_at_rx) & 11'h1FF;"
mutant fifo_level_committed rtl/port/port_rx.v tb_port_rx "fifo_words     <= wr_ptr - rd_ptr_at_rx;" "fifo_words     <= wr_ptr - rd_ptr_at_rx - 11'd4;"

# PAUSE frames at the pins
mutant pause_da_wrong rtl/port/pause_tx.v tb_pause_tx "7'd10: field <= FIELD_C2;" "7'd10: field <= FIELD_80;"
mutant pause_sa_order rtl/port/pause_tx.v tb_pause_tx "FIELD_SOURCE:          octet <= source_at_tx[47:40];" "FIELD_SOURCE:          octet <= source_at_tx[7:0];"
mutant pause_opcode_wrong rtl/port/pause_tx.v tb_pause_tx "7'd23: field <= FIELD_01;" "7'd23: field <= FIELD_ZERO;"
mutant pause_crc_start rtl/port/pause_tx.v tb_pause_tx "                    crc     <= 32'hFFFFFFFF;
                end" "                    crc     <= 32'h00000000;
                end"
mutant pause_fcs_not_inverted rtl/port/pause_tx.v tb_pause_tx "tx_data <= ~crc[7:0];" "tx_data <= crc[7:0];"
mutant pause_preamble_short rtl/port/pause_tx.v tb_pause_tx "localparam [6:0] SFD_INDEX  = 7'd7;" "localparam [6:0] SFD_INDEX  = 7'd6;"
mutant pause_gap_short rtl/port/pause_tx.v tb_pause_tx "localparam [6:0] LAST_INDEX = 7'd83;" "localparam [6:0] LAST_INDEX = 7'd81;"
mutant pause_frame_short rtl/port/pause_tx.v tb_pause_tx "localparam [6:0] FCS_FIRST  = 7'd68;" "localparam [6:0] FCS_FIRST  = 7'd66;"
mutant pause_refresh_late rtl/port/pause_tx.v tb_pause_tx "refresh_due <= quanta_elapsed > {1'b0, quanta_sent[15:1]};" "refresh_due <= quanta_elapsed > quanta_sent;"
mutant pause_refresh_early rtl/port/pause_tx.v tb_pause_tx "refresh_due <= quanta_elapsed > {1'b0, quanta_sent[15:1]};" "refresh_due <= quanta_elapsed > {2'b0, quanta_sent[15:2]};"
mutant pause_no_xon rtl/port/pause_tx.v tb_pause_tx "wire start_xon  = !sending && !congested && paused;" "wire start_xon  = 1'b0;"
mutant pause_xon_quanta rtl/port/pause_tx.v tb_pause_tx "wire [15:0] frame_quanta = send_xoff ? quanta_sent : 16'd0;" "wire [15:0] frame_quanta = quanta_sent;"
mutant pause_ignores_enable rtl/port/pause_tx.v tb_pause_tx "congested <= enabled && (fifo_level || cell_level);" "congested <= fifo_level || cell_level;"
mutant pause_ignores_cells rtl/port/pause_tx.v tb_pause_tx "congested <= enabled && (fifo_level || cell_level);" "congested <= enabled && fifo_level;"
mutant pause_not_counted rtl/port/pause_tx.v tb_pause_tx "sent_toggle <= !sent_toggle;" "sent_toggle <= sent_toggle;"
mutant pause_reset_lost rtl/port/pause_tx.v tb_pause_tx "        reset_pipe <= {reset_pipe[0], tx_rst};" "        reset_pipe <= 2'b00;"
mutant testbench_pause_crc tests/unit/port/tb_pause_tx.v tb_pause_tx "32'hCBF43926" "32'hCBF43927"

# PAUSE decisions in the core
mutant cells_margin_strict rtl/core/pause_ctrl.v tb_pause_ctrl "                                 \$signed({1'b0, cell_xoff[12 * p +: 12]});" "                                 \$signed({1'b0, cell_xoff[12 * p +: 12]}) + 13'sd1;"
mutant cells_no_hysteresis rtl/core/pause_ctrl.v tb_pause_ctrl "port_state <= port_short | (port_state & ~port_roomy);" "port_state <= port_short;"
mutant cells_unsigned_room rtl/core/pause_ctrl.v tb_pause_ctrl "port_short[p] <= \$signed(room[13 * p +: 13]) <" "port_short[p] <= room[13 * p +: 13] <"
mutant free_ignores_ready rtl/core/pause_ctrl.v tb_pause_ctrl "free_short <= !core_ready || (free_held < free_xoff);" "free_short <= free_held < free_xoff;"
mutant free_no_hysteresis rtl/core/pause_ctrl.v tb_pause_ctrl "            else if (free_roomy)
                free_state <= 1'b0;" "            else
                free_state <= 1'b0;"
mutant sent_pulse_stuck rtl/core/pause_ctrl.v tb_pause_ctrl "pause_sent <= sent_at_core ^ sent_last;" "pause_sent <= sent_at_core;"
mutant exempt_ignored rtl/core/pause_ctrl.v tb_pause_ctrl "port_state | ({8{free_state}} & ~exempt);" "port_state | {8{free_state}};"
mutant exempt_while_not_ready rtl/core/pause_ctrl.v tb_pause_ctrl "exempt <= core_ready ? port_exempt : 8'd0;" "exempt <= port_exempt;"
mutant free_count_for_shared rtl/core/pause_ctrl.v tb_pause_ctrl "free_held  <= shared_free;" "free_held  <= 12'd2560;"

echo "mutate: $caught passed, $missed failed"
[ "$missed" -eq 0 ]
