// Receive clock monitor

module clock_monitor #(
    parameter LOST_CYCLES = 256,
    parameter RUN_TOGGLES = 128
) (
    input  wire clk,
    input  wire rst,
    input  wire monitored_clk,
    output reg  present
);

    // Divide the monitored clock by 16. The divider has no reset because
    // it must keep running while its own domain is held in reset, and its
    // initial value only keeps simulation free of unknowns.
    /* verilator lint_off PROCASSINIT */
    reg [3:0] divider = 4'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge monitored_clk)
        divider <= divider + 4'd1;

    wire toggle;

    sync_bit divider_sync (
        .clk(clk), .rst(rst), .d(divider[3]), .q(toggle));

    // Time the gaps and count the toggles
    reg       toggle_last;
    reg [8:0] silent;
    reg [7:0] runs;
    wire      toggled = toggle != toggle_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            toggle_last <= 1'b0;
            silent      <= 9'd0;
            runs        <= 8'd0;
            present     <= 1'b0;
        end else begin
            toggle_last <= toggle;

            if (toggled)
                silent <= 9'd0;
            else if (silent != LOST_CYCLES - 1)
                silent <= silent + 9'd1;

            if (!toggled && silent == LOST_CYCLES - 1) begin
                runs    <= 8'd0;
                present <= 1'b0;
            end else if (toggled && !present) begin
                runs <= runs + 8'd1;
                if (runs == RUN_TOGGLES - 1)
                    present <= 1'b1;
            end
        end
    end

endmodule
