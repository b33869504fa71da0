// ODDRX2F simulation model

`timescale 1ns / 1ps

module ODDRX2F (
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    input  wire RST,
    input  wire ECLK,
    input  wire SCLK,
    output reg  Q
);

    reg [3:0] held;
    reg [3:0] shift;

    initial begin
        held = 4'b0;
        shift = 4'b0;
        Q = 1'b0;
    end

    // capture the parallel word on SCLK
    always @(posedge SCLK) begin
        if (RST)
            held <= 4'b0;
        else
            held <= {D3, D2, D1, D0};
    end

    // Load on the ECLK rising edge in the middle of the SCLK cycle, which is
    // the one that finds SCLK still high, and send D0 first on both edges.
    always @(posedge ECLK or negedge ECLK) begin
        if (RST) begin
            shift <= 4'b0;
            Q <= 1'b0;
        end else if (ECLK && SCLK) begin
            shift <= {1'b0, held[3:1]};
            Q <= held[0];
        end else begin
            shift <= {1'b0, shift[3:1]};
            Q <= shift[0];
        end
    end

endmodule
