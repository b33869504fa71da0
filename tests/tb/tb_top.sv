// Top-level testbench of oxted_tm

`timescale 1ns / 1ps

`ifndef CORE
`define CORE dut.u_core
`endif
`ifndef CORE_CLK
`define CORE_CLK dut.core_clk
`endif
`ifndef BUFFER
`define BUFFER dut.u_core.u_shared_buffer
`endif

module tb_top;

    import "DPI-C" function void tb_init(input string name, input int long_option, input int seed,
                                         input string plant);
    import "DPI-C" function int tb_long();
    import "DPI-C" function void tb_frames(input int port, input int count, input int kind,
                                           input int vid, input int pcp, input int length_min,
                                           input int length_max);
    import "DPI-C" function void tb_phy_pause(input int port, input int paused);
    import "DPI-C" function int tb_phys_busy();
    import "DPI-C" function void tb_next_frame_cut(input int port);
    import "DPI-C" function longint tb_grant_word(input real last_bit_ns);
    import "DPI-C" function int tb_grant_word_bits();
    import "DPI-C" function real tb_grant_bit_ns();
    import "DPI-C" function real tb_ref_half_ns(input real time_ns);
    import "DPI-C" function void tb_fabric_sample(input int lanes, input real time_ns);
    import "DPI-C" function void tb_probe_stat_take(input int mask);
    import "DPI-C" function void tb_probe_adm_done(input int port, input int voq, input int accept,
                                                   input int cause);
    import "DPI-C" function void tb_probe_free(input int seq, input int bad);
    import "DPI-C" function void tb_probe_link(input int mask, input int ports);
    import "DPI-C" function void tb_probe_grant_start(input int voq, input int allowance,
                                                      input int gseq);
    import "DPI-C" function void tb_probe_grant_discard();
    import "DPI-C" function void tb_probe_fault();
    import "DPI-C" function void tb_probe_resume(input int accepted);
    import "DPI-C" function void tb_probe_reserve(input int group, input int value);
    import "DPI-C" function void tb_reserve_totals(input int free_count, input int unused,
                                                   input int shared, input int shared_free,
                                                   input int count_sum, input int unused_sum,
                                                   input int shared_sum);
    import "DPI-C" function void tb_core_ready();
    import "DPI-C" function void tb_settle_unclassified();
    import "DPI-C" function void tb_policy(input int policy, input int spacing,
                                           input real spacing_ns);
    import "DPI-C" function void tb_hold(input int hold);
    import "DPI-C" function void tb_one_grant_bytes(input int bytes);
    import "DPI-C" function void tb_grant(input int voq, input int allowance);
    import "DPI-C" function void tb_device_held(input int held);
    import "DPI-C" function void tb_crc_burst(input int words);
    import "DPI-C" function void tb_clock_stop(input real stop_ns);
    import "DPI-C" function int tb_faults_with_cut();
    import "DPI-C" function int tb_link_up();
    import "DPI-C" function int tb_quiet();
    import "DPI-C" function int tb_backlog_total();
    import "DPI-C" function void tb_record(input int on);
    import "DPI-C" function void tb_save_record();
    import "DPI-C" function void tb_compare_records();
    import "DPI-C" function void tb_host_write(input int address, input int data);
    import "DPI-C" function void tb_core_reset();
    import "DPI-C" function void tb_port_reset(input int port);
    import "DPI-C" function void tb_device_reset();
    import "DPI-C" function void tb_ecc_injected(input int rows);
    import "DPI-C" function int tb_check_count();
    import "DPI-C" function int tb_check_address(input int index);
    import "DPI-C" function void tb_check_value(input int address, input int data);
    import "DPI-C" function void tb_check_backlog_reports();
    import "DPI-C" function void tb_check_delivery();
    import "DPI-C" function void tb_check_ecc(input int expected_bad);
    import "DPI-C" function void tb_check_no_drops();
    import "DPI-C" function int tb_drops(input int cause);
    import "DPI-C" function void tb_mark_ecc_frame(input int port);
    import "DPI-C" function int tb_headers(input int voq);
    import "DPI-C" function int tb_voq_peak(input int voq);
    import "DPI-C" function void tb_expect(input int condition, input string what);
    import "DPI-C" function void tb_note(input string what);
    import "DPI-C" function int tb_finish();
    import "DPI-C" function void tb_timeout(input string where);
    import "DPI-C" function void tb_write_coverage(input string file);
    import "DPI-C" function void tb_fabric_down(input real reaction_ns);
    import "DPI-C" function void tb_corrupt_grant(input int which);
    import "DPI-C" function void tb_corrupt_control(input real reaction_ns);
    import "DPI-C" function void tb_grant_mark();
    import "DPI-C" function int tb_grants_sent_before(input real time_ns);
    import "DPI-C" function int tb_reports_taken();
    import "DPI-C" function int tb_grants_started();
    import "DPI-C" function void tb_stray_grant();
    import "DPI-C" function int tb_stray_grant_spans(input real time_ns);
    import "DPI-C" function void tb_clear_grants();
    import "DPI-C" function int tb_queued_packets();
    import "DPI-C" function void tb_phy_clock_stop(input int port, input real stop_ns);

    localparam int GOOD = 0;
    localparam int BAD_FCS = 1;
    localparam int RUNT = 2;
    localparam int OVERSIZE = 3;
    localparam int RX_ERROR = 4;
    localparam int UNTAGGED = -1;

    localparam int EXPLICIT = 0;
    localparam int FROM_MODEL = 1;
    localparam int REPORTED = 2;
    localparam int PACED = 0;
    localparam int BURST = 1;
    localparam int SPACED = 2;

    // Pins
    reg         ref_clk_25 = 1'b0;
    reg         rst_n = 1'b0;
    wire [7:0]  rgmii_rxc;
    wire [31:0] rgmii_rxd;
    wire [7:0]  rgmii_rx_ctl;
    wire [7:0]  rgmii_txc;
    wire [31:0] rgmii_txd;
    wire [7:0]  rgmii_tx_ctl;
    wire        mdc;
    wire        mdio;
    wire [15:0] fab_lane;
    wire        fab_clk;
    reg  [1:0]  grant_lane = 2'b00;
    reg         grant_clk = 1'b0;
    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso;
    wire        irq_n;

    oxted_tm dut (
        .ref_clk_25   (ref_clk_25),
        .rst_n        (rst_n),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_txc    (rgmii_txc),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .mdc          (mdc),
        .mdio         (mdio),
        .fab_lane     (fab_lane),
        .fab_clk      (fab_clk),
        .grant_lane   (grant_lane),
        .grant_clk    (grant_clk),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .irq_n        (irq_n)
    );

    // Board reference, drifting within 100 ppm
    always #(tb_ref_half_ns($realtime)) ref_clk_25 = ~ref_clk_25;

    // PHYs
    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : phys
            tb_phy #(.PORT(n)) phy (
                .rxc    (rgmii_rxc[n]),
                .rxd    (rgmii_rxd[4*n+3:4*n]),
                .rx_ctl (rgmii_rx_ctl[n]),
                .txc    (rgmii_txc[n]),
                .txd    (rgmii_txd[4*n+3:4*n]),
                .tx_ctl (rgmii_tx_ctl[n])
            );
        end
    endgenerate

    // MDIO PHY and board pull-up
    wire mdio_pull;

    assign (weak0, weak1) mdio = mdio_pull;

    tb_mdio_phy mdio_phy (
        .mdc  (mdc),
        .mdio (mdio),
        .pull (mdio_pull)
    );

    // Board pull-up of irq_n, which a check removes for a moment to see
    // whether the device drives the pin
    reg irq_pull = 1'b1;

    assign (weak0, weak1) irq_n = irq_pull ? 1'b1 : 1'bz;

    // Grant lanes, clock edges centred on the bits
    real      grant_time = 200.0;
    real      bit_ns;
    longint   grant_bits;
    int       word_bits;
    initial begin
        forever begin
            bit_ns = tb_grant_bit_ns();
            grant_bits = tb_grant_word(grant_time + 24.0 * bit_ns);
            if (grant_bits[48]) begin
                grant_time = grant_time + real'(grant_bits[63:49]);
                #(grant_time - $realtime);
            end else begin
                word_bits = tb_grant_word_bits();
                for (int b = 0; b < word_bits; b++) begin
                    #(grant_time - $realtime);
                    grant_lane[0] = grant_bits[b];
                    grant_lane[1] = grant_bits[24+b];
                    grant_time = grant_time + bit_ns / 2.0;
                    #(grant_time - $realtime);
                    grant_clk = ~grant_clk;
                    grant_time = grant_time + bit_ns / 2.0;
                end
            end
        end
    end

    // Fabric lanes, sampled a quarter bit after each forwarded clock edge
    always @(fab_clk) begin
        #0.45;
        tb_fabric_sample({16'd0, fab_lane}, $realtime);
    end

`ifndef NETLIST
    // Probes of module core, in the order of the design guide. A RESERVE
    // operation never shares a cycle with an admission or a free, and it is
    // applied ahead of them.
    always @(posedge `CORE_CLK) begin
        if (|`CORE.probe_stat_take)
            tb_probe_stat_take({24'd0, `CORE.probe_stat_take});
        if (`CORE.probe_reserve) begin
            if (`CORE.probe_adm_done || `CORE.probe_free)
                tb_expect(0, "RESERVE probed in the cycle of an admission decision or free");
            tb_probe_reserve({27'd0, `CORE.probe_reserve_group},
                             {16'd0, `CORE.probe_reserve_value});
        end
        if (`CORE.probe_adm_done)
            tb_probe_adm_done({29'd0, `CORE.probe_adm_port}, {23'd0, `CORE.probe_adm_voq},
                              {31'd0, `CORE.probe_adm_accept}, {28'd0, `CORE.probe_adm_cause});
        if (`CORE.probe_free)
            tb_probe_free({16'd0, `CORE.probe_free_seq}, {31'd0, `CORE.probe_free_bad});
        if (|`CORE.probe_link)
            tb_probe_link({28'd0, `CORE.probe_link}, {20'd0, `CORE.probe_link_port});
        if (`CORE.probe_grant_start)
            tb_probe_grant_start({23'd0, `CORE.probe_grant_voq},
                                 {16'd0, `CORE.probe_grant_allowance},
                                 {29'd0, `CORE.probe_grant_gseq});
        if (`CORE.probe_grant_discard)
            tb_probe_grant_discard();
        if (`CORE.probe_fault)
            tb_probe_fault();
        if (`CORE.probe_resume)
            tb_probe_resume({16'd0, `CORE.probe_resume_accepted});
    end

    // Reservation totals, read the cycle after each admission, free or
    // RESERVE probe, when the cell manager's names have settled as
    // free_count has. Operations are at least two cycles apart, so no later
    // one has changed them yet.
    bit totals_due = 1'b0;

    always @(posedge `CORE_CLK) begin
        int count, reserve, count_sum, unused_sum, shared_sum;
        if (totals_due && `CORE.u_cell_manager.init_done) begin
            count_sum = 0;
            unused_sum = 0;
            shared_sum = 0;
            for (int g = 0; g < 32; g++) begin
                count = int'(`CORE.u_cell_manager.group_count[g]);
                reserve = int'(`CORE.u_cell_manager.group_reserve[g][11:0]);
                count_sum += count;
                unused_sum += reserve > count ? reserve - count : 0;
                shared_sum += count > reserve ? count - reserve : 0;
            end
            tb_reserve_totals(int'(`CORE.u_cell_manager.free_count),
                              int'(`CORE.u_cell_manager.reserved_unused),
                              int'(`CORE.u_cell_manager.shared_used),
                              int'(`CORE.u_cell_manager.shared_free),
                              count_sum, unused_sum, shared_sum);
        end
        // Take no totals while the cell manager is in reset or clearing its
        // tables, where the counts still hold the values before the reset,
        // also when the reset comes between a decision and its check
        totals_due = (`CORE.probe_adm_done || `CORE.probe_free || `CORE.probe_reserve) &&
                     `CORE.u_cell_manager.init_done;
    end
`endif

    // SPI host, mode 0 at 12.5 MHz

    task automatic spi_shift(input logic [7:0] out_byte, output logic [7:0] in_byte);
        for (int i = 7; i >= 0; i--) begin
            spi_mosi = out_byte[i];
            #40.0;
            spi_sck = 1'b1;
            in_byte[i] = spi_miso;
            #40.0;
            spi_sck = 1'b0;
        end
    endtask

    // Shift a write out without telling the model
    task automatic spi_write_unmirrored(input int address, input logic [31:0] data);
        logic [7:0] unused;
        spi_cs_n = 1'b0;
        #40.0;
        spi_shift(8'h02, unused);
        spi_shift(address[23:16], unused);
        spi_shift(address[15:8], unused);
        spi_shift(address[7:0], unused);
        for (int i = 3; i >= 0; i--)
            spi_shift(data[8*i+:8], unused);
        #40.0;
        spi_cs_n = 1'b1;
        #40.0;
    endtask

    // The cell manager can apply a RESERVE write before its transfer ends, so
    // the harness takes that write first
    task automatic spi_write(input int address, input logic [31:0] data);
        if (address >= 32'h000050 && address < 32'h000070) begin
            tb_host_write(address, data);
            spi_write_unmirrored(address, data);
        end else begin
            spi_write_unmirrored(address, data);
            tb_host_write(address, data);
        end
    endtask

    task automatic spi_read(input int address, output logic [31:0] data);
        logic [7:0] unused;
        logic [7:0] in_byte;
        spi_cs_n = 1'b0;
        #40.0;
        spi_shift(8'h0B, unused);
        spi_shift(address[23:16], unused);
        spi_shift(address[15:8], unused);
        spi_shift(address[7:0], unused);
        spi_shift(8'h00, in_byte);
        if (in_byte != 8'h00)
            tb_expect(0, "MISO low during the dummy byte");
        for (int i = 3; i >= 0; i--) begin
            spi_shift(8'h00, in_byte);
            data[8*i+:8] = in_byte;
        end
        #40.0;
        spi_cs_n = 1'b1;
        #40.0;
    endtask

    `include "tb_mgmt.svh"
    `include "tb_reserve.svh"
    `include "tb_receive.svh"

    // Test steps

    task automatic save_coverage();
        string file;
        if ($value$plusargs("coverage_file=%s", file))
            tb_write_coverage(file);
    endtask

    task automatic give_up(input string what);
        logic [31:0] status;
        spi_read(32'h000003, status);
        tb_note($sformatf("STATUS 0x%08x, link state %0d", status, status[11:10]));
        tb_timeout(what);
        void'(tb_finish());
        save_coverage();
        $fatal(1, "gave up waiting for %s", what);
    endtask

    string test_name;
    string plant;
    int    seed;
    logic [31:0] value;

    task automatic wait_us(input real us);
        #(us * 1000.0);
    endtask

    task automatic wait_init();
        int tries;
        tries = 0;
        value = 0;
        while (!value[12] && tries < 200) begin
            spi_read(32'h000003, value);
            tries++;
            if (!value[12])
                wait_us(2.0);
        end
        if (!value[12]) begin
            give_up("STATUS bit 12 after reset");
        end else begin
            tb_core_ready();
            tb_note("initialization done");
        end
    endtask

    task automatic wait_link(input real limit_us);
        real waited;
        waited = 0.0;
        while (!tb_link_up() && waited < limit_us) begin
            wait_us(0.5);
            waited = waited + 0.5;
        end
        if (!tb_link_up())
            give_up("link up");
        else
            tb_note("link up");
    endtask

    task automatic wait_quiet(input real limit_us);
        real waited;
        waited = 0.0;
        while (!tb_quiet() && waited < limit_us) begin
            wait_us(1.0);
            waited = waited + 1.0;
        end
        if (!tb_quiet())
            give_up("queues to drain");
        tb_settle_unclassified();
        wait_us(3.0);
    endtask

    task automatic wait_phys(input real limit_us);
        real waited;
        waited = 0.0;
        while (tb_phys_busy() != 0 && waited < limit_us) begin
            wait_us(1.0);
            waited = waited + 1.0;
        end
        if (tb_phys_busy() != 0)
            give_up("PHYs to send their frames");
        wait_us(4.0);
    endtask

    // Untagged frames of port p go to destination p + 1, tagged VLAN 100
    // frames to destination 20, with PCP i giving class i mod 4
    task automatic configure(input bit with_tags);
        for (int p = 0; p < 8; p++) begin
            spi_write(32'h010000 + 4096 * p + 1, 32'h80 | (p + 1));
            if (with_tags) begin
                spi_write(32'h010000 + 4096 * p + 100, 32'h80 | 20);
                spi_write(32'h000010 + p, 32'h0001_E4E4);
            end
        end
        spi_write(32'h000001, 32'h1FF);
    endtask

    task automatic start_device(input bit with_tags);
        rst_n = 1'b0;
        wait_us(1.0);
        rst_n = 1'b1;
        wait_init();
        spi_read(32'h000000, value);
        tb_expect(value == 32'h4F544D31, "ID register after reset");
        configure(with_tags);
        wait_link(200.0);
    endtask

    task automatic end_checks();
        int count;
        int address;
        tb_check_backlog_reports();
        tb_check_delivery();
        count = tb_check_count();
        tb_note("reading counters");
        for (int i = 0; i < count; i++) begin
            address = tb_check_address(i);
            spi_read(address, value);
            tb_check_value(address, value);
        end
        check_port_stats(stats_ports());
    endtask

    task automatic check_free_cells();
        spi_read(32'h00000B, value);
        tb_check_value(32'h00000B, value);
    endtask

    // Read back the VLAN entry that configure() wrote for untagged frames
    task automatic check_vlan(input int port, input logic [7:0] expected, input string when);
        string what;
        spi_read(32'h010000 + 4096 * port + 1, value);
        if (plant == "vlan")
            value[0] = ~value[0];
        what = $sformatf("port %0d VLAN 1 reads 0x%08x %s, expected 0x%02x", port, value, when,
                         expected);
        tb_expect(value == {24'd0, expected}, what);
    endtask

    task automatic check_vlans_kept(input string when);
        check_vlan(0, 8'h81, when);
        check_vlan(7, 8'h88, when);
    endtask

    // Host pins

    bit  host_pins_watched = 1'b0;
    real select_rise_ns = 0.0;
    int  miso_released_checks = 0;
    int  irq_probes = 0;

    always @(posedge spi_cs_n)
        select_rise_ns = $realtime;

    // Compare each pin in place in an always block, because Verilator sees
    // z only there, not through a variable or a task argument. A net at z
    // also compares equal to 0, so z is tested first.

    // MISO must be driven wherever the host samples it
    always @(posedge spi_sck)
        if (host_pins_watched && !spi_cs_n && spi_miso === 1'bz)
            tb_expect(0, "spi_miso is high impedance at a rising SCK edge while spi_cs_n is low");

    // MISO must be released 35 ns after the select rises, which is two
    // core_clk cycles of synchronizer and some margin, before a host may
    // select another device on the same line 40 ns after the rise
    always @(posedge spi_cs_n) begin
        real rise;
        rise = $realtime;
        #35.0;
        if (host_pins_watched && spi_cs_n && select_rise_ns == rise) begin
            miso_released_checks++;
            if (plant == "miso" || spi_miso !== 1'bz)
                tb_expect(0, $sformatf("spi_miso is %0d 35 ns after spi_cs_n rose, not high impedance",
                                       plant == "miso" ? 0 : spi_miso));
        end
    end

    // Read irq_n without the board pull-up: 0 while an enabled interrupt is
    // set, high impedance otherwise, and never 1
    localparam int PIN_LOW = 0;
    localparam int PIN_HIGH = 1;
    localparam int PIN_RELEASED = 2;

    bit irq_request = 1'b0;
    int irq_state = PIN_RELEASED;

    always @(posedge irq_request) begin
        irq_pull = 1'b0;
        #1.0;
        irq_state = irq_n === 1'bz ? PIN_RELEASED : irq_n === 1'b1 ? PIN_HIGH : PIN_LOW;
        irq_pull = 1'b1;
        #1.0;
        irq_probes++;
        irq_request = 1'b0;
    end

    task automatic irq_pin(output int state);
        irq_request = 1'b1;
        wait (!irq_request);
        state = irq_state;
    endtask

    function automatic string pin_name(input int state);
        return state == PIN_RELEASED ? "high impedance" : state == PIN_HIGH ? "1" : "0";
    endfunction

    task automatic check_irq_pin(input bit asserted, input string when);
        int state;
        irq_pin(state);
        tb_expect(state == (asserted ? PIN_LOW : PIN_RELEASED),
                  $sformatf("irq_n is %s without the pull-up %s, expected %s", pin_name(state),
                            when, asserted ? "0" : "high impedance"));
        tb_expect(irq_n === (asserted ? 1'b0 : 1'b1),
                  $sformatf("irq_n is %0d with the pull-up %s", irq_n, when));
    endtask

    int irq_high = 0;

    always begin
        int state;
        #1000.0;
        if (host_pins_watched) begin
            irq_pin(state);
            if (state == PIN_HIGH && irq_high == 0)
                tb_expect(0, "irq_n driven high");
            if (state == PIN_HIGH)
                irq_high++;
        end
    end

    // VERSION, MISO in both select states and irq_n through an interrupt
    task automatic check_host_pins();
        logic [31:0] status;
        host_pins_watched = 1'b1;
        tb_note("host pins");
        spi_read(32'h00000E, value);
        tb_expect(value == 32'h0001_0003, $sformatf("VERSION reads 0x%08x, expected 0x00010003",
                                                    value));

        // The link has come up, which sets IRQ_STATUS bit 1
        spi_read(32'h000004, status);
        tb_expect(status[1], $sformatf("IRQ_STATUS 0x%08x has link up set", status));
        check_irq_pin(1'b0, "with every interrupt disabled");
        spi_write(32'h000005, 32'h2);
        check_irq_pin(1'b1, "with link up set and enabled");
        spi_write(32'h000004, 32'h2);
        check_irq_pin(1'b0, "once link up is cleared");
    endtask

    // Reset values and read-back of the RW registers, on ports 0 and 7
    task automatic check_register(input int address, input logic [31:0] expected,
                                  input string name);
        spi_read(address, value);
        tb_expect(value == expected, $sformatf("%s (0x%06x) reads 0x%08x, expected 0x%08x", name,
                                               address, value, expected));
    endtask

    task automatic check_registers();
        tb_note("register read-back");
        check_register(32'h000001, 32'h0000_01FF, "CTRL");
        check_register(32'h000002, 32'h0000_0000, "RESET");
        check_register(32'h000005, 32'h0000_0002, "IRQ_ENABLE");
        check_register(32'h000006, 32'h0000_0000, "ECC_CORRECTED");
        check_register(32'h000048, {4'd0, 12'd1344, 4'd0, 12'd1152}, "PAUSE_FREE");
        for (int p = 0; p < 8; p += 7) begin
            check_register(32'h000010 + p, 32'h0001_E4E4, "PORT_CFG");
            check_register(32'h000018 + p, 32'd2560, "PORT_LIMIT");
            check_register(32'h000020 + p, 32'hFFFF_0000, "PAUSE_CTRL");
            check_register(32'h000028 + p, p, "PAUSE_SA_LO");
            check_register(32'h000030 + p, 32'h0000_0200, "PAUSE_SA_HI");
            check_register(32'h000038 + p, {3'd0, 13'd2560, 3'd0, 13'd3584}, "PAUSE_FIFO");
            check_register(32'h000040 + p, {4'd0, 12'd192, 4'd0, 12'd144}, "PAUSE_CELLS");
        end

        // Write every field of port 7's PAUSE registers, then restore them
        spi_write(32'h000027, 32'h1234_0000);
        spi_write(32'h00002F, 32'h89AB_CDEF);
        spi_write(32'h000037, 32'h0000_4567);
        spi_write(32'h00003F, {3'd0, 13'd1000, 3'd0, 13'd1500});
        spi_write(32'h000047, {4'd0, 12'd300, 4'd0, 12'd200});
        spi_write(32'h000048, {4'd0, 12'd900, 4'd0, 12'd700});
        check_register(32'h000027, 32'h1234_0000, "PAUSE_CTRL");
        check_register(32'h00002F, 32'h89AB_CDEF, "PAUSE_SA_LO");
        check_register(32'h000037, 32'h0000_4567, "PAUSE_SA_HI");
        check_register(32'h00003F, {3'd0, 13'd1000, 3'd0, 13'd1500}, "PAUSE_FIFO");
        check_register(32'h000047, {4'd0, 12'd300, 4'd0, 12'd200}, "PAUSE_CELLS");
        check_register(32'h000048, {4'd0, 12'd900, 4'd0, 12'd700}, "PAUSE_FREE");
        spi_write(32'h000027, 32'hFFFF_0000);
        spi_write(32'h00002F, 32'd7);
        spi_write(32'h000037, 32'h0000_0200);
        spi_write(32'h00003F, {3'd0, 13'd2560, 3'd0, 13'd3584});
        spi_write(32'h000047, {4'd0, 12'd192, 4'd0, 12'd144});
        spi_write(32'h000048, {4'd0, 12'd1344, 4'd0, 12'd1152});
    endtask

    task automatic host_pins_summary();
        if (!host_pins_watched)
            return;
        tb_expect(miso_released_checks > 0, "spi_miso checked while spi_cs_n is high");
        tb_note($sformatf("host pins: MISO checked released %0d times, irq_n probed %0d times, driven high %0d times",
                          miso_released_checks, irq_probes, irq_high));
    endtask

    // Tests

`ifdef NETLIST
    import "DPI-C" function void tb_pins_admit();
    import "DPI-C" function int tb_pins_backlog_agrees();

    // The netlist has no probes, so the model takes every frame at once
    // after the PHYs are done, and grants wait until the backlog reports at
    // the pins agree with the model. Every port has VOQs of its own, so the
    // order of admissions between ports cannot change what leaves.
    task automatic admit_at_pins();
        real waited;
        tb_pins_admit();
        waited = 0.0;
        while (!tb_pins_backlog_agrees() && waited < 100.0) begin
            wait_us(1.0);
            waited = waited + 1.0;
        end
        if (!tb_pins_backlog_agrees())
            give_up("backlog reports at the pins that agree with the model");
        tb_note($sformatf("backlog reports agree with the model after %.0f us", waited));
        tb_hold(0);
    endtask
`endif

    task automatic test_smoke();
        check_host_pins();
        check_registers();
        tb_policy(FROM_MODEL, PACED, 0.0);
`ifdef NETLIST
        // Two more rounds ahead of the one below, since each round grants
        // every VOQ only once
        for (int round = 0; round < 2; round++) begin
            tb_hold(1);
            for (int p = 0; p < 8; p++)
                tb_frames(p, tb_long() ? 60 : 6, GOOD, UNTAGGED, 0, 64, 400);
            tb_frames(0, 4, GOOD, 100, 5, 64, 1522);
            tb_frames(4, 4, GOOD, 100, 2, 64, 1522);
            wait_phys(500.0);
            admit_at_pins();
            wait_quiet(300.0);
        end
        tb_hold(1);
`endif
        for (int p = 0; p < 8; p++)
            tb_frames(p, tb_long() ? 60 : 6, GOOD, UNTAGGED, 0, 64, 400);
        tb_frames(0, 4, GOOD, 100, 5, 64, 1522);
        tb_frames(4, 4, GOOD, 100, 2, 64, 1522);
        wait_phys(500.0);
`ifdef NETLIST
        admit_at_pins();
`endif
        wait_quiet(300.0);
        host_pins_summary();
    endtask

    task automatic test_stress();
        int rounds;
        rounds = tb_long() ? 10 : 2;
        tb_policy(FROM_MODEL, PACED, 0.0);
        for (int r = 0; r < rounds; r++) begin
            tb_note("stalled grants with short frames");
            tb_hold(1);
            for (int p = 0; p < 8; p++) begin
                tb_frames(p, 10, GOOD, UNTAGGED, 0, 64, 128);
                tb_frames(p, 1, BAD_FCS, UNTAGGED, 0, 64, 200);
                tb_frames(p, 1, RUNT, UNTAGGED, 0, 40, 63);
                tb_frames(p, 1, OVERSIZE, UNTAGGED, 0, 1523, 1600);
                tb_frames(p, 1, RX_ERROR, UNTAGGED, 0, 64, 200);
                tb_frames(p, 1, GOOD, 200, 3, 64, 100);
                tb_frames(p, 10, GOOD, (p % 2 == 0) ? 100 : UNTAGGED, p, 64, 128);
            end
            wait_us(15.0);
            tb_hold(0);
            wait_us(10.0);
            tb_hold(1);
            wait_us(8.0);
            tb_hold(0);
            wait_phys(300.0);
        end
        wait_quiet(300.0);
        tb_check_no_drops();

        // Fill the buffer while grants are held, so the last frames are refused
        tb_note("large frames with grants held until the buffer is full");
        tb_hold(1);
        for (int p = 0; p < 8; p++) begin
            tb_frames(p, 15, GOOD, UNTAGGED, 0, 1400, 1522);
            tb_frames(p, 3, GOOD, UNTAGGED, 0, 64, 200);
        end
        wait_phys(400.0);
        tb_expect(tb_drops(7) > 0, "frames refused as buffer_full once the buffer is full");
        tb_hold(0);
        wait_quiet(400.0);
    endtask

    task automatic traffic(input int frames);
        for (int p = 0; p < 8; p++)
            tb_frames(p, frames, GOOD, UNTAGGED, 0, 64, 600);
    endtask

    task automatic test_resets();
        int p;
        tb_policy(FROM_MODEL, PACED, 0.0);

        // Receive domain of one port
        p = 2;
        tb_note("receive domain reset");
        for (int q = 0; q < 8; q++)
            if (q != p)
                tb_frames(q, 6, GOOD, UNTAGGED, 0, 64, 600);
        tb_frames(p, 2, GOOD, UNTAGGED, 0, 64, 200);
        tb_frames(p, 1, GOOD, UNTAGGED, 0, 1500, 1500);
        wait_us(5.0);

        // Cut the long frame
        tb_phy_pause(p, 1);
        tb_port_reset(p);
        spi_write(32'h000002, 32'h1 << p);
        wait_us(6.0);

        // Start a frame 200 ns before the last SCK edge of the write that ends
        // the reset, and make it long enough to outlast the reset's release
        tb_frames(p, 1, GOOD, UNTAGGED, 0, 1000, 1000);
        tb_frames(p, 4, GOOD, UNTAGGED, 0, 64, 200);
        tb_next_frame_cut(p);
        fork
            spi_write(32'h000002, 32'h0);
            begin
                #(40.0 + 63 * 80.0 + 40.0 - 200.0);
                tb_phy_pause(p, 0);
            end
        join
        wait_phys(200.0);
        wait_quiet(200.0);
        check_free_cells();
        check_vlans_kept("after the receive domain reset");

        // Grant domain, then link domain
        for (int bit_index = 8; bit_index <= 9; bit_index++) begin
            tb_note(bit_index == 8 ? "grant domain reset" : "link domain reset");
            traffic(8);
            wait_us(10.0);
            spi_write(32'h000002, 32'h1 << bit_index);
            wait_us(1.0);
            spi_write(32'h000002, 32'h0);
            wait_link(100.0);
            wait_phys(200.0);
            wait_quiet(200.0);
            check_free_cells();
            check_vlans_kept(bit_index == 8 ? "after the grant domain reset"
                                            : "after the link domain reset");
        end

        // Core
        tb_note("core reset");
        traffic(8);
        wait_us(10.0);
        spi_write(32'h000002, 32'h400);
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 1);
        wait_us(14.0);
        spi_write(32'h000002, 32'h0);
        tb_core_reset();
        spi_read(32'h000000, value);
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 0);
        tb_expect(value == 32'h4F544D31, "ID read in the first cycle after the core reset");
        wait_init();
        check_vlans_kept("after the core reset");
        wait_link(100.0);
        wait_phys(200.0);
        wait_quiet(200.0);
        check_free_cells();

        // Whole device through rst_n
        tb_note("device reset");
        traffic(6);
        wait_us(8.0);
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 1);
        tb_device_held(1);
        rst_n = 1'b0;
        wait_us(14.0);
        tb_device_reset();
        rst_n = 1'b1;
        spi_read(32'h000003, value);
        tb_expect(value == 0, "STATUS read before initialization is ignored");

        // A write before initialization is done is ignored too
        spi_write_unmirrored(32'h010000 + 1, 32'h80 | 5);
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 0);
        wait_init();
        check_vlan(0, 8'h00, "after rst_n");
        check_vlan(7, 8'h00, "after rst_n");
        configure(1'b0);
        wait_link(100.0);
        tb_device_held(0);
        traffic(6);
        wait_phys(200.0);
        wait_quiet(200.0);
        check_free_cells();
    endtask

    // Queue contents for the spacing test, the same in both runs
    task automatic preload();
        tb_policy(EXPLICIT, PACED, 0.0);
        for (int p = 0; p < 4; p++)
            tb_frames(p, tb_long() ? 24 : 8, GOOD, UNTAGGED, 0, 64, 900);
        wait_phys(300.0);
        wait_us(5.0);
    endtask

    task automatic spacing_grants();
        int allowance;
        allowance = 300;
        for (int g = 0; g < (tb_long() ? 96 : 32); g++) begin
            tb_grant(4 * ((g * 7) % 4 + 1), allowance);
            allowance = (allowance * 37 + 211) % 1700;
        end
    endtask

    task automatic test_spacing();
        tb_note("grants back to back");
        preload();
        tb_record(1);
        tb_policy(EXPLICIT, BURST, 0.0);
        spacing_grants();
        wait_us(tb_long() ? 150.0 : 60.0);
        tb_record(0);
        tb_save_record();
        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(200.0);

        tb_note("the same grants spaced apart");
        tb_device_reset();
        start_device(1'b0);
        preload();
        tb_record(1);
        tb_policy(EXPLICIT, SPACED, 3000.0);
        spacing_grants();
        wait_us(tb_long() ? 400.0 : 140.0);
        tb_record(0);
        tb_compare_records();
        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(200.0);
    endtask

    task automatic test_one_voq_64();
        real done_ns;
        real waited;
        for (int p = 0; p < 8; p++)
            spi_write(32'h010000 + 4096 * p + 1, 32'h80 | 9);
        tb_policy(FROM_MODEL, PACED, 0.0);
        tb_one_grant_bytes(64);
        for (int p = 0; p < 8; p++)
            tb_frames(p, tb_long() ? 2000 : 150, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(2000.0);

        // Expect the queues to drain within 300 us, then let them drain
        // anyway, because the drop and end-of-test checks must still run
        // after this expected failure
        done_ns = $realtime;
        waited = 0.0;
        while (!tb_quiet() && waited < 300.0) begin
            wait_us(1.0);
            waited = waited + 1.0;
        end
        tb_expect(tb_quiet(), $sformatf("64-byte frames to one VOQ: %0d packets still queued 300 us after the PHYs were done",
                                        tb_queued_packets()));
        wait_quiet(tb_long() ? 20000.0 : 2000.0);
        tb_note($sformatf("64-byte frames to one VOQ: drained and settled %0.1f us after the PHYs were done",
                          ($realtime - done_ns) / 1000.0));
        tb_check_no_drops();
    endtask

    task automatic test_backlog();
        for (int p = 0; p < 8; p++)
            spi_write(32'h010000 + 4096 * p + 1, 32'h80 | 9);
        tb_policy(REPORTED, PACED, 0.0);
        for (int p = 0; p < 8; p++)
            tb_frames(p, tb_long() ? 2000 : 150, GOOD, UNTAGGED, 0, 65, 65);
        wait_phys(2000.0);
        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(300.0);
        tb_check_no_drops();
    endtask

    task automatic test_empty_grant();
        int voq;
        voq = 4 * 1;
        tb_policy(EXPLICIT, PACED, 0.0);
        tb_grant(voq, 1500);
        wait_us(3.0);
        tb_frames(0, 20, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(100.0);
        wait_us(3.0);
        tb_grant(voq, 64);
        wait_us(4.0);
        tb_expect(tb_headers(voq) == 1, "one packet leaves after a grant to an empty VOQ");
        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(100.0);
    endtask

    task automatic test_ecc_short();
        int writes;
        tb_policy(EXPLICIT, PACED, 0.0);
        tb_frames(0, 1, GOOD, UNTAGGED, 0, 64, 64);

`ifndef NETLIST
        // Flip two bits in the last row of the frame's only cell
        @(posedge `CORE_CLK);
        while (!(`BUFFER.wr_en && `BUFFER.wr_row[1:0] == 2'd2))
            @(posedge `CORE_CLK);
        force `BUFFER.inject = 2'b11;
        writes = 0;
        while (writes == 0) begin
            @(posedge `CORE_CLK);
            if (`BUFFER.wr_en)
                writes++;
        end
        // Force the tie-off value back, because Verilator keeps the forced
        // value of a constant-driven net after a release
        force `BUFFER.inject = 2'b00;
`endif
        tb_ecc_injected(1);
        tb_mark_ecc_frame(0);
        wait_us(3.0);
        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(50.0);
        tb_check_ecc(1);
        spi_read(32'h004000 + 16 * 4 + 2 * 3, value);
        tb_expect(value == 1, "VOQ 4 counts the bad packet as dropped");

        // Normal traffic still flows
        tb_frames(0, 4, GOOD, UNTAGGED, 0, 64, 256);
        wait_phys(50.0);
        wait_quiet(50.0);
    endtask

    task automatic test_voq_limit();
        int voq;
        voq = 4 * 9;
        spi_write(32'h001000 + voq, 64);
        for (int p = 0; p < 8; p++)
            spi_write(32'h010000 + 4096 * p + 1, 32'h80 | 9);
        tb_policy(EXPLICIT, PACED, 0.0);
        for (int round = 0; round < 3; round++) begin
            tb_frames(1, 1, GOOD, UNTAGGED, 0, 1521, 1521);
            tb_frames(1, 1, GOOD, UNTAGGED, 0, 1024, 1024);
            wait_phys(50.0);
            tb_frames(0, 1, GOOD, UNTAGGED, 0, 1521, 1521);
            tb_frames(4 + round, 1, GOOD, UNTAGGED, 0, 1521, 1521);
            wait_phys(50.0);
            tb_expect(tb_voq_peak(voq) <= 64, "VOQ count stays within its limit");
            tb_policy(FROM_MODEL, PACED, 0.0);
            wait_quiet(100.0);
            tb_policy(EXPLICIT, PACED, 0.0);
        end
    endtask

    task automatic test_short_frames();
        tb_policy(FROM_MODEL, PACED, 0.0);
        for (int p = 0; p < 8; p++) begin
            tb_frames(p, tb_long() ? 1000 : 60, GOOD, UNTAGGED, 0, 65, 65);
            tb_frames(p, tb_long() ? 1000 : 60, GOOD, UNTAGGED, 0, 73, 73);
        end
        wait_phys(2000.0);
        wait_quiet(300.0);
        tb_check_no_drops();
    endtask

    // Move each fault by six grant words per seed, four words of a link frame,
    // so that a sweep of seeds starts training at word 31 too
    task automatic test_link_fault();
        real shift_us;
        shift_us = 6 * 24 / 560.0 * (seed % 16);
        tb_policy(FROM_MODEL, PACED, 0.0);
        traffic(tb_long() ? 200 : 40);
        wait_us(25.0 + shift_us);
        tb_clock_stop(2000.0);
        wait_us(5.0);
        wait_link(100.0);
        wait_us(15.0 + shift_us);
        tb_crc_burst(2);
        wait_us(3.0);
        wait_link(100.0);
        wait_phys(1000.0);
        wait_quiet(300.0);
        spi_read(32'h000008, value);
        tb_expect(value >= 2, "LINK_FAULTS counts both faults");
        tb_expect(tb_faults_with_cut() > 0, "a resume named a packet before the last one sent");
    endtask


    // Link protocol cases

    localparam int GRANTS_DISCARDED = 32'h000009;
    localparam int GRANT_ERRORS = 32'h00000A;
    localparam int LINK_FAULTS = 32'h000008;

    typedef struct {
        int errors;
        int discarded;
        int faults;
    } link_counts_t;

    task automatic read_link_counts(output link_counts_t counts);
        spi_read(GRANT_ERRORS, value);
        counts.errors = int'(value);
        spi_read(GRANTS_DISCARDED, value);
        counts.discarded = int'(value);
        spi_read(LINK_FAULTS, value);
        counts.faults = int'(value);
    endtask

    task automatic expect_link_counts(input link_counts_t earlier, input int errors,
                                      input int discarded, input int faults, input string what);
        link_counts_t later;
        read_link_counts(later);
        if (plant == "grant_count")
            later.discarded++;
        tb_expect(later.errors - earlier.errors == errors,
                  $sformatf("GRANT_ERRORS rose by %0d %s, expected %0d",
                            later.errors - earlier.errors, what, errors));
        tb_expect(discarded < 0 || later.discarded - earlier.discarded == discarded,
                  $sformatf("GRANTS_DISCARDED rose by %0d %s, expected %0d",
                            later.discarded - earlier.discarded, what, discarded));
        tb_expect(later.faults - earlier.faults == faults,
                  $sformatf("LINK_FAULTS rose by %0d %s, expected %0d",
                            later.faults - earlier.faults, what, faults));
    endtask

    // Eight ports at line rate. Pacing that falls behind shows as a queue
    // that keeps growing.
    task automatic test_line_rate(input int bytes, input bit backlog_grants = 0,
                                  input bit spread = 0);
        int frames;
        int early, late;
        int cells, peak, first_peak;
        real frame_ns, run_ns;
        frames = tb_long() ? 1500 : 150;
        frame_ns = 8.0 * (bytes + 20);
        run_ns = frame_ns * frames;

        // Grant one packet at a time to each port's own VOQ, or the whole
        // reported backlog of one VOQ that all eight ports share
        if (backlog_grants) begin
            for (int p = 0; p < 8; p++)
                spi_write(32'h010000 + 4096 * p + 1, 32'h80 | 9);
            tb_policy(REPORTED, PACED, 0.0);
        end else begin
            tb_policy(FROM_MODEL, PACED, 0.0);
            tb_one_grant_bytes(bytes);
        end

        // Spread each port over four VOQs by the PCP of a tagged frame, so
        // that one-packet grants go to 32 VOQs in turn
        if (spread) begin
            for (int p = 0; p < 8; p++) begin
                spi_write(32'h010000 + 4096 * p + 10, 32'h80 | p);
                spi_write(32'h000010 + p, 32'h000100E4);
            end
            for (int i = 0; i < frames; i++)
                for (int p = 0; p < 8; p++)
                    tb_frames(p, 1, GOOD, 10, i % 4, bytes, bytes);
        end else begin
            for (int p = 0; p < 8; p++)
                tb_frames(p, frames, GOOD, UNTAGGED, 0, bytes, bytes);
        end

        // Sample the backlog every microsecond up to 95 % of the run
        peak = 0;
        first_peak = 0;
        early = 0;
        for (int step = 1; step <= int'(run_ns * 0.95 / 1000.0); step++) begin
            wait_us(1.0);
            cells = tb_backlog_total();
            peak = cells > peak ? cells : peak;
            if (step <= int'(run_ns * 0.5 / 1000.0))
                first_peak = peak;
            if (step == int'(run_ns * 0.15 / 1000.0))
                early = tb_queued_packets();
        end
        late = tb_queued_packets();
        tb_note($sformatf("%0d-byte frames: %0d packets queued at 15 %% of the run, %0d at 95 %%",
                          bytes, early, late));
        tb_note($sformatf("%0d-byte frames: largest backlog %0d cells in the first half, %0d in all",
                          bytes, first_peak, peak));

        // Backlog grants hold a steady backlog of about one grant, which
        // must be reached in the first half of the run and never exceed
        // half the buffer. One-packet grants keep the queues nearly empty.
        if (backlog_grants) begin
            tb_expect(peak - first_peak <= 16 * ((bytes + 63) / 64),
                      $sformatf("%0d-byte frames at line rate: the backlog grew from %0d to %0d cells after the first half",
                                bytes, first_peak, peak));
            tb_expect(peak <= 1280, $sformatf("%0d-byte frames at line rate: backlog %0d cells, over half the buffer",
                                              bytes, peak));
        end else begin
            tb_expect(late - early <= 12, $sformatf("%0d-byte frames at line rate: the queues grew by %0d packets",
                                                    bytes, late - early));
        end
        wait_phys(2000.0);
        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(300.0);
        tb_check_no_drops();
    endtask

    // A grant word that fails its CRC, and the word after a grant failing,
    // each a link fault; later grants to the same VOQ keep the latency bound
    task automatic test_grant_crc();
        link_counts_t earlier;
        for (int p = 0; p < 8; p++)
            spi_write(32'h010000 + 4096 * p + 1, 32'h80 | 9);
        tb_policy(FROM_MODEL, PACED, 0.0);
        tb_one_grant_bytes(1000);
        for (int p = 0; p < 8; p++)
            tb_frames(p, tb_long() ? 200 : 25, GOOD, UNTAGGED, 0, 1400, 1522);

        for (int which = 1; which <= 2; which++) begin
            wait_us(20.0);
            read_link_counts(earlier);
            tb_note(which == 1 ? "grant word corrupted" : "word after a grant corrupted");
            tb_corrupt_grant(which);
            wait_us(3.0);
            wait_link(100.0);
            wait_us(5.0);
            expect_link_counts(earlier, 1, which - 1, 1,
                               which == 1 ? "for a failed grant word"
                                          : "for a failed word after a grant");
        end
        wait_phys(tb_long() ? 8000.0 : 1000.0);
        wait_quiet(300.0);
    endtask

    // A control word that fails at the fabric. The fabric reacts near its
    // limit, so the device's hold is tried.
    task automatic test_control_crc();
        link_counts_t earlier;
        tb_policy(FROM_MODEL, PACED, 0.0);
        traffic(tb_long() ? 200 : 30);
        wait_us(20.0);
        read_link_counts(earlier);
        tb_corrupt_control(plant == "hold" ? 1500.0 : 450.0);
        wait_us(4.0);
        wait_link(100.0);
        wait_us(5.0);
        expect_link_counts(earlier, 0, 0, 1, "for a control word failed at the fabric");
        wait_phys(1000.0);
        wait_quiet(300.0);
        tb_expect(tb_faults_with_cut() > 0, "the resume named a packet before the failed frame");
    endtask

    // The fabric takes the link down with down words in mid-traffic
    task automatic test_fabric_down();
        link_counts_t earlier;
        tb_policy(FROM_MODEL, PACED, 0.0);
        traffic(tb_long() ? 200 : 30);
        wait_us(20.0);
        read_link_counts(earlier);
        tb_fabric_down(0.0);
        wait_us(4.0);
        wait_link(100.0);
        wait_us(5.0);
        expect_link_counts(earlier, 0, 0, 1, "for down words from the fabric");
        wait_phys(1000.0);
        wait_quiet(300.0);
    endtask

    // Grant domain reset alone: with both crossing toggles set, and with a
    // grant waiting for its next word
    real grant_reset_ns = 0.0;
`ifndef NETLIST
    always @(posedge dut.grant_rst)
        grant_reset_ns = $realtime;
`endif

    link_counts_t run_start;

    task automatic grant_domain_reset();
        spi_write(32'h000002, 32'h100);
        wait_us(1.0);
        spi_write(32'h000002, 32'h0);
    endtask

    task automatic test_grant_reset();
        link_counts_t earlier;
        link_counts_t later;
        int sent_early, sent_late, reported, started;
        tb_policy(FROM_MODEL, PACED, 0.0);

        // Leave an odd number of errors and discards behind
        traffic(6);
        wait_us(10.0);
        read_link_counts(earlier);
        tb_corrupt_grant(2);
        tb_grant(4 * 100, 64);
        wait_us(3.0);
        wait_link(100.0);
        wait_phys(300.0);
        wait_quiet(100.0);
        expect_link_counts(earlier, 1, 1, 1, "for a failed word after a grant");

        // Reset with nothing in flight
        read_link_counts(earlier);
        if (plant == "reset_error")
            tb_crc_burst(1);
        tb_note("grant domain reset, idle");
        grant_domain_reset();
        wait_link(100.0);
        wait_us(5.0);
        expect_link_counts(earlier, 0, 0, 1, "over an idle grant domain reset");

        // Reset in a run of back-to-back grants, so that one is always waiting
        read_link_counts(run_start);
        tb_note("grant domain reset in a run of grants");
        tb_policy(EXPLICIT, BURST, 0.0);
        tb_grant_mark();
        fork
            grant_domain_reset();
            begin
                wait_us(3.0);
                for (int g = 0; g < 100; g++)
                    tb_grant(4 * 100, 64);
            end
        join
        tb_clear_grants();
        wait_link(100.0);
        wait_us(5.0);
        sent_early = tb_grants_sent_before(grant_reset_ns - 100.0);
        sent_late = tb_grants_sent_before(grant_reset_ns);
        reported = tb_reports_taken();
        started = tb_grants_started();
        read_link_counts(later);
        tb_note($sformatf("grants: %0d sent 100 ns before the reset, %0d before it, %0d started, %0d reported",
                          sent_early, sent_late, started, reported));
        tb_policy(FROM_MODEL, PACED, 0.0);
        tb_expect(reported <= started, $sformatf("%0d report words for %0d grants started",
                                                 reported, started));
        expect_run_counts(later, sent_early, sent_late, started);
        traffic(4);
        wait_phys(300.0);
        wait_quiet(100.0);
    endtask

    // A grant started before the fault can lose its report word to the
    // training, so the starts are taken from the probe
    task automatic expect_run_counts(input link_counts_t later, input int sent_early,
                                     input int sent_late, input int started);
        int discarded;
        discarded = later.discarded - run_start.discarded;
        tb_expect(discarded >= 1, $sformatf("GRANTS_DISCARDED rose by %0d over a grant domain reset in a run of grants, expected at least 1",
                                            discarded));
        tb_expect(discarded + started <= sent_late,
                  $sformatf("%0d grants discarded and %0d started, more than the %0d sent before the reset",
                            discarded, started, sent_late));
        tb_expect(discarded + started >= sent_early,
                  $sformatf("%0d grants discarded and %0d started, fewer than the %0d sent 100 ns before the reset",
                            discarded, started, sent_early));
        tb_expect(later.errors == run_start.errors,
                  $sformatf("GRANT_ERRORS rose by %0d over a grant domain reset in a run of grants",
                            later.errors - run_start.errors));
        tb_expect(later.faults - run_start.faults == 1,
                  $sformatf("LINK_FAULTS rose by %0d over a grant domain reset in a run of grants",
                            later.faults - run_start.faults));
    endtask


`ifndef NETLIST
    // An access in the first cycle after each domain reset ends

    task automatic rx_first_cycle();
        int p;
        real released;
        p = 2;
        tb_phy_pause(p, 1);
        spi_write(32'h000002, 32'h1 << p);
        wait_us(2.0);
        tb_frames(p, 1, GOOD, UNTAGGED, 0, 64, 200);
        fork
            spi_write(32'h000002, 32'h0);
            begin
                // The PHY takes its next byte at the falling RXC edge, so
                // the preamble is captured at the next rising edge
                @(negedge dut.rx_rst[p]);
                released = $realtime;
                fork
                    begin
                        if (plant == "edge")
                            @(posedge rgmii_rxc[p]);
                        tb_phy_pause(p, 0);
                    end
                    begin
                        @(posedge rgmii_rxc[p]);
                        tb_expect(rgmii_rx_ctl[p] && rgmii_rxd[4*p+:4] == 4'h5,
                                  "port 2 preamble at the first RXC edge after its receive reset");
                    end
                join
                tb_note($sformatf("port 2 frame starts %.1f ns after its receive reset ends",
                                  $realtime - released));
            end
        join
        wait_phys(100.0);
        wait_quiet(100.0);
    endtask

    task automatic grant_first_cycle();
        link_counts_t earlier;
        real released;
        read_link_counts(earlier);
        fork
            grant_domain_reset();
            begin
                // A word takes six cycles, so a grant chosen five cycles
                // before the release is on the lanes when it comes
                wait (dut.u_resets.grant_hold.count == 5'd11);
                tb_stray_grant();
                @(negedge dut.grant_rst);
                released = $realtime;
            end
        join
        tb_expect(tb_stray_grant_spans(released) != 0,
                  "the stray grant word is on the lanes as the grant reset ends");
        wait_link(100.0);
        wait_us(5.0);
        expect_link_counts(earlier, 0, 0, 1, "for a grant word as the grant reset ends");
    endtask

    task automatic link_first_cycle();
        link_counts_t earlier;
        read_link_counts(earlier);
        traffic(10);
        wait_us(8.0);
        fork
            begin
                spi_write(32'h000002, 32'h200);
                wait_us(1.0);
                spi_write(32'h000002, 32'h0);
            end
            begin
                @(negedge dut.link_rst);
                #0.1;
                tb_expect(dut.u_framer.slot == 5'd0 && dut.u_framer.send_training,
                          "framer at word 0 in training as the link reset ends");
                @(posedge dut.link_clk);
                #0.1;
                tb_expect(dut.u_framer.slot == 5'd1 &&
                          dut.u_framer.lane_word == 64'h4B4B_4B4B_4B4B_4B4B,
                          "framer sends training in the first cycle after the link reset");
            end
        join
        wait_link(100.0);
        wait_phys(200.0);
        wait_quiet(200.0);
        expect_link_counts(earlier, 0, -1, 1, "for a link domain reset");
    endtask

    task automatic core_first_cycle();
        real released, selected;
        traffic(8);
        wait_us(10.0);
        spi_write(32'h000002, 32'h400);
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 1);
        wait_us(14.0);
        fork
            begin
                spi_write(32'h000002, 32'h0);
                tb_core_reset();
            end
            begin
                // SPI select passes two synchronizer stages
                wait (dut.u_resets.core_hold.count == 5'd15);
                selected = $realtime;
                fork
                    spi_write(32'h001000 + 500, 32'd100);
                    begin
                        @(negedge dut.core_rst);
                        released = $realtime;
                        tb_note($sformatf("SPI select falls %.1f ns before the core reset ends",
                                          released - selected));
                        tb_expect(released - selected <= 30.0,
                                  "SPI select within two core cycles of the core reset's end");
                    end
                join
            end
        join
        spi_read(32'h000003, value);
        tb_expect(!value[12], $sformatf("STATUS 0x%08x just after the core reset: initialization done",
                                        value));
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 0);
        wait_init();
        spi_read(32'h001000 + 500, value);
        tb_expect(value == 32'd100, $sformatf("VOQ_LIMIT 500 reads %0d after a write as the core reset ends",
                                              value));
        wait_link(100.0);
        wait_phys(200.0);
        wait_quiet(200.0);
        check_free_cells();
    endtask

    // After rst_n the receive domains stay in reset until their clocks have
    // run for 1,024 cycles, so a frame at the end of the core reset is cut
    task automatic device_first_cycle();
        int p;
        real released, core_released;
        p = 5;
        traffic(4);
        wait_phys(200.0);
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 1);
        tb_device_held(1);
        rst_n = 1'b0;
        wait_us(4.0);
        tb_device_reset();
        tb_frames(p, 1, GOOD, UNTAGGED, 0, 64, 200);
        tb_next_frame_cut(p);
        rst_n = 1'b1;
        @(negedge dut.core_rst);
        released = $realtime;
        core_released = released;
        tb_phy_pause(p, 0);
        @(posedge rgmii_rxc[p] iff rgmii_rx_ctl[p]);
        tb_note($sformatf("port 5 frame reaches its pins %.1f ns after the core reset ends",
                          $realtime - released));
        tb_expect($realtime - released <= 16.0,
                  "port 5 frame in the first RXC cycles after rst_n's core reset ends");

        // A frame in the first cycle after the receive domain's reset ends
        wait_us(3.0);
        tb_phy_pause(p, 1);
        tb_frames(p, 1, GOOD, UNTAGGED, 0, 64, 200);
        tb_expect(dut.rx_rst[p], "port 5 receive domain still in reset 3 us after rst_n");
        @(negedge dut.rx_rst[p]);
        released = $realtime;
        tb_phy_pause(p, 0);
        @(posedge rgmii_rxc[p]);
        tb_expect(rgmii_rx_ctl[p] && rgmii_rxd[4*p+:4] == 4'h5,
                  "port 5 preamble at the first RXC edge after its receive reset after rst_n");
        tb_note($sformatf("port 5 receive reset ends %.3f us after the core reset",
                          (released - core_released) / 1000.0));
        wait_init();
        configure(1'b0);
        wait_link(100.0);
        tb_device_held(0);
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 0);
        traffic(4);
        wait_phys(200.0);
        wait_quiet(200.0);
        tb_expect(tb_drops(10) == 1, "one frame cut by rst_n's receive reset");
        tb_expect(tb_drops(11) == 1, "one frame dropped as disabled after rst_n");
    endtask

    task automatic test_reset_edges();
        tb_policy(FROM_MODEL, PACED, 0.0);
        tb_note("receive domain reset");
        rx_first_cycle();
        tb_note("grant domain reset");
        grant_first_cycle();
        tb_note("link domain reset");
        link_first_cycle();
        tb_note("core reset");
        core_first_cycle();
        tb_note("device reset");
        device_first_cycle();
    endtask
`endif

    // Full-length line rate runs, granted by the pins-only fabric

    import "DPI-C" function void tb_rate_clocks(input real port_ppm, input real reference_ppm);
    import "DPI-C" function void tb_rate_start(input string pattern, input int bytes,
                                               input real measure_ns, input string plant);
    import "DPI-C" function void tb_rate_window(input int edge_index, input real time_ns);
    import "DPI-C" function void tb_rate_sample(input real time_ns);
    import "DPI-C" function void tb_rate_finish();
    import "DPI-C" function void tb_rate_reserve(input string mode);

    localparam int PINS = 3;

    task automatic test_rate_run();
        string pattern, reserve;
        int bytes, frames, length_min, length_max;
        real settle_us, measure_us, run_us, ppm;
        bit clock_loss;

        if (!$value$plusargs("pattern=%s", pattern))
            pattern = "one";
        if (!$value$plusargs("size=%d", bytes))
            bytes = 64;
        if (!$value$plusargs("settle_us=%f", settle_us))
            settle_us = 1500.0;
        if (!$value$plusargs("measure_us=%f", measure_us))
            measure_us = 1000.0;
        if (!$value$plusargs("reserve=%s", reserve))
            reserve = "none";
        clock_loss = $test$plusargs("clock_loss");
        if ($value$plusargs("ppm=%f", ppm))
            tb_rate_clocks(ppm, -ppm);

        // Map the traffic as a user would, over SPI
        if (pattern == "one") begin
            for (int p = 0; p < 8; p++)
                spi_write(32'h010000 + 4096 * p + 1, 32'h80 | 9);
        end else if (pattern == "spread") begin
            for (int p = 0; p < 8; p++) begin
                for (int k = 0; k < 32; k++)
                    spi_write(32'h010000 + 4096 * p + 100 + k, 32'h80 | ((16 * p + k) % 128));
                spi_write(32'h000010 + p, 32'h0001_00E4);
            end
        end
        // Set every group as the user guide's line-rate configuration does
        // (16 cells, factor 2), or with a factor of 1/64 and no reservation,
        // which must drop frames as shared_limit and lose nothing else
        if (reserve == "line" || reserve == "tight") begin
            for (int g = 0; g < 32; g++)
                spi_write(32'h000050 + g, reserve == "line" ? 32'h0008_0010 : 32'h0001_0000);
        end else if (reserve != "none") begin
            tb_expect(0, $sformatf("unknown reservation configuration %s", reserve));
        end
        tb_rate_reserve(reserve);
        tb_policy(PINS, PACED, 0.0);
        tb_rate_start(pattern, bytes, measure_us * 1000.0, plant);

        // Queue enough frames to keep every port busy past the window. Mixed
        // lengths are drawn at random, so their mean is given 10 % more.
        length_min = bytes > 0 ? bytes : 64;
        length_max = bytes > 0 ? bytes : 1522;
        run_us = settle_us + measure_us + (clock_loss ? 400.0 : 0.0) + 30.0;
        frames = int'(1.1 * run_us * 1000.0 / (8.0 * ((length_min + length_max) / 2.0 + 20.0)))
                 + 8;
        for (int p = 0; p < 8; p++) begin
            if (pattern == "spread") begin
                for (int i = 0; i < frames; i++)
                    tb_frames(p, 1, GOOD, 100 + i % 32, (i / 32) % 4, length_min, length_max);
            end else begin
                tb_frames(p, frames, GOOD, UNTAGGED, 0, length_min, length_max);
            end
        end

        // Settle, then measure, sampling the backlog every microsecond
        tb_rate_window(0, $realtime);
        for (int step = 0; step < int'(settle_us); step++) begin
            wait_us(1.0);
            tb_rate_sample($realtime);
        end
        tb_rate_window(1, $realtime);
        for (int step = 0; step < int'(measure_us); step++) begin
            wait_us(1.0);
            tb_rate_sample($realtime);
        end
        tb_rate_window(2, $realtime);

        // Pull the grant clock at steady state and let the link come back
        if (clock_loss) begin
            tb_clock_stop(2000.0);
            wait_us(5.0);
            wait_link(200.0);
        end
        wait_phys(4000.0);
        wait_quiet(3000.0);
        tb_check_no_drops();
        tb_rate_finish();

        // Over 512 VOQs the last releases can leave many changes to report,
        // and the specification allows about 14 us for the oldest
        wait_us(20.0);
    endtask

    // A receive clock that stops stalls only its own port. Port 6's RXC
    // makes one cycle of 60 us while the other ports send and drain, and the
    // port works again once its clock has run for 1,024 cycles.
    task automatic test_clock_loss();
        int p;
        logic [31:0] status;
        p = 6;
        tb_policy(FROM_MODEL, PACED, 0.0);
        traffic(4);
        wait_phys(200.0);
        wait_quiet(100.0);
        spi_write(32'h000004, 32'h3F);

        tb_note("port 6 receive clock stops");
        tb_phy_pause(p, 1);
        tb_phy_clock_stop(p, 60000.0);
        wait_us(6.0);
        spi_read(32'h000003, status);
        tb_expect(!status[2 + p] && status[9:2] == 8'hBF,
                  $sformatf("STATUS 0x%08x shows port 6's receive clock lost and the others present",
                            status));
        spi_read(32'h000004, status);
        tb_expect(status[4], $sformatf("IRQ_STATUS 0x%08x has receive clock lost set", status));
        for (int q = 0; q < 8; q++)
            if (q != p)
                tb_frames(q, 4, GOOD, UNTAGGED, 0, 64, 300);
        wait_phys(40.0);
        wait_quiet(40.0);
        spi_read(32'h000003, status);
        tb_expect(!status[2 + p], "the other ports drain while port 6's receive clock is stopped");

        // The clock runs again 60 us after it stopped
        tb_note("port 6 receive clock runs again");
        for (int waited = 0; waited < 100 && !status[2 + p]; waited++) begin
            wait_us(1.0);
            spi_read(32'h000003, status);
        end
        tb_expect(status[2 + p], "port 6's receive clock is present again");
        wait_us(2.0);
        tb_phy_pause(p, 0);
        tb_frames(p, 6, GOOD, UNTAGGED, 0, 64, 600);
        wait_phys(100.0);
        wait_quiet(100.0);
    endtask

    `include "tb_link_events.svh"

    // Test selection and watchdog

    real timeout_us;
    // Run each test from an initial block of its own. Verilator builds each
    // block as one C++ function with every task inlined, and a single block
    // holding all the tests grew too large for the compiler to build in
    // reasonable time.
    bit test_go = 1'b0;
    bit test_done = 1'b0;

`define RUN_TEST(NAME, CALL) \
    initial begin \
        wait (test_go); \
        if (test_name == NAME) begin \
            CALL; \
            test_done = 1'b1; \
        end \
    end

    `RUN_TEST("smoke", test_smoke())
    `RUN_TEST("pause", test_pause())
    `RUN_TEST("statistics", test_statistics())
    `RUN_TEST("mdio", test_mdio())
    `RUN_TEST("stress", test_stress())
    `RUN_TEST("resets", test_resets())
    `RUN_TEST("spacing", test_spacing())
    `RUN_TEST("one_voq_64", test_one_voq_64())
    `RUN_TEST("backlog", test_backlog())
    `RUN_TEST("empty_grant", test_empty_grant())
    `RUN_TEST("ecc_short", test_ecc_short())
    `RUN_TEST("voq_limit", test_voq_limit())
    `RUN_TEST("short_frames", test_short_frames())
    `RUN_TEST("link_fault", test_link_fault())
    `RUN_TEST("rate_64", test_line_rate(64))
    `RUN_TEST("rate_65", test_line_rate(65))
    `RUN_TEST("rate_73", test_line_rate(73))
    `RUN_TEST("backlog_64", test_line_rate(64, 1))
    `RUN_TEST("backlog_65", test_line_rate(65, 1))
    `RUN_TEST("backlog_73", test_line_rate(73, 1))
    `RUN_TEST("spread_65", test_line_rate(65, 0, 1))
    `RUN_TEST("grant_crc", test_grant_crc())
    `RUN_TEST("control_crc", test_control_crc())
    `RUN_TEST("fabric_down", test_fabric_down())
    `RUN_TEST("grant_reset", test_grant_reset())
    `ifndef NETLIST
    `RUN_TEST("reset_edges", test_reset_edges())
    `endif
    `RUN_TEST("rate_run", test_rate_run())
    `RUN_TEST("pause_reset", test_pause_reset())
    `RUN_TEST("clock_loss", test_clock_loss())
    `RUN_TEST("reserve_guarantee", test_reserve_guarantee())
    `RUN_TEST("reserve_threshold", test_reserve_threshold())
    `ifndef NETLIST
    `RUN_TEST("reserve_changes", test_reserve_changes())
    `endif
    `RUN_TEST("reserve_pause", test_reserve_pause())
    `RUN_TEST("reserve_faults", test_reserve_faults())
    `RUN_TEST("pause_line_rate", test_pause_line_rate())
    `RUN_TEST("preamble_sfd", test_preamble_sfd())
    `RUN_TEST("shared_limit_count", test_shared_limit_count())
    `RUN_TEST("grant_stop_discard", test_grant_stop_discard())
    `RUN_TEST("enable_fault_count", test_enable_fault_count())
    `RUN_TEST("link_reset_then_down", test_link_reset_then_down())
    `RUN_TEST("link_reset_down", test_link_reset_down())
    `RUN_TEST("clock_stop_sweep", test_clock_stop_sweep())

`undef RUN_TEST

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        tb_init(test_name, $test$plusargs("long") ? 1 : 0, seed, plant);
        if (!(test_name inside {"smoke", "stress", "resets", "spacing", "one_voq_64", "backlog",
                                "pause", "statistics", "mdio",
                                "empty_grant", "ecc_short", "voq_limit", "short_frames",
                                "link_fault", "rate_64", "rate_65", "rate_73", "grant_crc",
                                "backlog_64", "backlog_65", "backlog_73", "spread_65",
                                "control_crc", "fabric_down", "grant_reset", "reset_edges",
                                "rate_run", "pause_reset", "clock_loss", "reserve_guarantee",
                                "reserve_threshold", "reserve_changes", "reserve_pause",
                                "reserve_faults", "pause_line_rate", "preamble_sfd",
                                "shared_limit_count", "grant_stop_discard", "enable_fault_count",
                                "link_reset_then_down", "link_reset_down", "clock_stop_sweep"}))
            give_up("a known test name");
`ifdef NETLIST
        if (test_name != "smoke")
            give_up("a test that runs on the netlist");
`endif
        start_device(test_name inside {"stress", "smoke", "statistics"});

        test_go = 1'b1;
        wait (test_done);

        end_checks();
        save_coverage();
        if (tb_finish() != 0)
            $fatal(1, "test %s failed", test_name);
        $finish;
    end

    initial begin
        if (!$value$plusargs("timeout_us=%f", timeout_us))
            timeout_us = 8000.0;
        #(timeout_us * 1000.0);
        tb_timeout("test watchdog");
        void'(tb_finish());
        save_coverage();
        $fatal(1, "test %s timed out", test_name);
    end

endmodule
