// Crossing report case with synchronized crossings

module signoff_cdc_good (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       rst,
    input  wire [7:0] din,
    input  wire       push,
    input  wire       pop,
    input  wire       level,
    output reg  [7:0] dout,
    output wire       ready,
    output wire [4:0] fill,
    output wire       valid,
    output wire       level_b,
    output wire       rst_b,
    output reg  [35:0] wide_data
);

    // reset request registered in clk_a, released in clk_b
    reg rst_a;

    always @(posedge clk_a)
        rst_a <= rst;

    reset_sync #(.STAGES(3)) release_b (.clk(clk_b), .rst_in(rst_a), .rst_out(rst_b));

    // level through a two-flop synchronizer
    reg level_a;

    always @(posedge clk_a)
        level_a <= level;

    sync_bit level_sync (.clk(clk_b), .rst(rst_b), .d(level_a), .q(level_b));

    // data through an asynchronous FIFO
    wire [7:0] fifo_data;

    async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) fifo (
        .wr_clk(clk_a), .wr_rst(rst_a), .wr_valid(push), .wr_ready(ready),
        .wr_data(din), .wr_level(fill),
        .rd_clk(clk_b), .rd_rst(rst_b), .rd_valid(valid), .rd_ready(pop),
        .rd_data(fifo_data));

    // register the FIFO output on the read clock
    always @(posedge clk_b)
        dout <= fifo_data;

    // 36-bit block RAM written on clk_a and read on clk_b
    reg [35:0] wide [0:511];
    reg [8:0]  wide_write;
    reg [8:0]  wide_read;

    always @(posedge clk_a) begin
        if (push) begin
            wide[wide_write] <= {din[3:0], din, din, din, din};
            wide_write <= wide_write + 9'd1;
        end
    end

    always @(posedge clk_b) begin
        if (pop)
            wide_read <= wide_read + 9'd1;
        wide_data <= wide[wide_read];
    end

endmodule
