// Cell manager testbench

`timescale 1ns / 1ps

module tb_cell_manager;

    localparam CELLS = 2560;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         cfg_rst = 1'b1;
    wire        init_done, wr_slot;

    reg  [1:0]  adm_valid = 2'b00;
    wire [1:0]  adm_ready;
    reg  [17:0] adm_voq = 18'd0;
    reg  [5:0]  adm_port = 6'd0;
    reg  [9:0]  adm_cells = 10'd0;
    reg  [1:0]  adm_drop = 2'b00;
    reg  [7:0]  adm_drop_cause = 8'd0;
    wire [1:0]  adm_done, adm_accept;
    wire [7:0]  adm_cause;

    wire [1:0]  alloc_valid;
    wire [23:0] alloc_cell;
    reg  [1:0]  alloc_take = 2'b00;
    reg  [1:0]  chain_wr = 2'b00;
    reg  [23:0] chain_from = 24'd0;
    reg  [23:0] chain_to = 24'd0;

    reg         free_valid = 1'b0;
    wire        free_ready;
    reg  [11:0] free_head = 12'd0;
    reg  [4:0]  free_cells = 5'd0;
    reg  [8:0]  free_voq = 9'd0;
    reg  [2:0]  free_port = 3'd0;

    reg         next_rd = 1'b0;
    reg  [11:0] next_rd_cell = 12'd0;
    wire [11:0] next_rd_data;
    wire [11:0] free_count;

    reg         voq_limit_wr = 1'b0;
    reg  [8:0]  voq_limit_addr = 9'd0;
    reg  [11:0] voq_limit_wdata = 12'd0;
    wire [11:0] voq_limit_rdata;
    reg  [95:0] port_limit = {8{12'd2560}};

    wire        probe_adm_done, probe_adm_accept, probe_free_taken;
    wire [3:0]  probe_adm_cause;
    wire [2:0]  probe_adm_port;
    wire [8:0]  probe_adm_voq;

    cell_manager dut (
        .clk(clk), .rst(rst), .cfg_rst(cfg_rst), .init_done(init_done), .wr_slot(wr_slot),
        .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_voq(adm_voq), .adm_port(adm_port),
        .adm_cells(adm_cells), .adm_drop(adm_drop), .adm_drop_cause(adm_drop_cause),
        .adm_done(adm_done), .adm_accept(adm_accept), .adm_cause(adm_cause),
        .alloc_valid(alloc_valid), .alloc_cell(alloc_cell), .alloc_take(alloc_take),
        .chain_wr(chain_wr), .chain_from(chain_from), .chain_to(chain_to),
        .free_valid(free_valid), .free_ready(free_ready), .free_head(free_head),
        .free_cells(free_cells), .free_voq(free_voq), .free_port(free_port),
        .next_rd(next_rd), .next_rd_cell(next_rd_cell), .next_rd_data(next_rd_data),
        .free_count(free_count),
        .voq_limit_wr(voq_limit_wr), .voq_limit_addr(voq_limit_addr),
        .voq_limit_wdata(voq_limit_wdata), .voq_limit_rdata(voq_limit_rdata),
        .port_limit(port_limit),
        .reserve_valid(1'b0), .reserve_group(5'd0), .reserve_value(16'd0),
        .reserve_take(), .group_read_group(5'd0), .group_read_cells(),
        .shared_free(), .port_exempt(),
        .probe_adm_done(probe_adm_done), .probe_adm_accept(probe_adm_accept),
        .probe_adm_cause(probe_adm_cause), .probe_adm_port(probe_adm_port),
        .probe_adm_voq(probe_adm_voq), .probe_free_taken(probe_free_taken),
        .probe_reserve(), .probe_reserve_group(), .probe_reserve_value());

    always #5 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer seed = 11;
    integer cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task check;
        input condition;
        input [8*64-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed < 20)
                    $display("FAIL cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // Reference counts, updated in probe order. Each decision must match
    // what these counts give when the probe appears.
    integer model_voq [0:511];
    integer model_port [0:7];
    integer model_available;
    integer model_limit [0:511];
    integer model_port_limit [0:7];
    integer max_voq_seen;
    integer index;

    // what the lanes asked for, in issue order, to rebuild each decision
    reg [4:0] asked_cells [0:1023];
    reg       asked_drop  [0:1023];
    reg [3:0] asked_cause [0:1023];
    integer   asked_head = 0;
    integer   asked_tail = 0;

    always @(posedge clk) begin
        if (adm_valid[0] && adm_ready[0]) begin
            asked_cells[asked_tail % 1024] = adm_cells[4:0];
            asked_drop[asked_tail % 1024]  = adm_drop[0];
            asked_cause[asked_tail % 1024] = adm_drop_cause[3:0];
            asked_tail = asked_tail + 1;
        end else if (adm_valid[1] && adm_ready[1]) begin
            asked_cells[asked_tail % 1024] = adm_cells[9:5];
            asked_drop[asked_tail % 1024]  = adm_drop[1];
            asked_cause[asked_tail % 1024] = adm_drop_cause[7:4];
            asked_tail = asked_tail + 1;
        end
    end

    // free requests, in issue order
    reg [4:0] freed_cells [0:1023];
    reg [8:0] freed_voq   [0:1023];
    reg [2:0] freed_port  [0:1023];
    integer   freed_head = 0;
    integer   freed_tail = 0;

    always @(posedge clk) begin
        if (free_valid && free_ready) begin
            freed_cells[freed_tail % 1024] = free_cells;
            freed_voq[freed_tail % 1024]   = free_voq;
            freed_port[freed_tail % 1024]  = free_port;
            freed_tail = freed_tail + 1;
        end
    end

    reg [3:0] expect_cause;
    reg       expect_accept;
    reg [3:0] last_cause;
    reg       last_accept;
    integer   want_cells;

    // The free count moves a cycle after each decision, so two decisions
    // must never come in consecutive cycles.
    reg last_probe = 1'b0;

    always @(posedge clk) begin
        if ((probe_adm_done || probe_free_taken) && last_probe)
            check(1'b0, "decisions in consecutive cycles");
        last_probe <= probe_adm_done || probe_free_taken;
    end

    always @(posedge clk) begin
        if (probe_adm_done && probe_free_taken)
            check(1'b0, "two probes in one cycle");
        if (probe_adm_done && init_done) begin
            want_cells = asked_cells[asked_head % 1024];
            if (asked_drop[asked_head % 1024]) begin
                expect_accept = 1'b0;
                expect_cause  = asked_cause[asked_head % 1024];
            end else if (want_cells > model_available) begin
                expect_accept = 1'b0;
                expect_cause  = 4'd7;
            end else if (model_voq[probe_adm_voq] + want_cells > model_limit[probe_adm_voq]) begin
                expect_accept = 1'b0;
                expect_cause  = 4'd8;
            end else if (model_port[probe_adm_port] + want_cells > model_port_limit[probe_adm_port]) begin
                expect_accept = 1'b0;
                expect_cause  = 4'd9;
            end else begin
                expect_accept = 1'b1;
                expect_cause  = 4'd0;
            end
            asked_head = asked_head + 1;
            last_accept = probe_adm_accept;
            last_cause  = probe_adm_cause;
            check(probe_adm_accept === expect_accept &&
                  (expect_accept || probe_adm_cause === expect_cause), "admission decision");
            if (probe_adm_accept !== expect_accept || (!expect_accept && probe_adm_cause !== expect_cause))
                $display("  voq %0d port %0d cells %0d: got %b/%0d, expected %b/%0d (voq %0d port %0d free %0d)",
                         probe_adm_voq, probe_adm_port, want_cells, probe_adm_accept, probe_adm_cause,
                         expect_accept, expect_cause, model_voq[probe_adm_voq],
                         model_port[probe_adm_port], model_available);
            if (expect_accept) begin
                model_voq[probe_adm_voq]   = model_voq[probe_adm_voq] + want_cells;
                model_port[probe_adm_port] = model_port[probe_adm_port] + want_cells;
                model_available            = model_available - want_cells;
                if (model_voq[probe_adm_voq] > model_limit[probe_adm_voq])
                    check(1'b0, "VOQ count above its limit");
                if (model_voq[probe_adm_voq] > max_voq_seen)
                    max_voq_seen = model_voq[probe_adm_voq];
            end
        end
        if (probe_free_taken) begin
            model_voq[freed_voq[freed_head % 1024]]   = model_voq[freed_voq[freed_head % 1024]] - freed_cells[freed_head % 1024];
            model_port[freed_port[freed_head % 1024]] = model_port[freed_port[freed_head % 1024]] - freed_cells[freed_head % 1024];
            model_available = model_available + freed_cells[freed_head % 1024];
            freed_head = freed_head + 1;
        end
    end

    // Cell scoreboard: 0 free, 1 held by a lane, 2 being freed
    reg [1:0] cell_state [0:CELLS-1];
    integer   taken_count = 0;
    integer   take_lane;

    always @(posedge clk) begin
        if (alloc_take[0] && alloc_take[1] && alloc_cell[11:0] == alloc_cell[23:12])
            check(1'b0, "one cell given to both lanes");
        for (take_lane = 0; take_lane < 2; take_lane = take_lane + 1) begin
            if (alloc_take[take_lane]) begin
                if (!alloc_valid[take_lane])
                    check(1'b0, "take without an offer");
                else if (cell_state[alloc_cell[12 * take_lane +: 12]] == 2'd1)
                    check(1'b0, "cell allocated twice");
                else
                    passed = passed + 1;
                cell_state[alloc_cell[12 * take_lane +: 12]] = 2'd1;
                taken_count = taken_count + 1;
            end
        end
    end

    // Packets held by the lanes, waiting to be freed
    reg [11:0] packet_cell  [0:255][0:23];
    reg [4:0]  packet_cells [0:255];
    reg [8:0]  packet_voq   [0:255];
    reg [2:0]  packet_port  [0:255];
    reg        packet_used  [0:255];
    integer    packets_held = 0;
    reg        free_busy = 1'b0;

    task automatic store_packet;
        input [8:0]  voq;
        input [2:0]  port;
        input [4:0]  cells;
        input [287:0] list;
        integer slot, k;
        begin
            slot = 0;
            while (packet_used[slot])
                slot = slot + 1;
            packet_used[slot]  = 1'b1;
            packet_cells[slot] = cells;
            packet_voq[slot]   = voq;
            packet_port[slot]  = port;
            for (k = 0; k < 24; k = k + 1)
                packet_cell[slot][k] = list[12 * k +: 12];
            packets_held = packets_held + 1;
        end
    endtask

    // One lane: ask admission, then take and chain the cells in its slot
    reg        lane_run [0:1];
    reg        lane_busy [0:1];
    integer    lane_frames [0:1];
    reg [8:0]  lane_voq_choice [0:1];
    reg [4:0]  lane_cells_choice [0:1];
    reg        lane_fixed [0:1];
    reg        lane_result [0:1];

    task automatic take_cells;
        input integer lane;
        input [8:0] voq;
        input [2:0] port;
        input [4:0] cells;
        reg [287:0] list;
        reg [11:0]  previous;
        integer     got;
        begin
            got = 0;
            list = 288'd0;
            previous = 12'd0;
            while (got < cells) begin
                @(negedge clk);
                if (wr_slot != lane[0] && alloc_valid[lane]) begin
                    // take in the lane's own slot and chain from the last cell
                    @(posedge clk);
                    #1;
                    alloc_take[lane] = 1'b1;
                    list[12 * got +: 12] = alloc_cell[12 * lane +: 12];
                    if (got != 0) begin
                        chain_wr[lane] = 1'b1;
                        chain_from[12 * lane +: 12] = previous;
                        chain_to[12 * lane +: 12]   = alloc_cell[12 * lane +: 12];
                    end
                    previous = alloc_cell[12 * lane +: 12];
                    @(posedge clk);
                    #1;
                    alloc_take[lane] = 1'b0;
                    chain_wr[lane]   = 1'b0;
                    got = got + 1;
                end
            end
            store_packet(voq, port, cells, list);
        end
    endtask

    task automatic lane_frame;
        input integer lane;
        input [8:0] voq;
        input [2:0] port;
        input [4:0] cells;
        input       drop;
        reg         accepted;
        begin
            adm_voq[9 * lane +: 9]      = voq;
            adm_port[3 * lane +: 3]     = port;
            adm_cells[5 * lane +: 5]    = cells;
            adm_drop[lane]              = drop;
            adm_drop_cause[4 * lane +: 4] = 4'd5 + lane;
            adm_valid[lane] = 1'b1;
            @(negedge clk);
            while (!adm_ready[lane])
                @(negedge clk);
            @(posedge clk);
            #1 adm_valid[lane] = 1'b0;
            @(negedge clk);
            while (!adm_done[lane])
                @(negedge clk);
            accepted = adm_accept[lane];
            lane_result[lane] = accepted;
            if (accepted && !drop)
                take_cells(lane, voq, port, cells);
            else
                @(posedge clk);
            #1;
        end
    endtask

    // free one held packet, chosen at random
    task automatic free_packet;
        integer slot, k;
        begin
            slot = {$random(seed)} % 256;
            while (!packet_used[slot])
                slot = (slot + 1) % 256;
            packet_used[slot] = 1'b0;
            packets_held = packets_held - 1;
            free_head  = packet_cell[slot][0];
            free_cells = packet_cells[slot];
            free_voq   = packet_voq[slot];
            free_port  = packet_port[slot];
            for (k = 0; k < packet_cells[slot]; k = k + 1)
                cell_state[packet_cell[slot][k]] = 2'd2;
            free_valid = 1'b1;
            @(negedge clk);
            while (!free_ready)
                @(negedge clk);
            @(posedge clk);
            #1 free_valid = 1'b0;
        end
    endtask

    // check chains through the reader port while traffic runs
    reg        reader_run = 1'b0;
    integer    reader_slot, reader_index;
    reg [11:0] reader_expect [0:3];
    reg [3:0]  reader_pending = 4'd0;
    integer    reader_checks = 0;

    // the answer comes three cycles after the request
    always @(posedge clk) begin
        if (reader_pending[3]) begin
            check(next_rd_data === reader_expect[3], "next-cell read");
            reader_checks = reader_checks + 1;
        end
        reader_pending   <= {reader_pending[2:0], 1'b0};
        reader_expect[1] <= reader_expect[0];
        reader_expect[2] <= reader_expect[1];
        reader_expect[3] <= reader_expect[2];
        #1;
        next_rd = 1'b0;
        if (reader_run && packets_held > 0 && {$random(seed)} % 3 == 0) begin
            reader_slot = {$random(seed)} % 256;
            if (packet_used[reader_slot] && packet_cells[reader_slot] > 1) begin
                reader_index = {$random(seed)} % (packet_cells[reader_slot] - 1);
                next_rd = 1'b1;
                next_rd_cell = packet_cell[reader_slot][reader_index];
                reader_expect[0] <= packet_cell[reader_slot][reader_index + 1];
                reader_pending[0] <= 1'b1;
            end
        end
    end

    // drain every free cell and check that each appears exactly once
    integer drained;

    task drain_all;
        input [8*48-1:0] label;
        integer k;
        begin
            for (k = 0; k < CELLS; k = k + 1)
                if (cell_state[k] != 2'd1)
                    cell_state[k] = 2'd0;
            drained = 0;
            while (free_count >= 24) begin
                lane_frame(0, 9'd500, 3'd0, 5'd24, 1'b0);
                drained = drained + 24;
            end
            if (free_count != 0) begin
                drained = drained + free_count;
                lane_frame(0, 9'd500, 3'd0, free_count[4:0], 1'b0);
            end
            for (k = 0; k < CELLS; k = k + 1)
                if (cell_state[k] != 2'd1)
                    check(1'b0, "cell missing from the free list");
            check(free_count == 0, "free count zero after draining");
            $display("  %0s: drained %0d cells, %0d passed, %0d failed so far",
                     label, drained, passed, failed);
        end
    endtask

    task free_all;
        begin
            while (free_busy)
                @(posedge clk);
            while (packets_held > 0)
                free_packet;
            repeat (200) @(posedge clk);
        end
    endtask

    // background traffic on one lane
    genvar lane_id;
    generate
        for (lane_id = 0; lane_id < 2; lane_id = lane_id + 1) begin : traffic
            always begin
                @(posedge clk);
                #1;
                if (lane_run[lane_id] && packets_held < 200) begin
                    lane_busy[lane_id] = 1'b1;
                    lane_frame(lane_id, lane_fixed[lane_id] ? lane_voq_choice[lane_id] : {$random(seed)} % 16,
                               4 * lane_id + {$random(seed)} % 4,
                               lane_fixed[lane_id] ? lane_cells_choice[lane_id] : 1 + {$random(seed)} % 24,
                               {$random(seed)} % 16 == 0);
                    lane_frames[lane_id] = lane_frames[lane_id] + 1;
                    lane_busy[lane_id] = 1'b0;
                end
            end
        end
    endgenerate

    reg free_run = 1'b0;

    always begin
        @(posedge clk);
        #1;
        if (free_run && packets_held > 0 && {$random(seed)} % 4 == 0) begin
            free_busy = 1'b1;
            free_packet;
            free_busy = 1'b0;
        end
    end

    task set_voq_limit;
        input [8:0]  voq;
        input [11:0] limit;
        begin
            @(posedge clk);
            #1;
            voq_limit_wr = 1'b1;
            voq_limit_addr = voq;
            voq_limit_wdata = limit;
            model_limit[voq] = limit;
            @(posedge clk);
            #1 voq_limit_wr = 1'b0;
        end
    endtask

    integer start_cycle, k2;

    initial begin
        for (index = 0; index < 512; index = index + 1) begin
            model_voq[index] = 0;
            model_limit[index] = 2560;
        end
        for (index = 0; index < 8; index = index + 1) begin
            model_port[index] = 0;
            model_port_limit[index] = 2560;
        end
        for (index = 0; index < 256; index = index + 1)
            packet_used[index] = 1'b0;
        for (index = 0; index < CELLS; index = index + 1)
            cell_state[index] = 2'd0;
        model_available = 0;
        max_voq_seen = 0;
        last_cause = 4'd0;
        last_accept = 1'b0;
        lane_run[0] = 1'b0;
        lane_run[1] = 1'b0;
        lane_busy[0] = 1'b0;
        lane_busy[1] = 1'b0;
        lane_fixed[0] = 1'b0;
        lane_fixed[1] = 1'b0;
        lane_frames[0] = 0;
        lane_frames[1] = 0;

        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        cfg_rst = 1'b0;

        // initialization sweep, with a request waiting from the start
        $display("initialization sweep");
        start_cycle = cycle;
        fork
            lane_frame(0, 9'd0, 3'd0, 5'd1, 1'b0);
            begin
                while (!init_done) begin
                    check(adm_ready == 2'b00 && alloc_valid == 2'b00,
                          "no admission or allocation before init_done");
                    @(negedge clk);
                end
                model_available = CELLS;
                check(cycle - start_cycle >= CELLS && cycle - start_cycle < CELLS + 20, "sweep length");
                $display("  init_done after %0d cycles", cycle - start_cycle);
            end
        join
        check(free_count == CELLS - 1, "free count after sweep and one admission");

        // read back the VOQ_LIMIT reset value
        for (index = 0; index < 512; index = index + 97) begin
            voq_limit_addr = index;
            repeat (3) @(posedge clk);
            #1 check(voq_limit_rdata == 12'd2560, "VOQ_LIMIT reset value");
        end

        // allocate every cell
        $display("allocate all cells");
        drain_all("allocate all");
        lane_frame(0, 9'd3, 3'd1, 5'd1, 1'b0);
        check(last_cause == 4'd7, "full buffer refuses");

        // free everything and allocate it all again
        $display("free all cells, then allocate them again");
        free_all;
        check(free_count == CELLS, "free count after freeing all");
        drain_all("conservation");
        free_all;

        // two lanes at once near a VOQ limit
        $display("two lanes at a VOQ limit in the same cycle");
        set_voq_limit(9'd40, 12'd64);
        lane_frame(0, 9'd40, 3'd0, 5'd20, 1'b0);
        lane_frame(1, 9'd40, 3'd4, 5'd20, 1'b0);
        check(model_voq[40] == 40, "VOQ at 40 of 64");
        fork
            lane_frame(0, 9'd40, 3'd1, 5'd24, 1'b0);
            lane_frame(1, 9'd40, 3'd5, 5'd24, 1'b0);
        join
        check(model_voq[40] == 64 && lane_result[0] && !lane_result[1], "lane 0 admitted, lane 1 refused");
        free_all;

        // port limit, and check order buffer, VOQ, port
        $display("port limit and check order");
        port_limit[12 * 2 +: 12] = 12'd30;
        model_port_limit[2] = 30;
        set_voq_limit(9'd41, 12'd10);
        lane_frame(0, 9'd42, 3'd2, 5'd24, 1'b0);
        lane_frame(0, 9'd43, 3'd2, 5'd7, 1'b0);
        check(last_cause == 4'd9, "port limit refuses");
        lane_frame(0, 9'd41, 3'd2, 5'd11, 1'b0);
        check(last_cause == 4'd8, "VOQ limit is checked before port limit");
        lane_frame(0, 9'd43, 3'd2, 5'd6, 1'b0);
        check(last_accept == 1'b1, "exactly at the port limit");
        lane_frame(1, 9'd44, 3'd6, 5'd3, 1'b1);
        check(last_cause == 4'd6, "drop request echoes its cause");
        free_all;
        port_limit[12 * 2 +: 12] = 12'd2560;
        model_port_limit[2] = 2560;

        // a free and an admission in the same cycle
        $display("free and admission in one cycle");
        drain_all("fill");
        begin : same_cycle
            free_head  = packet_cell[0][0];
            free_cells = packet_cells[0];
            free_voq   = packet_voq[0];
            free_port  = packet_port[0];
            packet_used[0] = 1'b0;
            packets_held = packets_held - 1;
            for (index = 0; index < packet_cells[0]; index = index + 1)
                cell_state[packet_cell[0][index]] = 2'd2;
            @(posedge clk); #1;
            free_valid = 1'b1;
            fork
                lane_frame(0, 9'd7, 3'd3, 5'd1, 1'b0);
                begin
                    @(posedge clk);
                    while (!free_ready) @(posedge clk);
                    #1 free_valid = 1'b0;
                end
            join
            check(last_cause == 4'd7, "admission beside a free sees the buffer full");
            lane_frame(0, 9'd7, 3'd3, 5'd1, 1'b0);
            check(last_accept == 1'b1, "next admission sees the freed cells");
        end
        free_all;

        // random traffic on both lanes with frees and reader accesses
        $display("random traffic, two lanes, frees and next-cell reads");
        set_voq_limit(9'd5, 12'd100);
        reader_run = 1'b1;
        free_run = 1'b1;
        lane_run[0] = 1'b1;
        lane_run[1] = 1'b1;
        for (k2 = 0; k2 < 10; k2 = k2 + 1) begin
            repeat (4000) @(posedge clk);
            $display("  %0d frames, %0d held, free %0d, %0d passed, %0d failed so far",
                     lane_frames[0] + lane_frames[1], packets_held, free_count, passed, failed);
        end
        lane_run[0] = 1'b0;
        lane_run[1] = 1'b0;
        while (lane_busy[0] || lane_busy[1]) @(posedge clk);
        free_run = 1'b0;
        reader_run = 1'b0;
        while (free_busy) @(posedge clk);
        repeat (10) @(posedge clk);
        free_all;
        check(reader_checks > 100, "reader port exercised");
        check(free_count == CELLS, "every cell back after random traffic");
        drain_all("conservation after random traffic");
        free_all;

        // a VOQ at its limit with both lanes sending 24-cell frames
        $display("two lanes sending 24-cell frames to one VOQ near its limit");
        set_voq_limit(9'd9, 12'd64);
        max_voq_seen = 0;
        lane_fixed[0] = 1'b1;
        lane_fixed[1] = 1'b1;
        lane_voq_choice[0] = 9'd9;
        lane_voq_choice[1] = 9'd9;
        lane_cells_choice[0] = 5'd24;
        lane_cells_choice[1] = 5'd24;
        free_run = 1'b1;
        lane_run[0] = 1'b1;
        lane_run[1] = 1'b1;
        repeat (6000) @(posedge clk);
        lane_run[0] = 1'b0;
        lane_run[1] = 1'b0;
        while (lane_busy[0] || lane_busy[1]) @(posedge clk);
        free_run = 1'b0;
        free_all;
        check(max_voq_seen <= 64 && max_voq_seen >= 48, "VOQ count stayed within its limit");
        $display("  highest count of VOQ 9: %0d of 64", max_voq_seen);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #20000000;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
