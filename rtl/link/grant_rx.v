// Grant receiver

module grant_rx (
    // grant side
    input  wire        grant_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        grant_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [7:0]  lane_bits,
    output wire        alive,
    output reg         lane_aligned,

    // core side
    input  wire        core_clk,
    input  wire        core_rst,
    output wire        grant_valid,
    input  wire        grant_ready,
    output wire [8:0]  grant_voq,
    output wire [15:0] grant_allowance,
    output wire [2:0]  grant_gseq,
    output wire        resume_valid,
    output wire [15:0] resume_accepted,
    output wire        resume_epoch,
    output wire        aligned,
    output wire        clock_tick,
    output wire        fault,
    output wire        crc_error,
    output wire        discarded
);

`include "crc_lib.vh"

    // Write the CRC as one XOR mask per bit, which synthesizes to a shallow
    // tree where the loop in crc_lib gives a long chain.
    function [31:0] grant_crc_mask(input [3:0] out_bit);
        integer j;
        reg [15:0] one;
        begin
            for (j = 0; j < 32; j = j + 1) begin
                one = crc16_grant(32'd1 << j) ^ crc16_grant(32'd0);
                grant_crc_mask[j] = one[out_bit];
            end
        end
    endfunction

    localparam [3:0] TYPE_IDLE = 4'b0001;
    localparam [3:0] TYPE_GRANT = 4'b0010;
    localparam [3:0] TYPE_TRAINING = 4'b0100;
    localparam [3:0] TYPE_RESUME = 4'b1000;
    localparam [3:0] TYPE_DOWN = 4'b0011;

    // training word 0xA87A_A3C5_E964 split by lane
    localparam [23:0] LANE0_PATTERN = 24'hC5E964;
    localparam [23:0] LANE1_PATTERN = 24'hA87AA3;

    localparam [3:0] CLOCK_TIMEOUT = 4'd10;

    // grant clock cycles from a clock loss's fault until every word that
    // was complete at the pins before the stop has been checked
    localparam [3:0] DRAIN_CYCLES = 4'd15;

    // clock activity for the monitors
    reg [2:0] activity;

    always @(posedge grant_clk or posedge grant_rst) begin
        if (grant_rst)
            activity <= 3'd0;
        else
            activity <= activity + 3'd1;
    end

    assign alive = activity[1];

    // lane alignment
    reg         unlock;
    wire [1:0]  locked;
    wire [2:0]  count1;
    // lane 0 is the reference for the skew, so its count is not read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  count0;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  strobe;
    wire [23:0] word0, word1;

    grant_lane #(.PATTERN(LANE0_PATTERN)) lane0 (
        .clk(grant_clk), .rst(grant_rst), .bits(lane_bits[3:0]), .unlock(unlock),
        .locked(locked[0]), .count(count0), .strobe(strobe[0]), .word(word0));
    grant_lane #(.PATTERN(LANE1_PATTERN)) lane1 (
        .clk(grant_clk), .rst(grant_rst), .bits(lane_bits[7:4]), .unlock(unlock),
        .locked(locked[1]), .count(count1), .strobe(strobe[1]), .word(word1));

    // Measure the skew when lane 0 takes a word. Lane 1 is late by up to two
    // cycles when its count is 5, 4 or 3, and early when it is 0 or 1.
    reg skew_known, skew_ok, lane0_late;

    always @(posedge grant_clk or posedge grant_rst) begin
        if (grant_rst) begin
            skew_known <= 1'b0;
            skew_ok <= 1'b0;
            lane0_late <= 1'b0;
        end else if (unlock || locked != 2'b11) begin
            skew_known <= 1'b0;
        end else if (strobe[0]) begin
            skew_known <= 1'b1;
            skew_ok <= (count1 != 3'd2);
            lane0_late <= (count1 == 3'd0) || (count1 == 3'd1);
        end
    end

    // pair the lanes one cycle after the later lane takes its word
    wire late_strobe = lane0_late ? strobe[0] : strobe[1];
    reg  word_ready;
    reg  check_valid;
    reg  [47:0] check_word;

    always @(posedge grant_clk or posedge grant_rst) begin
        if (grant_rst) begin
            word_ready <= 1'b0;
            check_valid <= 1'b0;
            check_word <= 48'd0;
        end else begin
            word_ready <= skew_known && late_strobe && !unlock;
            check_valid <= word_ready && !unlock;
            if (word_ready)
                check_word <= {word1, word0};
        end
    end

    // check the word
    wire [3:0] word_type = check_word[3:0];
    wire type_ok = (word_type == TYPE_IDLE) || (word_type == TYPE_GRANT)
                || (word_type == TYPE_TRAINING) || (word_type == TYPE_RESUME)
                || (word_type == TYPE_DOWN);
    wire [15:0] crc_expected;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : crc_bit
            localparam [31:0] MASK = grant_crc_mask(i);
            localparam [15:0] EMPTY = crc16_grant(32'd0);

            assign crc_expected[i] = EMPTY[i] ^ (^(check_word[31:0] & MASK));
        end
    endgenerate

    // register the CRC before comparing, since a word lasts six cycles
    reg        crc_valid;
    reg        crc_type_ok;
    reg [15:0] crc_computed, crc_received;
    reg [31:0] crc_word;

    reg        result_valid;
    reg        result_pass;
    reg [31:0] result_word;

    always @(posedge grant_clk or posedge grant_rst) begin
        if (grant_rst) begin
            crc_valid <= 1'b0;
            crc_type_ok <= 1'b0;
            crc_computed <= 16'd0;
            crc_received <= 16'd0;
            crc_word <= 32'd0;
            result_valid <= 1'b0;
            result_pass <= 1'b0;
            result_word <= 32'd0;
        end else begin
            crc_valid <= check_valid && !unlock;
            crc_type_ok <= type_ok;
            crc_computed <= crc_expected;
            crc_received <= check_word[47:32];
            crc_word <= check_word[31:0];

            result_valid <= crc_valid && !unlock;
            result_pass <= crc_type_ok && (crc_computed == crc_received);
            result_word <= crc_word;
        end
    end

    wire result_training = result_pass && (result_word[3:0] == TYPE_TRAINING);
    wire result_held = result_pass
                    && (result_word[3:0] == TYPE_GRANT || result_word[3:0] == TYPE_RESUME);
    wire result_down = result_pass && (result_word[3:0] == TYPE_DOWN);

    // clock loss seen by the core side, brought back to restart the hunt
    wire clock_lost_core;
    wire clock_lost_at_grant;

    sync_bit lost_to_grant (
        .clk(grant_clk), .rst(grant_rst), .d(clock_lost_core), .q(clock_lost_at_grant));

    // alignment and confirmation
    reg  [2:0]  training_run;
    reg         draining;
    reg  [3:0]  drain_left;
    reg         pending;
    reg  [31:0] pending_word;
    reg         push_grant, push_resume;
    reg  [27:0] confirmed;
    wire        grant_room;
    reg         overflow_seen;

    // Any failed word is a fault, because the failed word may have been a
    // grant, which would otherwise never be reported to the fabric. So is a
    // down word, and a grant that finds the grant FIFO full. The overflow
    // acts a cycle late to keep the FIFO's full flag off the state logic,
    // which is safe because no word result can arrive in that cycle.
    wire failed = result_valid && !result_pass;
    wire overflow = push_grant && !grant_room;
    wire lose = lane_aligned
             && (failed || (result_valid && result_down) || overflow_seen || clock_lost_at_grant);

    // A grant clock loss stops the words already received inside the
    // receiver. Their checks finish before the hunt restarts, and every
    // grant or resume among them is counted as discarded, as is the word
    // held at the fault.
    wire drain_start = lose && !failed && !(result_valid && result_down) && !overflow_seen;
    wire drain_held = (drain_start || draining) && result_valid && result_held;

    always @(posedge grant_clk or posedge grant_rst) begin
        if (grant_rst) begin
            lane_aligned <= 1'b0;
            unlock <= 1'b0;
            training_run <= 3'd0;
            draining <= 1'b0;
            drain_left <= 4'd0;
            pending <= 1'b0;
            pending_word <= 32'd0;
            confirmed <= 28'd0;
            push_grant <= 1'b0;
            push_resume <= 1'b0;
            overflow_seen <= 1'b0;
        end else begin
            unlock <= 1'b0;
            push_grant <= 1'b0;
            push_resume <= 1'b0;
            overflow_seen <= overflow;

            if (draining) begin
                // finish the words from before a clock loss
                pending <= 1'b0;
                training_run <= 3'd0;
                drain_left <= drain_left - 4'd1;
                if (drain_left == 4'd0) begin
                    draining <= 1'b0;
                    unlock <= 1'b1;
                end
            end else if (!lane_aligned) begin
                // hunt: four training words in a row on both lanes
                pending <= 1'b0;
                if (skew_known && !skew_ok) begin
                    unlock <= 1'b1;
                    training_run <= 3'd0;
                end else if (result_valid) begin
                    if (result_training) begin
                        if (training_run == 3'd3) begin
                            lane_aligned <= 1'b1;
                            training_run <= 3'd0;
                        end else begin
                            training_run <= training_run + 3'd1;
                        end
                    end else begin
                        training_run <= 3'd0;
                        if (!result_pass)
                            unlock <= 1'b1;
                    end
                end
                if (clock_lost_at_grant)
                    unlock <= 1'b1;
            end else if (lose) begin
                lane_aligned <= 1'b0;
                unlock <= !drain_start;
                draining <= drain_start;
                drain_left <= DRAIN_CYCLES;
                pending <= 1'b0;
            end else if (result_valid) begin
                // act on a held word only when the next one passes
                if (pending) begin
                    push_grant <= (pending_word[3:0] == TYPE_GRANT);
                    push_resume <= (pending_word[3:0] == TYPE_RESUME);
                    confirmed <= pending_word[31:4];
                end
                pending <= result_held;
                if (result_held)
                    pending_word <= result_word;
            end
        end
    end

    // Event toggles, reset only with the core, which keeps their last
    // sampled levels. A grant reset clears the held word without a decision,
    // so count the words held and not yet written or discarded, and count
    // each one left at a grant reset as discarded, a few cycles apart so
    // that the core sees every change.
    wire toggle_rst;
    wire reset_seen;
    reg  error_toggle, discard_toggle, overflow_toggle;
    reg  [1:0] waiting;
    reg  [1:0] reset_step;
    reg        hold_late, resolve_late, discard_late;
    reg        drain_late;
    reg  [1:0] drain_owed;
    reg  [1:0] toggle_gap;

    wire hold_now = lane_aligned && !lose && result_valid && result_held;
    wire discard_now = lose && pending;
    wire resolve_now = push_grant || push_resume || discard_now;

    // The held word events act a cycle late, which keeps the fault
    // decision off the count's arithmetic. No event is lost at a grant
    // reset: the state above is cleared at once, so the events of the last
    // cycle before it are counted a cycle later, while the synchronizer
    // below still shows no reset.
    reset_sync toggle_reset (.clk(grant_clk), .rst_in(core_rst), .rst_out(toggle_rst));

    // grant_rst is data here, brought in through a synchronizer
    /* verilator lint_off SYNCASYNCNET */
    sync_bit reset_to_toggles (
        .clk(grant_clk), .rst(toggle_rst), .d(grant_rst), .q(reset_seen));
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge grant_clk or posedge toggle_rst) begin
        if (toggle_rst) begin
            error_toggle <= 1'b0;
            discard_toggle <= 1'b0;
            overflow_toggle <= 1'b0;
            waiting <= 2'd0;
            reset_step <= 2'd0;
            hold_late <= 1'b0;
            resolve_late <= 1'b0;
            discard_late <= 1'b0;
            drain_late <= 1'b0;
            drain_owed <= 2'd0;
            toggle_gap <= 2'd0;
        end else begin
            reset_step <= reset_step + 2'd1;
            hold_late <= hold_now;
            resolve_late <= resolve_now;
            discard_late <= discard_now;
            drain_late <= drain_held;
            if (toggle_gap != 2'd0)
                toggle_gap <= toggle_gap - 2'd1;

            if (lane_aligned && failed)
                error_toggle <= !error_toggle;
            if (overflow)
                overflow_toggle <= !overflow_toggle;

            // Pay the drained discards between the others, at most one
            // toggle in four cycles so that the core sees each of them
            if (reset_seen) begin
                if (waiting != 2'd0 && reset_step == 2'd0) begin
                    discard_toggle <= !discard_toggle;
                    waiting <= waiting - 2'd1;
                    drain_owed <= drain_owed + {1'b0, drain_late};
                end else if (drain_owed != 2'd0 && reset_step == 2'd0) begin
                    discard_toggle <= !discard_toggle;
                    drain_owed <= drain_owed - 2'd1 + {1'b0, drain_late};
                end else begin
                    drain_owed <= drain_owed + {1'b0, drain_late};
                end
            end else begin
                if (discard_late) begin
                    discard_toggle <= !discard_toggle;
                    toggle_gap <= 2'd3;
                    drain_owed <= drain_owed + {1'b0, drain_late};
                end else if (drain_owed != 2'd0 && toggle_gap == 2'd0) begin
                    discard_toggle <= !discard_toggle;
                    toggle_gap <= 2'd3;
                    drain_owed <= drain_owed - 2'd1 + {1'b0, drain_late};
                end else begin
                    drain_owed <= drain_owed + {1'b0, drain_late};
                end
                waiting <= waiting + {1'b0, hold_late} - {1'b0, resolve_late};
            end
        end
    end

    // Grant and resume FIFOs, reset from the core side only. They use the
    // transmit FIFO block, whose registered pointers time better than the
    // common asynchronous FIFO at the grant clock.
    wire grant_rst_core;

    // The grant domain reset is also synchronized into the core as a level
    // (waived at the port), to hide the FIFOs while that domain is in reset.
    sync_bit #(.RESET_VALUE(1)) reset_to_core (
        .clk(core_clk), .rst(core_rst), .d(grant_rst), .q(grant_rst_core));

    // Neither FIFO is flushed. A resume is read in the cycle it arrives.
    /* verilator lint_off UNUSEDSIGNAL */
    wire grant_more, resume_more, grant_flush_ack, resume_flush_ack, resume_room;
    /* verilator lint_on UNUSEDSIGNAL */
    wire fifo_grant_valid, fifo_resume_valid;

    // Hold 128 grants. Under the fabric's pacing a grant leaves this FIFO
    // within 800 ns of arriving, which is at most 19 grants at one per
    // 42.9 ns. The FIFO takes one block RAM at any depth up to 512, so it
    // is made deep enough for an unpaced burst of 96 as well. A grant that
    // still finds it full is counted as discarded and takes the link down.
    tx_fifo #(.WIDTH(28), .DEPTH_LOG2(7)) grant_fifo (
        .wr_clk(grant_clk), .wr_rst(core_rst),
        .wr_valid(push_grant), .wr_ready(grant_room), .wr_data(confirmed),
        .flush(1'b0), .flush_ack(grant_flush_ack),
        .rd_clk(core_clk), .rd_rst(core_rst),
        .rd_valid(fifo_grant_valid), .rd_ready(grant_ready && !grant_rst_core),
        .rd_data({grant_gseq, grant_allowance, grant_voq}), .rd_more(grant_more));

    assign grant_valid = fifo_grant_valid && !grant_rst_core;

    tx_fifo #(.WIDTH(17), .DEPTH_LOG2(4)) resume_fifo (
        .wr_clk(grant_clk), .wr_rst(core_rst),
        .wr_valid(push_resume), .wr_ready(resume_room), .wr_data(confirmed[16:0]),
        .flush(1'b0), .flush_ack(resume_flush_ack),
        .rd_clk(core_clk), .rd_rst(core_rst),
        .rd_valid(fifo_resume_valid), .rd_ready(!grant_rst_core),
        .rd_data({resume_epoch, resume_accepted}), .rd_more(resume_more));

    assign resume_valid = fifo_resume_valid && !grant_rst_core;

    // event toggles into the core
    wire [2:0] toggles_core;
    reg  [2:0] toggles_last;
    reg  [1:0] toggles_settle;

    sync_bit #(.WIDTH(3)) toggles_to_core (
        .clk(core_clk), .rst(core_rst),
        .d({overflow_toggle, discard_toggle, error_toggle}), .q(toggles_core));

    // clock monitor and aligned level in the core domain
    wire       activity_core;
    wire       aligned_sync;
    reg        activity_last;
    reg  [3:0] quiet;
    reg        clock_lost;
    reg        aligned_last;
    reg        error_pulse, discard_pulse, discard_owed;

    sync_bit activity_to_core (
        .clk(core_clk), .rst(core_rst), .d(activity[2]), .q(activity_core));
    sync_bit aligned_to_core (
        .clk(core_clk), .rst(core_rst), .d(lane_aligned), .q(aligned_sync));

    assign clock_lost_core = clock_lost;
    assign clock_tick = activity_core != activity_last;
    assign aligned = aligned_sync && !clock_lost && !grant_rst_core;
    assign fault = aligned_last && !aligned;
    assign crc_error = error_pulse;
    assign discarded = discard_pulse;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            activity_last <= 1'b0;
            quiet <= 4'd0;
            clock_lost <= 1'b1;
            aligned_last <= 1'b0;
            toggles_last <= 3'd0;
            toggles_settle <= 2'd0;
            error_pulse <= 1'b0;
            discard_pulse <= 1'b0;
            discard_owed <= 1'b0;
        end else begin
            activity_last <= activity_core;
            aligned_last <= aligned;

            // The toggles keep their state over a core reset, so take up
            // their level after the synchronizer has refilled and count
            // only later changes. Otherwise an old event counts again.
            toggles_last <= toggles_core;
            if (toggles_settle != 2'd3)
                toggles_settle <= toggles_settle + 2'd1;
            error_pulse <= toggles_settle == 2'd3 && toggles_core[0] != toggles_last[0];
            // An overflow and the discard of the held word can change
            // together, so owe the second count to the next cycle.
            discard_pulse <= discard_owed || (toggles_settle == 2'd3 &&
                             ((toggles_core[1] != toggles_last[1]) ||
                              (toggles_core[2] != toggles_last[2])));
            discard_owed <= toggles_settle == 2'd3 &&
                            (toggles_core[1] != toggles_last[1]) &&
                            (toggles_core[2] != toggles_last[2]);

            // Hold the loss until the grant side has dropped alignment, so a
            // word held across the stop is never confirmed.
            if (activity_core != activity_last) begin
                quiet <= 4'd0;
                if (!aligned_sync)
                    clock_lost <= 1'b0;
            end else if (quiet == CLOCK_TIMEOUT) begin
                clock_lost <= 1'b1;
            end else begin
                quiet <= quiet + 4'd1;
            end
        end
    end

endmodule
