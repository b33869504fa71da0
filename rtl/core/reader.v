// Buffer reader

module reader #(
    parameter READ_LATENCY = 6,
    parameter INFLIGHT_DEPTH = 2560
) (
    input  wire         clk,
    input  wire         rst,

    // Dequeue output
    input  wire         out_valid,
    output wire         out_ready,
    input  wire         out_report,
    input  wire [8:0]   out_voq,
    input  wire [2:0]   out_gseq,
    input  wire [11:0]  out_cell,
    input  wire [10:0]  out_length,
    input  wire [2:0]   out_port,
    input  wire         out_emptied,
    input  wire [17:0]  out_released,
    input  wire [11:0]  out_packets,
    input  wire [17:0]  out_deficit,

    // Cell chain
    output wire         next_rd,
    output wire [11:0]  next_rd_cell,
    input  wire [11:0]  next_rd_data,

    // Shared buffer
    output wire         rd_en,
    output wire [13:0]  rd_row,
    input  wire         rd_valid,
    input  wire [127:0] rd_data,
    input  wire         rd_double,

    // Transmit FIFO
    output wire         fifo_valid,
    input  wire         fifo_ready,
    output reg  [143:0] fifo_data,

    // In-flight list
    output reg          sent_valid,
    output reg  [15:0]  sent_seq,
    output reg  [8:0]   sent_voq,
    output reg  [11:0]  sent_cell,
    output reg  [10:0]  sent_length,
    output reg  [2:0]   sent_port,
    output reg          sent_bad,
    input  wire         seq_load,
    input  wire [15:0]  seq_next,
    input  wire         stop
);

`include "crc_lib.vh"

    localparam ITEM_WIDTH = 88;
    localparam INFO_WIDTH = 80;
    localparam SKID_DEPTH = 16;

    localparam [1:0] SLOT_ROW    = 2'd0;
    localparam [1:0] SLOT_TAIL   = 2'd1;
    localparam [1:0] SLOT_REPORT = 2'd2;

    // Word tags
    localparam [7:0] TAG_PRESENT = 8'h01;
    localparam [7:0] TAG_FIRST   = 8'h02;
    localparam [7:0] TAG_LAST    = 8'h04;
    localparam [7:0] TAG_BAD     = 8'h08;
    localparam [7:0] TAG_REPORT  = 8'h10;

    // Zero the bytes of a last word beyond the frame, whose count is the
    // length modulo 8 (0 for a full word)
    function [63:0] mask_tail(input [63:0] word, input [2:0] bytes);
        integer k;
        begin
            mask_tail = word;
            if (bytes != 3'd0)
                for (k = 0; k < 8; k = k + 1)
                    if (k >= bytes)
                        mask_tail[8*k +: 8] = 8'd0;
        end
    endfunction

    // Input queue of two items
    reg  [ITEM_WIDTH-1:0] queue [0:1];
    reg  [1:0]            queue_count;
    reg                   queue_head;

    assign out_ready = (queue_count != 2'd2);

    wire [ITEM_WIDTH-1:0] head = queue[queue_head];
    wire        head_report   = head[87];
    wire [8:0]  head_voq      = head[86:78];
    wire [2:0]  head_gseq     = head[77:75];
    wire [11:0] head_cell     = head[74:63];
    wire [10:0] head_length   = head[62:52];
    wire [2:0]  head_port     = head[51:49];
    wire        head_emptied  = head[48];
    wire [17:0] head_released = head[47:30];
    wire [11:0] head_packets  = head[29:18];
    wire [17:0] head_deficit  = head[17:0];
    wire        head_valid    = (queue_count != 2'd0);

    // Started items, oldest first
    reg  [INFO_WIDTH-1:0] info [0:7];
    reg  [2:0]            info_write, info_read;
    reg  [3:0]            info_count;
    wire                  info_valid = (info_count != 4'd0);
    wire [INFO_WIDTH-1:0] info_head = info[info_read];
    wire                  info_pop;

    // Sequence window of the in-flight list
    reg  [15:0] next_seq;
    wire [15:0] window_used = next_seq - seq_next;
    wire        window_open = (window_used < INFLIGHT_DEPTH);

    // Issue state of the current item
    reg         busy;
    reg         item_report;
    reg  [6:0]  rows_left;
    reg         tail_left;
    reg         first_row;
    reg  [1:0]  row_in_cell;
    reg  [11:0] read_cell;
    reg  [11:0] next_cell;
    reg         item_odd;
    reg  [2:0]  item_last_bytes;

    // Credit for slots between issue and the transmit FIFO
    reg  [4:0]  pending;
    wire        room = (pending < SKID_DEPTH);
    wire        issue = busy && room && !stop;

    wire        issue_report = issue && item_report;
    wire        issue_row    = issue && !item_report && (rows_left != 7'd0);
    wire        issue_tail   = issue && !item_report && (rows_left == 7'd0);
    wire        item_done    = issue_report
                            || (issue_row && rows_left == 7'd1 && !tail_left)
                            || issue_tail;

    // Start the next item as the current one issues its last slot
    wire        start = head_valid && !stop && (!busy || item_done)
                     && (head_report || window_open);
    wire        drain = head_valid && stop && (head_report || window_open)
                     && !info_valid;

    // Take a grant report that follows a packet into the free half of the
    // packet's tail entry. A 64-byte packet and its report then need five
    // slots, not six, which is what keeps the link full at one packet per
    // grant.
    reg         report_attached;
    wire        attach = head_valid && head_report && busy && !item_report && tail_left
                      && !report_attached && !start && !stop;
    wire        queue_pop = start || drain || attach;
    wire        queue_push = out_valid && out_ready;

    // Header and report words of the queue head
    wire [55:0] header_body = {15'd0, head_gseq, next_seq, head_length,
                               head_voq, 2'b01};
    wire [63:0] header_word = {crc8_header(header_body), header_body};
    wire [63:0] report_word = {1'b0, head_deficit, head_packets,
                               head_released, head_voq, head_emptied,
                               head_gseq, 2'b11};

    wire [6:0]  head_rows = head_length[10:4] + {6'd0, head_length[3:0] != 4'd0};
    wire        head_odd = head_length[3] ^ (head_length[2:0] != 3'd0);

    // Update the input queue
    always @(posedge clk) begin
        if (queue_push)
            queue[queue_head ^ (queue_count != 2'd0)] <=
                {out_report, out_voq, out_gseq, out_cell, out_length, out_port,
                 out_emptied, out_released, out_packets, out_deficit};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_count <= 2'd0;
            queue_head <= 1'b0;
        end else begin
            if (queue_pop)
                queue_head <= !queue_head;
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    // Record started items, oldest first, for the output
    always @(posedge clk) begin
        if (start)
            info[info_write] <= {head_report, head_port, head_cell,
                                 head_report ? report_word : header_word};
    end

    // An attached report is kept beside its packet's entry. It has a RAM of
    // its own so that the header check does not drive a second copy of the
    // started-item RAM.
    reg  [63:0] attached [0:7];
    wire [63:0] attached_head = attached[info_read];

    always @(posedge clk) begin
        if (attach)
            attached[info_write - 3'd1] <= report_word;
    end

    // Issue the slots of the current item. The chain read of a cell is
    // sent from a register in the cycle after the cell is loaded, because
    // the cell manager is placed across the core. Its answer comes three
    // cycles later, in time for the cell's last row.
    reg  [2:0]  chain_wait;
    reg         chain_request;

    assign rd_en = issue_row;
    assign rd_row = {read_cell, row_in_cell};
    assign next_rd = chain_request;
    assign next_rd_cell = read_cell;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy <= 1'b0;
            item_report <= 1'b0;
            rows_left <= 7'd0;
            tail_left <= 1'b0;
            first_row <= 1'b0;
            row_in_cell <= 2'd0;
            read_cell <= 12'd0;
            next_cell <= 12'd0;
            chain_wait <= 3'b000;
            chain_request <= 1'b0;
            report_attached <= 1'b0;
            item_odd <= 1'b0;
            item_last_bytes <= 3'd0;
            next_seq <= 16'd0;
        end else begin
            chain_wait <= {chain_wait[1:0], next_rd};
            if (chain_wait[2])
                next_cell <= next_rd_data;

            // ask for the chain of the next cell when it has a successor
            chain_request <= issue_row && row_in_cell == 2'd3 && rows_left > 7'd5;

            // take the answer straight from the cell manager when it
            // arrives with the last row
            if (issue_row) begin
                rows_left <= rows_left - 7'd1;
                row_in_cell <= row_in_cell + 2'd1;
                first_row <= 1'b0;
                if (row_in_cell == 2'd3)
                    read_cell <= chain_wait[2] ? next_rd_data : next_cell;
            end
            if (issue_tail)
                tail_left <= 1'b0;

            if (stop || issue_tail)
                report_attached <= 1'b0;
            else if (attach)
                report_attached <= 1'b1;

            if (stop || (item_done && !start))
                busy <= 1'b0;

            if (start) begin
                chain_request <= !head_report && head_rows > 7'd4;
                busy <= 1'b1;
                item_report <= head_report;
                rows_left <= head_report ? 7'd0 : head_rows;
                tail_left <= !head_report && !head_odd;
                first_row <= 1'b1;
                row_in_cell <= 2'd0;
                read_cell <= head_cell;
                item_odd <= head_odd;
                item_last_bytes <= head_length[2:0];
            end

            if (seq_load)
                next_seq <= seq_next;
            else if ((start || drain) && !head_report)
                next_seq <= next_seq + 16'd1;
        end
    end

    // Carry each slot alongside its row read
    reg [READ_LATENCY-1:0] slot_valid;
    reg [1:0]              slot_kind  [0:READ_LATENCY-1];
    reg [READ_LATENCY-1:0] slot_first, slot_last, slot_odd, slot_merged;
    reg [2:0]              slot_bytes [0:READ_LATENCY-1];

    integer s;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_valid <= {READ_LATENCY{1'b0}};
        end else if (stop) begin
            slot_valid <= {READ_LATENCY{1'b0}};
        end else begin
            slot_valid <= {slot_valid[READ_LATENCY-2:0], issue};
        end
    end

    always @(posedge clk) begin
        slot_kind[0] <= issue_report ? SLOT_REPORT : issue_tail ? SLOT_TAIL : SLOT_ROW;
        slot_first[0] <= first_row;
        slot_last[0] <= (rows_left == 7'd1);
        slot_odd[0] <= item_odd;
        slot_bytes[0] <= item_last_bytes;
        slot_merged[0] <= report_attached;
        for (s = 1; s < READ_LATENCY; s = s + 1) begin
            slot_merged[s] <= slot_merged[s-1];
            slot_kind[s] <= slot_kind[s-1];
            slot_first[s] <= slot_first[s-1];
            slot_last[s] <= slot_last[s-1];
            slot_odd[s] <= slot_odd[s-1];
            slot_bytes[s] <= slot_bytes[s-1];
        end
    end

    // Build transmit FIFO entries as rows return
    wire        out_slot = slot_valid[READ_LATENCY-1];
    wire [1:0]  out_kind = slot_kind[READ_LATENCY-1];
    wire        out_first = slot_first[READ_LATENCY-1];
    wire        out_last_row = slot_last[READ_LATENCY-1];
    wire        out_odd = slot_odd[READ_LATENCY-1];
    wire [2:0]  out_bytes = slot_bytes[READ_LATENCY-1];
    wire        out_merged = slot_merged[READ_LATENCY-1];

    wire [63:0] row_low = rd_data[63:0];
    wire [63:0] row_high = rd_data[127:64];

    reg  [63:0] carry;
    reg         bad_so_far;
    wire        row_bad = rd_valid && rd_double;
    wire        bad_now = (out_first ? 1'b0 : bad_so_far) | row_bad;

    wire        ends_in_row = (out_kind == SLOT_ROW) && out_last_row && out_odd;
    wire        ends_in_tail = (out_kind == SLOT_TAIL);
    wire        packet_ends = out_slot && (ends_in_row || ends_in_tail);

    reg  [143:0] entry;

    always @(*) begin
        case (out_kind)
            SLOT_REPORT:
                entry = {72'd0, TAG_PRESENT | TAG_REPORT, info_head[63:0]};
            SLOT_TAIL:
                entry = {out_merged ? {TAG_PRESENT | TAG_REPORT, attached_head} : 72'd0,
                         TAG_PRESENT | TAG_LAST | (bad_so_far ? TAG_BAD : 8'h00), carry};
            default:
                entry = {ends_in_row ? (TAG_PRESENT | TAG_LAST | (bad_now ? TAG_BAD : 8'h00))
                                     : TAG_PRESENT,
                         ends_in_row ? mask_tail(row_low, out_bytes) : row_low,
                         out_first ? (TAG_PRESENT | TAG_FIRST) : TAG_PRESENT,
                         out_first ? info_head[63:0] : carry};
        endcase
    end

    assign info_pop = (out_slot && (packet_ends || out_kind == SLOT_REPORT))
                   || (stop && info_valid);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            info_write <= 3'd0;
            info_read <= 3'd0;
            info_count <= 4'd0;
        end else begin
            if (start)
                info_write <= info_write + 3'd1;
            if (info_pop)
                info_read <= info_read + 3'd1;
            info_count <= info_count + {3'd0, start} - {3'd0, info_pop};
        end
    end

    always @(posedge clk) begin
        if (out_slot && out_kind == SLOT_ROW)
            carry <= (out_last_row && !out_odd) ? mask_tail(row_high, out_bytes) : row_high;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            bad_so_far <= 1'b0;
        else if (out_slot && out_kind == SLOT_ROW)
            bad_so_far <= bad_now;
    end

    // Enter packets in the in-flight list at their last word, or unsent
    // while the link is stopped
    wire        stop_info = stop && info_valid && !info_head[79];
    wire        stop_head = drain && !head_report;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sent_valid <= 1'b0;
            sent_seq <= 16'd0;
            sent_voq <= 9'd0;
            sent_cell <= 12'd0;
            sent_length <= 11'd0;
            sent_port <= 3'd0;
            sent_bad <= 1'b0;
        end else begin
            sent_valid <= (packet_ends && !stop) || stop_info || stop_head;
            if (stop_head) begin
                sent_seq <= next_seq;
                sent_voq <= head_voq;
                sent_cell <= head_cell;
                sent_length <= head_length;
                sent_port <= head_port;
                sent_bad <= 1'b0;
            end else begin
                sent_seq <= info_head[37:22];
                sent_voq <= info_head[10:2];
                sent_cell <= info_head[75:64];
                sent_length <= info_head[21:11];
                sent_port <= info_head[78:76];
                sent_bad <= packet_ends && !stop && (ends_in_tail ? bad_so_far : bad_now);
            end
        end
    end

    // Hold entries in a small FIFO, since rows already requested cannot
    // be stopped when the transmit FIFO is full
    reg  [143:0] skid [0:SKID_DEPTH-1];
    reg          output_valid;
    reg  [3:0]   skid_write, skid_read;
    reg  [4:0]   skid_count;
    reg          entry_valid;
    reg  [143:0] entry_held;

    wire         skid_empty = (skid_count == 5'd0);
    wire         fifo_take = fifo_valid && fifo_ready;
    wire         load_output = !skid_empty && (!output_valid || fifo_ready);

    // Withdraw the output at once on a stop, while the FIFO is flushed
    assign fifo_valid = output_valid && !stop;

    always @(posedge clk) begin
        entry_held <= entry;
        if (entry_valid)
            skid[skid_write] <= entry_held;
        if (load_output)
            fifo_data <= skid[skid_read];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            entry_valid <= 1'b0;
            skid_write <= 4'd0;
            skid_read <= 4'd0;
            skid_count <= 5'd0;
            output_valid <= 1'b0;
            pending <= 5'd0;
        end else if (stop) begin
            entry_valid <= 1'b0;
            skid_write <= 4'd0;
            skid_read <= 4'd0;
            skid_count <= 5'd0;
            output_valid <= 1'b0;
            pending <= 5'd0;
        end else begin
            entry_valid <= out_slot;
            if (entry_valid)
                skid_write <= skid_write + 4'd1;
            if (load_output)
                skid_read <= skid_read + 4'd1;
            skid_count <= skid_count + {4'd0, entry_valid} - {4'd0, load_output};
            if (load_output)
                output_valid <= 1'b1;
            else if (fifo_ready)
                output_valid <= 1'b0;
            pending <= pending + {4'd0, issue} - {4'd0, fifo_take};
        end
    end

endmodule
