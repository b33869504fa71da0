// CLKDIVF simulation model

`timescale 1ns / 1ps

// GSR and ALIGNWD are accepted for compatibility and have no effect.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    reg [1:0] count;

    initial begin
        count = 2'd0;
        CDIVX = 1'b0;
        if (DIV != "2.0" && DIV != "4.0")
            $display("CLKDIVF: DIV %s is not modelled", DIV);
    end

    // divide by two or four, held low in reset, which is taken on the clock
    always @(posedge CLKI) begin
        if (RST) begin
            count <= 2'd0;
            CDIVX <= 1'b0;
        end else if (DIV == "4.0") begin
            count <= count + 2'd1;
            if (count[0])
                CDIVX <= !CDIVX;
        end else begin
            CDIVX <= !CDIVX;
        end
    end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
