// IDDRX2F simulation model

`timescale 1ns / 1ps

module IDDRX2F (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    reg [3:0] shift;
    reg [3:0] word;

    initial begin
        shift = 4'b0;
        word = 4'b0;
        {Q3, Q2, Q1, Q0} = 4'b0;
    end

    // sample on both edges, oldest bit in shift[0]
    always @(posedge ECLK or negedge ECLK) begin
        shift <= {D, shift[3:1]};
        if (RST)
            word <= 4'b0;
        else if (ECLK && SCLK)
            word <= shift;
    end

    // present on SCLK with Q0 the earliest bit; ALIGNWD is not modelled
    always @(posedge SCLK) begin
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'b0;
        else
            {Q3, Q2, Q1, Q0} <= word;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = ALIGNWD;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
