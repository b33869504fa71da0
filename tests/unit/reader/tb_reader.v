// Buffer reader testbench

`timescale 1ns / 1ps

module tb_reader;

    localparam ITEMS = 512;
    localparam CELLS = 2560;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #6.667 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // Items offered by the dequeue model
    reg         item_report   [0:ITEMS-1];
    reg  [8:0]  item_voq      [0:ITEMS-1];
    reg  [2:0]  item_gseq     [0:ITEMS-1];
    reg  [11:0] item_cell     [0:ITEMS-1];
    reg  [10:0] item_length   [0:ITEMS-1];
    reg  [2:0]  item_port     [0:ITEMS-1];
    reg         item_emptied  [0:ITEMS-1];
    reg  [17:0] item_released [0:ITEMS-1];
    reg  [11:0] item_packets  [0:ITEMS-1];
    reg  [17:0] item_deficit  [0:ITEMS-1];
    reg  [7:0]  item_seed     [0:ITEMS-1];
    reg         item_bad      [0:ITEMS-1];
    integer     item_count = 0;

    // Buffer and cell chain models
    reg  [11:0] next_table [0:CELLS-1];
    integer     cell_cursor = 0;

    reg         wr_en = 1'b0;
    reg  [13:0] wr_row = 14'd0;
    reg  [127:0] wr_data = 128'd0;
    reg  [1:0]  inject = 2'b00;

    wire        rd_en, rd_valid, rd_double;
    wire [13:0] rd_row;
    wire [127:0] rd_data;
    wire [1:0]  rd_single;

    shared_buffer #(.READ_LATENCY(6)) buffer (
        .clk(clk), .rst(rst),
        .wr_en(wr_en), .wr_row(wr_row), .wr_data(wr_data),
        .rd_en(rd_en), .rd_row(rd_row), .rd_valid(rd_valid),
        .rd_data(rd_data), .rd_single(rd_single), .rd_double(rd_double),
        .inject(inject));

    // The cell manager registers the request, then reads the table
    wire        next_rd;
    wire [11:0] next_rd_cell;
    reg         next_asked = 1'b0;
    reg  [11:0] next_asked_cell = 12'd0;
    reg  [11:0] next_stage = 12'd0;
    reg  [11:0] next_rd_data = 12'd0;

    always @(posedge clk) begin
        next_asked <= next_rd;
        next_asked_cell <= next_rd_cell;
        next_stage <= next_asked ? next_table[next_asked_cell] : 12'hEEE;
        next_rd_data <= next_stage;
    end

    // Dequeue output model
    integer     drive_index = 0;
    integer     drive_gap = 0;
    reg         drive_enable = 1'b0;
    reg         out_valid = 1'b0;
    wire        out_ready;

    integer     drive_next;

    always @(posedge clk) begin
        drive_next = drive_index;
        if (out_valid && out_ready)
            drive_next = drive_index + 1;
        drive_index <= drive_next;
        if (!(out_valid && !out_ready))
            out_valid <= drive_enable && drive_next < item_count
                      && ($urandom % 100) >= drive_gap;
    end

    // Transmit FIFO model
    integer     sink_stall = 0;
    reg         fifo_ready = 1'b1;
    wire        fifo_valid;
    wire [143:0] fifo_data;

    always @(posedge clk)
        fifo_ready <= ($urandom % 100) >= sink_stall;

    // In-flight list model
    wire        sent_valid, sent_bad;
    wire [15:0] sent_seq;
    wire [8:0]  sent_voq;
    wire [11:0] sent_cell;
    wire [10:0] sent_length;
    wire [2:0]  sent_port;
    reg         seq_load = 1'b0;
    reg  [15:0] seq_next = 16'd0;
    reg         window_follow = 1'b1;
    reg         stop = 1'b0;

    reader #(.READ_LATENCY(6)) dut (
        .clk(clk), .rst(rst),
        .out_valid(out_valid), .out_ready(out_ready),
        .out_report(item_report[drive_index]), .out_voq(item_voq[drive_index]),
        .out_gseq(item_gseq[drive_index]), .out_cell(item_cell[drive_index]),
        .out_length(item_length[drive_index]), .out_port(item_port[drive_index]),
        .out_emptied(item_emptied[drive_index]),
        .out_released(item_released[drive_index]),
        .out_packets(item_packets[drive_index]),
        .out_deficit(item_deficit[drive_index]),
        .next_rd(next_rd), .next_rd_cell(next_rd_cell), .next_rd_data(next_rd_data),
        .rd_en(rd_en), .rd_row(rd_row), .rd_valid(rd_valid),
        .rd_data(rd_data), .rd_double(rd_double),
        .fifo_valid(fifo_valid), .fifo_ready(fifo_ready), .fifo_data(fifo_data),
        .sent_valid(sent_valid), .sent_seq(sent_seq), .sent_voq(sent_voq),
        .sent_cell(sent_cell), .sent_length(sent_length), .sent_port(sent_port),
        .sent_bad(sent_bad),
        .seq_load(seq_load), .seq_next(seq_next), .stop(stop));

    // Frame bytes, and padding that the reader must not send
    function [7:0] frame_byte(input [7:0] seed, input integer index);
        frame_byte = seed * 8'd37 + index[7:0] * 8'd13 + index[15:8] + 8'd5;
    endfunction

    // Header check, written apart from the RTL library
    function [7:0] header_check(input [55:0] body);
        integer k;
        reg [7:0] state;
        begin
            state = 8'd0;
            for (k = 0; k < 56; k = k + 1)
                state = (state << 1) ^ ((state[7] ^ body[k]) ? 8'h07 : 8'h00);
            header_check = state;
        end
    endfunction

    // Store a packet in fresh cells and queue it
    task add_packet(input integer length, input [8:0] voq, input [2:0] port,
                    input [2:0] gseq, input integer double_row,
                    input integer single_row);
        integer cells, rows, r, j, index, c;
        reg [11:0] chain [0:23];
        begin
            cells = (length + 63) / 64;
            rows = (length + 15) / 16;
            for (c = 0; c < cells; c = c + 1) begin
                chain[c] = (cell_cursor * 997) % CELLS;
                cell_cursor = cell_cursor + 1;
            end
            for (c = 0; c + 1 < cells; c = c + 1)
                next_table[chain[c]] = chain[c + 1];
            next_table[chain[cells - 1]] = 12'hFFF;

            item_report[item_count] = 1'b0;
            item_voq[item_count] = voq;
            item_gseq[item_count] = gseq;
            item_cell[item_count] = chain[0];
            item_length[item_count] = length;
            item_port[item_count] = port;
            item_emptied[item_count] = 1'b0;
            item_released[item_count] = 18'd0;
            item_packets[item_count] = 12'd0;
            item_deficit[item_count] = 18'd0;
            item_seed[item_count] = $urandom;
            item_bad[item_count] = (double_row >= 0);

            for (r = 0; r < rows; r = r + 1) begin
                if (r == double_row || r == single_row) begin
                    @(negedge clk);
                    wr_en = 1'b0;
                    inject = (r == double_row) ? 2'b11 : 2'b01;
                    @(negedge clk);
                    inject = 2'b00;
                end
                for (j = 0; j < 16; j = j + 1) begin
                    index = 16 * r + j;
                    wr_data[8*j +: 8] = (index < length)
                        ? frame_byte(item_seed[item_count], index) : 8'hA5;
                end
                @(negedge clk);
                wr_en = 1'b1;
                wr_row = {chain[r / 4], r[1:0]};
                @(negedge clk);
                wr_en = 1'b0;
            end
            item_count = item_count + 1;
        end
    endtask

    task add_report(input [8:0] voq, input [2:0] gseq, input [10:0] packets);
        begin
            item_report[item_count] = 1'b1;
            item_voq[item_count] = voq;
            item_gseq[item_count] = gseq;
            item_cell[item_count] = 12'd0;
            item_length[item_count] = 11'd0;
            item_port[item_count] = 3'd0;
            item_emptied[item_count] = packets[0];
            item_released[item_count] = {7'd0, packets} * 18'd64 + 18'd3;
            item_packets[item_count] = {1'b0, packets};
            item_deficit[item_count] = packets[0] ? 18'd0 : 18'd131071;
            item_seed[item_count] = 8'd0;
            item_bad[item_count] = 1'b0;
            item_count = item_count + 1;
        end
    endtask

    // Word checker over the transmit FIFO writes
    integer     check_item = 0;
    integer     check_word = 0;
    integer     packet_ordinal = 0;
    integer     header_time [0:ITEMS-1];
    reg         in_packet = 1'b0;
    integer     gaps = 0;
    integer     word_errors = 0;
    reg  [15:0] expect_seq = 16'd0;
    reg  [15:0] base_seq = 16'd0;

    function [63:0] expected_word(input integer item, input integer word);
        integer k, index;
        reg [55:0] body;
        begin
            if (item_report[item]) begin
                expected_word = {1'b0, item_deficit[item], item_packets[item],
                                 item_released[item], item_voq[item],
                                 item_emptied[item], item_gseq[item], 2'b11};
            end else if (word == 0) begin
                body = {15'd0, item_gseq[item], expect_seq, item_length[item],
                        item_voq[item], 2'b01};
                expected_word = {header_check(body), body};
            end else begin
                for (k = 0; k < 8; k = k + 1) begin
                    index = 8 * (word - 1) + k;
                    expected_word[8*k +: 8] = (index < item_length[item])
                        ? frame_byte(item_seed[item], index) : 8'h00;
                end
            end
        end
    endfunction

    function [7:0] expected_tag(input integer item, input integer word);
        integer words;
        begin
            words = (item_length[item] + 7) / 8;
            if (item_report[item])
                expected_tag = 8'h11;
            else if (word == 0)
                expected_tag = 8'h03;
            else if (word == words)
                expected_tag = item_bad[item] ? 8'h0D : 8'h05;
            else
                expected_tag = 8'h01;
        end
    endfunction

    task take_word(input [71:0] word);
        integer words;
        begin
            if (check_item >= item_count) begin
                word_errors = word_errors + 1;
                $display("FAIL at cycle %0d: word beyond the last item", cycle);
            end else if (word[71:64] !== expected_tag(check_item, check_word)
                         || (word[63:0] !== expected_word(check_item, check_word)
                             && !(item_bad[check_item] && check_word != 0))) begin
                word_errors = word_errors + 1;
                if (word_errors < 5)
                    $display("FAIL at cycle %0d: item %0d word %0d is %h, expected %h %h",
                             cycle, check_item, check_word, word,
                             expected_tag(check_item, check_word),
                             expected_word(check_item, check_word));
            end

            if (check_item < item_count) begin
                words = item_report[check_item] ? 1 : 1 + (item_length[check_item] + 7) / 8;
                if (!item_report[check_item] && check_word == 0) begin
                    header_time[packet_ordinal] = cycle;
                    in_packet = 1'b1;
                end
                check_word = check_word + 1;
                if (check_word == words) begin
                    if (!item_report[check_item]) begin
                        packet_ordinal = packet_ordinal + 1;
                        expect_seq = expect_seq + 16'd1;
                        in_packet = 1'b0;
                    end
                    check_item = check_item + 1;
                    check_word = 0;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (!rst && !stop) begin
            if (in_packet && fifo_ready && !fifo_valid)
                gaps = gaps + 1;
            if (fifo_valid && fifo_ready) begin
                if (!fifo_data[64]) begin
                    word_errors = word_errors + 1;
                    $display("FAIL at cycle %0d: entry without word 0", cycle);
                end
                take_word(fifo_data[71:0]);
                if (fifo_data[136])
                    take_word(fifo_data[143:72]);
                else if (fifo_data[143:72] != 72'd0) begin
                    word_errors = word_errors + 1;
                    $display("FAIL at cycle %0d: absent word 1 not zero", cycle);
                end
            end
        end
    end

    // Checker of in-flight list entries
    integer     sent_item = 0;
    integer     sent_errors = 0;
    integer     sent_total = 0;
    reg  [15:0] sent_expect_seq = 16'd0;

    always @(posedge clk) begin
        if (!rst && sent_valid) begin
            while (sent_item < item_count && item_report[sent_item])
                sent_item = sent_item + 1;
            if (sent_item >= item_count
                || sent_seq !== sent_expect_seq
                || sent_voq !== item_voq[sent_item]
                || sent_cell !== item_cell[sent_item]
                || sent_length !== item_length[sent_item]
                || sent_port !== item_port[sent_item]
                || sent_bad != (item_bad[sent_item] && !stop)) begin
                sent_errors = sent_errors + 1;
                $display("FAIL at cycle %0d: entry seq %h voq %0d cell %0d length %0d bad %b for item %0d",
                         cycle, sent_seq, sent_voq, sent_cell, sent_length, sent_bad, sent_item);
            end
            sent_item = sent_item + 1;
            sent_total = sent_total + 1;
            sent_expect_seq = sent_expect_seq + 16'd1;
        end
        if (window_follow)
            seq_next <= sent_expect_seq + (sent_valid ? 16'd1 : 16'd0) - 16'd8;
    end

    // Count ECC events at the buffer output
    integer doubles = 0;
    integer singles = 0;

    always @(posedge clk) begin
        if (rd_valid && rd_double)
            doubles = doubles + 1;
        if (rd_valid && rd_single != 2'b00)
            singles = singles + 1;
    end

    // Wait until every item has been checked
    task wait_items(input integer limit);
        integer waited;
        begin
            waited = 0;
            while ((check_item < item_count || sent_item < item_count) && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
                while (sent_item < item_count && item_report[sent_item])
                    sent_item = sent_item + 1;
            end
            check(waited < limit, "items complete before the time limit");
        end
    endtask

    // Begin a run of items at the current position
    integer first_item, first_packet;

    task begin_run;
        begin
            drive_enable = 1'b0;
            first_item = item_count;
            first_packet = packet_ordinal;
            gaps = 0;
            word_errors = 0;
            sent_errors = 0;
        end
    endtask

    task end_run(input [8*40-1:0] name);
        begin
            wait_items(20000);
            check(word_errors == 0, "words match the header and payload format");
            check(gaps == 0, "no gap between the words of a packet");
            check(sent_errors == 0, "in-flight entries match the packets");
            $display("%0s: %0d items checked", name, item_count - first_item);
        end
    endtask

    // Measure cycles per packet between the first and last headers
    task measure(input [8*40-1:0] name, input real limit);
        real per_packet;
        begin
            per_packet = (header_time[packet_ordinal - 1] - header_time[first_packet]) * 1.0
                       / (packet_ordinal - 1 - first_packet);
            $display("%0s: %0.3f core cycles per packet, limit %0.3f", name, per_packet, limit);
            check(per_packet <= limit, "packet rate within its limit");
        end
    endtask

    integer n, length;

    initial begin
        repeat (4) @(posedge clk);
        rst = 1'b0;
        @(negedge clk);

        // Start the sequence near the wrap
        base_seq = 16'hFFF0;
        window_follow = 1'b0;
        seq_next = base_seq;
        seq_load = 1'b1;
        @(negedge clk);
        seq_load = 1'b0;
        expect_seq = base_seq;
        sent_expect_seq = base_seq;
        window_follow = 1'b1;

        $display("== back to back at 64, 65, 73 and 1522 bytes");
        begin_run;
        for (n = 0; n < 40; n = n + 1)
            add_packet(64, n, n % 8, n % 8, -1, -1);
        drive_enable = 1'b1;
        end_run("64 bytes");
        measure("64 bytes", 6.3);

        begin_run;
        for (n = 0; n < 40; n = n + 1)
            add_packet(65, 100 + n, n % 8, 3, -1, -1);
        drive_enable = 1'b1;
        end_run("65 bytes");
        measure("65 bytes", 6.375);

        begin_run;
        for (n = 0; n < 40; n = n + 1)
            add_packet(73, 200 + n, n % 8, 5, -1, -1);
        drive_enable = 1'b1;
        end_run("73 bytes");
        measure("73 bytes", 6.97);

        begin_run;
        for (n = 0; n < 12; n = n + 1)
            add_packet(1522, 511 - n, n % 8, 1, -1, -1);
        drive_enable = 1'b1;
        end_run("1522 bytes");
        measure("1522 bytes", 115.6);

        $display("== 64 bytes with a grant report after each packet");
        begin_run;
        for (n = 0; n < 30; n = n + 1) begin
            add_packet(64, n, n % 8, n % 8, -1, -1);
            add_report(n, n % 8, 1);
        end
        drive_enable = 1'b1;
        end_run("64 bytes and reports");

        // Ten words per grant leave the link in 5.53 core cycles, control
        // words included, so the reader must keep that pace for a full link
        measure("64 bytes and reports", 5.53);

        $display("== random lengths with stalls on both sides");
        sink_stall = 30;
        drive_gap = 30;
        begin_run;
        for (n = 0; n < 80; n = n + 1) begin
            length = 64 + ($urandom % 1459);
            if (n % 7 == 0)
                length = 64 + ($urandom % 16);
            add_packet(length, $urandom % 512, $urandom % 8, $urandom % 8, -1, -1);
            if ($urandom % 3 == 0)
                add_report($urandom % 512, $urandom % 8, $urandom % 40);
        end
        drive_enable = 1'b1;
        end_run("random lengths");
        sink_stall = 0;
        drive_gap = 0;

        $display("== double-bit error in the last row of a 64-byte packet");
        begin_run;
        doubles = 0;
        singles = 0;
        add_packet(64, 7, 2, 1, -1, -1);
        add_packet(64, 8, 3, 1, 3, -1);
        add_packet(64, 9, 4, 1, -1, 1);
        add_packet(65, 10, 5, 1, 4, -1);
        drive_enable = 1'b1;
        end_run("ECC");
        check(doubles == 2, "two rows with double-bit errors seen");
        check(singles == 1, "one corrected row seen");

        $display("== in-flight window full");
        begin_run;
        @(negedge clk);
        window_follow = 1'b0;
        seq_next = sent_expect_seq - 16'd2558;
        for (n = 0; n < 6; n = n + 1)
            add_packet(64, 20 + n, 1, 2, -1, -1);
        drive_enable = 1'b1;
        repeat (60) @(posedge clk);
        check(packet_ordinal - first_packet == 2, "two packets start while the window has two places");
        $display("window: %0d of 6 packets started", packet_ordinal - first_packet);
        check(dut.busy == 1'b0, "reader idle with a full window");
        seq_next = sent_expect_seq - 16'd8;
        window_follow = 1'b1;
        end_run("window");

        $display("== stop while packets are read and queued");
        begin_run;
        sink_stall = 20;
        for (n = 0; n < 30; n = n + 1) begin
            add_packet(64 + ($urandom % 300), 300 + n, n % 8, n % 8, -1, -1);
            if (n % 4 == 3)
                add_report(300 + n, n % 8, 4);
        end
        drive_enable = 1'b1;
        repeat (40) @(posedge clk);
        @(negedge clk);
        stop = 1'b1;
        #1;
        check(!fifo_valid, "no transmit FIFO write while stopped");
        n = packet_ordinal;
        length = sent_total;
        repeat (200) @(posedge clk);
        while (sent_item < item_count && item_report[sent_item])
            sent_item = sent_item + 1;
        check(sent_item == item_count, "every packet entered the list");
        check(sent_errors == 0, "entries in order with consecutive sequences");
        check(!dut.busy && dut.info_count == 0 && dut.queue_count == 0, "reader empty after the stop");
        check(packet_ordinal == n, "no header written after the stop");
        $display("stop: %0d packets entered the list after the stop, %0d headers written before it",
                 sent_total - length, n - first_packet);
        @(negedge clk);
        stop = 1'b0;
        sink_stall = 0;
        check_item = item_count;
        check_word = 0;
        in_packet = 1'b0;
        expect_seq = 16'h1234;
        sent_expect_seq = 16'h1234;
        seq_next = 16'h1234;
        seq_load = 1'b1;
        @(negedge clk);
        seq_load = 1'b0;

        $display("== resume after the stop");
        begin_run;
        for (n = 0; n < 10; n = n + 1)
            add_packet(64 + 8 * n, 400 + n, n % 8, 6, -1, -1);
        drive_enable = 1'b1;
        end_run("resume");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    // Give up on a hung run
    initial begin
        #20_000_000;
        $display("FAIL: time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
