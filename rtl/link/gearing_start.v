// Edge clock and gearing start-up

module gearing_start (
    input  wire sync_clk,
    input  wire hold,
    output reg  stop,
    output reg  gear_rst,
    output reg  ready
);

    localparam STOPPING  = 3'd0,
               RESETTING = 3'd1,
               HELD      = 3'd2,
               RELEASING = 3'd3,
               STARTING  = 3'd4,
               SETTLING  = 3'd5,
               RUNNING   = 3'd6;

    // Synchronize hold and count the cycles since it fell
    (* async_reg = "true" *) reg [2:0] hold_sync;
    reg [3:0] released_for;

    wire held = hold_sync[2];

    always @(posedge sync_clk) begin
        hold_sync <= {hold_sync[1:0], hold};
        if (held)
            released_for <= 4'd0;
        else if (released_for != 4'd15)
            released_for <= released_for + 4'd1;
    end

    // Step through the sequence with no reset of its own. gear_rst drives the
    // divider and DDR resets across clock domains without a synchronizer, so
    // it may change only while ECLKSYNCB has stopped the edge clock. Each
    // step lasts at least four cycles, and the all-zero state after
    // configuration starts a full reset sequence.
    reg [2:0] step;
    reg [1:0] count;

    wire waited = count == 2'd3;

    always @(posedge sync_clk) begin
        if (count != 2'd3)
            count <= count + 2'd1;

        case (step)
            STOPPING: begin
                stop <= 1'b1;
                ready <= 1'b0;
                if (waited) begin
                    gear_rst <= 1'b1;
                    step <= RESETTING;
                    count <= 2'd0;
                end
            end

            // run the edge clock with the reset held
            RESETTING:
                if (waited) begin
                    stop <= 1'b0;
                    step <= HELD;
                    count <= 2'd0;
                end

            // Stop 8 cycles after hold falls, so the edge clock restarts 20
            // cycles after it, as the word clock phase in the testbenches
            // expects.
            HELD:
                if (waited && released_for >= 4'd8) begin
                    stop <= 1'b1;
                    step <= RELEASING;
                    count <= 2'd0;
                end

            RELEASING:
                if (waited) begin
                    gear_rst <= 1'b0;
                    step <= STARTING;
                    count <= 2'd0;
                end

            STARTING:
                if (waited) begin
                    stop <= 1'b0;
                    step <= SETTLING;
                    count <= 2'd0;
                end

            SETTLING:
                if (held) begin
                    stop <= 1'b1;
                    step <= STOPPING;
                    count <= 2'd0;
                end else if (waited) begin
                    ready <= 1'b1;
                    step <= RUNNING;
                end

            RUNNING:
                if (held) begin
                    stop <= 1'b1;
                    ready <= 1'b0;
                    step <= STOPPING;
                    count <= 2'd0;
                end

            // recover from an unused or unknown state
            default: begin
                stop <= 1'b1;
                ready <= 1'b0;
                step <= STOPPING;
                count <= 2'd0;
            end
        endcase
    end

endmodule
