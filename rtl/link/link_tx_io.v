// Fabric link output gearing

module link_tx_io (
    input  wire        pll_clk,
    input  wire        sync_clk,
    input  wire        hold,
    output wire        ready,
    output wire        link_clk,
    input  wire [63:0] lane_word,
    output wire [15:0] fab_lane,
    output wire        fab_clk
);

    wire stop, gear_rst;

    gearing_start start (
        .sync_clk(sync_clk), .hold(hold),
        .stop(stop), .gear_rst(gear_rst), .ready(ready));

    // edge clock for banks 6 and 7, and the word clock from it
    wire bridged, link_eclk;

    ECLKBRIDGECS bridge (.CLK0(pll_clk), .CLK1(pll_clk), .SEL(1'b0), .ECSOUT(bridged));
    ECLKSYNCB eclk_sync (.ECLKI(bridged), .STOP(stop), .ECLKO(link_eclk));
    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(link_eclk), .RST(gear_rst), .ALIGNWD(1'b0), .CDIVX(link_clk));

    // retime next to the pads
    reg [63:0] word;

    always @(posedge link_clk)
        word <= lane_word;

    genvar l;
    generate
        for (l = 0; l < 16; l = l + 1) begin : lane
            ODDRX2F gear (
                .D0(word[4*l]), .D1(word[4*l+1]), .D2(word[4*l+2]), .D3(word[4*l+3]),
                .RST(gear_rst), .ECLK(link_eclk), .SCLK(link_clk), .Q(fab_lane[l]));
        end
    endgenerate

    // Delay the forwarded clock by half a bit (36 taps), so its edges fall
    // in the middle of the data bits at the pins.
    wire clock_pattern;

    ODDRX2F clock_gear (
        .D0(1'b0), .D1(1'b1), .D2(1'b0), .D3(1'b1),
        .RST(gear_rst), .ECLK(link_eclk), .SCLK(link_clk), .Q(clock_pattern));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(36)) clock_delay (
        .A(clock_pattern), .Z(fab_clk));

endmodule
