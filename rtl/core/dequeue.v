// Dequeue banks and output merger

module dequeue (
    input  wire         clk,
    input  wire         rst,

    // link requests, one port per ingress lane
    input  wire [1:0]   link_valid,
    output wire [1:0]   link_ready,
    input  wire [17:0]  link_voq,
    input  wire [23:0]  link_cell,
    input  wire [21:0]  link_length,
    input  wire [5:0]   link_port,

    // grants
    input  wire         grant_valid,
    output wire         grant_ready,
    input  wire [8:0]   grant_voq,
    input  wire [15:0]  grant_allowance,
    input  wire [2:0]   grant_gseq,

    // rewinds
    input  wire         rewind_valid,
    output wire         rewind_ready,
    input  wire [8:0]   rewind_voq,
    input  wire [11:0]  rewind_cell,
    input  wire [10:0]  rewind_length,
    input  wire [2:0]   rewind_port,

    // released packets and grant reports
    output reg          out_valid,
    input  wire         out_ready,
    output reg          out_report,
    output reg  [8:0]   out_voq,
    output reg  [2:0]   out_gseq,
    output reg  [11:0]  out_cell,
    output reg  [10:0]  out_length,
    output reg  [2:0]   out_port,
    output reg          out_emptied,
    output reg  [17:0]  out_released,
    output reg  [11:0]  out_packets,
    output reg  [17:0]  out_deficit,

    // backlog changes, one stream per bank
    output wire [3:0]   backlog_valid,
    output wire [35:0]  backlog_voq,
    output wire [47:0]  backlog_cells,
    output wire [3:0]   backlog_was_empty,

    output wire         idle,

    // testbench probes
    output wire [3:0]   probe_link,
    output wire [11:0]  probe_link_port,
    output wire         probe_grant_start,
    output wire [8:0]   probe_grant_voq,
    output wire [15:0]  probe_grant_allowance,
    output wire [2:0]   probe_grant_gseq
);

    localparam ENTRY = 60;
    localparam ORDER_DEPTH = 16;

    genvar b;

    // Link arbiter. Lane 0 wins when both lanes want one bank. A lane
    // offers at most one link per frame, so lane 1 is never starved.
    wire [1:0] lane0_bank = link_voq[1:0];
    wire [1:0] lane1_bank = link_voq[10:9];
    wire       lanes_clash = link_valid[0] && link_valid[1] && lane0_bank == lane1_bank;

    wire [3:0]  bank_link_valid, bank_link_ready;
    wire [27:0] bank_link_index;
    wire [47:0] bank_link_cell;
    wire [43:0] bank_link_length;
    wire [11:0] bank_link_port;

    generate
        for (b = 0; b < 4; b = b + 1) begin : link_select
            wire lane0 = link_valid[0] && lane0_bank == b;
            wire lane1 = link_valid[1] && lane1_bank == b && !lanes_clash;

            assign bank_link_valid[b]          = lane0 || lane1;
            assign bank_link_index[7*b +: 7]   = lane0 ? link_voq[8:2]      : link_voq[17:11];
            assign bank_link_cell[12*b +: 12]  = lane0 ? link_cell[11:0]    : link_cell[23:12];
            assign bank_link_length[11*b +: 11] = lane0 ? link_length[10:0] : link_length[21:11];
            assign bank_link_port[3*b +: 3]    = lane0 ? link_port[2:0]     : link_port[5:3];
        end
    endgenerate

    assign link_ready[0] = bank_link_ready[lane0_bank];
    assign link_ready[1] = bank_link_ready[lane1_bank] && !lanes_clash;

    // Order FIFO of bank numbers, one entry per started grant
    reg  [1:0] order_bank [0:ORDER_DEPTH-1];
    reg  [3:0] order_write, order_read;
    reg  [4:0] order_count;
    wire       order_full  = order_count == ORDER_DEPTH;
    wire       order_empty = order_count == 5'd0;
    wire [1:0] head_bank   = order_bank[order_read];

    // Grant dispatcher. A grant starts when it is taken, and it is taken
    // only when no bank holds a grant or a rewind, so grants start one at a
    // time in arrival order. The bank later leaves out any link that
    // reached it after the grant started.
    wire [1:0] grant_bank = grant_voq[1:0];
    wire [3:0] bank_grant_valid, bank_grant_waiting;

    assign grant_ready = !order_full && bank_grant_waiting == 4'd0 && !rewind_valid;
    wire   grant_take  = grant_valid && grant_ready;

    generate
        for (b = 0; b < 4; b = b + 1) begin : grant_select
            assign bank_grant_valid[b] = grant_take && grant_bank == b;
        end
    endgenerate

    // Rewinds go to the bank of their VOQ
    wire [1:0] rewind_bank = rewind_voq[1:0];
    wire [3:0] bank_rewind_valid, bank_rewind_ready;

    generate
        for (b = 0; b < 4; b = b + 1) begin : rewind_select
            assign bank_rewind_valid[b] = rewind_valid && rewind_bank == b;
        end
    endgenerate

    assign rewind_ready = bank_rewind_ready[rewind_bank];

    // Banks
    wire [3:0]         bank_out_valid, bank_out_ready, bank_busy;
    wire [4*ENTRY-1:0] bank_out_entry;

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            dequeue_bank #(.BANK(b)) u_bank (
                .clk(clk), .rst(rst),
                .link_valid(bank_link_valid[b]), .link_ready(bank_link_ready[b]),
                .link_index(bank_link_index[7*b +: 7]),
                .link_cell(bank_link_cell[12*b +: 12]),
                .link_length(bank_link_length[11*b +: 11]),
                .link_port(bank_link_port[3*b +: 3]),
                .grant_valid(bank_grant_valid[b]), .grant_waiting(bank_grant_waiting[b]),
                .grant_index(grant_voq[8:2]), .grant_allowance(grant_allowance),
                .grant_gseq(grant_gseq),
                .rewind_valid(bank_rewind_valid[b]), .rewind_ready(bank_rewind_ready[b]),
                .rewind_index(rewind_voq[8:2]), .rewind_cell(rewind_cell),
                .rewind_length(rewind_length), .rewind_port(rewind_port),
                .out_valid(bank_out_valid[b]), .out_ready(bank_out_ready[b]),
                .out_entry(bank_out_entry[ENTRY*b +: ENTRY]),
                .backlog_valid(backlog_valid[b]),
                .backlog_voq(backlog_voq[9*b +: 9]),
                .backlog_cells(backlog_cells[12*b +: 12]),
                .backlog_was_empty(backlog_was_empty[b]),
                .busy(bank_busy[b]));
        end
    endgenerate

    // Output merger. The head of the order FIFO names the bank whose
    // grant is next, and its report ends that grant.
    wire             out_load = !order_empty && bank_out_valid[head_bank] &&
                                (!out_valid || out_ready);
    wire [ENTRY-1:0] entry = bank_out_entry[ENTRY*head_bank +: ENTRY];
    wire             entry_report = entry[59];

    generate
        for (b = 0; b < 4; b = b + 1) begin : merge_select
            assign bank_out_ready[b] = out_load && head_bank == b;
        end
    endgenerate

    // Count grants in the order FIFO
    wire order_push = grant_take;
    wire order_pop  = out_load && entry_report;

    always @(posedge clk) begin
        if (order_push)
            order_bank[order_write] <= grant_bank;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            order_write <= 4'd0;
            order_read  <= 4'd0;
            order_count <= 5'd0;
        end else begin
            if (order_push)
                order_write <= order_write + 4'd1;
            if (order_pop)
                order_read <= order_read + 4'd1;
            if (order_push && !order_pop)
                order_count <= order_count + 5'd1;
            else if (order_pop && !order_push)
                order_count <= order_count - 5'd1;
        end
    end

    // Register the merged stream
    always @(posedge clk or posedge rst) begin
        if (rst)
            out_valid <= 1'b0;
        else if (out_load)
            out_valid <= 1'b1;
        else if (out_ready)
            out_valid <= 1'b0;
    end

    // Unpack one entry. Fields of the other kind are driven as zero.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_report   <= 1'b0;
            out_voq      <= 9'd0;
            out_gseq     <= 3'd0;
            out_emptied  <= 1'b0;
            out_released <= 18'd0;
            out_packets  <= 12'd0;
            out_deficit  <= 18'd0;
            out_cell     <= 12'd0;
            out_length   <= 11'd0;
            out_port     <= 3'd0;
        end else if (out_load) begin
            out_report   <= entry_report;
            out_voq      <= {entry[58:52], head_bank};
            out_gseq     <= entry[51:49];
            out_emptied  <= entry_report && entry[48];
            out_released <= entry_report ? entry[47:30] : 18'd0;
            out_packets  <= entry_report ? entry[29:18] : 12'd0;
            out_deficit  <= entry_report ? entry[17:0]  : 18'd0;
            out_cell     <= entry_report ? 12'd0 : entry[25:14];
            out_length   <= entry_report ? 11'd0 : entry[13:3];
            out_port     <= entry_report ? 3'd0  : entry[2:0];
        end
    end

    assign idle = !out_valid && order_empty && !(|bank_busy);

    // Probes, taken where links and grants enter the banks
    assign probe_link      = bank_link_valid & bank_link_ready;
    assign probe_link_port = bank_link_port;

    assign probe_grant_start     = grant_take;
    assign probe_grant_voq       = grant_voq;
    assign probe_grant_allowance = grant_allowance;
    assign probe_grant_gseq      = grant_gseq;

endmodule
