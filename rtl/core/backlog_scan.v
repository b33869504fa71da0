// VOQ backlog report scanner

module backlog_scan (
    input  wire        clk,
    input  wire        rst,

    input  wire [3:0]  backlog_valid,
    input  wire [35:0] backlog_voq,
    input  wire [47:0] backlog_cells,
    input  wire [3:0]  backlog_was_empty,

    output reg         report_valid,
    input  wire        report_ready,
    output reg  [8:0]  report_voq,
    output reg  [11:0] report_cells
);

    localparam VOQS = 512;
    localparam GROUPS = 16;
    localparam GROUP_SIZE = 32;

    localparam [1:0] KIND_RISING  = 2'd0;
    localparam [1:0] KIND_CHANGED = 2'd1;
    localparam [1:0] KIND_SWEEP   = 2'd2;

    integer b, g, i;

    // Keep one table per bank, indexed by the destination bits. Bank b
    // owns the VOQs of class b, so the class bits select the table.
    (* ram_style = "distributed" *) reg [11:0] table0 [0:127];
    (* ram_style = "distributed" *) reg [11:0] table1 [0:127];
    (* ram_style = "distributed" *) reg [11:0] table2 [0:127];
    (* ram_style = "distributed" *) reg [11:0] table3 [0:127];

    always @(posedge clk) begin
        if (backlog_valid[0])
            table0[backlog_voq[8:2]] <= backlog_cells[11:0];
        if (backlog_valid[1])
            table1[backlog_voq[17:11]] <= backlog_cells[23:12];
        if (backlog_valid[2])
            table2[backlog_voq[26:20]] <= backlog_cells[35:24];
        if (backlog_valid[3])
            table3[backlog_voq[35:29]] <= backlog_cells[47:36];
    end

    // Pipeline stall
    wire advance = !report_valid || report_ready;

    // Track written, changed and rising VOQs. The tables cannot be reset,
    // so a VOQ reads as empty until its first event after reset.
    reg [VOQS-1:0] written, changed, rising;

    // Summarize each group of 32 VOQs
    reg [GROUPS-1:0] group_rising, group_changed;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            group_rising  <= {GROUPS{1'b0}};
            group_changed <= {GROUPS{1'b0}};
        end else begin
            for (g = 0; g < GROUPS; g = g + 1) begin
                group_rising[g]  <= |rising[GROUP_SIZE*g +: GROUP_SIZE];
                group_changed[g] <= |changed[GROUP_SIZE*g +: GROUP_SIZE];
            end
        end
    end

    // Choose the kind and group of the next report
    reg [3:0] first_rising, first_changed;

    always @(*) begin
        first_rising = 4'd0;
        first_changed = 4'd0;
        for (g = GROUPS - 1; g >= 0; g = g - 1) begin
            if (group_rising[g])
                first_rising = g[3:0];
            if (group_changed[g])
                first_changed = g[3:0];
        end
    end

    wire [1:0] choose_kind = (|group_rising)  ? KIND_RISING
                           : (|group_changed) ? KIND_CHANGED : KIND_SWEEP;
    wire [3:0] choose_group = (|group_rising) ? first_rising : first_changed;

    // Latch the chosen group's bits
    reg                  group_valid;
    reg [1:0]            group_kind;
    reg [3:0]            group_index;
    reg [GROUP_SIZE-1:0] group_bits;
    reg [8:0]            sweep;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            group_valid <= 1'b0;
            group_kind  <= KIND_SWEEP;
            group_index <= 4'd0;
            group_bits  <= {GROUP_SIZE{1'b0}};
        end else if (advance) begin
            group_valid <= 1'b1;
            group_kind  <= choose_kind;
            group_index <= choose_group;
            if (choose_kind == KIND_RISING)
                group_bits <= rising[GROUP_SIZE*choose_group +: GROUP_SIZE];
            else
                group_bits <= changed[GROUP_SIZE*choose_group +: GROUP_SIZE];
        end
    end

    // Drop the two latest picks, whose clears the latched bits missed
    reg                  pick_valid, last_valid;
    reg [8:0]            pick_voq, last_voq;
    reg [GROUP_SIZE-1:0] candidates;
    reg [4:0]            first_bit;

    always @(*) begin
        candidates = group_bits;
        if (pick_valid && pick_voq[8:5] == group_index)
            candidates[pick_voq[4:0]] = 1'b0;
        if (last_valid && last_voq[8:5] == group_index)
            candidates[last_voq[4:0]] = 1'b0;

        first_bit = 5'd0;
        for (i = GROUP_SIZE - 1; i >= 0; i = i - 1)
            if (candidates[i])
                first_bit = i[4:0];
    end

    wire       pick_sweep = group_kind == KIND_SWEEP;
    wire       pick_now = group_valid && (pick_sweep || (|candidates));
    wire [8:0] pick_next = pick_sweep ? sweep : {group_index, first_bit};

    // Pick the VOQ
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pick_valid <= 1'b0;
            pick_voq <= 9'd0;
            last_valid <= 1'b0;
            last_voq <= 9'd0;
            sweep <= 9'd0;
        end else if (advance) begin
            pick_valid <= pick_now;
            pick_voq <= pick_next;
            last_valid <= pick_valid;
            last_voq <= pick_voq;
            if (pick_now && pick_sweep)
                sweep <= sweep + 9'd1;
        end
    end

    // Update the bitmaps
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            written <= {VOQS{1'b0}};
            changed <= {VOQS{1'b0}};
            rising  <= {VOQS{1'b0}};
        end else begin
            // Clear the picked VOQ, then let events of this cycle win
            if (pick_valid && advance) begin
                changed[pick_voq] <= 1'b0;
                rising[pick_voq]  <= 1'b0;
            end

            for (b = 0; b < 4; b = b + 1) begin
                if (backlog_valid[b]) begin
                    written[backlog_voq[9*b +: 9]] <= 1'b1;
                    changed[backlog_voq[9*b +: 9]] <= 1'b1;
                    rising[backlog_voq[9*b +: 9]] <= backlog_was_empty[b]
                        && (backlog_cells[12*b +: 12] != 12'd0);
                end
            end
        end
    end

    // Read the backlog of the picked VOQ
    reg        read_valid;
    reg [8:0]  read_voq;
    reg        read_written;
    reg [11:0] read_cells;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_voq <= 9'd0;
        end else if (advance) begin
            read_valid <= pick_valid;
            read_voq <= pick_voq;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            read_written <= written[pick_voq];
            case (pick_voq[1:0])
                2'd0: read_cells <= table0[pick_voq[8:2]];
                2'd1: read_cells <= table1[pick_voq[8:2]];
                2'd2: read_cells <= table2[pick_voq[8:2]];
                default: read_cells <= table3[pick_voq[8:2]];
            endcase
        end
    end

    // Present the report
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            report_valid <= 1'b0;
            report_voq <= 9'd0;
            report_cells <= 12'd0;
        end else if (advance) begin
            report_valid <= read_valid;
            report_voq <= read_voq;
            report_cells <= read_written ? read_cells : 12'd0;
        end
    end

endmodule
