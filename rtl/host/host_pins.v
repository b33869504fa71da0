// Host pin drivers

module host_pins (
    input  wire miso_value,
    input  wire miso_enable,
    input  wire irq_active,
    output wire spi_miso,
    output wire irq_n
);

    // Release MISO unless selected
    assign spi_miso = miso_enable ? miso_value : 1'bz;

    // Pull irq_n low or release it, never drive it high
    assign irq_n = irq_active ? 1'b0 : 1'bz;

endmodule
