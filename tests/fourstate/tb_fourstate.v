// Four-state reset check
`timescale 1ns / 1ps

module tb_fourstate;

    reg        ref_clk_25 = 1'b0;
    reg        rst_n = 1'b0;
    reg  [7:0] rgmii_rxc = 8'h00;
    reg  [1:0] grant_lane = 2'b00;
    reg        grant_clk = 1'b0;

    wire [7:0]  rgmii_txc, rgmii_tx_ctl;
    wire [31:0] rgmii_txd;
    wire        mdc, mdio, fab_clk, spi_miso, irq_n;
    wire [15:0] fab_lane;

    oxted_tm dut (
        .ref_clk_25(ref_clk_25), .rst_n(rst_n),
        .rgmii_rxc(rgmii_rxc), .rgmii_rxd(32'h0), .rgmii_rx_ctl(8'h00),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl), .mdc(mdc), .mdio(mdio),
        .fab_lane(fab_lane), .fab_clk(fab_clk),
        .grant_lane(grant_lane), .grant_clk(grant_clk),
        .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0),
        .spi_miso(spi_miso), .irq_n(irq_n));

    // Board pull-ups, since the device releases both pins
    pullup (spi_miso);
    pullup (irq_n);

    // Board reference and forwarded grant clock
    always #20.0 ref_clk_25 = ~ref_clk_25;

    initial begin
        #1.3;
        forever #1.786 grant_clk = ~grant_clk;
    end

    // PHY receive clocks, each with its own phase
    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : phy
            initial begin
                #(0.7 * n + 0.2);
                forever #4.0 rgmii_rxc[n] = ~rgmii_rxc[n];
            end
        end
    endgenerate

    // Pins and control signals
    wire [67:0] pins = {rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdc, fab_lane,
                        fab_clk, spi_miso, irq_n};

    wire [7:0] lane_stat_ready = {dut.u_core.lane[1].u_lane.stat_ready,
                                  dut.u_core.lane[0].u_lane.stat_ready};

    localparam CONTROLS = 29;
    wire [CONTROLS-1:0] is_unknown;
    reg  [8*32-1:0]     control_name [0:CONTROLS-1];

    assign is_unknown = {
        ^dut.link_epoch === 1'bx,
        ^dut.sys_lock === 1'bx,
        ^dut.link_lock === 1'bx,
        ^{dut.host_rst, dut.core_rst, dut.tx_rst, dut.grant_rst, dut.link_rst} === 1'bx,
        ^dut.rx_rst === 1'bx,
        ^dut.stat_valid === 1'bx,
        ^lane_stat_ready === 1'bx,
        ^{dut.data_valid, dut.data_ready} === 1'bx,
        ^{dut.rx_grant_valid, dut.rx_grant_ready} === 1'bx,
        ^{dut.resume_valid, dut.aligned, dut.grant_fault} === 1'bx,
        ^{dut.crc_error, dut.discarded} === 1'bx,
        ^{dut.grant_alive, dut.grant_lanes_aligned} === 1'bx,
        ^dut.u_core.link_run === 1'bx,
        ^dut.framer_training === 1'bx,
        ^{dut.report_valid, dut.report_ready} === 1'bx,
        ^dut.done_valid === 1'bx,
        ^{dut.fifo_valid, dut.u_framer.fifo_ready} === 1'bx,
        ^{dut.fifo_ready, dut.fifo_flush, dut.fifo_flush_ack} === 1'bx,
        ^{dut.link_fifo_valid, dut.link_fifo_ready} === 1'bx,
        ^{dut.core_ready, dut.link_state} === 1'bx,
        ^{dut.soft_reset, dut.port_enable, dut.link_enable} === 1'bx,
        ^{dut.vlan_wr, dut.vlan_rd, dut.voq_limit_wr, dut.voq_count_rd} === 1'bx,
        ^{dut.ecc_single, dut.ecc_double, dut.grant_discard, dut.link_fault} === 1'bx,
        ^{dut.rx_frame, dut.adm_frame, dut.mac_drop, dut.vlan_drop, dut.adm_drop} === 1'bx,
        ^dut.u_core.probe_stat_take === 1'bx,
        ^{dut.u_core.probe_adm_done, dut.u_core.probe_adm_accept} === 1'bx,
        ^{dut.u_core.probe_link, dut.u_core.probe_grant_start,
          dut.u_core.probe_grant_discard} === 1'bx,
        ^dut.u_core.probe_free === 1'bx ||
            (dut.u_core.probe_free === 1'b1 && dut.u_core.probe_free_bad === 1'bx),
        ^{dut.u_core.probe_fault, dut.u_core.probe_resume} === 1'bx
    };

    initial begin
        control_name[28] = "link_epoch";
        control_name[27] = "sys_lock";
        control_name[26] = "link_lock";
        control_name[25] = "domain resets";
        control_name[24] = "rx_rst";
        control_name[23] = "stat_valid";
        control_name[22] = "lane stat_ready";
        control_name[21] = "data_valid, data_ready";
        control_name[20] = "rx_grant_valid, ready";
        control_name[19] = "resume_valid, aligned, fault";
        control_name[18] = "crc_error, discarded";
        control_name[17] = "grant_alive, lane_aligned";
        control_name[16] = "link_run";
        control_name[15] = "framer_training";
        control_name[14] = "report_valid, ready";
        control_name[13] = "done_valid";
        control_name[12] = "fifo_valid, framer fifo_ready";
        control_name[11] = "tx_fifo ready, flush";
        control_name[10] = "link fifo_valid, ready";
        control_name[9]  = "core_ready, link_state";
        control_name[8]  = "soft_reset, enables";
        control_name[7]  = "table access strobes";
        control_name[6]  = "fault and ECC events";
        control_name[5]  = "counter events";
        control_name[4]  = "probe_stat_take";
        control_name[3]  = "probe_adm_done, accept";
        control_name[2]  = "probe_link, grant_start, discard";
        control_name[1]  = "probe_free, qualified free_bad";
        control_name[0]  = "probe_fault, resume";
    end

    // Sampling
    integer passed = 0;
    integer failed = 0;
    integer i;
    reg [67:0]         pins_bad = 68'd0;
    reg                mdio_bad = 1'b0;
    reg [CONTROLS-1:0] controls_bad = {CONTROLS{1'b0}};

    task sample;
        begin
            #1.3;
            for (i = 0; i < 68; i = i + 1)
                if (pins[i] === 1'bx || pins[i] === 1'bz)
                    pins_bad[i] = 1'b1;
            if (mdio === 1'bx)
                mdio_bad = 1'b1;
            controls_bad = controls_bad | is_unknown;
        end
    endtask

    task check_pins;
        input [8*12-1:0] name;
        input integer    low;
        input integer    width;
        integer          b;
        reg              bad;
        begin
            bad = 1'b0;
            for (b = low; b < low + width; b = b + 1)
                bad = bad | pins_bad[b];
            if (bad) begin
                $display("FAIL pin %0s is X or Z", name);
                failed = failed + 1;
            end else begin
                $display("pass pin %0s", name);
                passed = passed + 1;
            end
        end
    endtask

    initial begin
        $timeformat(-9, 0, " ns", 0);
        $display("fourstate: reset asserted");
        #3000;
        rst_n = 1'b1;
        $display("fourstate: reset released at %0t", $time);

        // Wait for both PLLs to lock
        wait (dut.sys_lock === 1'b1 && dut.link_lock === 1'b1);
        $display("fourstate: PLLs locked at %0t", $time);
        #(`SETTLE_NS);
        $display("fourstate: sampling from %0t", $time);

        // Sample every 1.3 ns, off every clock edge, until 2 us after core_ready
        while (dut.core_ready !== 1'b1)
            sample;
        $display("fourstate: core_ready at %0t", $time);
        repeat (1538)
            sample;
        $display("fourstate: sampling ended at %0t", $time);

        check_pins("rgmii_txc",    60, 8);
        check_pins("rgmii_txd",    28, 32);
        check_pins("rgmii_tx_ctl", 20, 8);
        check_pins("mdc",          19, 1);
        check_pins("fab_lane",      3, 16);
        check_pins("fab_clk",       2, 1);
        check_pins("spi_miso",      1, 1);
        check_pins("irq_n",         0, 1);

        // Let MDIO float, but never conflict
        if (mdio_bad) begin
            $display("FAIL pin mdio is X");
            failed = failed + 1;
        end else begin
            $display("pass pin mdio");
            passed = passed + 1;
        end

        for (i = CONTROLS - 1; i >= 0; i = i - 1) begin
            if (controls_bad[i]) begin
                $display("FAIL control %0s is X", control_name[i]);
                failed = failed + 1;
            end else begin
                $display("pass control %0s", control_name[i]);
                passed = passed + 1;
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "fourstate: unknown values after reset");
        $finish;
    end

    // Bound the run
    initial begin
        #200000;
        $display("fourstate: time-out before core_ready");
        $display("%0d passed, %0d failed", passed, 1);
        $fatal(1, "fourstate: time-out");
    end

endmodule
