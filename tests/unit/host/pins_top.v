// Host bus with its pin drivers

module pins_top (
    input  wire clk,
    input  wire rst,
    input  wire spi_sck,
    input  wire spi_cs_n,
    input  wire spi_mosi,
    output wire spi_miso,
    output wire irq_n,
    output wire [7:0] port_enable
);

    wire miso_value, miso_enable, irq_active;

    host_regs regs (
        .clk(clk), .rst(rst), .core_rst(1'b0),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .miso_value(miso_value), .miso_enable(miso_enable),
        .irq_active(irq_active), .port_enable(port_enable),
        .vlan_rdata(64'd0), .voq_limit_rdata(12'd0), .voq_count_rdata(64'd0),
        .sys_pll_lock(1'b1), .link_pll_lock(1'b1), .rx_clock_present(8'hFF),
        .link_state(2'd0), .core_ready(1'b1), .free_count(12'd0),
        .shared_free(12'd0), .reserve_valid(), .reserve_group(), .reserve_value(),
        .reserve_take(1'b0), .group_read_group(), .group_read_cells(12'd0),
        .link_fault(spi_mosi), .ecc_single(2'd0), .ecc_double(1'b0),
        .grant_discarded(2'd0), .grant_error(1'b0),
        .rx_frame(8'd0), .rx_bytes(88'd0), .adm_frame(8'd0), .adm_bytes(88'd0),
        .mac_drop(8'd0), .mac_cause(32'd0), .vlan_drop(8'd0), .vlan_cause(32'd0),
        .adm_drop(8'd0), .adm_cause(32'd0), .stat_take(8'd0), .stat_good(8'd0),
        .stat_cause(32'd0), .stat_length(88'd0), .stat_dest(16'd0),
        .stat_fcs_bad(8'd0), .stat_control(16'd0), .pause_sent(8'd0),
        .mdio_status(32'd0));

    host_pins pins (
        .miso_value(miso_value), .miso_enable(miso_enable),
        .irq_active(irq_active), .spi_miso(spi_miso), .irq_n(irq_n));

endmodule
