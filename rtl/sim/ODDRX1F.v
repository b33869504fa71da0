// ODDRX1F simulation model
`timescale 1ns / 1ps

// GSR only steers the global reset network, so the model ignores it
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
    parameter GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    reg first_half;
    reg second_half;
    reg second_half_low;

    // capture both halves on the rising edge
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first_half  <= 1'b0;
            second_half <= 1'b0;
        end else begin
            first_half  <= D0;
            second_half <= D1;
        end
    end

    // hold D1 through the low phase
    always @(negedge SCLK or posedge RST) begin
        if (RST)
            second_half_low <= 1'b0;
        else
            second_half_low <= second_half;
    end

    assign Q = SCLK ? first_half : second_half_low;

endmodule
