// Gearing reset check

`timescale 1ns / 1ps

module gearing_check #(
    parameter NAME = "gearing",
    parameter real QUIET_NS = 3.5,
    parameter real SETTLE_NS = 10.0
) (
    input wire stop,
    input wire gear_rst,
    input wire edge_clock
);

    integer changes = 0;
    integer failures = 0;
    realtime last_edge = -1.0e6;
    realtime last_change = -1.0e6;
    realtime last_stop = -1.0e6;
    reg previous = 1'bx;

    // Check every change of gear_rst. A change from the unknown power-up
    // value is a change too, because the hardware comes up at zero.
    always @(gear_rst) begin
        if (gear_rst !== previous && gear_rst !== 1'bx) begin
            changes = changes + 1;
            last_change = $realtime;
            if (stop !== 1'b1 || $realtime - last_stop < SETTLE_NS) begin
                failures = failures + 1;
                $display("FAIL at %t: %0s gear_rst changed to %b while stop was %b since %.2f ns",
                         $time, NAME, gear_rst, stop, $realtime - last_stop);
            end
            if ($realtime - last_edge < QUIET_NS) begin
                failures = failures + 1;
                $display("FAIL at %t: %0s gear_rst changed %.2f ns after an edge clock edge",
                         $time, NAME, $realtime - last_edge);
            end
        end
        previous = gear_rst;
    end

    // Flag stop falling just after a change
    always @(stop) begin
        last_stop = $realtime;
        if (stop !== 1'b1 && $realtime - last_change < SETTLE_NS) begin
            failures = failures + 1;
            $display("FAIL at %t: %0s stop fell %.2f ns after gear_rst changed",
                     $time, NAME, $realtime - last_change);
        end
    end

    // Flag an edge clock edge just after a change
    always @(edge_clock) begin
        last_edge = $realtime;
        if ($realtime - last_change < QUIET_NS) begin
            failures = failures + 1;
            $display("FAIL at %t: %0s edge clock edge %.2f ns after gear_rst changed",
                     $time, NAME, $realtime - last_change);
        end
    end

endmodule
