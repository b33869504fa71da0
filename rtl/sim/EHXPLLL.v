// EHXPLLL simulation model

`timescale 1ns / 1ps

// Phase shift, dynamic phase, standby and the internal feedback outputs are
// not modelled. Outputs start in phase after lock. The period bookkeeping
// uses blocking assignments inside the clocked process on purpose.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
// A disabled output waits forever, and every delay is taken from the
// measured input period.
/* verilator lint_off WAITCONST */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Feedback divider seen from the VCO
    localparam FEEDBACK_DIV =
        FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
        FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
        FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;

    localparam LOCK_CYCLES = 16;

    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    // Measure the input period
    realtime last_edge, input_period, vco_period;
    integer  stable_edges;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        last_edge = 0;
        input_period = 0;
        vco_period = 0;
        stable_edges = 0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            stable_edges = 0;
            LOCK <= 1'b0;
        end else begin
            if (last_edge > 0) begin
                if (input_period > 0 &&
                    ($realtime - last_edge > 1.01 * input_period ||
                     $realtime - last_edge < 0.99 * input_period)) begin
                    stable_edges = 0;
                    LOCK <= 1'b0;
                end
                input_period = $realtime - last_edge;
                vco_period = input_period * CLKI_DIV /
                             (CLKFB_DIV * FEEDBACK_DIV);
                if (stable_edges < LOCK_CYCLES)
                    stable_edges = stable_edges + 1;
                else
                    LOCK <= 1'b1;
            end
            last_edge = $realtime;
        end
    end

    // Each output runs from the VCO period while locked
    always begin
        wait (LOCK && CLKOP_ENABLE == "ENABLED");
        CLKOP = ENCLKOP === 1'b0 ? 1'b0 : 1'b1;
        #(vco_period * CLKOP_DIV / 2.0);
        CLKOP = 1'b0;
        #(vco_period * CLKOP_DIV / 2.0);
    end

    always begin
        wait (LOCK && CLKOS_ENABLE == "ENABLED");
        CLKOS = ENCLKOS === 1'b0 ? 1'b0 : 1'b1;
        #(vco_period * CLKOS_DIV / 2.0);
        CLKOS = 1'b0;
        #(vco_period * CLKOS_DIV / 2.0);
    end

    always begin
        wait (LOCK && CLKOS2_ENABLE == "ENABLED");
        CLKOS2 = ENCLKOS2 === 1'b0 ? 1'b0 : 1'b1;
        #(vco_period * CLKOS2_DIV / 2.0);
        CLKOS2 = 1'b0;
        #(vco_period * CLKOS2_DIV / 2.0);
    end

    always begin
        wait (LOCK && CLKOS3_ENABLE == "ENABLED");
        CLKOS3 = ENCLKOS3 === 1'b0 ? 1'b0 : 1'b1;
        #(vco_period * CLKOS3_DIV / 2.0);
        CLKOS3 = 1'b0;
        #(vco_period * CLKOS3_DIV / 2.0);
    end

endmodule
