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

    // Carry the reset to the pins through two registers of this port, and
    // use it synchronously. One reset net reaches the output cells of all
    // eight ports on opposite sides of the die, which takes most of a
    // cycle, so no reset goes to the output cells at all. The first
    // register also resynchronizes the reset's asynchronous assertion.
    // Every register here is kept, because the eight ports' registers are
    // identical and synthesis would otherwise merge them into one set.
    reg [1:0] reset_pipe;
    wire      pin_rst = reset_pipe[1];

    (* keep *)
    always @(posedge tx_clk)
        reset_pipe <= {reset_pipe[0], tx_rst};

    // Register the byte in front of the output registers
    reg [3:0] low_half;
    reg [3:0] high_half;
    reg       ctl_rise;
    reg       ctl_fall;
    reg       clock_run;

    (* keep *)
    always @(posedge tx_clk) begin
        if (pin_rst) begin
            low_half  <= 4'd0;
            high_half <= 4'd0;
            ctl_rise  <= 1'b0;
            ctl_fall  <= 1'b0;
            clock_run <= 1'b0;
        end else begin
            low_half  <= tx_data[3:0];
            high_half <= tx_data[7:4];
            ctl_rise  <= tx_en;
            ctl_fall  <= tx_en ^ tx_er;
            clock_run <= 1'b1;
        end
    end

    // Drive data and control
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : data_pin
            ODDRX1F drive (
                .SCLK(tx_clk),
                .RST(1'b0),
                .D0(low_half[i]),
                .D1(high_half[i]),
                .Q(rgmii_txd[i])
            );
        end
    endgenerate

    ODDRX1F drive_ctl (
        .SCLK(tx_clk),
        .RST(1'b0),
        .D0(ctl_rise),
        .D1(ctl_fall),
        .Q(rgmii_tx_ctl)
    );

    // Forward TXC and delay it by a quarter period in the output delay
    // cell, so that its edges fall in the middle of the data bits. TXC is
    // held low while the port is in reset.
    wire clock_out;

    ODDRX1F drive_clock (
        .SCLK(tx_clk),
        .RST(1'b0),
        .D0(clock_run),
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
