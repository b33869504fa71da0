// Hold check case with a delayed capture clock

module signoff_hold_bad (
    input  wire       clk,
    input  wire [3:0] din,
    output wire [3:0] dout
);

    // delay the capture clock through four LUTs
    wire [4:0] tap;

    assign tap[0] = clk;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i + 1]));
        end
    endgenerate

    reg [3:0] launch;
    reg [3:0] capture;

    always @(posedge clk)
        launch <= din;

    always @(posedge tap[4])
        capture <= launch;

    assign dout = capture;

endmodule
