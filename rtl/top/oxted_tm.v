// Ingress traffic manager top level

module oxted_tm (
    input  wire        ref_clk_25,
    input  wire        rst_n,

    input  wire [7:0]  rgmii_rxc,
    input  wire [31:0] rgmii_rxd,
    input  wire [7:0]  rgmii_rx_ctl,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd,
    output wire [7:0]  rgmii_tx_ctl,
    output wire        mdc,
    inout  wire        mdio,

    output wire [15:0] fab_lane,
    output wire        fab_clk,
    input  wire [1:0]  grant_lane,
    input  wire        grant_clk,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n
);

    genvar n;

    // Clocks
    wire tx_clk, core_clk, sys_lock, link_eclk, link_lock;
    wire link_clk, grant_word_clk;
    wire [7:0] rx_clk;

    clocks u_clocks (
        .ref_clk_25(ref_clk_25),
        .tx_clk(tx_clk), .core_clk(core_clk), .sys_lock(sys_lock),
        .link_eclk(link_eclk), .link_lock(link_lock));

    // Resets. host_rst and core_rst are released on core_clk, so units may
    // take them as synchronous or asynchronous resets.
    /* verilator lint_off SYNCASYNCNET */
    wire        host_rst, core_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire        tx_rst, grant_rst, link_rst;
    wire [7:0]  rx_rst, rx_present;
    wire [10:0] soft_reset;

    resets u_resets (
        .rst_n(rst_n), .sys_lock(sys_lock), .link_lock(link_lock),
        .core_clk(core_clk), .tx_clk(tx_clk), .grant_clk(grant_word_clk),
        .link_clk(link_clk), .rx_clk(rx_clk),
        .soft_reset(soft_reset), .rx_present(rx_present),
        .host_rst(host_rst), .core_rst(core_rst), .tx_rst(tx_rst),
        .grant_rst(grant_rst), .link_rst(link_rst), .rx_rst(rx_rst));

    // RGMII ports
    wire [7:0]   stat_valid, stat_ready, stat_good, stat_tagged;
    wire [31:0]  stat_cause;
    wire [87:0]  stat_length;
    wire [95:0]  stat_vid;
    wire [23:0]  stat_pcp;
    wire [15:0]  stat_dest, stat_control;
    wire [7:0]   stat_fcs_bad;
    wire [7:0]   data_valid, data_ready, data_last;
    wire [511:0] data;

    // PAUSE configuration and state
    wire [7:0]   pause_enable;
    wire [127:0] pause_quanta;
    wire [383:0] pause_sa;
    wire [103:0] pause_fifo_xoff, pause_fifo_xon;
    wire [95:0]  pause_cell_xoff, pause_cell_xon;
    wire [11:0]  pause_free_xoff, pause_free_xon;
    wire [7:0]   pause_sent, fifo_congested, cell_congested, sent_toggle;

    // Receive data delay of each port in DELAYG taps, from the RGMII
    // receive budget. RXC of ports 2, 4 and 5 reaches its clock buffer
    // through general routing, 0.3 to 0.9 ns later than the others, so
    // their data is delayed by as much more to keep the sample centred.
    localparam [63:0] RX_DELAY_TAPS = {8'd20, 8'd20, 8'd43, 8'd52, 8'd20, 8'd35, 8'd20, 8'd20};

    generate
        for (n = 0; n < 8; n = n + 1) begin : port
            wire       rx_dv, rx_er;
            wire [7:0] rx_data;

            rgmii_rx_io #(.DELAY_TAPS(RX_DELAY_TAPS[8*n +: 8])) u_rx_io (
                .rgmii_rxc(rgmii_rxc[n]), .rgmii_rxd(rgmii_rxd[4*n +: 4]),
                .rgmii_rx_ctl(rgmii_rx_ctl[n]),
                .rx_clk(rx_clk[n]), .rx_dv(rx_dv), .rx_er(rx_er),
                .rx_data(rx_data));

            clock_monitor u_monitor (
                .clk(core_clk), .rst(host_rst), .monitored_clk(rx_clk[n]),
                .present(rx_present[n]));

            port_rx u_port_rx (
                .rx_clk(rx_clk[n]), .rx_rst(rx_rst[n]),
                .rx_dv(rx_dv), .rx_er(rx_er), .rx_data(rx_data),
                .core_clk(core_clk), .core_rst(core_rst),
                .stat_valid(stat_valid[n]), .stat_ready(stat_ready[n]),
                .stat_good(stat_good[n]), .stat_cause(stat_cause[4*n +: 4]),
                .stat_length(stat_length[11*n +: 11]),
                .stat_tagged(stat_tagged[n]),
                .stat_vid(stat_vid[12*n +: 12]),
                .stat_pcp(stat_pcp[3*n +: 3]),
                .stat_dest(stat_dest[2*n +: 2]),
                .stat_fcs_bad(stat_fcs_bad[n]),
                .stat_control(stat_control[2*n +: 2]),
                .data_valid(data_valid[n]), .data_ready(data_ready[n]),
                .data(data[64*n +: 64]), .data_last(data_last[n]),
                .pause_fifo_xoff(pause_fifo_xoff[13*n +: 13]),
                .pause_fifo_xon(pause_fifo_xon[13*n +: 13]),
                .fifo_congested(fifo_congested[n]));

            // Transmit only PAUSE frames
            wire       tx_en;
            wire [7:0] tx_data;

            // Give each port its own copy of the transmit reset. The one
            // tx_rst net reaches ports on opposite sides of the die, which
            // took most of a tx_clk cycle, and the copy splits that route.
            // Both users take the reset as data into their own pipes.
            (* keep *) reg port_tx_rst;

            always @(posedge tx_clk)
                port_tx_rst <= tx_rst;

            pause_tx u_pause_tx (
                .tx_clk(tx_clk), .tx_rst(port_tx_rst),
                .enable(pause_enable[n]), .quanta(pause_quanta[16*n +: 16]),
                .source(pause_sa[48*n +: 48]),
                .fifo_congested(fifo_congested[n]),
                .cell_congested(cell_congested[n]),
                .tx_en(tx_en), .tx_data(tx_data), .sent_toggle(sent_toggle[n]));

            rgmii_tx_io u_tx_io (
                .tx_clk(tx_clk), .tx_rst(port_tx_rst),
                .tx_en(tx_en), .tx_er(1'b0), .tx_data(tx_data),
                .rgmii_txc(rgmii_txc[n]), .rgmii_txd(rgmii_txd[4*n +: 4]),
                .rgmii_tx_ctl(rgmii_tx_ctl[n]));
        end
    endgenerate

    // Grant link
    wire [7:0]  grant_bits;
    wire        grant_alive, grant_lanes_aligned;
    wire        rx_grant_valid, rx_grant_ready;
    wire [8:0]  rx_grant_voq;
    wire [15:0] rx_grant_allowance;
    wire [2:0]  rx_grant_gseq;
    wire        resume_valid, aligned, grant_tick, grant_fault, crc_error, discarded;
    wire [15:0] resume_accepted;
    wire        resume_epoch, link_epoch;

    /* verilator lint_off PINCONNECTEMPTY */
    grant_rx_io u_grant_rx_io (
        .pin_clk(grant_clk), .pin_lane(grant_lane),
        .sync_clk(core_clk), .hold(host_rst), .ready(),
        .grant_clk(grant_word_clk), .lane_bits(grant_bits));
    /* verilator lint_on PINCONNECTEMPTY */

    grant_rx u_grant_rx (
        .grant_clk(grant_word_clk), .grant_rst(grant_rst),
        .lane_bits(grant_bits), .alive(grant_alive),
        .lane_aligned(grant_lanes_aligned),
        .core_clk(core_clk), .core_rst(core_rst),
        .grant_valid(rx_grant_valid), .grant_ready(rx_grant_ready),
        .grant_voq(rx_grant_voq), .grant_allowance(rx_grant_allowance),
        .grant_gseq(rx_grant_gseq),
        .resume_valid(resume_valid), .resume_accepted(resume_accepted),
        .resume_epoch(resume_epoch),
        .aligned(aligned), .clock_tick(grant_tick),
        .fault(grant_fault), .crc_error(crc_error),
        .discarded(discarded));

    // Fabric link
    wire         link_run, framer_training;
    wire         report_valid, report_ready;
    wire [8:0]   report_voq;
    wire [11:0]  report_cells;
    wire         done_valid;
    wire [15:0]  done_seq;
    wire         fifo_valid, fifo_ready, fifo_flush, fifo_flush_ack;
    wire [143:0] fifo_data;
    wire         link_fifo_valid, link_fifo_ready, link_fifo_more;
    wire [143:0] link_fifo_data;
    wire [63:0]  lane_word;

    tx_fifo u_tx_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst),
        .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_data),
        .flush(fifo_flush), .flush_ack(fifo_flush_ack),
        .rd_clk(link_clk), .rd_rst(link_rst),
        .rd_valid(link_fifo_valid), .rd_ready(link_fifo_ready),
        .rd_data(link_fifo_data), .rd_more(link_fifo_more));

    framer u_framer (
        .core_clk(core_clk), .core_rst(core_rst),
        .link_run(link_run), .link_epoch(link_epoch), .framer_training(framer_training),
        .report_valid(report_valid), .report_ready(report_ready),
        .report_voq(report_voq), .report_cells(report_cells),
        .done_valid(done_valid), .done_seq(done_seq),
        .link_clk(link_clk), .link_rst(link_rst),
        .fifo_valid(link_fifo_valid), .fifo_ready(link_fifo_ready),
        .fifo_data(link_fifo_data), .fifo_more(link_fifo_more),
        .grant_alive(grant_alive), .grant_aligned(grant_lanes_aligned),
        .lane_word(lane_word));

    /* verilator lint_off PINCONNECTEMPTY */
    link_tx_io u_link_tx_io (
        .pll_clk(link_eclk), .sync_clk(core_clk), .hold(!link_lock),
        .ready(), .link_clk(link_clk), .lane_word(lane_word),
        .fab_lane(fab_lane), .fab_clk(fab_clk));
    /* verilator lint_on PINCONNECTEMPTY */

    // Host bus
    wire [7:0]   port_enable;
    wire         link_enable;
    wire [127:0] pcp_map;
    wire [95:0]  pvid, port_limit;
    wire [7:0]   vlan_wr, vlan_rd, vlan_wdata;
    wire [11:0]  vlan_addr;
    wire [63:0]  vlan_rdata;
    wire         voq_limit_wr;
    wire [8:0]   voq_limit_addr;
    wire [11:0]  voq_limit_wdata, voq_limit_rdata;
    wire         voq_count_rd;
    wire [11:0]  voq_count_addr;
    wire [63:0]  voq_count_rdata;
    wire         core_ready;
    wire [1:0]   link_state;
    wire [11:0]  free_count;
    wire [95:0]  port_cells;
    wire         reserve_valid, reserve_take;
    wire [4:0]   reserve_group, group_read_group;
    wire [15:0]  reserve_value;
    wire [11:0]  group_read_cells, shared_free;
    wire [7:0]   port_exempt;
    wire [1:0]   ecc_single;
    wire         ecc_double, grant_discard, link_fault;
    wire [7:0]   rx_frame, adm_frame, mac_drop, vlan_drop, adm_drop;
    wire [87:0]  rx_bytes, adm_bytes;
    wire [31:0]  mac_cause, vlan_cause, adm_cause;

    // MDIO
    wire         mdio_start;
    wire [31:0]  mdio_command;
    wire [31:0]  mdio_status;

    wire         miso_value, miso_enable, irq_active;

    host_regs u_host_regs (
        .clk(core_clk), .rst(host_rst), .core_rst(core_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .miso_value(miso_value), .miso_enable(miso_enable),
        .irq_active(irq_active),
        .port_enable(port_enable), .link_enable(link_enable),
        .soft_reset(soft_reset), .pcp_map(pcp_map), .pvid(pvid),
        .port_limit(port_limit),
        .vlan_wr(vlan_wr), .vlan_rd(vlan_rd), .vlan_addr(vlan_addr),
        .vlan_wdata(vlan_wdata), .vlan_rdata(vlan_rdata),
        .voq_limit_wr(voq_limit_wr), .voq_limit_addr(voq_limit_addr),
        .voq_limit_wdata(voq_limit_wdata), .voq_limit_rdata(voq_limit_rdata),
        .voq_count_rd(voq_count_rd), .voq_count_addr(voq_count_addr),
        .voq_count_rdata(voq_count_rdata),
        .sys_pll_lock(sys_lock), .link_pll_lock(link_lock),
        .rx_clock_present(rx_present), .link_state(link_state),
        .core_ready(core_ready), .free_count(free_count),
        .shared_free(shared_free),
        .reserve_valid(reserve_valid), .reserve_group(reserve_group),
        .reserve_value(reserve_value), .reserve_take(reserve_take),
        .group_read_group(group_read_group),
        .group_read_cells(group_read_cells),
        .link_fault(link_fault), .ecc_single(ecc_single),
        .ecc_double(ecc_double),
        .grant_discarded({grant_discard, discarded}),
        .grant_error(crc_error),
        .rx_frame(rx_frame), .rx_bytes(rx_bytes),
        .adm_frame(adm_frame), .adm_bytes(adm_bytes),
        .mac_drop(mac_drop), .mac_cause(mac_cause),
        .vlan_drop(vlan_drop), .vlan_cause(vlan_cause),
        .adm_drop(adm_drop), .adm_cause(adm_cause),
        .stat_take(stat_valid & stat_ready), .stat_good(stat_good),
        .stat_cause(stat_cause), .stat_length(stat_length),
        .stat_dest(stat_dest), .stat_fcs_bad(stat_fcs_bad),
        .stat_control(stat_control), .pause_sent(pause_sent),
        .pause_enable(pause_enable), .pause_quanta(pause_quanta),
        .pause_sa(pause_sa), .pause_fifo_xoff(pause_fifo_xoff),
        .pause_fifo_xon(pause_fifo_xon), .pause_cell_xoff(pause_cell_xoff),
        .pause_cell_xon(pause_cell_xon), .pause_free_xoff(pause_free_xoff),
        .pause_free_xon(pause_free_xon),
        .mdio_start(mdio_start), .mdio_command(mdio_command),
        .mdio_status(mdio_status));

    // Release spi_miso and irq_n. Yosys keeps each tristate on its port,
    // and nextpnr packs it into the pad's T input.
    host_pins u_host_pins (
        .miso_value(miso_value), .miso_enable(miso_enable),
        .irq_active(irq_active), .spi_miso(spi_miso), .irq_n(irq_n));

    // PAUSE decisions on the cell counts and shared pool, on the host reset
    // so that a core reset holds the ports in XOFF instead of releasing them
    pause_ctrl u_pause_ctrl (
        .clk(core_clk), .rst(host_rst), .core_ready(core_ready),
        .port_cells(port_cells), .port_limit(port_limit),
        .cell_xoff(pause_cell_xoff), .cell_xon(pause_cell_xon),
        .shared_free(shared_free), .port_exempt(port_exempt),
        .free_xoff(pause_free_xoff), .free_xon(pause_free_xon),
        .cell_congested(cell_congested),
        .sent_toggle(sent_toggle), .pause_sent(pause_sent));

    // MDIO master, on the host reset so that a core reset leaves an access
    // running
    wire mdio_o, mdio_oe_n, mdio_i;

    mdio_master u_mdio_master (
        .clk(core_clk), .rst(host_rst),
        .start(mdio_start), .command(mdio_command), .status(mdio_status),
        .mdc(mdc), .mdio_o(mdio_o), .mdio_oe_n(mdio_oe_n), .mdio_i(mdio_i));

    BB mdio_pad (.I(mdio_o), .T(mdio_oe_n), .O(mdio_i), .B(mdio));

    // Core
    core u_core (
        .clk(core_clk), .rst(core_rst), .host_rst(host_rst),
        .stat_valid(stat_valid), .stat_ready(stat_ready),
        .stat_good(stat_good), .stat_cause(stat_cause),
        .stat_length(stat_length), .stat_tagged(stat_tagged),
        .stat_vid(stat_vid), .stat_pcp(stat_pcp),
        .data_valid(data_valid), .data_ready(data_ready), .data(data),
        .data_last(data_last),
        .rx_grant_valid(rx_grant_valid), .rx_grant_ready(rx_grant_ready),
        .rx_grant_voq(rx_grant_voq),
        .rx_grant_allowance(rx_grant_allowance),
        .rx_grant_gseq(rx_grant_gseq),
        .resume_valid(resume_valid), .resume_accepted(resume_accepted),
        .resume_epoch(resume_epoch), .link_epoch(link_epoch),
        .aligned(aligned), .grant_tick(grant_tick),
        .fault(grant_fault), .rx_discard(discarded),
        .done_valid(done_valid), .done_seq(done_seq),
        .link_run(link_run), .framer_training(framer_training),
        .report_valid(report_valid), .report_ready(report_ready),
        .report_voq(report_voq), .report_cells(report_cells),
        .fifo_valid(fifo_valid), .fifo_ready(fifo_ready),
        .fifo_data(fifo_data), .fifo_flush(fifo_flush),
        .fifo_flush_ack(fifo_flush_ack),
        .port_enable(port_enable), .link_enable(link_enable),
        .pcp_map(pcp_map), .pvid(pvid), .port_limit(port_limit),
        .vlan_wr(vlan_wr), .vlan_rd(vlan_rd), .vlan_addr(vlan_addr),
        .vlan_wdata(vlan_wdata), .vlan_rdata(vlan_rdata),
        .voq_limit_wr(voq_limit_wr), .voq_limit_addr(voq_limit_addr),
        .voq_limit_wdata(voq_limit_wdata), .voq_limit_rdata(voq_limit_rdata),
        .voq_count_rd(voq_count_rd), .voq_count_addr(voq_count_addr),
        .voq_count_rdata(voq_count_rdata),
        .reserve_valid(reserve_valid), .reserve_group(reserve_group),
        .reserve_value(reserve_value), .reserve_take(reserve_take),
        .group_read_group(group_read_group),
        .group_read_cells(group_read_cells),
        .shared_free(shared_free), .port_exempt(port_exempt),
        .core_ready(core_ready), .link_state(link_state),
        .free_count(free_count), .port_cells(port_cells),
        .ecc_single(ecc_single),
        .ecc_double(ecc_double), .grant_discard(grant_discard),
        .link_fault(link_fault),
        .rx_frame(rx_frame), .rx_bytes(rx_bytes),
        .adm_frame(adm_frame), .adm_bytes(adm_bytes),
        .mac_drop(mac_drop), .mac_cause(mac_cause),
        .vlan_drop(vlan_drop), .vlan_cause(vlan_cause),
        .adm_drop(adm_drop), .adm_cause(adm_cause));

endmodule
