// RGMII receive pins

module rgmii_rx_io #(
    parameter DELAY_TAPS = 20,
    parameter FALLING_FIRST = 0
) (
    input  wire       rgmii_rxc,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,

    output wire       rx_clk,
    output reg        rx_dv,
    output reg        rx_er,
    output reg  [7:0] rx_data
);

    // RXC goes straight to a primary clock from its PCLK pin
    assign rx_clk = rgmii_rxc;

    // Delay and capture the five data pins
    wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] delayed;
    wire [4:0] rise_half;
    wire [4:0] fall_half;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : pin
            DELAYG #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(DELAY_TAPS)
            ) delay (
                .A(pins[i]),
                .Z(delayed[i])
            );

            IDDRX1F capture (
                .D(delayed[i]),
                .SCLK(rx_clk),
                .RST(1'b0),
                .Q0(rise_half[i]),
                .Q1(fall_half[i])
            );
        end
    endgenerate

    // Pair the halves of one byte. With FALLING_FIRST set, the rising
    // capture holds the half that the PHY sent on the falling edge before
    // it, so the low half is taken from the previous cycle.
    reg [4:0] fall_half_last;

    always @(posedge rx_clk)
        fall_half_last <= fall_half;

    wire [4:0] low_half  = FALLING_FIRST ? fall_half_last : rise_half;
    wire [4:0] high_half = FALLING_FIRST ? rise_half : fall_half;

    // Decode RX_DV and RX_ER
    // Register once more before the MAC, because the MAC can be placed far
    // from a port whose clock pin sits on another side of the die
    reg       dv_near, er_near;
    reg [7:0] data_near;

    always @(posedge rx_clk) begin
        dv_near   <= low_half[4];
        er_near   <= low_half[4] ^ high_half[4];
        data_near <= {high_half[3:0], low_half[3:0]};
        rx_dv     <= dv_near;
        rx_er     <= er_near;
        rx_data   <= data_near;
    end

endmodule
