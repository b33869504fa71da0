// Link fault and grant discard events

module fault_events (
    input  wire clk,
    input  wire rst,

    input  wire aligned, grant_tick,
    input  wire link_run, link_enable,
    input  wire framer_training,
    input  wire grant_discard,
    input  wire rx_discard,

    output reg  link_fault,
    output wire discard
);

    // A framer that drops back to training while the link is up is a fault
    // of its own, as after a link domain reset. It counts only while the
    // grant side is still aligned, because a grant clock loss stops the
    // framer too and can reach the core from either side first. The flag
    // ends once the link is down and a grant clock tick has been seen since
    // the flag was set, so the next fault of a receiver that stays aligned
    // makes a falling edge. A grant clock loss reaches the core through the
    // framer at least 80 ns after its last tick, so for a clock loss the flag
    // lasts until the receiver drops its alignment for the same loss.
    reg  framer_ran, framer_failed, clock_seen, healthy_last, enable_lost;
    wire healthy = aligned && !framer_failed && !enable_lost;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            framer_ran <= 1'b0;
            framer_failed <= 1'b0;
            clock_seen <= 1'b0;
            healthy_last <= 1'b0;
            link_fault <= 1'b0;
        end else begin
            if (!link_run)
                framer_ran <= 1'b0;
            else if (!framer_training)
                framer_ran <= 1'b1;

            // grant clock running since the framer fault
            if (!framer_failed)
                clock_seen <= 1'b0;
            else if (grant_tick)
                clock_seen <= 1'b1;

            if (link_run && framer_ran && framer_training && aligned)
                framer_failed <= 1'b1;
            else if (!aligned || (link_run && !framer_training) ||
                     (!link_run && (clock_seen || grant_tick)))
                framer_failed <= 1'b0;

            healthy_last <= healthy;
            link_fault <= healthy_last && !healthy;
        end
    end

    // Take a cleared link enable while the link is up as a fault too. The
    // flag ends once the link is down, because the grant receiver can stay
    // aligned through the training that follows, and its next fault must
    // still make a falling edge.
    always @(posedge clk or posedge rst) begin
        if (rst)
            enable_lost <= 1'b0;
        else if (link_run && !link_enable)
            enable_lost <= 1'b1;
        else if (!link_run)
            enable_lost <= 1'b0;
    end

    // Merge the discards of link control and the grant receiver into one
    // pulse. They can meet in one cycle, so a discard is owed to a later
    // one. Link control discards back to back only while it empties the
    // 128-entry grant FIFO, and the receiver at most once in two cycles,
    // so no more than 64 are ever owed.
    reg  [6:0] owed;
    wire [7:0] waiting = {7'd0, grant_discard} + {7'd0, rx_discard} + {1'b0, owed};

    assign discard = waiting != 8'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            owed <= 7'd0;
        else
            owed <= waiting[6:0] - {6'd0, discard};
    end

endmodule
