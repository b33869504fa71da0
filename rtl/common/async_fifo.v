// Asynchronous FIFO

module async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                wr_clk,
    input  wire                wr_rst,
    input  wire                wr_valid,
    output wire                wr_ready,
    input  wire [WIDTH-1:0]    wr_data,
    output wire [DEPTH_LOG2:0] wr_level,

    input  wire                rd_clk,
    input  wire                rd_rst,
    output wire                rd_valid,
    input  wire                rd_ready,
    output wire [WIDTH-1:0]    rd_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    reg  [DEPTH_LOG2:0] wr_bin, wr_gray;
    reg  [DEPTH_LOG2:0] rd_bin, rd_gray;
    wire [DEPTH_LOG2:0] rd_gray_at_wr, wr_gray_at_rd;
    reg                 full, empty;

    function [DEPTH_LOG2:0] gray_of(input [DEPTH_LOG2:0] value);
        gray_of = value ^ (value >> 1);
    endfunction

    function [DEPTH_LOG2:0] binary_of(input [DEPTH_LOG2:0] gray);
        integer i;
        begin
            binary_of[DEPTH_LOG2] = gray[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                binary_of[i] = binary_of[i + 1] ^ gray[i];
        end
    endfunction

    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) rd_to_wr (
        .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));
    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) wr_to_rd (
        .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

    // Write side, full while in reset. The Gray code of the next pointer is
    // kept in a register, so the full flag needs only a compare and a select
    // by the write, with no increment in its path.
    reg  [DEPTH_LOG2:0] wr_gray_plus;
    wire                wr_take = wr_valid && wr_ready;
    wire [DEPTH_LOG2:0] full_pattern =
        {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};

    assign wr_ready = !wr_rst && !full;
    assign wr_level = wr_bin - binary_of(rd_gray_at_wr);

    always @(posedge wr_clk) begin
        if (wr_take)
            storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_bin       <= 0;
            wr_gray      <= 0;
            wr_gray_plus <= gray_of(1);
            full         <= 1'b0;
        end else begin
            if (wr_take) begin
                wr_bin       <= wr_bin + 1'b1;
                wr_gray      <= wr_gray_plus;
                wr_gray_plus <= gray_of(wr_bin + {{(DEPTH_LOG2-1){1'b0}}, 2'd2});
            end
            full <= wr_take ? (wr_gray_plus == full_pattern) : (wr_gray == full_pattern);
        end
    end

    // Read side, empty while in reset
    reg  [DEPTH_LOG2:0] rd_gray_plus;
    wire                rd_take = rd_valid && rd_ready;

    assign rd_valid = !rd_rst && !empty;
    assign rd_data  = storage[rd_bin[DEPTH_LOG2-1:0]];

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_bin       <= 0;
            rd_gray      <= 0;
            rd_gray_plus <= gray_of(1);
            empty        <= 1'b1;
        end else begin
            if (rd_take) begin
                rd_bin       <= rd_bin + 1'b1;
                rd_gray      <= rd_gray_plus;
                rd_gray_plus <= gray_of(rd_bin + {{(DEPTH_LOG2-1){1'b0}}, 2'd2});
            end
            empty <= rd_take ? (rd_gray_plus == wr_gray_at_rd) : (rd_gray == wr_gray_at_rd);
        end
    end

endmodule
