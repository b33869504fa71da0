// Grant lane bit and word alignment

module grant_lane #(
    parameter [23:0] PATTERN = 24'h0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  bits,
    input  wire        unlock,
    output reg         locked,
    output reg  [2:0]  count,
    output wire        strobe,
    output reg  [23:0] word
);

    // bit stream, oldest bit in history[0]
    reg  [27:0] history;
    reg  [1:0]  offset;
    wire [27:0] next_history = {bits, history[27:4]};

    // The training share has no rotation equal to itself, so at most one
    // offset matches, and only once in six cycles. The match is registered,
    // so the count starts at 1 when it is acted on.
    reg  [3:0] match;

    integer b;

    always @(posedge clk or posedge rst) begin
        if (rst)
            match <= 4'd0;
        else
            for (b = 0; b < 4; b = b + 1)
                match[b] <= (history[b+23 -: 24] == PATTERN);
    end

    assign strobe = locked && (count == 3'd5);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            history <= 28'd0;
            locked <= 1'b0;
            offset <= 2'd0;
            count <= 3'd0;
            word <= 24'd0;
        end else begin
            history <= next_history;

            if (count == 3'd5)
                count <= 3'd0;
            else
                count <= count + 3'd1;

            // hunt for the pattern at each bit offset
            if (unlock) begin
                locked <= 1'b0;
            end else if (!locked && match != 4'd0) begin
                locked <= 1'b1;
                count <= 3'd1;
                if (match[0])
                    offset <= 2'd0;
                else if (match[1])
                    offset <= 2'd1;
                else if (match[2])
                    offset <= 2'd2;
                else
                    offset <= 2'd3;
            end

            // take a word every sixth cycle
            if (strobe) begin
                case (offset)
                    2'd0: word <= history[23:0];
                    2'd1: word <= history[24:1];
                    2'd2: word <= history[25:2];
                    default: word <= history[26:3];
                endcase
            end
        end
    end

endmodule
