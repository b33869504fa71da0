// Ingress lane testbench

`timescale 1ns / 1ps

module tb_ingress_lane;

    // test selection: 0 line rate at FRAME_LENGTH, 1 drops and refusals
    parameter MODE = 0;
    parameter FRAME_LENGTH = 65;
    parameter FRAMES = 120;

    localparam CELLS = 2560;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg cfg_rst = 1'b1;

    always #5 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    integer seed = 3;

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

    // ------------------------------------------------------------------
    // Frame plan: length, VLAN, status and expected outcome per frame

    // port enable and the VOQ limit used by MODE 1
    reg [7:0] port_enable = 8'hFF;

    function [10:0] frame_length;
        input integer port;
        input integer index;
        begin
            if (MODE == 0)
                frame_length = FRAME_LENGTH;
            else
                frame_length = 64 + ((index * 37 + port * 11) % 200);
        end
    endfunction

    // MAC status: bad frames only in MODE 1
    function frame_good;
        input integer port;
        input integer index;
        begin
            frame_good = (MODE == 0) || ((index + port) % 7 != 3);
        end
    endfunction

    function [11:0] frame_vid;
        input integer port;
        input integer index;
        begin
            frame_vid = (MODE == 0) ? (port * 5 + index) % 60 : (index * 3 + port) % 64;
        end
    endfunction

    function [7:0] frame_byte;
        input integer port;
        input integer index;
        input integer offset;
        begin
            frame_byte = (port * 29 + index * 7 + offset * 13 + (offset >> 8)) & 8'hFF;
        end
    endfunction

    // VLAN table model: VID 63 is not valid, VID 62 fails parity
    function [8:0] vid_voq;
        input [11:0] vid;
        input [2:0]  pcp;
        begin
            vid_voq = {vid[6:0], pcp[1:0]};
        end
    endfunction

    // ------------------------------------------------------------------
    // Port models: frame k of a port arrives at its line-rate time

    // core cycles per frame at 1 Gb/s and 75 MHz, with preamble and gap
    function integer arrival_cycle;
        input integer port;
        input integer index;
        integer k, total;
        begin
            total = 0;
            for (k = 0; k < index; k = k + 1)
                total = total + (frame_length(port, k) + 20) * 8 * 75;
            arrival_cycle = 2800 + port * 3 + total / 1000;
        end
    endfunction

    reg  [7:0]   stat_valid;
    wire [7:0]   stat_ready;
    reg  [7:0]   stat_good;
    reg  [31:0]  stat_cause;
    reg  [87:0]  stat_length;
    reg  [7:0]   stat_tagged;
    reg  [95:0]  stat_vid;
    reg  [23:0]  stat_pcp;
    reg  [7:0]   data_valid;
    wire [7:0]   data_ready;
    reg  [511:0] data;
    reg  [7:0]   data_last;

    integer stat_index   [0:7];
    integer data_index   [0:7];
    integer data_word    [0:7];
    integer frames_taken [0:7];
    integer max_backlog  [0:7];
    integer next_arrival [0:7];
    integer stat_port, backlog_port, data_port, class_port;

    // present the next status when its frame has arrived
    always @(posedge clk) begin
        for (stat_port = 0; stat_port < 8; stat_port = stat_port + 1) begin
            if (stat_valid[stat_port] && stat_ready[stat_port]) begin
                stat_index[stat_port] = stat_index[stat_port] + 1;
                frames_taken[stat_port] = frames_taken[stat_port] + 1;
                next_arrival[stat_port] = arrival_cycle(stat_port, stat_index[stat_port]);
            end
        end
        #1;
        for (stat_port = 0; stat_port < 8; stat_port = stat_port + 1) begin
            if (stat_index[stat_port] < FRAMES && cycle >= next_arrival[stat_port]) begin
                stat_valid[stat_port] = 1'b1;
                stat_good[stat_port]  = frame_good(stat_port, stat_index[stat_port]);
                stat_cause[4 * stat_port +: 4] = (stat_index[stat_port] + stat_port) % 5;
                stat_length[11 * stat_port +: 11] = frame_length(stat_port, stat_index[stat_port]);
                stat_tagged[stat_port] = 1'b1;
                stat_vid[12 * stat_port +: 12] = frame_vid(stat_port, stat_index[stat_port]);
                stat_pcp[3 * stat_port +: 3] = stat_index[stat_port] % 8;
            end else begin
                stat_valid[stat_port] = 1'b0;
            end
        end
    end

    // measure how many frames have arrived but wait for their lane
    integer waiting;

    always @(posedge clk) begin
        for (backlog_port = 0; backlog_port < 8; backlog_port = backlog_port + 1) begin
            waiting = 0;
            while (stat_index[backlog_port] + waiting < FRAMES &&
                   cycle >= arrival_cycle(backlog_port, stat_index[backlog_port] + waiting) && waiting < 8)
                waiting = waiting + 1;
            if (waiting > max_backlog[backlog_port])
                max_backlog[backlog_port] = waiting;
        end
    end

    // data words of the frame after the last one fully read
    function integer word_count;
        input integer port;
        input integer index;
        begin
            word_count = frame_good(port, index) ? (frame_length(port, index) + 7) / 8 : 0;
        end
    endfunction

    integer byte_index;
    reg [63:0] word_value;

    always @(posedge clk) begin
        for (data_port = 0; data_port < 8; data_port = data_port + 1) begin
            if (data_valid[data_port] && data_ready[data_port]) begin
                data_word[data_port] = data_word[data_port] + 1;
                if (data_last[data_port]) begin
                    data_index[data_port] = data_index[data_port] + 1;
                    data_word[data_port] = 0;
                end
            end
        end
        #1;
        for (data_port = 0; data_port < 8; data_port = data_port + 1) begin
            while (data_index[data_port] < stat_index[data_port] &&
                   word_count(data_port, data_index[data_port]) == 0)
                data_index[data_port] = data_index[data_port] + 1;
            if (data_index[data_port] < stat_index[data_port]) begin
                data_valid[data_port] = 1'b1;
                data_last[data_port] = data_word[data_port] ==
                                        word_count(data_port, data_index[data_port]) - 1;
                for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                    word_value[8 * byte_index +: 8] =
                        (8 * data_word[data_port] + byte_index < frame_length(data_port, data_index[data_port])) ?
                        frame_byte(data_port, data_index[data_port], 8 * data_word[data_port] + byte_index) : 8'd0;
                data[64 * data_port +: 64] = word_value;
            end else begin
                data_valid[data_port] = 1'b0;
                data_last[data_port] = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Classifier models, result two cycles after the lookup

    wire [7:0]  lookup_valid;
    wire [1:0]  lookup_tagged;
    wire [23:0] lookup_vid;
    wire [5:0]  lookup_pcp;
    reg  [7:0]  result_valid, result_ok;
    reg  [31:0] result_cause;
    reg  [71:0] result_voq;
    reg  [7:0]  lookup_delay;
    reg  [8:0]  voq_delay [0:7];
    reg  [3:0]  cause_delay [0:7];
    reg         ok_delay [0:7];
    reg  [11:0] vid_now;
    integer     lane_of;

    always @(posedge clk) begin
        for (class_port = 0; class_port < 8; class_port = class_port + 1) begin
            lane_of = class_port / 4;
            result_valid[class_port] <= lookup_delay[class_port];
            result_ok[class_port]    <= ok_delay[class_port];
            result_cause[4 * class_port +: 4] <= cause_delay[class_port];
            result_voq[9 * class_port +: 9]   <= voq_delay[class_port];
            lookup_delay[class_port] <= lookup_valid[class_port];
            vid_now = lookup_vid[12 * lane_of +: 12];
            ok_delay[class_port]    <= vid_now < 12'd62;
            cause_delay[class_port] <= vid_now == 12'd63 ? 4'd5 : vid_now == 12'd62 ? 4'd6 : 4'd0;
            voq_delay[class_port]   <= vid_voq(vid_now, lookup_pcp[3 * lane_of +: 3]);
        end
    end

    // ------------------------------------------------------------------
    // Cell manager and the two lanes

    wire        init_done, wr_slot;
    wire [1:0]  adm_valid, adm_ready, adm_drop, adm_done, adm_accept;
    wire [17:0] adm_voq;
    wire [5:0]  adm_port;
    wire [9:0]  adm_cells;
    wire [7:0]  adm_drop_cause, adm_cause;
    wire [1:0]  alloc_valid, alloc_take, chain_wr;
    wire [23:0] alloc_cell, chain_from, chain_to;
    wire [1:0]  buf_wr_en;
    wire [27:0] buf_wr_row;
    wire [255:0] buf_wr_data;
    wire [1:0]  link_valid;
    reg  [1:0]  link_ready = 2'b11;
    wire [17:0] link_voq;
    wire [23:0] link_cell;
    wire [21:0] link_length;
    wire [5:0]  link_port;
    wire [1:0]  drop_valid, rx_valid, admit_valid;
    wire [5:0]  drop_port, rx_port, admit_port;
    wire [7:0]  drop_cause;
    wire [21:0] rx_length, admit_length;
    wire [7:0]  probe_stat_take;

    reg         free_valid = 1'b0;
    wire        free_ready;
    reg  [11:0] free_head = 12'd0;
    reg  [4:0]  free_cells = 5'd0;
    reg  [8:0]  free_voq = 9'd0;
    reg  [2:0]  free_port = 3'd0;
    wire [11:0] next_rd_data, free_count, voq_limit_rdata;
    reg         voq_limit_wr = 1'b0;
    reg  [8:0]  voq_limit_addr = 9'd0;
    reg  [11:0] voq_limit_wdata = 12'd0;
    wire        probe_adm_done, probe_adm_accept, probe_free_taken;
    wire [3:0]  probe_adm_cause;
    wire [2:0]  probe_adm_port;
    wire [8:0]  probe_adm_voq;

    cell_manager cells (
        .clk(clk), .rst(rst), .cfg_rst(cfg_rst), .init_done(init_done), .wr_slot(wr_slot),
        .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_voq(adm_voq), .adm_port(adm_port),
        .adm_cells(adm_cells), .adm_drop(adm_drop), .adm_drop_cause(adm_drop_cause),
        .adm_done(adm_done), .adm_accept(adm_accept), .adm_cause(adm_cause),
        .alloc_valid(alloc_valid), .alloc_cell(alloc_cell), .alloc_take(alloc_take),
        .chain_wr(chain_wr), .chain_from(chain_from), .chain_to(chain_to),
        .free_valid(free_valid), .free_ready(free_ready), .free_head(free_head),
        .free_cells(free_cells), .free_voq(free_voq), .free_port(free_port),
        .next_rd(1'b0), .next_rd_cell(12'd0), .next_rd_data(next_rd_data),
        .free_count(free_count),
        .voq_limit_wr(voq_limit_wr), .voq_limit_addr(voq_limit_addr),
        .voq_limit_wdata(voq_limit_wdata), .voq_limit_rdata(voq_limit_rdata),
        .port_limit({8{12'd2560}}),
        .reserve_valid(1'b0), .reserve_group(5'd0), .reserve_value(16'd0),
        .group_read_group(5'd0),
        .probe_adm_done(probe_adm_done), .probe_adm_accept(probe_adm_accept),
        .probe_adm_cause(probe_adm_cause), .probe_adm_port(probe_adm_port),
        .probe_adm_voq(probe_adm_voq), .probe_free_taken(probe_free_taken));

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            ingress_lane #(.LANE(lane)) dut (
                .clk(clk), .rst(rst), .wr_slot(wr_slot), .port_enable(port_enable),
                .stat_valid(stat_valid[4 * lane +: 4]), .stat_ready(stat_ready[4 * lane +: 4]),
                .stat_good(stat_good[4 * lane +: 4]), .stat_cause(stat_cause[16 * lane +: 16]),
                .stat_length(stat_length[44 * lane +: 44]), .stat_tagged(stat_tagged[4 * lane +: 4]),
                .stat_vid(stat_vid[48 * lane +: 48]), .stat_pcp(stat_pcp[12 * lane +: 12]),
                .data_valid(data_valid[4 * lane +: 4]), .data_ready(data_ready[4 * lane +: 4]),
                .data(data[256 * lane +: 256]), .data_last(data_last[4 * lane +: 4]),
                .lookup_valid(lookup_valid[4 * lane +: 4]), .lookup_tagged(lookup_tagged[lane]),
                .lookup_vid(lookup_vid[12 * lane +: 12]), .lookup_pcp(lookup_pcp[3 * lane +: 3]),
                .result_valid(result_valid[4 * lane +: 4]), .result_ok(result_ok[4 * lane +: 4]),
                .result_cause(result_cause[16 * lane +: 16]), .result_voq(result_voq[36 * lane +: 36]),
                .adm_valid(adm_valid[lane]), .adm_ready(adm_ready[lane]),
                .adm_voq(adm_voq[9 * lane +: 9]), .adm_port(adm_port[3 * lane +: 3]),
                .adm_cells(adm_cells[5 * lane +: 5]), .adm_drop(adm_drop[lane]),
                .adm_drop_cause(adm_drop_cause[4 * lane +: 4]), .adm_done(adm_done[lane]),
                .adm_accept(adm_accept[lane]), .adm_cause(adm_cause[4 * lane +: 4]),
                .alloc_valid(alloc_valid[lane]), .alloc_cell(alloc_cell[12 * lane +: 12]),
                .alloc_take(alloc_take[lane]), .chain_wr(chain_wr[lane]),
                .chain_from(chain_from[12 * lane +: 12]), .chain_to(chain_to[12 * lane +: 12]),
                .buf_wr_en(buf_wr_en[lane]), .buf_wr_row(buf_wr_row[14 * lane +: 14]),
                .buf_wr_data(buf_wr_data[128 * lane +: 128]),
                .link_valid(link_valid[lane]), .link_ready(link_ready[lane]),
                .link_voq(link_voq[9 * lane +: 9]), .link_cell(link_cell[12 * lane +: 12]),
                .link_length(link_length[11 * lane +: 11]), .link_port(link_port[3 * lane +: 3]),
                .drop_valid(drop_valid[lane]), .drop_port(drop_port[3 * lane +: 3]),
                .drop_cause(drop_cause[4 * lane +: 4]),
                .rx_valid(rx_valid[lane]), .rx_port(rx_port[3 * lane +: 3]),
                .rx_length(rx_length[11 * lane +: 11]),
                .admit_valid(admit_valid[lane]), .admit_port(admit_port[3 * lane +: 3]),
                .admit_length(admit_length[11 * lane +: 11]),
                .probe_stat_take(probe_stat_take[4 * lane +: 4]));
        end
    endgenerate

    // ------------------------------------------------------------------
    // Buffer and next-cell shadows, merged with an OR as in the device

    reg [127:0] shadow_row  [0:4 * CELLS - 1];
    reg [11:0]  shadow_next [0:CELLS - 1];
    integer     rows_written [0:1];

    wire        merged_wr_en   = buf_wr_en[0] | buf_wr_en[1];
    wire [13:0] merged_wr_row  = buf_wr_row[13:0] | buf_wr_row[27:14];
    wire [127:0] merged_wr_data = buf_wr_data[127:0] | buf_wr_data[255:128];

    always @(posedge clk) begin
        if (buf_wr_en[0] && wr_slot != 1'b0) check(1'b0, "lane 0 wrote outside its slot");
        if (buf_wr_en[1] && wr_slot != 1'b1) check(1'b0, "lane 1 wrote outside its slot");
        if (chain_wr[0] && wr_slot != 1'b0) check(1'b0, "lane 0 chained outside its slot");
        if (chain_wr[1] && wr_slot != 1'b1) check(1'b0, "lane 1 chained outside its slot");
        if (!buf_wr_en[0] && (buf_wr_row[13:0] != 0 || buf_wr_data[127:0] != 0))
            check(1'b0, "lane 0 write outputs not cleared outside its slot");
        if (!buf_wr_en[1] && (buf_wr_row[27:14] != 0 || buf_wr_data[255:128] != 0))
            check(1'b0, "lane 1 write outputs not cleared outside its slot");
        if (merged_wr_en) begin
            shadow_row[merged_wr_row] <= merged_wr_data;
            rows_written[wr_slot] = rows_written[wr_slot] + 1;
        end
        if (chain_wr[0]) shadow_next[chain_from[11:0]] <= chain_to[11:0];
        if (chain_wr[1]) shadow_next[chain_from[23:12]] <= chain_to[23:12];
    end

    // ------------------------------------------------------------------
    // Link requests: check each frame's rows, then free its cells

    integer linked_index [0:7];
    integer linked_count [0:7];
    integer linked_total = 0;
    integer last_link_cycle = 0;
    integer row, cell_now, offset, expect_index;
    reg [127:0] expect_row;
    reg         frame_ok;

    reg [11:0] free_queue_head  [0:255];
    reg [4:0]  free_queue_cells [0:255];
    reg [8:0]  free_queue_voq   [0:255];
    reg [2:0]  free_queue_port  [0:255];
    integer    free_queue_in = 0;
    integer    free_queue_out = 0;

    // whether frame k of a port should be admitted in this test
    function expect_admit;
        input integer port;
        input integer index;
        reg [11:0] vid;
        begin
            vid = frame_vid(port, index);
            expect_admit = frame_good(port, index) && port_enable[port] && vid < 62 &&
                           !(MODE == 1 && vid_voq(vid, index % 8) == 9'd21);
        end
    endfunction

    integer link_lane, port_now;

    always @(posedge clk) begin
        for (link_lane = 0; link_lane < 2; link_lane = link_lane + 1) begin
            if (link_valid[link_lane] && link_ready[link_lane]) begin
                port_now = link_port[3 * link_lane +: 3];
                // skip the frames of this port that should not be linked
                expect_index = linked_index[port_now];
                while (expect_index < FRAMES && !expect_admit(port_now, expect_index))
                    expect_index = expect_index + 1;
                frame_ok = port_now / 4 == link_lane &&
                           link_length[11 * link_lane +: 11] == frame_length(port_now, expect_index) &&
                           link_voq[9 * link_lane +: 9] ==
                               vid_voq(frame_vid(port_now, expect_index), expect_index % 8);
                cell_now = link_cell[12 * link_lane +: 12];
                for (row = 0; row < (frame_length(port_now, expect_index) + 15) / 16; row = row + 1) begin
                    if (row != 0 && row % 4 == 0)
                        cell_now = shadow_next[cell_now];
                    for (offset = 0; offset < 16; offset = offset + 1)
                        expect_row[8 * offset +: 8] = (16 * row + offset < frame_length(port_now, expect_index)) ?
                            frame_byte(port_now, expect_index, 16 * row + offset) : 8'd0;
                    if (shadow_row[4 * cell_now + row % 4] !== expect_row)
                        frame_ok = 1'b0;
                end
                check(frame_ok, "linked frame has the expected port, length, VOQ and rows");
                if (!frame_ok && failed < 20)
                    $display("  port %0d frame %0d length %0d voq %0d",
                             port_now, expect_index, link_length[11 * link_lane +: 11],
                             link_voq[9 * link_lane +: 9]);
                linked_index[port_now] = expect_index + 1;
                linked_count[port_now] = linked_count[port_now] + 1;
                linked_total = linked_total + 1;
                last_link_cycle = cycle;
                free_queue_head[free_queue_in % 256]  = link_cell[12 * link_lane +: 12];
                free_queue_cells[free_queue_in % 256] = (link_length[11 * link_lane +: 11] + 63) / 64;
                free_queue_voq[free_queue_in % 256]   = link_voq[9 * link_lane +: 9];
                free_queue_port[free_queue_in % 256]  = port_now;
                free_queue_in = free_queue_in + 1;
            end
        end
    end

    // free linked packets in order, one request at a time
    always @(posedge clk) begin
        if (free_valid && free_ready)
            free_queue_out = free_queue_out + 1;
        #1;
        if (free_queue_out < free_queue_in) begin
            free_valid = 1'b1;
            free_head  = free_queue_head[free_queue_out % 256];
            free_cells = free_queue_cells[free_queue_out % 256];
            free_voq   = free_queue_voq[free_queue_out % 256];
            free_port  = free_queue_port[free_queue_out % 256];
        end else begin
            free_valid = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Events

    integer drops [0:7][0:15];
    integer received [0:7];
    integer admitted [0:7];
    integer admitted_bytes [0:7];
    integer cause_index, event_lane;

    always @(posedge clk) begin
        for (event_lane = 0; event_lane < 2; event_lane = event_lane + 1) begin
            if (drop_valid[event_lane])
                drops[drop_port[3 * event_lane +: 3]][drop_cause[4 * event_lane +: 4]] =
                    drops[drop_port[3 * event_lane +: 3]][drop_cause[4 * event_lane +: 4]] + 1;
            if (rx_valid[event_lane])
                received[rx_port[3 * event_lane +: 3]] = received[rx_port[3 * event_lane +: 3]] + 1;
            if (admit_valid[event_lane]) begin
                admitted[admit_port[3 * event_lane +: 3]] = admitted[admit_port[3 * event_lane +: 3]] + 1;
                admitted_bytes[admit_port[3 * event_lane +: 3]] =
                    admitted_bytes[admit_port[3 * event_lane +: 3]] + admit_length[11 * event_lane +: 11];
            end
        end
    end

    // ------------------------------------------------------------------
    // Run

    integer port, index, want, want_bytes, want_received, last_arrival, lag, total_rows, want_rows;
    integer want_drops [0:15];
    reg [11:0] vid_check;

    initial begin
        stat_valid = 8'd0;
        data_valid = 8'd0;
        data_last = 8'd0;
        lookup_delay = 8'd0;
        rows_written[0] = 0;
        rows_written[1] = 0;
        for (port = 0; port < 8; port = port + 1) begin
            stat_index[port] = 0;
            data_index[port] = 0;
            data_word[port] = 0;
            frames_taken[port] = 0;
            max_backlog[port] = 0;
            next_arrival[port] = arrival_cycle(port, 0);
            linked_index[port] = 0;
            linked_count[port] = 0;
            received[port] = 0;
            admitted[port] = 0;
            admitted_bytes[port] = 0;
            for (cause_index = 0; cause_index < 16; cause_index = cause_index + 1)
                drops[port][cause_index] = 0;
        end
        if (MODE == 1)
            port_enable = 8'b1101_1111;

        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        cfg_rst = 1'b0;
        while (!init_done) @(posedge clk);

        // close one VOQ so that its frames are refused
        if (MODE == 1) begin
            #1;
            voq_limit_wr = 1'b1;
            voq_limit_addr = 9'd21;
            voq_limit_wdata = 12'd0;
            @(posedge clk);
            #1 voq_limit_wr = 1'b0;
        end

        if (MODE == 0)
            $display("line rate, %0d-byte frames, %0d frames on each of 8 ports", FRAME_LENGTH, FRAMES);
        else
            $display("mixed lengths with MAC drops, a disabled port, VLAN drops and refusals");

        last_arrival = 0;
        for (port = 0; port < 8; port = port + 1)
            if (arrival_cycle(port, FRAMES - 1) > last_arrival)
                last_arrival = arrival_cycle(port, FRAMES - 1);

        while (cycle < last_arrival + 2000) begin
            repeat (1000) @(posedge clk);
            if (cycle % 4000 < 1000)
                $display("  cycle %0d: %0d frames linked, %0d passed, %0d failed so far",
                         cycle, linked_total, passed, failed);
        end

        // every frame taken and each port's words consumed exactly
        for (port = 0; port < 8; port = port + 1) begin
            check(frames_taken[port] == FRAMES, "every status taken");
            check(data_index[port] == FRAMES && data_word[port] == 0, "every data word read, none extra");
        end

        // expected events per port
        for (port = 0; port < 8; port = port + 1) begin
            want = 0;
            want_bytes = 0;
            want_received = 0;
            for (cause_index = 0; cause_index < 16; cause_index = cause_index + 1)
                want_drops[cause_index] = 0;
            for (index = 0; index < FRAMES; index = index + 1) begin
                vid_check = frame_vid(port, index);
                if (!frame_good(port, index)) begin
                    want_drops[(index + port) % 5] = want_drops[(index + port) % 5] + 1;
                end else begin
                    want_received = want_received + 1;
                    if (!port_enable[port])
                        want_drops[11] = want_drops[11] + 1;
                    else if (vid_check == 63)
                        want_drops[5] = want_drops[5] + 1;
                    else if (vid_check == 62)
                        want_drops[6] = want_drops[6] + 1;
                    else if (!expect_admit(port, index))
                        want_drops[8] = want_drops[8] + 1;
                    else begin
                        want = want + 1;
                        want_bytes = want_bytes + frame_length(port, index);
                    end
                end
            end
            check(admitted[port] == want && admitted_bytes[port] == want_bytes, "admitted frames and bytes");
            check(received[port] == want_received, "received frames");
            check(linked_count[port] == want, "every admitted frame linked");
            for (cause_index = 0; cause_index < 16; cause_index = cause_index + 1)
                check(drops[port][cause_index] == want_drops[cause_index], "drop count per cause");
            $display("  port %0d: received %0d, admitted %0d, drops fcs %0d runt %0d vlan %0d/%0d limit %0d disabled %0d, backlog %0d",
                     port, received[port], admitted[port], drops[port][0], drops[port][1],
                     drops[port][5], drops[port][6], drops[port][8], drops[port][11], max_backlog[port]);
        end

        // rows written and the rate
        want_rows = 0;
        for (port = 0; port < 8; port = port + 1)
            for (index = 0; index < FRAMES; index = index + 1)
                if (expect_admit(port, index))
                    want_rows = want_rows + (frame_length(port, index) + 15) / 16;
        total_rows = rows_written[0] + rows_written[1];
        check(total_rows == want_rows, "rows written");
        lag = last_link_cycle - last_arrival;
        $display("  rows written %0d (lane 0 %0d, lane 1 %0d), expected %0d",
                 total_rows, rows_written[0], rows_written[1], want_rows);
        $display("  last frame arrived at cycle %0d, last link request at %0d, lag %0d cycles",
                 last_arrival, last_link_cycle, lag);
        if (MODE == 0) begin
            // a lane that falls behind builds a backlog that grows with the run
            for (port = 0; port < 8; port = port + 1)
                check(max_backlog[port] <= 2, "port backlog stays within two frames");
            check(lag < 40 + (FRAME_LENGTH + 15) / 16 * 2 * 4, "lane keeps up with line rate");
        end
        check(free_count == CELLS, "every cell freed at the end");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
