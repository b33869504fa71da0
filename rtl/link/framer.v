// Fabric link framer

module framer (
    // core side
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        link_run,
    output wire        framer_training,
    input  wire        report_valid,
    output wire        report_ready,
    input  wire [8:0]  report_voq,
    input  wire [11:0] report_cells,
    output wire        done_valid,
    output wire [15:0] done_seq,

    // link side
    input  wire        link_clk,
    input  wire        link_rst,
    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [143:0] fifo_data,
    input  wire        fifo_more,
    input  wire        grant_alive,
    input  wire        grant_aligned,
    output reg  [63:0] lane_word
);

`include "crc_lib.vh"

    localparam [63:0] TRAINING_WORD = 64'h4B4B_4B4B_4B4B_4B4B;
    localparam [7:0]  SYNC = 8'h5C;
    localparam [11:0] NO_REPORT = 12'd4095;

    // Start a packet once two more entries are waiting behind its header,
    // or once the header entry has been held for this many cycles.
    localparam [2:0]  START_AGE = 3'd4;
    localparam [3:0]  CLOCK_TIMEOUT = 4'd15;

    // crossings to and from the core
    wire run_sync, aligned_sync, alive_sync;

    sync_bit run_to_link (.clk(link_clk), .rst(link_rst), .d(link_run), .q(run_sync));
    sync_bit aligned_to_link (.clk(link_clk), .rst(link_rst), .d(grant_aligned), .q(aligned_sync));
    sync_bit alive_to_link (.clk(link_clk), .rst(link_rst), .d(grant_alive), .q(alive_sync));

    reg training;

    sync_bit training_to_core (
        .clk(core_clk), .rst(core_rst), .d(training), .q(framer_training));

    wire either_rst = core_rst | link_rst;
    wire fifo_core_rst, fifo_link_rst;

    reset_sync core_pair (.clk(core_clk), .rst_in(either_rst), .rst_out(fifo_core_rst));
    reset_sync link_pair (.clk(link_clk), .rst_in(either_rst), .rst_out(fifo_link_rst));

    wire        report_out_valid;
    reg         report_take;
    wire [20:0] report_out;

    // Levels are not needed. The done FIFO cannot fill, because the core
    // takes an entry every cycle and at most one is written per frame.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  report_level, done_level;
    wire        done_room;
    /* verilator lint_on UNUSEDSIGNAL */

    async_fifo #(.WIDTH(21), .DEPTH_LOG2(4)) report_fifo (
        .wr_clk(core_clk), .wr_rst(fifo_core_rst),
        .wr_valid(report_valid), .wr_ready(report_ready),
        .wr_data({report_cells, report_voq}), .wr_level(report_level),
        .rd_clk(link_clk), .rd_rst(fifo_link_rst),
        .rd_valid(report_out_valid), .rd_ready(report_take),
        .rd_data(report_out));

    reg        done_push;
    reg [15:0] done_push_seq;

    async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) done_fifo (
        .wr_clk(link_clk), .wr_rst(fifo_link_rst),
        .wr_valid(done_push), .wr_ready(done_room), .wr_data(done_push_seq),
        .wr_level(done_level),
        .rd_clk(core_clk), .rd_rst(fifo_core_rst),
        .rd_valid(done_valid), .rd_ready(1'b1), .rd_data(done_seq));

    // grant clock monitor
    reg       alive_last;
    reg [3:0] quiet;
    reg       clock_lost;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            alive_last <= 1'b0;
            quiet <= 4'd0;
            clock_lost <= 1'b1;
        end else begin
            alive_last <= alive_sync;
            if (alive_sync != alive_last) begin
                quiet <= 4'd0;
                clock_lost <= 1'b0;
            end else if (quiet == CLOCK_TIMEOUT) begin
                clock_lost <= 1'b1;
            end else begin
                quiet <= quiet + 4'd1;
            end
        end
    end

    // entry buffer: current entry and one behind it
    reg [143:0] entry, entry_next;
    reg         entry_valid, entry_next_valid;
    reg         half;
    reg [2:0]   entry_age, entry_next_age;

    wire [71:0] word0 = entry[71:0];
    wire [71:0] word1 = entry[143:72];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] head = half ? word1 : word0;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        head_valid = entry_valid && head[64];
    wire        head_first = head[65];
    wire        head_last = head[66];
    wire        head_bad = head[67];
    wire        head_report = head[68];
    wire        head_final = half || !word1[64];

    // backlog reports waiting for a slot
    reg  [2:0]  report_held;
    reg  [8:0]  held_voq [0:2];
    reg  [11:0] held_cells [0:2];

    wire [20:0] report0 = report_held[0] ? {held_cells[0], held_voq[0]} : {NO_REPORT, 9'd0};
    wire [20:0] report1 = report_held[1] ? {held_cells[1], held_voq[1]} : {NO_REPORT, 9'd0};
    wire [20:0] report2 = report_held[2] ? {held_cells[2], held_voq[2]} : {NO_REPORT, 9'd0};
    wire [63:0] idle_word = {report2, report1, report0, 1'b0};

    // frame state
    reg  [4:0]  slot;
    reg         in_packet;
    reg  [15:0] packet_seq;
    reg  [4:0]  frame_start;
    reg  [2:0]  frame_ends;
    reg  [3:0]  frame_status;
    reg  [15:0] frame_seq;
    reg         fault_held;

    // select the word for this slot
    wire control_slot = (slot == 5'd31);
    wire start_ok = (entry_age >= START_AGE)
                 || (entry_next_valid && fifo_valid)
                 || (fifo_valid && fifo_more);
    wire underrun = in_packet && !control_slot && (!head_valid || head_first || head_report);
    wire stray = !in_packet && !control_slot && head_valid && !head_first && !head_report;
    wire fault_now = clock_lost || !aligned_sync || underrun || stray;
    wire send_training = training || !run_sync || fault_held || fault_now;

    wire send_payload = !send_training && !control_slot && in_packet;
    wire send_header = !send_training && !control_slot && !in_packet
                    && head_valid && head_first && start_ok;
    wire send_report = !send_training && !control_slot && !in_packet
                    && head_valid && head_report;
    wire send_idle = !send_training && !control_slot
                  && !send_payload && !send_header && !send_report;
    wire consume = send_payload || send_header || send_report;
    wire packet_ends = send_payload && head_last;

    wire [63:0] control_word = {16'd0, 7'd0, report0[20:9], report0[8:0],
                                frame_status, frame_ends, frame_start, SYNC};
    wire [63:0] training_control = {16'd0, 7'd0, NO_REPORT, 9'd0,
                                    4'd0, 3'd0, 5'd31, SYNC};

    reg  [63:0] selected;

    always @(*) begin
        if (control_slot)
            selected = send_training ? training_control : control_word;
        else if (send_training)
            selected = TRAINING_WORD;
        else if (send_idle)
            selected = idle_word;
        else
            selected = head[63:0];
    end

    // Drain the FIFO while the core holds the link down, so no word of a
    // cut packet is left for the next run.
    wire drain = !run_sync;
    wire exhausted = consume && head_final;
    wire entry_empty = entry_valid && !word0[64] && !word1[64];
    wire advance = exhausted || entry_empty || drain;

    assign fifo_ready = !entry_next_valid || drain;

    wire fifo_take = fifo_valid && fifo_ready;

    // report slot bookkeeping
    wire take_all = send_idle;
    wire take_one = control_slot && !send_training;

    always @(*) begin
        report_take = report_out_valid && !(report_held[2] && !take_all && !take_one);
    end

    integer r;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            entry <= 144'd0;
            entry_next <= 144'd0;
            entry_valid <= 1'b0;
            entry_next_valid <= 1'b0;
            half <= 1'b0;
            entry_age <= 3'd0;
            entry_next_age <= 3'd0;
        end else begin
            if (entry_age != 3'd7)
                entry_age <= entry_age + 3'd1;
            if (entry_next_age != 3'd7)
                entry_next_age <= entry_next_age + 3'd1;

            if (drain) begin
                entry_valid <= 1'b0;
                entry_next_valid <= 1'b0;
            end else if (advance || !entry_valid) begin
                if (entry_next_valid) begin
                    entry <= entry_next;
                    entry_valid <= 1'b1;
                    entry_age <= entry_next_age;
                    half <= !entry_next[64];
                    entry_next_valid <= 1'b0;
                end else if (fifo_take) begin
                    entry <= fifo_data;
                    entry_valid <= 1'b1;
                    entry_age <= 3'd0;
                    half <= !fifo_data[64];
                end else begin
                    entry_valid <= 1'b0;
                end
            end else begin
                if (consume)
                    half <= 1'b1;
                if (fifo_take) begin
                    entry_next <= fifo_data;
                    entry_next_valid <= 1'b1;
                    entry_next_age <= 3'd0;
                end
            end
        end
    end

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            report_held <= 3'b000;
            for (r = 0; r < 3; r = r + 1) begin
                held_voq[r] <= 9'd0;
                held_cells[r] <= 12'd0;
            end
        end else if (take_all) begin
            report_held <= {2'b00, report_take};
            held_voq[0] <= report_out[8:0];
            held_cells[0] <= report_out[20:9];
        end else begin
            // shift out the control word report, then fill the first free slot
            if (take_one) begin
                report_held <= {1'b0, report_held[2:1]};
                held_voq[0] <= held_voq[1];
                held_cells[0] <= held_cells[1];
                held_voq[1] <= held_voq[2];
                held_cells[1] <= held_cells[2];
            end
            if (report_take) begin
                if (take_one) begin
                    if (!report_held[1]) begin
                        report_held[0] <= 1'b1;
                        held_voq[0] <= report_out[8:0];
                        held_cells[0] <= report_out[20:9];
                    end else if (!report_held[2]) begin
                        report_held[1] <= 1'b1;
                        held_voq[1] <= report_out[8:0];
                        held_cells[1] <= report_out[20:9];
                    end else begin
                        report_held[2] <= 1'b1;
                        held_voq[2] <= report_out[8:0];
                        held_cells[2] <= report_out[20:9];
                    end
                end else if (!report_held[0]) begin
                    report_held[0] <= 1'b1;
                    held_voq[0] <= report_out[8:0];
                    held_cells[0] <= report_out[20:9];
                end else if (!report_held[1]) begin
                    report_held[1] <= 1'b1;
                    held_voq[1] <= report_out[8:0];
                    held_cells[1] <= report_out[20:9];
                end else begin
                    report_held[2] <= 1'b1;
                    held_voq[2] <= report_out[8:0];
                    held_cells[2] <= report_out[20:9];
                end
            end
        end
    end

    // frame and packet state
    reg [63:0] sel_word;
    reg        sel_control;
    reg        sel_done;
    reg [15:0] sel_done_seq;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            slot <= 5'd0;
            training <= 1'b1;
            fault_held <= 1'b0;
            in_packet <= 1'b0;
            packet_seq <= 16'd0;
            frame_start <= 5'd31;
            frame_ends <= 3'd0;
            frame_status <= 4'd0;
            frame_seq <= 16'd0;
            sel_word <= 64'd0;
            sel_control <= 1'b0;
            sel_done <= 1'b0;
            sel_done_seq <= 16'd0;
        end else begin
            slot <= slot + 5'd1;

            if (fault_now)
                fault_held <= 1'b1;
            else if (!run_sync)
                fault_held <= 1'b0;

            // leave training only at a frame boundary
            if (send_training)
                training <= 1'b1;
            if (control_slot)
                training <= !run_sync || fault_held || fault_now;

            sel_word <= selected;
            sel_control <= control_slot;
            sel_done <= control_slot && !send_training && (frame_ends != 3'd0);
            sel_done_seq <= frame_seq;

            if (send_training)
                in_packet <= 1'b0;
            else if (send_header)
                in_packet <= 1'b1;
            else if (packet_ends)
                in_packet <= 1'b0;

            if (send_header)
                packet_seq <= head[37:22];

            if (control_slot) begin
                frame_start <= 5'd31;
                frame_ends <= 3'd0;
                frame_status <= 4'd0;
            end else begin
                if (!send_payload && frame_start == 5'd31)
                    frame_start <= slot;
                if (packet_ends) begin
                    frame_ends <= frame_ends + 3'd1;
                    frame_status[frame_ends[1:0]] <= !head_bad;
                    frame_seq <= packet_seq;
                end
            end
        end
    end

    // output stages with the running CRC
    reg [63:0] out_word;
    reg        out_control;
    reg        out_live;
    reg        out_done;
    reg [15:0] out_done_seq;
    reg [15:0] data_part;
    reg [15:0] crc;

    always @(posedge link_clk or posedge link_rst) begin
        if (link_rst) begin
            out_word <= 64'd0;
            out_control <= 1'b0;
            out_live <= 1'b0;
            out_done <= 1'b0;
            out_done_seq <= 16'd0;
            data_part <= 16'd0;
            crc <= 16'hFFFF;
            lane_word <= 64'd0;
            done_push <= 1'b0;
            done_push_seq <= 16'd0;
        end else begin
            out_word <= sel_word;
            out_control <= sel_control;
            out_live <= out_live || sel_control;
            out_done <= sel_done;
            out_done_seq <= sel_done_seq;
            data_part <= sel_control ? crc16_step48(16'd0, sel_word[47:0])
                                     : crc16_step64(16'd0, sel_word);

            if (out_control || !out_live)
                crc <= 16'hFFFF;
            else
                crc <= crc16_step64(crc, 64'd0) ^ data_part;

            if (out_control)
                lane_word <= {crc16_step48(crc, 48'd0) ^ data_part, out_word[47:0]};
            else
                lane_word <= out_word;

            done_push <= out_done;
            done_push_seq <= out_done_seq;
        end
    end

endmodule
