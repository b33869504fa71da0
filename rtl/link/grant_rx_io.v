// Grant link input gearing

module grant_rx_io (
    input  wire       pin_clk,
    input  wire [1:0] pin_lane,
    input  wire       sync_clk,
    input  wire       hold,
    output wire       ready,
    output wire       grant_clk,
    output reg  [7:0] lane_bits
);

    wire stop, gear_rst;

    gearing_start start (
        .sync_clk(sync_clk), .hold(hold),
        .stop(stop), .gear_rst(gear_rst), .ready(ready));

    // edge clock of bank 2 from the PCLKT2_0 pair
    wire grant_eclk;

    ECLKSYNCB eclk_sync (.ECLKI(pin_clk), .STOP(stop), .ECLKO(grant_eclk));
    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(grant_eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(grant_clk));

    // Delay each lane by the factory value for a centred clock, which
    // balances the insertion delay of the edge clock tree.
    wire [1:0] delayed;
    wire [7:0] bits;

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : lane
            DELAYG #(.DEL_MODE("ECLK_CENTERED")) delay (.A(pin_lane[l]), .Z(delayed[l]));
            IDDRX2F gear (
                .D(delayed[l]), .SCLK(grant_clk), .ECLK(grant_eclk),
                .RST(gear_rst), .ALIGNWD(1'b0),
                .Q0(bits[4*l]), .Q1(bits[4*l+1]), .Q2(bits[4*l+2]), .Q3(bits[4*l+3]));
        end
    endgenerate

    always @(posedge grant_clk)
        lane_bits <= bits;

endmodule
