// RGMII transmit pins

module rgmii_tx_io #(
    parameter CLOCK_DELAY_TAPS = 80
) (
    input  wire       tx_clk,
    input  wire       tx_rst,
    input  wire       tx_en,
    input  wire       tx_er,
    input  wire [7:0] tx_data,

    output wire       rgmii_txc,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl
);

    // Register the byte in front of the output registers
    reg [3:0] low_half;
    reg [3:0] high_half;
    reg       ctl_rise;
    reg       ctl_fall;

    always @(posedge tx_clk or posedge tx_rst) begin
        if (tx_rst) begin
            low_half  <= 4'd0;
            high_half <= 4'd0;
            ctl_rise  <= 1'b0;
            ctl_fall  <= 1'b0;
        end else begin
            low_half  <= tx_data[3:0];
            high_half <= tx_data[7:4];
            ctl_rise  <= tx_en;
            ctl_fall  <= tx_en ^ tx_er;
        end
    end

    // Drive data and control
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            ODDRX1F drive (
                .SCLK(tx_clk),
                .RST(tx_rst),
                .D0(low_half[i]),
                .D1(high_half[i]),
                .Q(rgmii_txd[i])
            );
        end
    endgenerate

    ODDRX1F drive_ctl (
        .SCLK(tx_clk),
        .RST(tx_rst),
        .D0(ctl_rise),
        .D1(ctl_fall),
        .Q(rgmii_tx_ctl)
    );

    // Forward TXC and delay it by a quarter period in the output delay
    // cell, so that its edges fall in the middle of the data bits
    wire clock_out;

    ODDRX1F drive_clock (
        .SCLK(tx_clk),
        .RST(tx_rst),
        .D0(1'b1),
        .D1(1'b0),
        .Q(clock_out)
    );

    DELAYG #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(CLOCK_DELAY_TAPS)
    ) clock_delay (
        .A(clock_out),
        .Z(rgmii_txc)
    );

endmodule
