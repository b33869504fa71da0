// Domain reset with minimum width

module reset_hold #(
    parameter CYCLES = 16
) (
    input  wire clk,
    input  wire rst_in,
    output reg  rst_out
);

    wire synced;

    reset_sync #(.STAGES(3)) sync (
        .clk(clk), .rst_in(rst_in), .rst_out(synced));

    // Count own cycles after the synchronized release
    reg [4:0] count;

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            count <= 5'd0;
        else if (synced)
            count <= 5'd0;
        else if (count != CYCLES)
            count <= count + 5'd1;
    end

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            rst_out <= 1'b1;
        else
            rst_out <= synced || count != CYCLES;
    end

endmodule
