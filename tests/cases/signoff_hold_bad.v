// Hold check case with a delayed capture clock

module signoff_hold_bad (
    input  wire       clk,
    input  wire [3:0] din,
    input  wire [3:0] skew,
    output wire [3:0] dout
);

    // Delay the capture clock through LUTs. Each stage is gated by a register
    // on clk, so the clock keeps a single root, and the keep attribute stops
    // synthesis from merging the stages.
    reg [3:0] gate;

    always @(posedge clk)
        gate <= skew;

    (* keep *) wire [4:0] tap;

    assign tap[0] = clk;
    assign tap[1] = tap[0] ^ gate[0];
    assign tap[2] = tap[1] ^ gate[1];
    assign tap[3] = tap[2] ^ gate[2];
    assign tap[4] = tap[3] ^ gate[3];

    reg [3:0] launch;
    reg [3:0] capture;

    always @(posedge clk)
        launch <= din;

    always @(posedge tap[4])
        capture <= launch;

    assign dout = capture;

endmodule
