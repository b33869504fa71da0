// Buffer reservation testbench

`timescale 1ns / 1ps

module tb_reserve;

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

    wire [11:0] next_rd_data;
    wire [11:0] free_count;
    wire [95:0] port_cells;

    reg         voq_limit_wr = 1'b0;
    reg  [8:0]  voq_limit_addr = 9'd0;
    reg  [11:0] voq_limit_wdata = 12'd0;
    wire [11:0] voq_limit_rdata;

    reg         reserve_valid = 1'b0;
    reg  [4:0]  reserve_group = 5'd0;
    reg  [15:0] reserve_value = 16'd0;
    wire        reserve_take;
    reg  [4:0]  group_read_group = 5'd0;
    wire [11:0] group_read_cells;
    wire [11:0] shared_free;
    wire [7:0]  port_exempt;

    wire        probe_adm_done, probe_adm_accept, probe_free_taken;
    wire [3:0]  probe_adm_cause;
    wire [2:0]  probe_adm_port;
    wire [8:0]  probe_adm_voq;
    wire        probe_reserve;
    wire [4:0]  probe_reserve_group;
    wire [15:0] probe_reserve_value;

    cell_manager dut (
        .clk(clk), .rst(rst), .cfg_rst(cfg_rst), .init_done(init_done), .wr_slot(wr_slot),
        .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_voq(adm_voq), .adm_port(adm_port),
        .adm_cells(adm_cells), .adm_drop(adm_drop), .adm_drop_cause(adm_drop_cause),
        .adm_done(adm_done), .adm_accept(adm_accept), .adm_cause(adm_cause),
        .alloc_valid(alloc_valid), .alloc_cell(alloc_cell), .alloc_take(alloc_take),
        .chain_wr(chain_wr), .chain_from(chain_from), .chain_to(chain_to),
        .free_valid(free_valid), .free_ready(free_ready), .free_head(free_head),
        .free_cells(free_cells), .free_voq(free_voq), .free_port(free_port),
        .next_rd(1'b0), .next_rd_cell(12'd0), .next_rd_data(next_rd_data),
        .free_count(free_count), .port_cells(port_cells),
        .voq_limit_wr(voq_limit_wr), .voq_limit_addr(voq_limit_addr),
        .voq_limit_wdata(voq_limit_wdata), .voq_limit_rdata(voq_limit_rdata),
        .port_limit({8{12'd2560}}),
        .reserve_valid(reserve_valid), .reserve_group(reserve_group),
        .reserve_value(reserve_value), .reserve_take(reserve_take),
        .group_read_group(group_read_group), .group_read_cells(group_read_cells),
        .shared_free(shared_free), .port_exempt(port_exempt),
        .probe_adm_done(probe_adm_done), .probe_adm_accept(probe_adm_accept),
        .probe_adm_cause(probe_adm_cause), .probe_adm_port(probe_adm_port),
        .probe_adm_voq(probe_adm_voq), .probe_free_taken(probe_free_taken),
        .probe_reserve(probe_reserve), .probe_reserve_group(probe_reserve_group),
        .probe_reserve_value(probe_reserve_value));

    always #5 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    integer seed = 23;

    always @(posedge clk) cycle <= cycle + 1;

    task check;
        input condition;
        input [8*64-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed < 30)
                    $display("FAIL cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // Model state, changed in probe order
    integer model_cells [0:31];
    integer model_reserve [0:31];
    integer model_code [0:31];
    integer model_voq [0:511];
    integer model_limit [0:511];
    integer model_free;
    integer index;

    function integer max0;
        input integer value;
        max0 = value < 0 ? 0 : value;
    endfunction

    function integer model_unused;
        input integer unused_dummy;
        integer g;
        begin
            model_unused = 0;
            for (g = 0; g < 32; g = g + 1)
                model_unused = model_unused + max0(model_reserve[g] - model_cells[g]);
        end
    endfunction

    function integer model_shared;
        input integer unused_dummy;
        integer g;
        begin
            model_shared = 0;
            for (g = 0; g < 32; g = g + 1)
                model_shared = model_shared + max0(model_cells[g] - model_reserve[g]);
        end
    endfunction

    function integer model_shared_free;
        input integer unused_dummy;
        model_shared_free = max0(model_free - model_unused(0));
    endfunction

    // Decide a frame by the rule as written: r reserved and s shared cells,
    // then free, pool, threshold (a * Fs as (x + s) * 2^7 <= Fs * 2^code),
    // VOQ limit.
    function [4:0] model_decide;
        input integer group;
        input integer voq;
        input integer cells;
        integer reserved, shared, excess, pool, code;
        begin
            reserved = cells < max0(model_reserve[group] - model_cells[group]) ? cells
                     : max0(model_reserve[group] - model_cells[group]);
            shared   = cells - reserved;
            excess   = max0(model_cells[group] - model_reserve[group]);
            pool     = model_shared_free(0);
            code     = model_code[group];
            if (cells > model_free)
                model_decide = {1'b0, 4'd7};
            else if (shared > 0 && shared > pool)
                model_decide = {1'b0, 4'd7};
            else if (shared > 0 && code >= 1 && code <= 13 &&
                     (excess + shared) * 128 > pool * (1 << code))
                model_decide = {1'b0, 4'd13};
            else if (model_voq[voq] + cells > model_limit[voq])
                model_decide = {1'b0, 4'd8};
            else
                model_decide = {1'b1, 4'd0};
        end
    endfunction

    // requests in issue order
    reg [4:0] asked_cells [0:255];
    integer   asked_head = 0;
    integer   asked_tail = 0;
    reg [4:0] freed_cells [0:255];
    reg [8:0] freed_voq   [0:255];
    reg [2:0] freed_port  [0:255];
    integer   freed_head = 0;
    integer   freed_tail = 0;
    reg        three_seen = 1'b0;
    reg [4:0]  written_group [0:255];
    reg [15:0] written_value [0:255];
    integer    written_head = 0;
    integer    written_tail = 0;

    always @(posedge clk) begin
        if (adm_valid[0] && adm_ready[0]) begin
            asked_cells[asked_tail % 256] = adm_cells[4:0];
            asked_tail = asked_tail + 1;
        end else if (adm_valid[1] && adm_ready[1]) begin
            asked_cells[asked_tail % 256] = adm_cells[9:5];
            asked_tail = asked_tail + 1;
        end
        if (free_valid && free_ready) begin
            freed_cells[freed_tail % 256] = free_cells;
            freed_voq[freed_tail % 256]   = free_voq;
            freed_port[freed_tail % 256]  = free_port;
            freed_tail = freed_tail + 1;
        end
        if (reserve_take) begin
            written_group[written_tail % 256] = reserve_group;
            written_value[written_tail % 256] = reserve_value;
            written_tail = written_tail + 1;
        end
        if (reserve_take && adm_valid[0] && free_valid)
            three_seen = 1'b1;
        if (reserve_take && !reserve_valid)
            check(1'b0, "reserve_take without a waiting write");
        if (reserve_take && (adm_ready != 2'b00 || free_ready))
            check(1'b0, "a lane or free issued beside a RESERVE write");
    end

    // Check every decision against the model, then the totals and the
    // identities once they have settled, one cycle after the probe.
    reg        settle_pending = 1'b0;
    reg [4:0]  expect_decision;
    reg        last_accept;
    reg [3:0]  last_cause;
    integer    decisions = 0;
    integer    refused_full = 0;
    integer    refused_shared = 0;
    integer    group, cells, sum, unused_cells;

    always @(posedge clk) begin
        if (settle_pending) begin
            sum = 0;
            for (group = 0; group < 32; group = group + 1) begin
                sum = sum + dut.group_count[group];
                if (dut.group_count[group] !== model_cells[group][11:0] ||
                    dut.group_reserve[group] !== {model_code[group][3:0], model_reserve[group][11:0]}) begin
                    check(1'b0, "group count or reservation");
                    $display("  group %0d: count %0d reserve %h, expected %0d %0d %0d", group,
                             dut.group_count[group], dut.group_reserve[group],
                             model_cells[group], model_reserve[group], model_code[group]);
                end
            end
            unused_cells = model_unused(0);
            check(dut.reserved_unused === unused_cells[12:0], "U from the counts");
            check(dut.shared_used === model_shared(0), "S from the counts");
            check(shared_free === model_shared_free(0), "shared_free is max(0, free - U)");
            check(free_count === model_free, "free count");
            check(sum == CELLS - free_count, "group counts sum to the used cells");
            check(free_count == shared_free + (unused_cells < free_count ? unused_cells : free_count),
                  "free = Fs + min(U, free)");
            if (dut.reserved_unused !== unused_cells[12:0] || shared_free !== model_shared_free(0))
                $display("  U %0d S %0d Fs %0d free %0d, expected U %0d S %0d Fs %0d free %0d",
                         dut.reserved_unused, dut.shared_used, shared_free, free_count,
                         unused_cells, model_shared(0), model_shared_free(0), model_free);
            settle_pending = 1'b0;
        end
        if ((probe_reserve && (probe_adm_done || probe_free_taken)) || (probe_adm_done && probe_free_taken))
            check(1'b0, "two operations probed in one cycle");
        if (probe_reserve) begin
            check(probe_reserve_group == written_group[written_head % 256] &&
                  probe_reserve_value == written_value[written_head % 256], "RESERVE probe");
            model_reserve[probe_reserve_group] = probe_reserve_value[11:0];
            model_code[probe_reserve_group]    = probe_reserve_value[15:12];
            written_head = written_head + 1;
            settle_pending = 1'b1;
        end
        if (probe_adm_done) begin
            group = 4 * probe_adm_port + probe_adm_voq[1:0];
            cells = asked_cells[asked_head % 256];
            asked_head = asked_head + 1;
            expect_decision = model_decide(group, probe_adm_voq, cells);
            last_accept = probe_adm_accept;
            last_cause  = probe_adm_cause;
            decisions   = decisions + 1;
            if (!probe_adm_accept && probe_adm_cause == 4'd7)
                refused_full = refused_full + 1;
            if (!probe_adm_accept && probe_adm_cause == 4'd13)
                refused_shared = refused_shared + 1;
            check(probe_adm_accept === expect_decision[4] &&
                  (expect_decision[4] || probe_adm_cause === expect_decision[3:0]), "admission decision");
            if (probe_adm_accept !== expect_decision[4] ||
                (!expect_decision[4] && probe_adm_cause !== expect_decision[3:0]))
                $display("  group %0d cells %0d: got %b/%0d, expected %b/%0d (o %0d R %0d code %0d free %0d Fs %0d)",
                         group, cells, probe_adm_accept, probe_adm_cause, expect_decision[4],
                         expect_decision[3:0], model_cells[group], model_reserve[group],
                         model_code[group], model_free, model_shared_free(0));
            if (probe_adm_accept) begin
                model_cells[group] = model_cells[group] + cells;
                model_voq[probe_adm_voq] = model_voq[probe_adm_voq] + cells;
                model_free = model_free - cells;
            end
            settle_pending = 1'b1;
        end
        if (probe_free_taken) begin
            group = 4 * freed_port[freed_head % 256] + freed_voq[freed_head % 256][1:0];
            model_cells[group] = model_cells[group] - freed_cells[freed_head % 256];
            model_voq[freed_voq[freed_head % 256]] = model_voq[freed_voq[freed_head % 256]]
                                                    - freed_cells[freed_head % 256];
            model_free = model_free + freed_cells[freed_head % 256];
            freed_head = freed_head + 1;
            settle_pending = 1'b1;
        end
    end

    // Packets held, waiting to be freed
    reg [11:0] packet_head  [0:255];
    reg [4:0]  packet_cells [0:255];
    reg [8:0]  packet_voq   [0:255];
    reg [2:0]  packet_port  [0:255];
    reg        packet_used  [0:255];

    // Take the admitted cells in the lane's own slot and chain them
    task automatic take_cells;
        input integer lane;
        input [8:0] voq;
        input [2:0] port;
        input [4:0] cells_wanted;
        reg [11:0]  previous, first;
        integer     got, slot;
        begin
            got = 0;
            previous = 12'd0;
            first = 12'd0;
            while (got < cells_wanted) begin
                @(negedge clk);
                if (wr_slot != lane[0] && alloc_valid[lane]) begin
                    @(posedge clk);
                    #1;
                    alloc_take[lane] = 1'b1;
                    if (got == 0)
                        first = alloc_cell[12 * lane +: 12];
                    else begin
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
            slot = 0;
            while (packet_used[slot])
                slot = slot + 1;
            packet_used[slot]  = 1'b1;
            packet_head[slot]  = first;
            packet_cells[slot] = cells_wanted;
            packet_voq[slot]   = voq;
            packet_port[slot]  = port;
        end
    endtask

    // Offer one frame of a group on a lane and wait for its answer
    task automatic frame;
        input integer lane;
        input integer port;
        input integer voq;
        input integer cells_wanted;
        begin
            @(posedge clk);
            #1;
            adm_voq[9 * lane +: 9]   = voq;
            adm_port[3 * lane +: 3]  = port;
            adm_cells[5 * lane +: 5] = cells_wanted;
            adm_drop[lane]           = 1'b0;
            adm_valid[lane]          = 1'b1;
            @(negedge clk);
            while (!adm_ready[lane])
                @(negedge clk);
            @(posedge clk);
            #1 adm_valid[lane] = 1'b0;
            @(negedge clk);
            while (!adm_done[lane])
                @(negedge clk);
            if (adm_accept[lane])
                take_cells(lane, voq, port, cells_wanted);
            repeat (3) @(posedge clk);
            #1;
        end
    endtask

    // free a held packet by slot
    task automatic free_slot;
        input integer slot;
        begin
            @(posedge clk);
            #1;
            packet_used[slot] = 1'b0;
            free_head  = packet_head[slot];
            free_cells = packet_cells[slot];
            free_voq   = packet_voq[slot];
            free_port  = packet_port[slot];
            free_valid = 1'b1;
            @(negedge clk);
            while (!free_ready)
                @(negedge clk);
            @(posedge clk);
            #1 free_valid = 1'b0;
            repeat (3) @(posedge clk);
            #1;
        end
    endtask

    task free_all;
        integer slot;
        begin
            for (slot = 0; slot < 256; slot = slot + 1)
                if (packet_used[slot])
                    free_slot(slot);
            repeat (120) @(posedge clk);
            #1;
        end
    endtask

    // Hold a RESERVE write until the cell manager takes it
    task automatic reserve;
        input integer group_number;
        input integer reservation;
        input integer code;
        integer takes;
        begin
            @(posedge clk);
            #1;
            reserve_group = group_number;
            reserve_value = {code[3:0], reservation[11:0]};
            reserve_valid = 1'b1;
            @(negedge clk);
            while (!reserve_take)
                @(negedge clk);
            @(posedge clk);
            #1 reserve_valid = 1'b0;
            takes = 0;
            repeat (4) begin
                @(negedge clk);
                if (reserve_take)
                    takes = takes + 1;
            end
            check(takes == 0, "reserve_take lasts one cycle");
            @(posedge clk);
            #1;
        end
    endtask

    task set_voq_limit;
        input integer voq;
        input integer limit;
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

    // Read GROUP_CELLS of every group through the host port
    task check_group_reads;
        input integer expect_zero;
        integer g;
        begin
            for (g = 0; g < 32; g = g + 1) begin
                @(posedge clk);
                #1 group_read_group = g;
                @(posedge clk);
                @(posedge clk);
                #1;
                if (group_read_cells !== (expect_zero ? 12'd0 : model_cells[g][11:0])) begin
                    check(1'b0, "GROUP_CELLS read");
                    $display("  group %0d reads %0d, expected %0d", g, group_read_cells,
                             expect_zero ? 0 : model_cells[g]);
                end else
                    passed = passed + 1;
            end
        end
    endtask

    task expect_exempt;
        input [7:0] ports;
        input [8*48-1:0] what;
        begin
            repeat (3) @(posedge clk);
            #1;
            check(port_exempt === ports, what);
            if (port_exempt !== ports)
                $display("  port_exempt %b, expected %b", port_exempt, ports);
        end
    endtask

    task wait_init;
        begin
            while (!init_done)
                @(posedge clk);
            repeat (2) @(posedge clk);
            #1;
        end
    endtask

    task model_reset_counts;
        integer k;
        begin
            for (k = 0; k < 32; k = k + 1)
                model_cells[k] = 0;
            for (k = 0; k < 512; k = k + 1)
                model_voq[k] = 0;
            for (k = 0; k < 256; k = k + 1)
                packet_used[k] = 1'b0;
            model_free = CELLS;
            asked_head = asked_tail;
            freed_head = freed_tail;
            written_head = written_tail;
        end
    endtask

    // fill the buffer from group 31 (port 7, class 3) until a few cells are left
    task fill_to;
        input integer left;
        begin
            while (free_count - left >= 24)
                frame(1, 7, 127 * 4 + 3, 24);
            if (free_count > left)
                frame(1, 7, 127 * 4 + 3, free_count - left);
        end
    endtask

    integer k, slot_a, ready_seen, reserve_sum, lane_pick, port_pick, class_pick;

    initial begin
        for (index = 0; index < 32; index = index + 1) begin
            model_reserve[index] = 0;
            model_code[index] = 0;
        end
        for (index = 0; index < 512; index = index + 1)
            model_limit[index] = 2560;
        model_reset_counts;

        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        cfg_rst = 1'b0;

        $display("reset values");
        fork
            begin
                while (!init_done) begin
                    if (group_read_cells !== 12'd0 || shared_free !== 12'd0 || port_exempt !== 8'd0) begin
                        check(1'b0, "GROUP_CELLS, SHARED_FREE and exemptions read 0 during initialization");
                        @(posedge init_done);
                    end
                    @(negedge clk);
                end
                passed = passed + 1;
            end
            group_read_group = 5'd3;
        join
        wait_init;
        check(dut.reserved_unused == 0 && dut.shared_used == 0, "U and S zero after rst_n");
        check(shared_free == CELLS && free_count == CELLS, "SHARED_FREE equals FREE_CELLS at reset");
        for (k = 0; k < 32; k = k + 1)
            check(dut.group_reserve[k] === 16'd0 && dut.group_count[k] === 12'd0, "RESERVE copy and counts after rst_n");
        check_group_reads(0);
        check(port_exempt == 8'd0, "no port exempt at reset");

        $display("RESERVE operation");
        reserve(5, 100, 0);
        repeat (3) @(posedge clk);
        check(dut.reserved_unused == 100 && shared_free == CELLS - 100, "U and SHARED_FREE after a reservation");
        frame(0, 1, 4 * 9 + 1, 24);
        check(last_accept && model_cells[5] == 24, "frame inside a reservation");
        check(dut.reserved_unused == 76 && shared_free == CELLS - 100, "reserved cells leave SHARED_FREE alone");
        frame(0, 1, 4 * 9 + 1, 24);
        frame(0, 1, 4 * 9 + 1, 24);
        frame(0, 1, 4 * 9 + 1, 24);
        frame(0, 1, 4 * 9 + 1, 24);
        check(model_cells[5] == 120 && dut.shared_used == 20 && dut.reserved_unused == 0,
              "frame across the reservation splits into reserved and shared cells");
        check_group_reads(0);

        $display("RESERVE ahead of a lane and a free in one cycle");
        slot_a = 0;
        while (!packet_used[slot_a])
            slot_a = slot_a + 1;
        @(posedge clk);
        #1;
        free_head  = packet_head[slot_a];
        free_cells = packet_cells[slot_a];
        free_voq   = packet_voq[slot_a];
        free_port  = packet_port[slot_a];
        packet_used[slot_a] = 1'b0;
        fork
            reserve(5, 40, 7);
            frame(0, 1, 4 * 9 + 1, 24);
            begin
                @(posedge clk);
                #1 free_valid = 1'b1;
                @(negedge clk);
                while (!free_ready)
                    @(negedge clk);
                @(posedge clk);
                #1 free_valid = 1'b0;
            end
        join
        repeat (4) @(posedge clk);
        check(three_seen, "RESERVE, lane and free requested in one cycle");
        check(written_head == written_tail, "RESERVE probed");
        check(model_reserve[5] == 40 && model_code[5] == 7, "RESERVE applied");

        $display("reservation lowered below the count");
        free_all;
        reserve(5, 0, 0);
        frame(0, 1, 4 * 9 + 1, 24);
        frame(0, 1, 4 * 9 + 1, 24);
        frame(0, 1, 4 * 9 + 1, 24);
        reserve(5, 24, 8);
        check(dut.shared_used == 48 && dut.reserved_unused == 0, "lowered reservation makes the excess shared");
        reserve(5, 100, 8);
        check(dut.shared_used == 0 && dut.reserved_unused == 28, "raised reservation takes the shared cells back");
        free_all;

        $display("threshold boundaries");
        reserve(5, 0, 0);
        // Fs = 2560 - 2496 = 64 with code 1 (1/64): one shared cell passes
        reserve(31, 2496, 0);
        reserve(8, 0, 1);
        check(shared_free == 64, "Fs of 64");
        frame(0, 2, 4 * 3 + 0, 1);
        check(last_accept, "1 x 64 <= 64 passes at a factor of 1/64");
        check(shared_free == 63, "Fs of 63");
        frame(0, 2, 4 * 3 + 0, 1);
        check(!last_accept && last_cause == 4'd13, "2 x 64 > 63 is shared_limit");
        reserve(8, 0, 2);
        frame(0, 2, 4 * 3 + 0, 1);
        check(!last_accept && last_cause == 4'd13, "2 x 32 > 63 is shared_limit");
        reserve(31, 2495, 2);
        frame(0, 2, 4 * 3 + 0, 1);
        check(last_accept, "2 x 32 <= 64 passes at a factor of 1/32");
        // factor 64: x + s <= 64 Fs
        free_all;
        reserve(31, 0, 0);
        reserve(9, 0, 13);
        for (k = 0; k < 2; k = k + 1)
            frame(0, 2, 4 * 3 + 1, 24);
        frame(0, 2, 4 * 3 + 1, 15);
        check(model_cells[9] == 63, "group 9 holds 63 shared cells");
        reserve(31, CELLS - 63 - 1, 0);
        check(shared_free == 1, "Fs of 1");
        frame(0, 2, 4 * 3 + 1, 1);
        check(last_accept, "63 + 1 <= 64 x 1 passes at a factor of 64");
        check(shared_free == 0, "Fs of 0");
        frame(0, 2, 4 * 3 + 1, 1);
        check(!last_accept && last_cause == 4'd7, "no free shared cell is buffer_full");
        reserve(31, CELLS - 64 - 2, 0);
        check(shared_free == 2, "Fs of 2");
        reserve(9, 0, 12);
        frame(0, 2, 4 * 3 + 1, 1);
        check(!last_accept && last_cause == 4'd13, "64 + 1 > 32 x 2 is shared_limit");
        reserve(9, 0, 14);
        frame(0, 2, 4 * 3 + 1, 1);
        check(last_accept, "code 14 is unlimited");
        reserve(9, 0, 7);
        frame(0, 2, 4 * 3 + 1, 1);
        check(!last_accept && last_cause == 4'd13, "66 > 1 x 1 is shared_limit");
        free_all;

        $display("cause order");
        reserve(31, 0, 0);
        reserve(12, 0, 1);
        set_voq_limit(4 * 20 + 0, 10);
        frame(0, 3, 4 * 20 + 0, 24);
        check(!last_accept && last_cause == 4'd8, "VOQ limit alone");
        frame(0, 3, 4 * 21 + 0, 24);
        frame(0, 3, 4 * 21 + 0, 24);
        check(!last_accept && last_cause == 4'd13, "threshold alone");
        frame(0, 3, 4 * 20 + 0, 24);
        check(!last_accept && last_cause == 4'd13, "shared_limit before voq_limit");
        reserve(31, CELLS - 24 - 10, 0);
        frame(0, 3, 4 * 20 + 0, 24);
        check(!last_accept && last_cause == 4'd7, "buffer_full before shared_limit and voq_limit");
        set_voq_limit(4 * 20 + 0, 2560);
        free_all;

        $display("raised reservation beyond the free cells");
        reserve(31, 0, 0);
        reserve(12, 0, 0);
        fill_to(10);
        check(free_count == 10, "10 cells free");
        reserve(0, 100, 0);
        check(dut.reserved_unused == 100 && shared_free == 0, "U 100 and SHARED_FREE 0");
        frame(0, 0, 4 * 50 + 0, 24);
        check(!last_accept && last_cause == 4'd7, "24 reserved cells with 10 free is buffer_full");
        check(free_count == 10, "FREE_CELLS stays 10");
        frame(0, 0, 4 * 50 + 1, 1);
        check(!last_accept && last_cause == 4'd7, "a shared frame is buffer_full while free < U");
        frame(0, 0, 4 * 50 + 0, 10);
        check(last_accept && free_count == 0, "10 reserved cells with 10 free pass");
        free_all;
        frame(0, 0, 4 * 50 + 0, 24);
        check(last_accept, "the reservation is honoured once cells are freed");
        free_all;

        $display("PAUSE exemption");
        reserve(0, 0, 0);
        for (k = 4; k < 8; k = k + 1)
            reserve(k, 136, 0);
        expect_exempt(8'b0000_0010, "port 1 exempt with 136 in each group");
        frame(0, 1, 4 * 60 + 2, 1);
        expect_exempt(8'b0000_0000, "135 unused in one group ends the exemption");
        free_all;
        expect_exempt(8'b0000_0010, "the free restores the exemption");
        reserve(7, 135, 0);
        expect_exempt(8'b0000_0000, "a reservation of 135 is not exempt");
        reserve(7, 200, 0);
        for (k = 0; k < 2; k = k + 1)
            frame(1, 1, 4 * 61 + 3, 24);
        expect_exempt(8'b0000_0010, "152 unused of 200 stays exempt");
        frame(1, 1, 4 * 61 + 3, 24);
        expect_exempt(8'b0000_0000, "128 unused of 200 is not exempt");

        $display("core reset with reservations kept");
        reserve(20, 300, 9);
        frame(0, 5, 4 * 70 + 0, 24);
        frame(1, 5, 4 * 70 + 0, 12);
        reserve_sum = 136 * 3 + 200 + 300;
        @(posedge clk);
        #1 rst = 1'b1;
        repeat (5) @(posedge clk);
        // a RESERVE write and an admission wait through the reset
        #1 rst = 1'b0;
        model_reset_counts;
        fork
            frame(0, 5, 4 * 70 + 0, 24);
            begin
                ready_seen = 0;
                while (!init_done) begin
                    if (adm_ready != 2'b00 || reserve_take || free_ready)
                        ready_seen = 1;
                    @(negedge clk);
                end
                check(ready_seen == 0, "nothing taken before initialization ends");
                check(dut.reserved_unused == reserve_sum, "U is the sum of the kept reservations before the first admission");
                check(shared_free == CELLS - reserve_sum, "SHARED_FREE at the end of initialization");
            end
        join
        check(last_accept && model_cells[20] == 24 && dut.shared_used == 0, "first admission after the reset uses the reservation");
        for (k = 4; k < 8; k = k + 1)
            check(dut.group_reserve[k][11:0] != 12'd0, "RESERVE copy kept through a core reset");
        expect_exempt(8'b0000_0010, "exemption after a core reset");
        check_group_reads(0);
        free_all;

        $display("configuration reset refills RESERVE");
        @(posedge clk);
        #1 rst = 1'b1;
        cfg_rst = 1'b1;
        repeat (5) @(posedge clk);
        #1 rst = 1'b0;
        cfg_rst = 1'b0;
        for (k = 0; k < 32; k = k + 1) begin
            model_reserve[k] = 0;
            model_code[k] = 0;
        end
        model_reset_counts;
        wait_init;
        check(dut.reserved_unused == 0 && shared_free == CELLS && port_exempt == 8'd0, "reset values after rst_n");
        for (k = 0; k < 32; k = k + 1)
            check(dut.group_reserve[k] === 16'd0, "RESERVE copy refilled");

        $display("mixed RESERVE writes, admissions and frees");
        decisions = 0;
        refused_full = 0;
        refused_shared = 0;
        for (k = 0; k < 600; k = k + 1) begin
            lane_pick  = {$random(seed)} % 2;
            port_pick  = 4 * lane_pick + {$random(seed)} % 2;
            class_pick = {$random(seed)} % 2;
            case ({$random(seed)} % 8)
                0: reserve(4 * port_pick + class_pick, {$random(seed)} % 120, {$random(seed)} % 16);
                1: begin
                    slot_a = {$random(seed)} % 256;
                    while (!packet_used[slot_a] && slot_a < 255)
                        slot_a = slot_a + 1;
                    if (packet_used[slot_a])
                        free_slot(slot_a);
                end
                3:
                    fork
                        frame(0, port_pick, 4 * ({$random(seed)} % 8) + class_pick,
                              1 + {$random(seed)} % 24);
                        frame(1, port_pick, 4 * ({$random(seed)} % 8) + class_pick,
                              1 + {$random(seed)} % 24);
                    join
                default:
                    fork
                        frame(lane_pick, port_pick, 4 * ({$random(seed)} % 8) + class_pick,
                              1 + {$random(seed)} % 24);
                        if ({$random(seed)} % 2)
                            reserve(4 * port_pick + {$random(seed)} % 2, {$random(seed)} % 120,
                                    {$random(seed)} % 16);
                    join
            endcase
            if (k % 100 == 99)
                $display("  %0d steps, %0d decisions (%0d buffer_full, %0d shared_limit), free %0d, Fs %0d, %0d passed, %0d failed so far",
                         k + 1, decisions, refused_full, refused_shared, free_count, shared_free, passed, failed);
        end
        check(refused_shared > 10 && refused_full > 10, "mixed steps reach both buffer causes");
        free_all;
        check_group_reads(0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

    initial begin
        #2000000;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule
