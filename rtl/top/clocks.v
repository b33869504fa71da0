// System and link PLLs

module clocks (
    input  wire ref_clk_25,
    output wire tx_clk,
    output wire core_clk,
    output wire sys_lock,
    output wire link_eclk,
    output wire link_lock
);

    // The unused PLL outputs are left open
    /* verilator lint_off PINMISSING */

    // System PLL: VCO 750 MHz, tx_clk 125 MHz, core_clk 75 MHz
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(5),
        .CLKOS_DIV(10),
        .CLKOS_CPHASE(9),
        .CLKOS_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) system_pll (
        .CLKI(ref_clk_25), .CLKFB(tx_clk),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_clk), .CLKOS(core_clk), .LOCK(sys_lock));

    // Link PLL: 5 MHz at the phase detector, VCO 560 MHz, link_eclk 280 MHz.
    // Lock it to the lower-left PLL, the only one that reaches the reference
    // pin without the primary network. Unplaced, nextpnr may swap the two.
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(56),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(1),
        .FEEDBK_PATH("CLKOP")
    ) link_pll (
        .CLKI(ref_clk_25), .CLKFB(link_eclk),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_eclk), .LOCK(link_lock));

    /* verilator lint_on PINMISSING */

endmodule
