// Crossing report case with unsynchronized crossings

module signoff_cdc_bad (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire [3:0] din,
    input  wire       level,
    output reg  [3:0] dout,
    output reg        count_b
);

    reg [3:0] data_a;
    reg       level_a;

    always @(posedge clk_a) begin
        data_a  <= din;
        level_a <= level;
    end

    // data bus taken without a synchronizer
    always @(posedge clk_b)
        dout <= data_a + 4'd1;

    // one flip-flop that already feeds logic
    reg level_meta;

    always @(posedge clk_b) begin
        level_meta <= level_a;
        count_b    <= count_b ^ level_meta;
    end

endmodule
