// VOQ counters testbench

`timescale 1ns / 1ps

module tb_voq_counters;

    parameter RANDOM_CYCLES = 20000;
    parameter DENSE_CYCLES = 3000;
    parameter SEED = 7;

    // Cycles from an event at the pins to its count in the RAM, with room
    localparam WINDOW = 12;

    reg         clk = 1'b0;
    reg         rst = 1'b1;

    reg         adm_done = 1'b0;
    reg         adm_accept = 1'b0;
    reg  [3:0]  adm_cause = 4'd0;
    reg  [8:0]  adm_voq = 9'd0;
    reg         free_take = 1'b0;
    reg         free_bad = 1'b0;
    reg  [8:0]  free_voq = 9'd0;
    reg  [10:0] free_length = 11'd0;
    reg         rewind_take = 1'b0;
    reg  [8:0]  rewind_voq = 9'd0;
    reg         host_rd = 1'b0;
    reg  [11:0] host_addr = 12'd0;
    wire [63:0] host_rdata;

    voq_counters dut (
        .clk(clk), .rst(rst),
        .adm_done(adm_done), .adm_accept(adm_accept), .adm_cause(adm_cause),
        .adm_voq(adm_voq),
        .free_take(free_take), .free_bad(free_bad), .free_voq(free_voq),
        .free_length(free_length),
        .rewind_take(rewind_take), .rewind_voq(rewind_voq),
        .host_rd(host_rd), .host_addr(host_addr), .host_rdata(host_rdata));

    always #5 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer seed = SEED;
    integer errors = 0;
    integer reads = 0;

    // Expected counts by {voq, kind}, as presented at the pins
    reg [63:0] expected [0:4095];
    integer    index;

    task clear_expected;
        begin
            for (index = 0; index < 4096; index = index + 1)
                expected[index] = 64'd0;
        end
    endtask

    task count_event(input [8:0] voq, input [2:0] kind, input [31:0] amount);
        begin
            expected[{voq, kind}] = expected[{voq, kind}] + amount;
        end
    endtask

    function integer pick(input integer range);
        begin
            pick = {$random(seed)} % range;
        end
    endfunction

    // Choose a VOQ, often one of four hot ones so that updates meet
    reg [8:0] hot [0:3];

    function [8:0] pick_voq(input integer hot_percent);
        begin
            if (pick(100) < hot_percent)
                pick_voq = hot[pick(4)];
            else
                pick_voq = pick(512);
        end
    endfunction

    // Source modes
    localparam QUIET = 0;
    localparam DEVICE = 1;
    localparam DENSE = 2;

    integer mode = QUIET;
    integer hot_percent = 50;
    integer read_gap = 0;

    // Admission decisions trail their issue by three cycles, as in the
    // cell manager, which issues at most every other cycle
    reg       issued_last = 1'b0;
    reg [2:0] adm_delay = 3'd0;
    reg [8:0] adm_delay_voq [0:2];
    integer   rewind_gap = 0;

    // Host read windows: the read must return a value seen since it was
    // chosen
    integer    window_age = -1;
    reg [11:0] window_addr;
    reg [63:0] window_values [0:WINDOW + 1];
    integer    window_size = 0;
    integer    window_hit;
    integer    read_kind;

    // Queued events wait for the sweep, so a read may see zero then
    reg        zero_allowed = 1'b0;

    reg        pending_valid [0:2];
    reg [11:0] pending_addr [0:2];
    reg [63:0] pending_values [0:2][0:WINDOW + 1];
    integer    pending_size [0:2];
    integer    stage;

    task note_window;
        begin
            if (window_age >= 0 && (window_size == 0 ||
                    expected[window_addr] !== window_values[window_size - 1])) begin
                window_values[window_size] = expected[window_addr];
                window_size = window_size + 1;
            end
        end
    endtask

    // Check the read that was issued three cycles ago
    task check_read;
        begin
            if (pending_valid[2]) begin
                reads = reads + 1;
                window_hit = 0;
                for (index = 0; index < pending_size[2]; index = index + 1)
                    if (host_rdata === pending_values[2][index])
                        window_hit = 1;
                if (!window_hit) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("FAIL read voq %0d kind %0d: 0x%016x, expected 0x%016x to 0x%016x",
                                 pending_addr[2][11:3], pending_addr[2][2:0], host_rdata,
                                 pending_values[2][0], pending_values[2][pending_size[2] - 1]);
                end
            end
        end
    endtask

    task shift_reads(input read_now);
        begin
            for (stage = 2; stage > 0; stage = stage - 1) begin
                pending_valid[stage] = pending_valid[stage - 1];
                pending_addr[stage] = pending_addr[stage - 1];
                pending_size[stage] = pending_size[stage - 1];
                for (index = 0; index <= WINDOW + 1; index = index + 1)
                    pending_values[stage][index] = pending_values[stage - 1][index];
            end
            pending_valid[0] = read_now;
            if (read_now) begin
                pending_addr[0] = window_addr;
                pending_size[0] = window_size;
                for (index = 0; index < window_size; index = index + 1)
                    pending_values[0][index] = window_values[index];
            end
        end
    endtask

    // Count the forwarding paths taken, so that the test shows it reached
    // every one of them
    integer forward_s3 = 0;
    integer forward_h1 = 0;
    integer forward_h2 = 0;

    always @(posedge clk) begin
        if (dut.kind[0].s2_valid && dut.kind[0].s2_from_s3) forward_s3 = forward_s3 + 1;
        if (dut.kind[1].s2_valid && dut.kind[1].s2_from_h1) forward_h1 = forward_h1 + 1;
        if (dut.kind[2].s2_valid && dut.kind[2].s2_from_h2) forward_h2 = forward_h2 + 1;
        if (dut.kind[3].s2_valid && dut.kind[3].s2_from_s3) forward_s3 = forward_s3 + 1;
        if (dut.kind[3].s2_valid && dut.kind[3].s2_from_h1) forward_h1 = forward_h1 + 1;
        if (dut.kind[4].s2_valid && dut.kind[4].s2_from_h2) forward_h2 = forward_h2 + 1;
    end

    // One cycle of stimulus, driven on the falling edge
    task step;
        reg read_now;
        begin
            @(negedge clk);
            check_read;

            adm_done = 1'b0;
            free_take = 1'b0;
            rewind_take = 1'b0;
            host_rd = 1'b0;
            read_now = 1'b0;

            // Host reads, each after a window of WINDOW cycles
            if (window_age == WINDOW) begin
                host_rd = 1'b1;
                host_addr = window_addr;
                read_now = 1'b1;
                window_age = -1;
            end else if (window_age >= 0) begin
                window_age = window_age + 1;
            end else if (read_gap > 0 && pick(read_gap) == 0) begin
                read_kind = (pick(8) == 0) ? 5 + pick(3) : pick(5);
                window_addr = {pick_voq(hot_percent), read_kind[2:0]};
                window_values[0] = 64'd0;
                window_size = zero_allowed ? 1 : 0;
                window_age = 0;
                note_window;
            end
            shift_reads(read_now);

            // Admission decisions and frees from the cell manager's issue
            if (adm_delay[2]) begin
                adm_done = 1'b1;
                adm_voq = adm_delay_voq[2];
                adm_accept = pick(2);
                adm_cause = adm_accept ? 4'd0 : 4'd5 + pick(9);
                if (adm_accept)
                    count_event(adm_voq, 0, 1);
                else if ((adm_cause >= 4'd7 && adm_cause <= 4'd9) || adm_cause == 4'd13)
                    count_event(adm_voq, 3, 1);
            end
            adm_delay = {adm_delay[1:0], 1'b0};
            adm_delay_voq[2] = adm_delay_voq[1];
            adm_delay_voq[1] = adm_delay_voq[0];

            if (mode == DEVICE && !issued_last && pick(3) != 0) begin
                issued_last = 1'b1;
                if (pick(2)) begin
                    adm_delay[0] = 1'b1;
                    adm_delay_voq[0] = pick_voq(hot_percent);
                end else begin
                    free_take = 1'b1;
                end
            end else if (mode == DENSE) begin
                adm_delay[0] = 1'b1;
                adm_delay_voq[0] = pick_voq(hot_percent);
                free_take = 1'b1;
                issued_last = 1'b0;
            end else begin
                issued_last = 1'b0;
            end

            if (free_take) begin
                free_voq = pick_voq(hot_percent);
                free_bad = (mode == DENSE) ? adm_done && adm_accept : pick(6) == 0;
                free_length = 64 + pick(1459);
                if (free_bad) begin
                    count_event(free_voq, 3, 1);
                end else begin
                    count_event(free_voq, 1, 1);
                    count_event(free_voq, 2, free_length);
                end
            end

            // Rewinds at most every other cycle, or every cycle when dense
            if (rewind_gap > 0)
                rewind_gap = rewind_gap - 1;
            if ((mode == DEVICE && rewind_gap == 0 && pick(3) == 0) || mode == DENSE) begin
                rewind_take = 1'b1;
                rewind_voq = pick_voq(hot_percent);
                count_event(rewind_voq, 4, 1);
                rewind_gap = 1;
            end

            note_window;
        end
    endtask

    task run(input integer cycles);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                step;
        end
    endtask

    // Let the queues and pipelines empty, then finish pending reads
    task settle;
        begin
            mode = QUIET;
            read_gap = 0;
            run(WINDOW + 20);
        end
    endtask

    task result(input [8*48-1:0] name);
        begin
            if (errors == 0) begin
                passed = passed + 1;
                $display("pass %0s (%0d reads)", name, reads);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d of %0d reads wrong)", name, errors, reads);
            end
            errors = 0;
            reads = 0;
        end
    endtask

    // Read every counter back to back and compare it exactly
    task read_all;
        integer address;
        begin
            for (address = 0; address < 4096 + 3; address = address + 1) begin
                @(negedge clk);
                check_read;
                host_rd = 1'b0;
                if (address < 4096) begin
                    host_rd = 1'b1;
                    host_addr = address;
                    window_addr = address;
                    window_values[0] = (address % 8 < 5) ? expected[address] : 64'd0;
                    window_size = 1;
                end
                shift_reads(address < 4096);
            end
            @(negedge clk);
            host_rd = 1'b0;
        end
    endtask

    // Put a value into a counter's storage and the model, while quiet
    task deposit(input [8:0] voq, input [2:0] kind_index, input [63:0] value);
        begin
            case (kind_index)
                3'd0: dut.kind[0].counts[voq] = value;
                3'd1: dut.kind[1].counts[voq] = value;
                3'd2: dut.kind[2].counts[voq] = value;
                3'd3: dut.kind[3].counts[voq] = value;
                default: dut.kind[4].counts[voq] = value;
            endcase
            expected[{voq, kind_index}] = value;
        end
    endtask

    integer preload;

    initial begin
        for (stage = 0; stage < 3; stage = stage + 1)
            pending_valid[stage] = 1'b0;
        hot[0] = 9'd0;
        hot[1] = 9'd37;
        hot[2] = 9'd38;
        hot[3] = 9'd511;
        clear_expected;

        // Power-up, with reads during the sweep
        $display("== reset and sweep");
        repeat (4) @(negedge clk);
        rst = 1'b0;
        read_gap = 4;
        hot_percent = 0;
        run(300);
        settle;
        result("reads during the power-up sweep return zero");
        run(400);
        read_all;
        result("every counter reads zero after the sweep");

        // Device-like events with host reads during updates
        $display("== random events, %0d cycles", RANDOM_CYCLES);
        mode = DEVICE;
        hot_percent = 50;
        read_gap = 8;
        run(RANDOM_CYCLES);
        settle;
        result("host reads during updates");
        read_all;
        result("counters after random events");

        // Every kind on two VOQs every cycle, so that updates to one VOQ
        // follow each other at every distance of the pipeline
        $display("== back-to-back events, %0d cycles", DENSE_CYCLES);
        hot[0] = 9'd100;
        hot[1] = 9'd101;
        hot[2] = 9'd100;
        hot[3] = 9'd100;
        mode = DENSE;
        hot_percent = 100;
        run(DENSE_CYCLES);
        settle;
        read_all;
        result("counters after back-to-back events");
        $display("forwarded from one, two and three cycles back: %0d, %0d, %0d",
                 forward_s3, forward_h1, forward_h2);
        if (forward_s3 > 0 && forward_h1 > 0 && forward_h2 > 0) begin
            passed = passed + 1;
            $display("pass every forwarding distance taken");
        end else begin
            failed = failed + 1;
            $display("FAIL a forwarding distance was never taken");
        end

        // Counters just below 2^32 on the hot VOQs and some others, one
        // just below 2^64
        $display("== counters across 2^32");
        hot[0] = 9'd0;
        hot[1] = 9'd37;
        hot[2] = 9'd38;
        hot[3] = 9'd511;
        for (preload = 0; preload < 5; preload = preload + 1) begin
            deposit(9'd0, preload, 64'hFFFF_FFFF - 200);
            deposit(9'd37, preload, 64'h1_FFFF_FFFF - 5);
            deposit(9'd38, preload, 64'hFFFF_FFFF - 1000);
            deposit(9'd511, preload, 64'hFFFF_FFFF - 2);
            deposit(pick(512), preload, 64'hFFFF_FFFF - pick(100));
        end
        deposit(9'd0, 3'd2, 64'hFFFF_FFFF_FFFF_FFFF - 3000);
        mode = DEVICE;
        hot_percent = 80;
        read_gap = 8;
        run(3000);
        settle;
        result("host reads across 2^32");
        read_all;
        result("counters across 2^32 and 2^64");

        // Core reset in mid-traffic, events in the first cycle after it
        $display("== core reset with traffic");
        hot[0] = 9'd0;
        hot[1] = 9'd37;
        hot[2] = 9'd38;
        hot[3] = 9'd511;
        mode = DEVICE;
        hot_percent = 50;
        read_gap = 8;
        run(2000);
        @(negedge clk);
        rst = 1'b1;
        mode = QUIET;
        read_gap = 0;
        for (stage = 0; stage < 3; stage = stage + 1)
            pending_valid[stage] = 1'b0;
        window_age = -1;
        adm_delay = 3'd0;
        repeat (16) @(negedge clk);
        clear_expected;
        rst = 1'b0;

        // Present every kind in the first cycle, and a second dropped frame
        adm_done = 1'b1;
        adm_accept = 1'b1;
        adm_voq = 9'd0;
        free_take = 1'b1;
        free_bad = 1'b0;
        free_voq = 9'd37;
        free_length = 11'd1522;
        rewind_take = 1'b1;
        rewind_voq = 9'd38;
        count_event(9'd0, 0, 1);
        count_event(9'd37, 1, 1);
        count_event(9'd37, 2, 1522);
        count_event(9'd38, 4, 1);
        @(negedge clk);
        adm_accept = 1'b0;
        adm_cause = 4'd8;
        adm_voq = 9'd511;
        free_bad = 1'b1;
        free_voq = 9'd511;
        rewind_take = 1'b0;
        count_event(9'd511, 3, 2);
        @(negedge clk);
        adm_done = 1'b0;
        free_take = 1'b0;

        // The queued events wait for the sweep, reads see zero meanwhile.
        // The hot VOQs counted before the reset, so a stale read shows.
        zero_allowed = 1'b1;
        read_gap = 4;
        hot[0] = 9'd0;
        hot[1] = 9'd37;
        hot[2] = 9'd38;
        hot[3] = 9'd511;
        hot_percent = 90;
        run(400);
        settle;
        result("reads during the sweep after a core reset");
        zero_allowed = 1'b0;
        run(200);
        read_all;
        result("events in the first cycles after a core reset");

        mode = DEVICE;
        hot_percent = 50;
        read_gap = 8;
        run(3000);
        settle;
        result("host reads after a core reset");
        read_all;
        result("counters after a core reset and traffic");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
