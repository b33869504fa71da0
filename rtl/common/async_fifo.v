// Asynchronous FIFO

module async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    output wire [DEPTH_LOG2:0] wr_level,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    reg [DEPTH_LOG2:0] wr_bin, wr_gray;
    reg [DEPTH_LOG2:0] rd_bin, rd_gray;
    wire [DEPTH_LOG2:0] rd_gray_at_wr, wr_gray_at_rd;

    function [DEPTH_LOG2:0] to_gray(input [DEPTH_LOG2:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    function [DEPTH_LOG2:0] from_gray(input [DEPTH_LOG2:0] g);
        integer i;
        begin
            from_gray[DEPTH_LOG2] = g[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ g[i];
        end
    endfunction

    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) rd_to_wr (
        .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_at_wr));
    sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) wr_to_rd (
        .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_at_rd));

    // write side, full while in reset
    wire [DEPTH_LOG2:0] rd_bin_at_wr = from_gray(rd_gray_at_wr);
    assign wr_level = wr_bin - rd_bin_at_wr;
    assign wr_ready = !wr_rst && (wr_level != DEPTH);

    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready)
            storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            wr_bin  <= 0;
            wr_gray <= 0;
        end else if (wr_valid && wr_ready) begin
            wr_bin  <= wr_bin + 1'b1;
            wr_gray <= to_gray(wr_bin + 1'b1);
        end
    end

    // read side, empty while in reset
    assign rd_valid = !rd_rst && (wr_gray_at_rd != rd_gray);
    assign rd_data  = storage[rd_bin[DEPTH_LOG2-1:0]];

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            rd_bin  <= 0;
            rd_gray <= 0;
        end else if (rd_valid && rd_ready) begin
            rd_bin  <= rd_bin + 1'b1;
            rd_gray <= to_gray(rd_bin + 1'b1);
        end
    end

endmodule
