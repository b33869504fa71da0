// Crossing report case with two outputs of one PLL

module signoff_cdc_pll (
    input  wire       clk_in,
    input  wire [3:0] din,
    output reg  [3:0] dout
);

    wire clk_fast, clk_slow;

    /* verilator lint_off PINMISSING */
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(5),
        .CLKOS_DIV(10),
        .CLKOS_CPHASE(9),
        .CLKOS_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(clk_in), .CLKFB(clk_fast),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_fast), .CLKOS(clk_slow));
    /* verilator lint_on PINMISSING */

    reg [3:0] data_fast;

    always @(posedge clk_fast)
        data_fast <= din;

    // bus taken on the other output without a synchronizer
    always @(posedge clk_slow)
        dout <= data_fast + 4'd1;

endmodule
