// TRELLIS_IO simulation model

`timescale 1ns / 1ps

// Takes the place of the Yosys model in the netlist simulation, because
// that model compares T with high impedance, which fails to build in
// the Verilator testbench.
// An input pad leaves I and T unused.
/* verilator lint_off UNUSEDSIGNAL */
module TRELLIS_IO #(
    parameter [47:0] DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidir_pad
            // T high releases the pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule
/* verilator lint_on UNUSEDSIGNAL */
