// DELAYG simulation model

`timescale 1ns / 1ps

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    // Model a tap as 25 ps. Other modes are taken as no added delay, since
    // the model has no clock insertion delay to balance.
    localparam real TAP_NS = 0.025;
    localparam real DELAY_NS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * TAP_NS : 0.0;

    assign #(DELAY_NS) Z = A;

endmodule
