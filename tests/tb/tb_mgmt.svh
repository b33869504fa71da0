// PAUSE, MAC control, statistics and MDIO tests

    import "DPI-C" function void tb_mgmt_frames(input int port, input int count, input int kind,
                                                input int length_min, input int length_max);
    import "DPI-C" function int tb_pause_frames(input int port, input int xon);
    import "DPI-C" function int tb_phy_holding(input int port);
    import "DPI-C" function void tb_pause_summary();
    import "DPI-C" function int tb_stats_count(input int port_mask);
    import "DPI-C" function int tb_stats_address(input int index);
    import "DPI-C" function void tb_stats_value(input int address, input int low, input int high);
    import "DPI-C" function void tb_stats_deposit(input int port, input int k, input int low,
                                                  input int high);
    import "DPI-C" function int tb_mdio_register(input int phy, input int register_address);
    import "DPI-C" function int tb_mdio_accesses();
    import "DPI-C" function void tb_tx_device_reset(input int asserted);
    import "DPI-C" function int tb_pause_cut(input int port);

    localparam int BROADCAST = 0;
    localparam int MULTICAST = 1;
    localparam int FRAGMENT = 2;
    localparam int JABBER = 3;
    localparam int PAUSE_IN = 4;
    localparam int CONTROL_IN = 5;
    localparam int PAUSE_BAD_FCS = 6;

    // Read a 64-bit counter, low word first
    task automatic read_counter(input int address, output logic [63:0] counter);
        logic [31:0] low;
        logic [31:0] high;
        spi_read(address, low);
        spi_read(address + 1, high);
        counter = {high, low};
    endtask

    // Read every port statistic and the mac_control drops of the chosen ports
    task automatic check_port_stats(input int port_mask);
        int count;
        int address;
        logic [63:0] counter;
        tb_pause_summary();
        count = tb_stats_count(port_mask);
        tb_note($sformatf("reading %0d port statistics, ports 0x%02x", count, port_mask));
        for (int i = 0; i < count; i++) begin
            address = tb_stats_address(i);
            read_counter(address, counter);
            tb_stats_value(address, counter[31:0], counter[63:32]);
        end
    endtask

    // Write a counter's RAM word while it takes no events, here port 1's
    // bytes received
    task automatic deposit_rx_bytes(input logic [63:0] counter);
`ifndef NETLIST
        dut.u_host_regs.port_group[0].counters.counts[64 + 1] = counter;
`endif
        tb_stats_deposit(1, 1, counter[31:0], counter[63:32]);
    endtask

    // Port 1's bytes received cross 2^32, and a low-word read of another
    // counter in between replaces the held high word
    task automatic check_counter_carry();
        logic [63:0] counter;
        logic [31:0] low;
        logic [31:0] high;
        read_counter(32'h000200 + 64 * 1 + 2 * 1, counter);
        tb_expect(counter[63:32] == 32'd1,
                  $sformatf("port 1 bytes received 0x%016x carried into the high word", counter));
        spi_read(32'h000200 + 64 * 1 + 2 * 1, low);
        spi_read(32'h000200 + 64 * 2 + 2 * 1, value);
        spi_read(32'h000200 + 64 * 1 + 2 * 1 + 1, high);
        tb_expect(low == counter[31:0] && high == 32'd0,
                  "a high-word read returns the word held by the last low-word read");
    endtask

    task automatic pause_control(input int port, input bit enable, input int quanta);
        spi_write(32'h000020 + port, {quanta[15:0], 15'd0, enable});
    endtask

    // Wait until every port in the mask has seen a PAUSE frame of one kind
    task automatic wait_pause(input int port_mask, input int xon, input real limit_us);
        real waited;
        bit  done;
        waited = 0.0;
        done = 1'b0;
        while (!done && waited < limit_us) begin
            done = 1'b1;
            for (int p = 0; p < 8; p++)
                if (port_mask[p] && tb_pause_frames(p, xon) == 0)
                    done = 1'b0;
            if (!done) begin
                wait_us(1.0);
                waited = waited + 1.0;
            end
        end
        if (!done)
            give_up(xon ? "XON on every paused port" : "XOFF on every filling port");
    endtask

    task automatic fill_ports(input int frames);
        for (int p = 0; p < 4; p++)
            tb_frames(p, frames, GOOD, UNTAGGED, 0, 64, 1522);
    endtask

    // Ports 0 to 3 carry traffic with PAUSE at its reset levels, which must
    // hold for every frame length. Port 0 stops on a port limit of 400
    // cells and ports 1 to 3 on the free cells. Ports 2 and 3 send 128
    // quanta, so their XOFF must be renewed while grants are held.
    task automatic test_pause();
        int frames;
        int xoff_before;
        int xon_before[4];
        frames = tb_long() ? 200 : 60;
        tb_policy(FROM_MODEL, PACED, 0.0);
        for (int p = 0; p < 4; p++) begin
            spi_write(32'h000028 + p, 32'h1357_9B00 | p);
            spi_write(32'h000030 + p, 32'h0A02 + 2 * p);
        end

        tb_note("port 3 FIFO level at 512 bytes");
        spi_write(32'h000038 + 3, {16'd128, 16'd512});
        pause_control(3, 1'b1, 16'h0080);
        tb_frames(3, tb_long() ? 40 : 8, GOOD, UNTAGGED, 0, 1000, 1522);
        wait_phys(tb_long() ? 3000.0 : 500.0);
        wait_quiet(200.0);
        tb_expect(tb_pause_frames(3, 0) > 0 && tb_pause_frames(3, 1) > 0,
                  "port 3 sends XOFF and XON on its FIFO level");
        pause_control(3, 1'b0, 16'h0080);
        spi_write(32'h000038 + 3, {16'd2560, 16'd3584});

        tb_note("PAUSE on, grants held");
        spi_write(32'h000018, 400);
        for (int p = 0; p < 4; p++)
            pause_control(p, 1'b1, p < 2 ? 16'hFFFF : 16'h0080);
        tb_hold(1);
        fill_ports(frames);
        wait_pause(32'h0F, 0, 1000.0);
        wait_us(80.0);
        for (int p = 0; p < 4; p++)
            tb_expect(tb_phy_holding(p), $sformatf("port %0d PHY holds its frames", p));
        tb_expect(tb_pause_frames(2, 0) > 1 && tb_pause_frames(3, 0) > 1,
                  "ports 2 and 3 renew their XOFF");
        tb_expect(tb_phys_busy(), "frames still wait in the PHYs");
        tb_check_no_drops();

        // Disabling PAUSE ends the XOFF with one XON
        pause_control(0, 1'b0, 16'hFFFF);
        wait_pause(32'h01, 1, 20.0);
        wait_us(80.0);
        tb_expect(tb_drops(9) > 0, "port 0 drops frames at its limit once PAUSE is off");

        tb_note("grants resume");
        tb_hold(0);
        wait_pause(32'h0E, 1, 500.0);
        wait_phys(tb_long() ? 5000.0 : 1000.0);
        wait_quiet(300.0);
        tb_expect(tb_drops(7) == 0 && tb_drops(4) == 0, "no frame dropped for lack of room");

        tb_note("PAUSE off, grants held");
        for (int p = 1; p < 4; p++)
            pause_control(p, 1'b0, p < 2 ? 16'hFFFF : 16'h0080);
        tb_hold(1);
        fill_ports(frames);
        wait_phys(tb_long() ? 5000.0 : 1000.0);
        tb_expect(tb_drops(7) > 0, "frames dropped as buffer_full with PAUSE off");
        tb_hold(0);
        wait_quiet(300.0);

        // A core reset holds ports 2 and 3 in XOFF until initialization ends
        tb_note("core reset with PAUSE on ports 2 and 3");
        for (int p = 2; p < 4; p++)
            pause_control(p, 1'b1, 16'h0080);
        xoff_before = tb_pause_frames(2, 0) + tb_pause_frames(3, 0);
        for (int p = 2; p < 4; p++)
            xon_before[p] = tb_pause_frames(p, 1);
        spi_write(32'h000002, 32'h400);
        wait_us(50.0);
        tb_expect(tb_pause_frames(2, 0) + tb_pause_frames(3, 0) >= xoff_before + 4,
                  "ports 2 and 3 send and renew XOFF during a core reset");
        spi_write(32'h000002, 32'h0);
        tb_core_reset();
        wait_init();
        wait_link(100.0);
        for (int waited = 0; waited < 100; waited++)
            if (tb_pause_frames(2, 1) == xon_before[2] || tb_pause_frames(3, 1) == xon_before[3])
                wait_us(1.0);
        for (int p = 2; p < 4; p++)
            tb_expect(tb_pause_frames(p, 1) > xon_before[p],
                      $sformatf("port %0d sends XON after the core reset", p));
        tb_frames(2, 4, GOOD, UNTAGGED, 0, 64, 600);
        wait_phys(100.0);
        wait_quiet(100.0);
    endtask

    // The PHY model sees every edge of rst_n, so that it can judge a frame
    // that the reset cuts
    always @(rst_n)
        tb_tx_device_reset({31'd0, !rst_n});

    // PAUSE on port 5 alone, congested from the start by a free-cell XOFF
    // level above any free count, renewed every 4 quanta
    task automatic pause_always(input int port);
        spi_write(32'h000048, {4'd0, 12'd4095, 4'd0, 12'd4095});
        pause_control(port, 1'b1, 16'd8);
    endtask

    // rst_n while port 5 sends a PAUSE frame: the frame is cut, and once the
    // port is set up again it sends good PAUSE frames
    task automatic test_pause_reset();
        int p;
        p = 5;
        tb_policy(FROM_MODEL, PACED, 0.0);
        traffic(4);
        wait_phys(200.0);
        wait_quiet(100.0);
        pause_always(p);
        wait_pause(1 << p, 0, 20.0);
        wait_us(3.0);

        // Assert rst_n 300 ns into a frame, which takes 576 ns
        tb_note("rst_n during a PAUSE frame");
        @(posedge rgmii_tx_ctl[p]);
        #300.0;
        tb_expect(rgmii_tx_ctl[p], "port 5 still sends its PAUSE frame as rst_n falls");
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 1);
        tb_device_held(1);
        if (plant == "pause_cut") begin
            tb_tx_device_reset(1);
            wait_us(1.0);
        end
        rst_n = 1'b0;
        wait_us(4.0);
        tb_device_reset();
        rst_n = 1'b1;
        wait_init();
        tb_expect(tb_pause_cut(p) == 1, $sformatf("port 5 PAUSE frames cut by rst_n: %0d, expected 1",
                                                  tb_pause_cut(p)));
        configure(1'b0);
        wait_link(100.0);
        tb_device_held(0);
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 0);

        // The port recovers: XOFF renewed, then one XON once PAUSE is off
        tb_note("PAUSE set up again after rst_n");
        pause_always(p);
        wait_pause(1 << p, 0, 20.0);
        wait_us(8.0);
        tb_expect(tb_pause_frames(p, 0) >= 3, $sformatf("port 5 sends and renews XOFF after rst_n (%0d frames)",
                                                        tb_pause_frames(p, 0)));
        pause_control(p, 1'b0, 16'd8);
        wait_pause(1 << p, 1, 20.0);
        spi_write(32'h000048, {4'd0, 12'd960, 4'd0, 12'd768});
        traffic(4);
        wait_phys(200.0);
        wait_quiet(200.0);
        tb_expect(tb_pause_frames(p, 1) == 1, "port 5 sends one XON once PAUSE is disabled");
    endtask

    // Every statistics class on every port, and MAC control frames that must
    // be counted and dropped
    task automatic test_statistics();
        int rounds;
        rounds = tb_long() ? 6 : 1;
        tb_policy(FROM_MODEL, PACED, 0.0);
        deposit_rx_bytes(64'h0000_0000_FFFF_F000);
        for (int r = 0; r < rounds; r++)
            for (int p = 0; p < 8; p++) begin
                tb_frames(p, 1 + p % 2, GOOD, UNTAGGED, 0, 64, 64);
                tb_frames(p, 1, GOOD, UNTAGGED, 0, 65, 127);
                tb_frames(p, 1, GOOD, UNTAGGED, 0, 128, 255);
                tb_mgmt_frames(p, 1 + p % 3, PAUSE_IN, 64, 64);
                tb_frames(p, 1, GOOD, UNTAGGED, 0, 256, 511);
                tb_mgmt_frames(p, 1, BROADCAST, 64, 300);
                tb_frames(p, 1, BAD_FCS, UNTAGGED, 0, 64, 1522);
                tb_mgmt_frames(p, 1 + p / 4, MULTICAST, 64, 300);
                tb_frames(p, 1, GOOD, UNTAGGED, 0, 512, 1023);
                tb_mgmt_frames(p, 1, CONTROL_IN, 64, 64);
                tb_mgmt_frames(p, p % 2, PAUSE_BAD_FCS, 64, 64);
                tb_frames(p, 1, RUNT, UNTAGGED, 0, 40, 63);
                tb_frames(p, 1, GOOD, UNTAGGED, 0, 1024, 1518);
                tb_mgmt_frames(p, 1, FRAGMENT, 24, 63);
                tb_frames(p, 1, OVERSIZE, UNTAGGED, 0, 1523, 1600);
                tb_frames(p, 1 + (p + 1) % 2, GOOD, UNTAGGED, 0, 1519, 1522);
                tb_mgmt_frames(p, 1, JABBER, 1523, 2000);
                tb_frames(p, 1, RX_ERROR, UNTAGGED, 0, 64, 200);
                tb_frames(p, 1, GOOD, 100, p % 8, 64, 200);
            end
        wait_phys(tb_long() ? 3000.0 : 500.0);
        wait_quiet(300.0);
        check_counter_carry();
    endtask

    // MDIO_CMD: [4:0] register, [9:5] PHY, [10] read, [31:16] write data
    task automatic mdio_command(input int phy, input int register_address, input bit read,
                                input logic [15:0] data);
        spi_write(32'h00000C, {data, 5'd0, read, phy[4:0], register_address[4:0]});
    endtask

    task automatic mdio_wait(output logic [31:0] status);
        int tries;
        tries = 0;
        spi_read(32'h00000D, status);
        while (status[31] && tries < 40) begin
            wait_us(2.0);
            spi_read(32'h00000D, status);
            tries++;
        end
        if (status[31])
            give_up("MDIO access to end");
    endtask

    task automatic mdio_read_check(input int phy, input int register_address);
        logic [31:0] status;
        mdio_command(phy, register_address, 1'b1, 16'h0000);
        mdio_wait(status);
        tb_expect(status[15:0] == tb_mdio_register(phy, register_address),
                  $sformatf("MDIO_DATA 0x%04x for PHY %0d register %0d, PHY holds 0x%04x",
                            status[15:0], phy, register_address, tb_mdio_register(phy, register_address)));
        tb_expect(!status[30], "MDIO_DATA bit 30 clear after an accepted command");
    endtask

    task automatic test_mdio();
        logic [31:0] status;
        int accesses;
        int addresses[4][2];
        logic [15:0] values[4];
        logic [15:0] last_read;
        addresses = '{'{1, 2}, '{1, 4}, '{3, 9}, '{31, 31}};
        values = '{16'h1234, 16'hBEEF, 16'h0001, 16'h8000};

        tb_note("MDIO write and read back");
        mdio_read_check(1, 2);
        last_read = tb_mdio_register(1, 2);
        for (int i = 0; i < 4; i++) begin
            mdio_command(addresses[i][0], addresses[i][1], 1'b0, values[i]);
            mdio_wait(status);
            tb_expect(status[15:0] == last_read, "MDIO_DATA keeps the last read data");
            tb_expect(tb_mdio_register(addresses[i][0], addresses[i][1]) == values[i],
                      $sformatf("PHY %0d register %0d written", addresses[i][0],
                                addresses[i][1]));
        end
        for (int i = 3; i >= 0; i--)
            mdio_read_check(addresses[i][0], addresses[i][1]);

        // A command written while an access runs is ignored
        tb_note("MDIO command while busy");
        accesses = tb_mdio_accesses();
        mdio_command(2, 3, 1'b1, 16'h0000);
        mdio_command(2, 3, 1'b0, 16'hDEAD);
        spi_read(32'h00000C, status);
        tb_expect(status == {16'hDEAD, 16'h0043}, "MDIO_CMD reads back the ignored command");
        spi_read(32'h00000D, status);
        tb_expect(status[31], "MDIO_DATA bit 31 set while the access runs");
        tb_expect(status[30], "MDIO_DATA bit 30 set by the ignored command");
        mdio_wait(status);
        tb_expect(status[30], "MDIO_DATA bit 30 stays set after the access ends");
        tb_expect(status[15:0] == tb_mdio_register(2, 3), "the running read completes");
        tb_expect(tb_mdio_accesses() == accesses + 1, "the ignored command makes no access");
        tb_expect(tb_mdio_register(2, 3) != 16'hDEAD, "the ignored write leaves the register");
        mdio_read_check(2, 3);

        // Traffic still flows
        tb_policy(FROM_MODEL, PACED, 0.0);
        traffic(4);
        wait_phys(200.0);
        wait_quiet(200.0);
    endtask

    // Every test reads the statistics of all eight ports at its end
    function automatic int stats_ports();
        return 32'hFF;
    endfunction
