// ECLKSYNCB simulation model

`timescale 1ns / 1ps

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg enable;

    initial enable = 1'b1;

    // change the gate only while the clock is low, so ECLKO never glitches
    always @(negedge ECLKI) enable <= !STOP;

    assign ECLKO = ECLKI & enable;

endmodule
