// Edge clock and gearing start-up

module gearing_start (
    input  wire sync_clk,
    input  wire hold,
    output reg  stop,
    output reg  gear_rst,
    output reg  ready
);

    wire rst;
    reg [4:0] count;

    reset_sync hold_sync (.clk(sync_clk), .rst_in(hold), .rst_out(rst));

    // Stop the edge clock, release the divider and the DDR registers while
    // it is stopped, then start it, so that every divider and DDR register
    // begins on the same edge clock cycle.
    always @(posedge sync_clk or posedge rst) begin
        if (rst) begin
            count <= 5'd0;
            stop <= 1'b0;
            gear_rst <= 1'b1;
            ready <= 1'b0;
        end else begin
            if (count != 5'd31)
                count <= count + 5'd1;
            stop <= (count >= 5'd8) && (count < 5'd16);
            gear_rst <= (count < 5'd12);
            ready <= (count >= 5'd20);
        end
    end

endmodule
