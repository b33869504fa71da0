// Link control testbench

`timescale 1ns / 1ps

module tb_link_ctrl;

    localparam ITEMS = 4096;
    localparam CELLS = 2560;
    localparam HOLD_FIGURE = 84;
    localparam LATE_FAULT = 81;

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

    // Packets offered by the dequeue model
    reg  [8:0]  item_voq    [0:ITEMS-1];
    reg  [11:0] item_cell   [0:ITEMS-1];
    reg  [10:0] item_length [0:ITEMS-1];
    reg  [2:0]  item_port   [0:ITEMS-1];
    integer     item_count = 0;
    integer     item_freed [0:ITEMS-1];
    integer     item_rewound [0:ITEMS-1];
    integer     item_seq [0:ITEMS-1];
    reg         item_bad [0:ITEMS-1];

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

    // Dequeue model: released packets, rewinds and idle
    integer     drive_index = 0;
    integer     drive_next;
    reg         drive_enable = 1'b0;
    reg         out_valid = 1'b0;
    wire        out_ready;
    reg         rewind_ready = 1'b0;
    wire        rewind_valid;
    wire [8:0]  rewind_voq;
    wire [11:0] rewind_cell;
    wire [10:0] rewind_length;
    wire [2:0]  rewind_port;
    wire        dequeue_idle = !out_valid && !(drive_enable && drive_index < item_count);

    always @(posedge clk) begin
        drive_next = drive_index;
        if (out_valid && out_ready)
            drive_next = drive_index + 1;
        drive_index <= drive_next;
        if (!(out_valid && !out_ready))
            out_valid <= drive_enable && drive_next < item_count;
        rewind_ready <= ($urandom % 4) != 0;
    end

    // Grant receiver model
    reg         rx_grant_valid = 1'b0;
    wire        rx_grant_ready;
    wire        grant_valid;
    reg         grant_ready = 1'b1;
    wire [8:0]  grant_voq;
    wire [15:0] grant_allowance;
    wire [2:0]  grant_gseq;
    reg         resume_valid = 1'b0;
    reg  [15:0] resume_accepted = 16'd0;
    reg         resume_epoch = 1'b0;
    wire        link_epoch;


    reg         aligned = 1'b0;
    reg         fault = 1'b0;
    integer     grants_passed = 0;
    integer     grants_discarded = 0;
    wire        grant_discard;

    always @(posedge clk) begin
        if (grant_valid && grant_ready)
            grants_passed = grants_passed + 1;
        if (grant_discard)
            grants_discarded = grants_discarded + 1;
    end

    // Cell manager model
    wire        free_valid;
    reg         free_ready = 1'b0;
    reg         free_eager = 1'b0;
    wire [11:0] free_head;
    wire [4:0]  free_cells;
    wire [8:0]  free_voq;
    wire [2:0]  free_port;

    always @(posedge clk)
        free_ready <= free_eager || ($urandom % 3) != 0;

    // Transmit FIFO and framer model
    wire        fifo_valid;
    wire [143:0] fifo_data;
    wire        fifo_flush;
    reg         fifo_flush_ack = 1'b0;
    reg         fifo_ready = 1'b1;
    reg  [15:0] ended_seq [0:1023];
    integer     ended_time [0:1023];
    integer     ended_in = 0;
    integer     ended_out = 0;
    reg  [15:0] word_seq = 16'd0;
    wire        link_run;

    // epoch as the core keeps it: toggled whenever link_run falls
    reg epoch_reg = 1'b0, run_seen = 1'b0;

    always @(posedge clk) begin
        run_seen <= link_run;
        if (run_seen && !link_run)
            epoch_reg <= !epoch_reg;
    end

    assign link_epoch = epoch_reg ^ (run_seen && !link_run);
    reg         framer_training = 1'b1;
    reg         done_valid = 1'b0;
    reg  [15:0] done_seq = 16'd0;
    integer     done_time [0:65535];
    integer     frame_phase = 0;
    integer     send_delay = 30;
    reg         framer_enable = 1'b1;
    reg         manual_done = 1'b0;
    reg  [15:0] manual_seq = 16'd0;
    integer     fault_cycle = 0;

    always @(posedge clk) begin
        fifo_flush_ack <= fifo_flush;
        if (fifo_flush)
            ended_out = ended_in;
        framer_training <= !link_run;

        if (fifo_valid && fifo_ready && !fifo_flush) begin
            if (fifo_data[65])
                word_seq = fifo_data[37:22];
            if (fifo_data[66] || fifo_data[138]) begin
                ended_seq[ended_in % 1024] = word_seq;
                ended_time[ended_in % 1024] = cycle;
                ended_in = ended_in + 1;
            end
        end

        // One control word per 17 cycles marks what has left by then
        done_valid <= 1'b0;
        frame_phase = (frame_phase + 1) % 17;
        if (frame_phase == 0 && link_run && framer_enable) begin
            if (ended_out < ended_in && ended_time[ended_out % 1024] + send_delay <= cycle) begin
                while (ended_out + 1 < ended_in && ended_time[(ended_out + 1) % 1024] + send_delay <= cycle)
                    ended_out = ended_out + 1;
                done_valid <= 1'b1;
                done_seq <= ended_seq[ended_out % 1024];
                done_time[ended_seq[ended_out % 1024]] = cycle + 1;
                ended_out = ended_out + 1;
            end
        end

        // Send a mark chosen by the test
        if (manual_done) begin
            done_valid <= 1'b1;
            done_seq <= manual_seq;
            done_time[manual_seq] = cycle + 1;
        end
        if (fault)
            fault_cycle = cycle;
    end

    // Units under test
    wire        sent_valid, sent_bad, seq_load, reader_stop;
    wire [15:0] sent_seq, seq_next;
    wire [8:0]  sent_voq;
    wire [11:0] sent_cell;
    wire [10:0] sent_length;
    wire [2:0]  sent_port;
    wire        free_event, free_bad, resume_taken;
    wire [15:0] free_seq;
    reg         link_enable = 1'b1;

    reader #(.READ_LATENCY(6)) u_reader (
        .clk(clk), .rst(rst),
        .out_valid(out_valid), .out_ready(out_ready),
        .out_report(1'b0), .out_voq(item_voq[drive_index]), .out_gseq(3'd1),
        .out_cell(item_cell[drive_index]), .out_length(item_length[drive_index]),
        .out_port(item_port[drive_index]), .out_emptied(1'b0),
        .out_released(18'd0), .out_packets(12'd0), .out_deficit(18'd0),
        .next_rd(next_rd), .next_rd_cell(next_rd_cell), .next_rd_data(next_rd_data),
        .rd_en(rd_en), .rd_row(rd_row), .rd_valid(rd_valid),
        .rd_data(rd_data), .rd_double(rd_double),
        .fifo_valid(fifo_valid), .fifo_ready(fifo_ready), .fifo_data(fifo_data),
        .sent_valid(sent_valid), .sent_seq(sent_seq), .sent_voq(sent_voq),
        .sent_cell(sent_cell), .sent_length(sent_length), .sent_port(sent_port),
        .sent_bad(sent_bad), .seq_load(seq_load), .seq_next(seq_next),
        .stop(reader_stop));

    link_ctrl u_link_ctrl (
        .clk(clk), .rst(rst), .link_enable(link_enable),
        .rx_grant_valid(rx_grant_valid), .rx_grant_ready(rx_grant_ready),
        .rx_grant_voq(9'd5), .rx_grant_allowance(16'd64), .rx_grant_gseq(3'd2),
        .grant_valid(grant_valid), .grant_ready(grant_ready),
        .grant_voq(grant_voq), .grant_allowance(grant_allowance),
        .grant_gseq(grant_gseq),
        .resume_valid(resume_valid), .resume_accepted(resume_accepted),
        .resume_epoch(resume_epoch), .link_epoch(link_epoch),
        .aligned(aligned), .fault(fault),
        .done_valid(done_valid), .done_seq(done_seq),
        .link_run(link_run), .framer_training(framer_training),
        .sent_valid(sent_valid), .sent_seq(sent_seq), .sent_voq(sent_voq),
        .sent_cell(sent_cell), .sent_length(sent_length),
        .sent_port(sent_port), .sent_bad(sent_bad),
        .seq_load(seq_load), .seq_next(seq_next), .reader_stop(reader_stop),
        .free_valid(free_valid), .free_ready(free_ready),
        .free_head(free_head), .free_cells(free_cells),
        .free_voq(free_voq), .free_port(free_port),
        .rewind_valid(rewind_valid), .rewind_ready(rewind_ready),
        .rewind_voq(rewind_voq), .rewind_cell(rewind_cell),
        .rewind_length(rewind_length), .rewind_port(rewind_port),
        .dequeue_idle(dequeue_idle),
        .fifo_flush(fifo_flush), .fifo_flush_ack(fifo_flush_ack),
        .grant_discard(grant_discard),
        .free_event(free_event), .free_seq(free_seq), .free_bad(free_bad),
        .resume_taken(resume_taken));

    // Record the sequence of each packet as it enters the list
    integer k;

    // Look up the newest packet that starts at a cell
    integer item_by_cell [0:CELLS-1];

    initial
        for (k = 0; k < CELLS; k = k + 1)
            item_by_cell[k] = -1;

    function integer item_of_cell(input [11:0] first_cell);
        item_of_cell = item_by_cell[first_cell];
    endfunction

    // Offers must hold still until they are taken
    integer offer_errors = 0;
    reg         free_waiting = 1'b0;
    reg         rewind_waiting = 1'b0;
    reg  [45:0] free_offered = 46'd0;
    reg  [34:0] rewind_offered = 35'd0;
    wire [45:0] free_offer = {free_head, free_cells, free_voq, free_port, free_seq, free_bad};
    wire [34:0] rewind_offer = {rewind_voq, rewind_cell, rewind_length, rewind_port};

    always @(posedge clk) begin
        if (free_waiting && (free_valid !== 1'b1 || free_offer !== free_offered)) begin
            offer_errors = offer_errors + 1;
            $display("FAIL at cycle %0d: free offer changed before it was taken", cycle);
        end
        if (rewind_waiting && (rewind_valid !== 1'b1 || rewind_offer !== rewind_offered)) begin
            offer_errors = offer_errors + 1;
            $display("FAIL at cycle %0d: rewind offer changed before it was taken", cycle);
        end
        free_waiting <= !rst && free_valid && !free_ready;
        rewind_waiting <= !rst && rewind_valid && !rewind_ready;
        free_offered <= free_offer;
        rewind_offered <= rewind_offer;
    end

    integer free_errors = 0;
    integer hold_errors = 0;
    integer frees = 0;
    integer rewinds = 0;
    integer ecc_frees = 0;
    integer rewind_errors = 0;
    integer last_rewind_seq = 65536;
    integer min_hold = 1000000;
    integer max_hold = 0;

    always @(posedge clk) begin
        if (sent_valid) begin
            k = item_of_cell(sent_cell);
            if (k >= 0)
                item_seq[k] = sent_seq;
        end

        if (free_valid && free_ready) begin
            k = item_of_cell(free_head);
            frees = frees + 1;
            if (free_bad)
                ecc_frees = ecc_frees + 1;
            if (k < 0 || item_freed[k] != 0 || item_rewound[k] != 0
                || free_cells != (item_length[k] + 63) / 64 || free_voq != item_voq[k]
                || free_port != item_port[k] || free_seq != item_seq[k] || free_bad != item_bad[k]) begin
                free_errors = free_errors + 1;
                $display("FAIL at cycle %0d: free of cell %0d seq %h item %0d", cycle, free_head, free_seq, k);
            end else begin
                item_freed[k] = cycle;
            end
            if (link_run) begin
                if (cycle - done_time[free_seq] < min_hold)
                    min_hold = cycle - done_time[free_seq];
                if (cycle - done_time[free_seq] > max_hold)
                    max_hold = cycle - done_time[free_seq];
            end
        end

        if (rewind_valid && rewind_ready) begin
            k = item_of_cell(rewind_cell);
            rewinds = rewinds + 1;
            if (k < 0 || item_freed[k] != 0 || item_rewound[k] != 0
                || rewind_voq != item_voq[k] || rewind_length != item_length[k]
                || rewind_port != item_port[k]) begin
                rewind_errors = rewind_errors + 1;
                $display("FAIL at cycle %0d: rewind of cell %0d item %0d", cycle, rewind_cell, k);
            end else begin
                item_rewound[k] = cycle;
                if (item_seq[k] >= last_rewind_seq) begin
                    rewind_errors = rewind_errors + 1;
                    $display("FAIL at cycle %0d: rewind of seq %h after %h", cycle, item_seq[k], last_rewind_seq);
                end
                last_rewind_seq = item_seq[k];
            end
        end
    end

    // Store a packet and queue it
    task add_packet(input integer length, input [8:0] voq, input integer double_row);
        integer cells, rows, r, j, c;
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
            item_voq[item_count] = voq;
            item_cell[item_count] = chain[0];
            item_by_cell[chain[0]] = item_count;
            item_length[item_count] = length;
            item_port[item_count] = voq[2:0];
            item_freed[item_count] = 0;
            item_rewound[item_count] = 0;
            item_seq[item_count] = -1;
            item_bad[item_count] = (double_row >= 0);
            for (r = 0; r < rows; r = r + 1) begin
                if (r == double_row) begin
                    @(negedge clk);
                    inject = 2'b11;
                    @(negedge clk);
                    inject = 2'b00;
                end
                for (j = 0; j < 16; j = j + 1)
                    wr_data[8*j +: 8] = r * 16 + j;
                @(negedge clk);
                wr_en = 1'b1;
                wr_row = {chain[r / 4], r[1:0]};
                @(negedge clk);
                wr_en = 1'b0;
            end
            item_count = item_count + 1;
        end
    endtask

    // answer the device's latest training, as the fabric does
    task resume(input [15:0] accepted);
        begin
            @(negedge clk);
            aligned = 1'b1;
            resume_accepted = accepted;
            resume_epoch = link_epoch;
            resume_valid = 1'b1;
            @(negedge clk);
            resume_valid = 1'b0;
        end
    endtask

    task link_fault;
        begin
            @(negedge clk);
            fault = 1'b1;
            @(negedge clk);
            fault = 1'b0;
        end
    endtask

    task wait_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    integer n, first, settled, held_seq;
    integer marked;
    integer accepted_seq;
    integer missing;
    integer early;

    // Fault the link with the list held, then resume part way through it
    task fault_and_settle(input integer first_item, input integer accept_ahead);
        integer item, wrong, doubled, accept;
        begin
            link_fault();
            wait_cycles(400);
            check(dequeue_idle && u_link_ctrl.state == 3'd1, "drained and waiting for a resume");
            accept = u_link_ctrl.base_seq + accept_ahead;
            held_seq = cycle;
            last_rewind_seq = 65536;
            $display("resume with accepted %0d, list holds %0d", accept, u_link_ctrl.count);
            resume(accept);
            wait_cycles(1500);
            doubled = 0;
            wrong = 0;
            for (item = first_item; item < item_count; item = item + 1) begin
                if ((item_freed[item] == 0) == (item_rewound[item] == 0))
                    doubled = doubled + 1;
                if (item_rewound[item] != 0 && item_seq[item] <= accept)
                    wrong = wrong + 1;
                if (item_freed[item] >= held_seq && item_seq[item] > accept)
                    wrong = wrong + 1;
            end
            check(link_run && u_link_ctrl.count == 0, "link up with the list empty after the settle");
            check(doubled == 0, "every packet freed or rewound exactly once");
            check(wrong == 0, "packets up to accepted freed, the rest rewound");
            check(rewind_errors == 0 && free_errors == 0, "rewinds newest first and frees with their fields");
            accepted_seq = accept;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst = 1'b0;
        wait_cycles(20);

        $display("== outputs known after reset");
        check((^{free_valid, rewind_valid, link_run, reader_stop, fifo_flush, seq_load,
                 resume_taken, grant_valid, rx_grant_ready, grant_discard,
                 free_event}) !== 1'bx, "no unknown control output after reset");

        $display("== grants discarded while down");
        @(negedge clk);
        rx_grant_valid = 1'b1;
        wait_cycles(5);
        @(negedge clk);
        rx_grant_valid = 1'b0;
        check(grants_discarded == 5 && grants_passed == 0, "five grants discarded while down");
        check(!link_run && reader_stop, "link down after reset");

        $display("== bring-up and hold before freeing");
        resume(16'hFFFF);
        wait_cycles(40);
        check(link_run && !reader_stop, "link up after the first resume");
        check(u_link_ctrl.base_seq == 16'd0, "first packet gets sequence 0");
        @(negedge clk);
        rx_grant_valid = 1'b1;
        wait_cycles(3);
        @(negedge clk);
        rx_grant_valid = 1'b0;
        check(grants_passed == 3, "grants pass while up");

        for (n = 0; n < 20; n = n + 1)
            add_packet(64 + 37 * n, n, -1);
        drive_enable = 1'b1;
        wait_cycles(3000);
        missing = 0;
        for (n = 0; n < item_count; n = n + 1)
            if (item_freed[n] == 0)
                missing = missing + 1;
        check(missing == 0, "every packet freed after its mark");
        check(free_errors == 0, "frees in order with their cells, owners and sequence");
        check(min_hold >= 80, "no packet freed within 80 cycles of its mark");
        check(min_hold >= HOLD_FIGURE, "no packet freed before the stated hold of 84 cycles");
        check(max_hold <= 120, "each packet freed soon after its hold");
        $display("hold: %0d frees, %0d to %0d cycles after the mark", frees, min_hold, max_hold);

        $display("== fault with packets in every state");
        first = item_count;
        drive_enable = 1'b0;
        for (n = 0; n < 40; n = n + 1)
            add_packet((n % 5 == 0) ? 1522 : 64 + 13 * n, 100 + n, (n == 6) ? 3 : -1);
        send_delay = 200;
        drive_enable = 1'b1;
        wait_cycles(700);
        n = frees;
        $display("at the fault: %0d freed, %0d packets taken by the reader, %0d ended in the FIFO, dequeue idle %b",
                 frees - 20, drive_index - first, ended_in - 20, dequeue_idle);
        check(!dequeue_idle, "packets still in the dequeue output at the fault");
        marked = 0;
        for (n = 0; n < 65536; n = n + 1)
            if (done_time[n] > cycle - 80 && done_time[n] <= cycle)
                marked = marked + 1;
        check(marked > 0 && u_link_ctrl.mark_count != 0, "marked packets held at the fault");
        check(u_reader.busy, "a packet being read at the fault");
        check(ended_in > ended_out, "packets in the FIFO or sent and not marked at the fault");
        link_fault();
        @(negedge clk);
        rx_grant_valid = 1'b1;
        wait_cycles(4);
        @(negedge clk);
        rx_grant_valid = 1'b0;
        wait_cycles(400);
        check(frees - n <= 1, "freeing stops on a fault");
        check(grants_discarded == 9, "grants discarded after the fault");
        check(!link_run && fifo_flush == 1'b0, "link down and FIFO flushed");
        check(dequeue_idle && u_reader.info_count == 0, "dequeue and reader drained");
        check(u_link_ctrl.state == 3'd1, "waiting for a resume after the drain");

        // Accept up to the middle of what was held and marked
        accepted_seq = u_link_ctrl.base_seq + 4;
        held_seq = cycle;
        $display("stale resume from the previous epoch");
        @(negedge clk);
        resume_accepted = 16'd0;
        resume_epoch = !link_epoch;
        resume_valid = 1'b1;
        @(negedge clk);
        resume_valid = 1'b0;
        repeat (20) @(negedge clk);
        check(u_link_ctrl.state == 3'd1 && !resume_taken, "a resume of the previous epoch is ignored");

        $display("resume with accepted %0d, list holds %0d", accepted_seq, u_link_ctrl.count);
        resume(accepted_seq);
        wait_cycles(2000);
        check(link_run, "link up after the settle");
        check(u_link_ctrl.count == 0, "in-flight list empty after the settle");
        missing = 0;
        settled = 0;
        for (n = first; n < item_count; n = n + 1) begin
            if ((item_freed[n] == 0) == (item_rewound[n] == 0))
                missing = missing + 1;
            if (item_rewound[n] != 0 && (item_bad[n] || (item_seq[n] >= 0 && item_seq[n] <= accepted_seq)))
                settled = settled + 1;
            if (item_freed[n] >= held_seq && !item_bad[n] && item_seq[n] > accepted_seq)
                settled = settled + 1;
        end
        check(missing == 0, "every packet freed or rewound exactly once");
        check(settled == 0, "sent packets freed, bad packet dropped, the rest rewound");
        check(rewind_errors == 0, "rewinds newest first with their fields");
        check(free_errors == 0, "frees at the resume match the list");
        check(ecc_frees == 1, "bad packet freed as an ecc drop");
        check(u_link_ctrl.base_seq == accepted_seq + 1, "next sequence is accepted plus one");
        $display("settle: %0d rewound, %0d freed in all, %0d ecc drops", rewinds, frees, ecc_frees);

        $display("== traffic after the resume");
        first = item_count;
        drive_enable = 1'b0;
        send_delay = 30;
        for (n = 0; n < 10; n = n + 1)
            add_packet(65, 300 + n, -1);
        drive_enable = 1'b1;
        wait_cycles(2000);
        missing = 0;
        for (n = first; n < item_count; n = n + 1)
            if (item_freed[n] == 0)
                missing = missing + 1;
        check(missing == 0, "packets after the resume freed");
        check(item_seq[first] == accepted_seq + 1, "first packet after the resume has accepted plus one");
        check(free_errors == 0, "frees after the resume match the list");

        $display("== fault at the end of the hold");
        framer_enable = 1'b0;
        free_eager = 1'b1;
        first = item_count;
        drive_enable = 1'b0;
        add_packet(64, 400, -1);
        drive_enable = 1'b1;
        wait_cycles(300);
        ended_out = ended_in;
        check(item_seq[first] == accepted_seq + 11 && u_link_ctrl.count == 1, "one packet sent and held");
        @(negedge clk);
        manual_seq = item_seq[first];
        manual_done = 1'b1;
        @(negedge clk);
        manual_done = 1'b0;
        repeat (LATE_FAULT) @(negedge clk);
        fault = 1'b1;
        @(negedge clk);
        fault = 1'b0;
        wait_cycles(300);
        $display("mark in cycle %0d, fault in cycle %0d", done_time[item_seq[first]], fault_cycle);
        check(fault_cycle - done_time[item_seq[first]] == LATE_FAULT, "fault placed at the end of the hold");
        check(item_freed[first] == 0, "a fault 81 cycles after the mark stops the free");
        check(u_link_ctrl.state == 3'd1, "waiting for a resume after the late fault");
        accepted_seq = item_seq[first];
        resume(accepted_seq);
        wait_cycles(200);
        check(item_freed[first] != 0 && item_rewound[first] == 0 && link_run,
              "the packet is freed as sent by the resume");

        $display("== marks arriving every cycle");
        first = item_count;
        drive_enable = 1'b0;
        for (n = 0; n < 12; n = n + 1)
            add_packet(64 + n, 410 + n, -1);
        drive_enable = 1'b1;
        wait_cycles(400);
        ended_out = ended_in;
        check(u_link_ctrl.count == 12, "twelve packets sent and held");
        for (n = 0; n < 12; n = n + 1) begin
            @(negedge clk);
            manual_seq = item_seq[first + n];
            manual_done = 1'b1;
        end
        @(negedge clk);
        manual_done = 1'b0;
        wait_cycles(400);
        missing = 0;
        early = 0;
        for (n = first; n < item_count; n = n + 1) begin
            if (item_freed[n] == 0)
                missing = missing + 1;
            else if (item_freed[n] - done_time[item_seq[n]] < HOLD_FIGURE)
                early = early + 1;
        end
        check(missing == 0, "every packet freed after a burst of marks");
        check(early == 0, "no packet freed within the hold of its own mark");
        check(item_freed[first + 7] - done_time[item_seq[first + 11]] >= HOLD_FIGURE,
              "marks beyond eight merged into the newest");
        $display("burst: first freed %0d and last freed %0d cycles after the last mark",
                 item_freed[first] - done_time[item_seq[first + 11]],
                 item_freed[first + 11] - done_time[item_seq[first + 11]]);
        framer_enable = 1'b1;
        free_eager = 1'b0;

        check(free_errors == 0, "frees in the late phases match the list");

        $display("== list across the two RAM groups");
        send_delay = 200;
        first = item_count;
        drive_enable = 1'b1;
        while (u_link_ctrl.write_slot < 2056)
            add_packet(64, item_count % 512, -1);
        $display("fault with slots %0d to %0d held", u_link_ctrl.read_slot, u_link_ctrl.newest_slot);
        check(u_link_ctrl.read_slot < 2048 && u_link_ctrl.newest_slot >= 2048,
              "list held on both sides of slot 2048 at the fault");
        fault_and_settle(first, 3);

        $display("== list wrapping past its last slot");
        first = item_count;
        while (u_link_ctrl.write_slot < 4 || u_link_ctrl.write_slot >= 100)
            add_packet(64, item_count % 512, -1);
        $display("fault with slots %0d to %0d held", u_link_ctrl.read_slot, u_link_ctrl.newest_slot);
        check(u_link_ctrl.read_slot > 2048 && u_link_ctrl.newest_slot < 100,
              "list held across the wrap at the fault");
        fault_and_settle(first, 2);
        send_delay = 30;
        check(offer_errors == 0, "free and rewind offers held until taken");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL: time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
