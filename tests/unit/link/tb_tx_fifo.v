// Transmit FIFO testbench

`timescale 1ns / 1ps

module tb_tx_fifo;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 20)
                    $display("FAIL at %t: %0s", $time, what);
            end
        end
    endtask

    // clocks
    reg core_clk = 0, link_clk = 0;

    always #6.667 core_clk = !core_clk;
    always #3.571 link_clk = !link_clk;

    reg core_rst = 1, link_rst = 1;
    reg flush = 0;

    // writer and reader controls
    reg        write_on = 0;
    reg  [3:0] write_odds = 4'd15;
    reg        read_on = 0;
    reg  [3:0] read_odds = 4'd15;
    reg [31:0] seed = 32'd11;

    function [31:0] random_next(input [31:0] s);
        random_next = s * 32'd1664525 + 32'd1013904223;
    endfunction

    // Every entry carries its sequence number twice, so a torn entry or a
    // wrong RAM slice shows as a mismatch.
    reg          wr_valid = 0;
    reg  [143:0] wr_data = 0;
    wire         wr_ready, flush_ack;
    wire         rd_valid, rd_more;
    wire [143:0] rd_data;
    reg          rd_ready = 0;

    tx_fifo dut (
        .wr_clk(core_clk), .wr_rst(core_rst),
        .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
        .flush(flush), .flush_ack(flush_ack),
        .rd_clk(link_clk), .rd_rst(link_rst),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .rd_more(rd_more));

    // the small form used by the grant receiver
    reg         small_valid = 0;
    reg  [27:0] small_data = 0;
    wire        small_ready, small_flush_ack;
    wire        small_out_valid, small_more;
    wire [27:0] small_out;

    tx_fifo #(.WIDTH(28), .DEPTH_LOG2(6)) narrow (
        .wr_clk(core_clk), .wr_rst(core_rst),
        .wr_valid(small_valid), .wr_ready(small_ready), .wr_data(small_data),
        .flush(flush), .flush_ack(small_flush_ack),
        .rd_clk(link_clk), .rd_rst(link_rst),
        .rd_valid(small_out_valid), .rd_ready(rd_ready), .rd_data(small_out),
        .rd_more(small_more));

    function [143:0] entry_of(input [31:0] number);
        entry_of = {16'hA5C3, number, ~number, 16'h3C5A, number, ~number};
    endfunction

    // write side, sequence numbers in order
    integer written = 0, small_written = 0;
    integer flush_written = 0;

    always @(posedge core_clk) begin
        if (wr_valid && wr_ready)
            written = written + 1;
        if (small_valid && small_ready)
            small_written = small_written + 1;
        seed = random_next(seed);
        if (!(wr_valid && !wr_ready)) begin
            wr_valid <= write_on && (seed[27:24] <= write_odds);
            wr_data <= entry_of(written);
        end
        if (!(small_valid && !small_ready)) begin
            small_valid <= write_on && (seed[23:20] <= write_odds);
            small_data <= small_written;
        end
    end

    // time of the last write to either FIFO, flush or reset
    real last_write = 0.0;

    always @(posedge core_clk) begin
        if ((wr_valid && wr_ready) || (small_valid && small_ready) || flush || flush_ack
            || core_rst || link_rst)
            last_write = $realtime;
    end

    // read side
    integer    consumed = 0, small_consumed = 0;
    integer    expected = 0, small_expected = 0;
    integer    stall_cycles = 0;
    reg        held_valid = 0, small_held_valid = 0;
    reg [143:0] held_data = 0;
    reg [27:0] small_held_data = 0;
    integer    more_seen = 0, more_checked = 0;
    integer    rd_cycles = 0;

    always @(posedge link_clk) begin
        rd_cycles = rd_cycles + 1;

        // data must hold while it waits, unless a flush or reset drops it
        if (flush || core_rst || link_rst) begin
            held_valid = 0;
            small_held_valid = 0;
        end
        if (held_valid)
            check(rd_valid && rd_data == held_data, "entry held while not taken");
        if (small_held_valid)
            check(small_out_valid && small_out == small_held_data, "small entry held while not taken");

        // rd_more promises a second entry behind the one on offer
        if (rd_more) begin
            more_seen = more_seen + 1;
            check(written - consumed >= 2, "rd_more with fewer than two entries written");
            check(rd_valid, "rd_more without rd_valid");
        end
        if (small_more)
            check(small_written - small_consumed >= 2, "small rd_more with fewer than two entries");

        // and it must come once the writer has been quiet for a while
        if ($realtime - last_write > 150.0 && !flush && !flush_ack && !link_rst && !core_rst) begin
            more_checked = more_checked + 1;
            check(rd_more == (written - consumed >= 3) || (rd_more && written - consumed == 2),
                  "rd_more follows the stored entries");
            check(rd_valid == (written - consumed >= 1), "rd_valid follows the stored entries");
            check(small_more == (small_written - small_consumed >= 3)
                  || (small_more && small_written - small_consumed == 2),
                  "small rd_more follows the stored entries");
        end

        if (rd_valid && rd_ready) begin
            check(rd_data == entry_of(expected), "entry in order and whole");
            if (rd_data != entry_of(expected))
                $display("    expected %0d, got %0d", expected, rd_data[95:64]);
            consumed = consumed + 1;
            expected = expected + 1;
        end
        if (small_out_valid && rd_ready) begin
            check(small_out == small_expected, "small entry in order");
            small_consumed = small_consumed + 1;
            small_expected = small_expected + 1;
        end

        held_valid = rd_valid && !rd_ready;
        held_data = rd_data;
        small_held_valid = small_out_valid && !rd_ready;
        small_held_data = small_out;

        if (rd_valid && !rd_ready)
            stall_cycles = stall_cycles + 1;

        seed = random_next(seed);
        rd_ready <= read_on && (seed[19:16] <= read_odds);
    end

    // full-rate read of a full FIFO
    integer run, longest_run;

    task drain_at_full_rate;
        begin
            run = 0;
            longest_run = 0;
            read_odds = 4'd15;
            read_on = 1;
            while (consumed < written) begin
                @(posedge link_clk);
                if (rd_valid && rd_ready)
                    run = run + 1;
                else if (consumed < written && rd_ready)
                    run = 0;
                if (run > longest_run)
                    longest_run = run;
            end
        end
    endtask

    // Skip what the flush or reset dropped
    task resync_after_drop;
        begin
            expected = written;
            consumed = written;
            small_expected = small_written;
            small_consumed = small_written;
        end
    endtask

    task do_flush;
        begin
            @(posedge core_clk);
            write_on = 0;
            flush <= 1;
            wait (flush_ack && small_flush_ack);
            @(posedge core_clk);
            check(!wr_ready && !small_ready, "no write accepted during the flush");
            check(!rd_valid && !small_out_valid, "nothing offered during the flush");
            flush <= 0;
            wait (!flush_ack && !small_flush_ack);
            @(posedge link_clk);
            check(!rd_valid && !small_out_valid, "empty after the flush");
            resync_after_drop;
        end
    endtask

    integer round;

    initial begin
        $display("transmit FIFO testbench");
        repeat (10) @(posedge core_clk);
        core_rst = 0;
        link_rst = 0;
        repeat (10) @(posedge core_clk);

        $display("%t: random writes and reads", $time);
        write_on = 1;
        read_on = 1;
        for (round = 0; round < 16; round = round + 1) begin
            write_odds = round;
            read_odds = 15 - round;
            repeat (400) @(posedge core_clk);
        end
        write_on = 0;
        read_odds = 15;
        repeat (2000) @(posedge core_clk);
        check(consumed == written && small_consumed == small_written, "all entries read");
        $display("%t: %0d entries, %0d stalled cycles, rd_more %0d times, %0d quiet checks",
                 $time, written, stall_cycles, more_seen, more_checked);

        $display("%t: fill with the reader stopped", $time);
        read_on = 0;
        write_odds = 15;
        write_on = 1;
        repeat (700) @(posedge core_clk);
        write_on = 0;
        check(written - consumed >= 500 && written - consumed <= 514, "fills to the depth and stops");
        $display("%t: %0d entries held", $time, written - consumed);
        repeat (20) @(posedge core_clk);
        drain_at_full_rate;
        check(longest_run >= 500, "full FIFO read at one entry per cycle");
        $display("%t: longest run of back-to-back reads %0d", $time, longest_run);

        $display("%t: flush with entries waiting", $time);
        read_on = 0;
        write_on = 1;
        repeat (50) @(posedge core_clk);
        do_flush;
        read_on = 1;
        write_on = 1;
        repeat (300) @(posedge core_clk);

        $display("%t: flush in mid-traffic", $time);
        for (round = 0; round < 6; round = round + 1) begin
            write_odds = 8 + round;
            read_odds = 10;
            write_on = 1;
            repeat (37 + 11 * round) @(posedge core_clk);
            do_flush;
            write_on = 1;
            repeat (100) @(posedge core_clk);
        end

        $display("%t: link reset in mid-traffic, write in the first cycle after", $time);
        @(posedge link_clk);
        link_rst <= 1;
        repeat (20) @(posedge link_clk);
        write_on = 0;
        link_rst <= 0;
        @(posedge core_clk);
        resync_after_drop;
        write_on = 1;
        while (!wr_ready) @(posedge core_clk);
        repeat (400) @(posedge core_clk);

        $display("%t: core reset in mid-traffic", $time);
        @(posedge core_clk);
        core_rst <= 1;
        repeat (20) @(posedge core_clk);
        write_on = 0;
        core_rst <= 0;
        @(posedge core_clk);
        resync_after_drop;
        write_on = 1;
        repeat (400) @(posedge core_clk);
        write_on = 0;
        repeat (100) @(posedge core_clk);
        check(consumed == written && small_consumed == small_written, "all entries read after the resets");

        $display("%t: %0d entries written in all", $time, written);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
