// Host bus testbench

`timescale 1ps / 1ps

module tb_host;

    localparam CORE_PERIOD = 13333;
    localparam SCK_HALF    = 40000;
    localparam SETUP       = 10000;
    localparam HOLD        = 5000;

    integer passed = 0;
    integer failed = 0;

    // Clocks
    reg        core_clk = 1'b0;
    reg        tx_clk = 1'b0;
    reg        grant_clk = 1'b0;
    reg        link_clk = 1'b0;
    reg  [7:0] rx_clk = 8'd0;
    reg  [7:0] rx_running = 8'hFF;

    always #(CORE_PERIOD / 2) core_clk = !core_clk;
    always #4000 tx_clk = !tx_clk;
    always #3571 grant_clk = !grant_clk;
    always #3572 link_clk = !link_clk;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : rx_source
            always #(4000 + g) if (rx_running[g]) rx_clk[g] = !rx_clk[g];
        end
    endgenerate

    // Device under test
    reg         rst_n = 1'b0;
    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso, irq_n;
    wire        miso_value, miso_enable, irq_active;

    wire [7:0]   port_enable;
    wire         link_enable;
    wire [10:0]  soft_reset;
    wire [127:0] pcp_map;
    wire [95:0]  pvid, port_limit;
    wire [7:0]   vlan_wr, vlan_rd, vlan_wdata;
    wire [11:0]  vlan_addr;
    reg  [63:0]  vlan_rdata;
    wire         voq_limit_wr;
    wire [8:0]   voq_limit_addr;
    wire [11:0]  voq_limit_wdata;
    reg  [11:0]  voq_limit_rdata;

    reg  [1:0]  link_state = 2'd0;
    reg         core_ready = 1'b0;
    reg  [11:0] free_count = 12'd2560;
    reg         link_fault = 1'b0, ecc_double = 1'b0;
    reg  [1:0]  grant_discarded = 2'd0;
    reg         grant_error = 1'b0;
    reg  [1:0]  ecc_single = 2'd0;
    reg  [7:0]  rx_frame = 8'd0, adm_frame = 8'd0;
    reg  [87:0] rx_bytes = 88'd0, adm_bytes = 88'd0;
    reg  [7:0]  mac_drop = 8'd0, vlan_drop = 8'd0, adm_drop = 8'd0;
    reg  [31:0] mac_cause = 32'd0, vlan_cause = 32'd0, adm_cause = 32'd0;
    reg  [7:0]  stat_take = 8'd0, stat_fcs_bad = 8'd0;
    reg  [31:0] stat_cause = 32'd0;
    reg  [87:0] stat_length = 88'd0;
    reg  [15:0] stat_dest = 16'd0, stat_control = 16'd0;
    reg  [7:0]  pause_sent = 8'd0;
    reg  [63:0] voq_count_rdata = 64'd0;
    reg  [11:0] shared_free = 12'd1500;
    wire        reserve_valid;
    wire [4:0]  reserve_group, group_read_group;
    wire [15:0] reserve_value;
    reg         reserve_take = 1'b0;
    reg  [11:0] group_read_cells = 12'd0;

    wire       host_rst, core_rst, tx_rst, grant_rst, link_rst;
    wire [7:0] rx_rst, rx_present;

    host_regs dut (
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
        .voq_count_rd(), .voq_count_addr(), .voq_count_rdata(voq_count_rdata),
        .sys_pll_lock(1'b1), .link_pll_lock(1'b1),
        .rx_clock_present(rx_present), .link_state(link_state),
        .core_ready(core_ready), .free_count(free_count),
        .shared_free(shared_free),
        .reserve_valid(reserve_valid), .reserve_group(reserve_group),
        .reserve_value(reserve_value), .reserve_take(reserve_take),
        .group_read_group(group_read_group),
        .group_read_cells(group_read_cells),
        .link_fault(link_fault), .ecc_single(ecc_single),
        .ecc_double(ecc_double), .grant_discarded(grant_discarded),
        .grant_error(grant_error),
        .rx_frame(rx_frame), .rx_bytes(rx_bytes),
        .adm_frame(adm_frame), .adm_bytes(adm_bytes),
        .mac_drop(mac_drop), .mac_cause(mac_cause),
        .vlan_drop(vlan_drop), .vlan_cause(vlan_cause),
        .adm_drop(adm_drop), .adm_cause(adm_cause),
        .stat_take(stat_take), .stat_good(8'd0), .stat_cause(stat_cause),
        .stat_length(stat_length), .stat_dest(stat_dest),
        .stat_fcs_bad(stat_fcs_bad), .stat_control(stat_control),
        .pause_sent(pause_sent),
        .pause_enable(), .pause_quanta(), .pause_sa(), .pause_fifo_xoff(),
        .pause_fifo_xon(), .pause_cell_xoff(), .pause_cell_xon(),
        .pause_free_xoff(), .pause_free_xon(),
        .mdio_start(), .mdio_command(), .mdio_status(32'd0));

    host_pins pins (
        .miso_value(miso_value), .miso_enable(miso_enable),
        .irq_active(irq_active), .spi_miso(spi_miso), .irq_n(irq_n));

    resets domain_resets (
        .rst_n(rst_n), .sys_lock(1'b1), .link_lock(1'b1),
        .core_clk(core_clk), .tx_clk(tx_clk), .grant_clk(grant_clk),
        .link_clk(link_clk), .rx_clk(rx_clk),
        .soft_reset(soft_reset), .rx_present(rx_present),
        .host_rst(host_rst), .core_rst(core_rst), .tx_rst(tx_rst),
        .grant_rst(grant_rst), .link_rst(link_rst), .rx_rst(rx_rst));

    generate
        for (g = 0; g < 8; g = g + 1) begin : monitor
            clock_monitor rx_monitor (
                .clk(core_clk), .rst(host_rst), .monitored_clk(rx_clk[g]),
                .present(rx_present[g]));
        end
    endgenerate

    // Count the divided toggles that port 0's monitor sees from the end of
    // the host reset until it declares the clock present
    integer toggles_to_present = 0;
    reg     first_present_done = 1'b0;
    reg     monitor_toggle_last = 1'b0;

    always @(posedge core_clk) begin
        monitor_toggle_last <= monitor[0].rx_monitor.toggle;
        if (!host_rst && !first_present_done) begin
            if (rx_present[0])
                first_present_done <= 1'b1;
            else if (monitor[0].rx_monitor.toggle != monitor_toggle_last)
                toggles_to_present = toggles_to_present + 1;
        end
    end

    // Core ready some cycles after its reset, or where the test sets it
    reg [5:0] ready_count = 6'd0;
    reg       ready_manual = 1'b0;

    always @(posedge core_clk) begin
        if (ready_manual) begin
            ready_count <= 6'd0;
        end else if (core_rst) begin
            ready_count <= 6'd0;
            core_ready  <= 1'b0;
        end else if (ready_count != 6'd40) begin
            ready_count <= ready_count + 6'd1;
        end else begin
            core_ready <= 1'b1;
        end
    end

    // Classifier VLAN tables, two-cycle read
    reg [7:0]  vlan_table [0:32767];
    reg [63:0] vlan_pipe;
    integer    i, p, table_port;

    initial
        for (table_port = 0; table_port < 32768; table_port = table_port + 1)
            vlan_table[table_port] = 8'hAA;

    always @(posedge core_clk) begin
        for (table_port = 0; table_port < 8; table_port = table_port + 1) begin
            if (vlan_wr[table_port])
                vlan_table[4096 * table_port + vlan_addr] <= vlan_wdata;
            if (vlan_rd[table_port])
                vlan_pipe[8*table_port +: 8] <=
                    vlan_table[4096 * table_port + vlan_addr];
        end
        vlan_rdata <= vlan_pipe;
    end

    // Cell manager VOQ limits, two-cycle read
    reg [11:0] voq_limits [0:511];
    reg [11:0] voq_pipe;

    initial
        for (table_port = 0; table_port < 512; table_port = table_port + 1)
            voq_limits[table_port] = 12'd2560;

    always @(posedge core_clk) begin
        if (voq_limit_wr)
            voq_limits[voq_limit_addr] <= voq_limit_wdata;
        voq_pipe        <= voq_limits[voq_limit_addr];
        voq_limit_rdata <= voq_pipe;
    end

    // Cell manager side of the reservations: take each posted RESERVE write
    // after take_delay cycles into its own copy, and answer GROUP_CELLS
    // two cycles after the group is presented
    reg  [15:0] manager_reserve [0:31];
    reg  [11:0] group_cells [0:31];
    reg  [11:0] group_pipe = 12'd0;
    integer     take_delay = 3;
    integer     take_wait = 0;
    integer     taken = 0;
    integer     post_errors = 0;
    reg         valid_last = 1'b0, take_last = 1'b0;
    reg  [20:0] posted_last = 21'd0;

    initial
        for (table_port = 0; table_port < 32; table_port = table_port + 1)
            group_cells[table_port] = 100 + 7 * table_port;

    always @(posedge core_clk) begin
        group_pipe       <= group_cells[group_read_group];
        group_read_cells <= group_pipe;

        // A posted write must hold until taken and never be withdrawn
        if (valid_last && !take_last &&
            (!reserve_valid || {reserve_group, reserve_value} != posted_last)) begin
            if (post_errors == 0)
                $display("FAIL posted RESERVE write changed before it was taken at %0t", $time);
            post_errors = post_errors + 1;
        end
        valid_last  <= reserve_valid;
        take_last   <= reserve_take;
        posted_last <= {reserve_group, reserve_value};

        reserve_take <= 1'b0;
        if (host_rst) begin
            for (table_port = 0; table_port < 32; table_port = table_port + 1)
                manager_reserve[table_port] <= 16'd0;
            take_wait <= 0;
        end else if (reserve_valid && !reserve_take) begin
            if (take_wait >= take_delay) begin
                reserve_take <= 1'b1;
                manager_reserve[reserve_group] <= reserve_value;
                taken = taken + 1;
                take_wait <= 0;
            end else begin
                take_wait <= take_wait + 1;
            end
        end
    end

    // Note the cycle of each RESERVE write and of the rise of core_ready,
    // as host_regs samples them
    integer cycle = 0;
    integer write_cycle = 0;
    integer ready_rise_cycle = 0;
    reg     ready_seen = 1'b0;

    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (dut.bus_wr && dut.is_reserve)
            write_cycle = cycle;
        if (core_ready && !ready_seen)
            ready_rise_cycle = cycle;
        ready_seen = core_ready;
    end

    // Checks
    task check(input [8*48-1:0] name, input [31:0] got, input [31:0] want);
        begin
            if (got === want) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s: got 0x%08x, expected 0x%08x at %0t", name, got, want, $time);
                if ($test$plusargs("stop_on_fail")) begin
                    $display("%0d passed, %0d failed", passed, failed);
                    $finish(1);
                end
            end
        end
    endtask

    // Watch the pins from the power-up reset on. MISO must be released in
    // the host reset, and exactly while spi_cs_n is high once spi_cs_n and
    // the reset have held for two core cycles. irq_n must never be high or
    // unknown.
    localparam PIN_DELAY = 2 * CORE_PERIOD;

    reg     watch_pins = 1'b0;
    time    cs_changed = 0;
    time    miso_drive_max = 0;
    time    miso_release_max = 0;
    integer miso_wrong = 0;
    integer miso_unknown = 0;
    integer irq_high = 0;
    reg     miso_was_released = 1'b1;

    always @(spi_cs_n or negedge host_rst)
        cs_changed = $time;

    always @(spi_miso) begin
        if (watch_pins && spi_miso === 1'bz && spi_cs_n &&
            $time - cs_changed > miso_release_max)
            miso_release_max = $time - cs_changed;
        if (watch_pins && spi_miso !== 1'bz && miso_was_released && !spi_cs_n &&
            $time - cs_changed > miso_drive_max)
            miso_drive_max = $time - cs_changed;
        miso_was_released = spi_miso === 1'bz;
    end

    always @(negedge core_clk)
        if (watch_pins) begin
            if (spi_miso === 1'bx)
                miso_unknown = miso_unknown + 1;
            if (host_rst ? spi_miso !== 1'bz :
                $time - cs_changed > PIN_DELAY && (spi_miso === 1'bz) !== spi_cs_n) begin
                if (miso_wrong == 0)
                    $display("FAIL MISO %0s while spi_cs_n is %b at %0t",
                             spi_miso === 1'bz ? "released" : "driven", spi_cs_n, $time);
                miso_wrong = miso_wrong + 1;
            end
            if (irq_n !== 1'b0 && irq_n !== 1'bz) begin
                if (irq_high == 0)
                    $display("FAIL irq_n is %b at %0t", irq_n, $time);
                irq_high = irq_high + 1;
            end
        end

    task check_pins;
        begin
            $display("MISO driven %0d ps at most after spi_cs_n fell, released %0d ps at most after it rose",
                     miso_drive_max, miso_release_max);
            check("MISO released exactly while not selected", miso_wrong, 0);
            check("MISO never unknown", miso_unknown, 0);
            check("MISO driven within two core cycles", miso_drive_max <= PIN_DELAY, 1'b1);
            check("MISO released within two core cycles", miso_release_max <= PIN_DELAY, 1'b1);
            check("irq_n never driven high", irq_high, 0);
        end
    endtask

    // SPI host model
    reg [71:0] miso_bits;
    integer    setup_errors = 0;
    integer    hold_errors = 0;
    integer    gap = 200000;

    task spi_transfer(input integer bits, input [71:0] mosi_bits,
                      input integer cut_after);
        integer b;
        reg early;
        begin
            #($urandom % CORE_PERIOD);
            spi_cs_n = 1'b0;
            miso_bits = 72'd0;
            for (b = 0; b < bits && b < cut_after; b = b + 1) begin
                spi_mosi = mosi_bits[bits - 1 - b];
                #(SCK_HALF - SETUP);
                early = spi_miso;
                #(SETUP);
                spi_sck = 1'b1;
                miso_bits = {miso_bits[70:0], spi_miso};
                if (spi_miso !== early)
                    setup_errors = setup_errors + 1;
                #(HOLD);
                if (spi_miso !== miso_bits[0])
                    hold_errors = hold_errors + 1;
                #(SCK_HALF - HOLD);
                spi_sck = 1'b0;
            end
            #(SCK_HALF);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #(gap);
        end
    endtask

    task spi_write(input [23:0] addr, input [31:0] data);
        spi_transfer(64, {8'd0, 8'h02, addr, data}, 64);
    endtask

    task spi_read(input [23:0] addr, output [31:0] data);
        begin
            spi_transfer(72, {8'h0B, addr, 8'h00, 32'd0}, 72);
            data = miso_bits[31:0];
            if (miso_bits[71:32] !== 40'd0) begin
                failed = failed + 1;
                $display("FAIL MISO not low before read data at 0x%06x", addr);
            end
        end
    endtask

    task expect_reg(input [8*48-1:0] name, input [23:0] addr,
                    input [31:0] want);
        reg [31:0] value;
        begin
            spi_read(addr, value);
            check(name, value, want);
        end
    endtask

    // Read a 64-bit counter, low word first
    task read_counter(input [23:0] addr, output [63:0] data);
        begin
            spi_read(addr, data[31:0]);
            spi_read(addr + 24'd1, data[63:32]);
        end
    endtask

    task expect_counter(input [8*48-1:0] name, input [23:0] addr,
                        input [63:0] want);
        reg [63:0] value;
        begin
            read_counter(addr, value);
            check(name, value[31:0], want[31:0]);
            check(name, value[63:32], want[63:32]);
        end
    endtask

    function [23:0] drops_addr(input integer port, input integer cause);
        drops_addr = 24'h000100 + 32 * port + 2 * cause;
    endfunction

    function [23:0] stats_addr(input integer port, input integer kind);
        stats_addr = 24'h000200 + 64 * port + 2 * kind;
    endfunction

    function [23:0] voq_addr(input integer voq, input integer kind);
        voq_addr = 24'h004000 + 16 * voq + 2 * kind;
    endfunction

    // Pulse one event for a core cycle
    task pulse_port(input integer port, input integer kind,
                    input integer value);
        begin
            @(negedge core_clk);
            case (kind)
                0: begin stat_take[port] = 1'b1;
                         stat_cause[4*port +: 4] = 4'd0;
                         stat_length[11*port +: 11] = value; end
                1: begin adm_frame[port] = 1'b1;
                         adm_bytes[11*port +: 11] = value; end
                2: begin mac_drop[port] = 1'b1;
                         mac_cause[4*port +: 4] = value; end
                3: begin vlan_drop[port] = 1'b1;
                         vlan_cause[4*port +: 4] = value; end
                default: begin adm_drop[port] = 1'b1;
                         adm_cause[4*port +: 4] = value; end
            endcase
            @(negedge core_clk);
            stat_take = 8'd0; adm_frame = 8'd0;
            mac_drop = 8'd0; vlan_drop = 8'd0; adm_drop = 8'd0;
        end
    endtask

    // RESERVE and PAUSE_FREE words
    function [31:0] reserve_word(input integer cells, input integer code);
        reserve_word = {12'd0, code[3:0], 4'd0, cells[11:0]};
    endfunction

    function [31:0] pause_free_word(input integer xoff, input integer xon);
        pause_free_word = {4'd0, xon[11:0], 4'd0, xoff[11:0]};
    endfunction

    // Write RESERVE with core_ready rising near the write. The SCK edge
    // that ends the write is seen in the synchronizer's first stage two
    // cycles before host_regs samples bus_wr, so core_ready is set from
    // there to be first sampled offset cycles before the write.
    task write_reserve_near_ready(input integer group, input [31:0] data,
                                  input integer offset);
        begin
            ready_manual = 1'b1;
            @(posedge core_clk);
            core_ready <= 1'b0;
            repeat (4) @(posedge core_clk);
            fork
                spi_write(24'h000050 + group, data);
                begin
                    @(negedge core_clk);
                    while (!(dut.spi.pin_sync.meta[2] && !dut.spi.sck &&
                             dut.spi.active && !dut.spi.is_read &&
                             dut.spi.bit_count == 7'd63))
                        @(negedge core_clk);
                    @(posedge core_clk);
                    repeat (1 - offset) @(posedge core_clk);
                    core_ready <= 1'b1;
                end
            join
            check("write placed against core_ready", write_cycle - ready_rise_cycle, offset);
        end
    endtask

    // Count own cycles in reset after each request drops
    wire [10:0] domain_clk = {core_clk, link_clk, grant_clk, rx_clk};
    wire [10:0] domain_rst = {core_rst, link_rst, grant_rst, rx_rst};
    integer     held [0:10];

    generate
        for (g = 0; g <= 10; g = g + 1) begin : hold_count
            initial held[g] = 0;
            always @(posedge domain_clk[g])
                if (soft_reset[g])
                    held[g] = 0;
                else if (domain_rst[g])
                    held[g] = held[g] + 1;
        end
    endgenerate

    // Write RESERVE or PAUSE_FREE and check the read-back, IRQ_STATUS and
    // the cell manager's copy. A refusal must leave both copies unchanged.
    reg [31:0] reserve_expect [0:31];
    reg [31:0] pause_free_expect;

    task write_reserve(input [8*48-1:0] name, input integer group,
                       input [31:0] data, input accept);
        integer taken_before;
        begin
            taken_before = taken;
            spi_write(24'h000050 + group, data);
            #((take_delay + 4) * CORE_PERIOD);
            if (accept)
                reserve_expect[group] = data & 32'h000F0FFF;
            expect_reg(name, 24'h000050 + group, reserve_expect[group]);
            if (accept)
                check(name, dut.irq_status, 7'd0);
            else
                expect_reg(name, 24'h000004, 32'h40);
            check(name, taken - taken_before, accept ? 1 : 0);
            check(name, manager_reserve[group],
                  {reserve_expect[group][19:16], reserve_expect[group][11:0]});
            check(name, reserve_valid, 1'b0);
        end
    endtask

    task write_pause_free(input [8*48-1:0] name, input [31:0] data,
                          input accept);
        begin
            spi_write(24'h000048, data);
            if (accept)
                pause_free_expect = data & 32'h0FFF0FFF;
            expect_reg(name, 24'h000048, pause_free_expect);
            expect_reg(name, 24'h000004, accept ? 32'h0 : 32'h40);
        end
    endtask

    task clear_refusal;
        spi_write(24'h000004, 32'h40);
    endtask

    task reservation_tests;
        integer g;
        begin
            $display("buffer reservations, reset values and read-back");
            link_state = 2'd0;
            for (g = 0; g < 32; g = g + 1)
                reserve_expect[g] = 32'd0;
            pause_free_expect = pause_free_word(1152, 1344);
            spi_write(24'h000004, 32'h7F);
            spi_write(24'h000005, 32'h40);
            expect_reg("IRQ_ENABLE bit 6", 24'h000005, 32'h40);
            expect_reg("VERSION", 24'h00000E, 32'h00010003);
            for (g = 0; g < 32; g = g + 1)
                expect_reg("RESERVE reset", 24'h000050 + g, 32'd0);
            for (g = 0; g < 32; g = g + 5)
                expect_reg("GROUP_CELLS", 24'h000070 + g, 100 + 7 * g);
            expect_reg("GROUP_CELLS 31", 24'h00008F, 100 + 7 * 31);
            expect_reg("SHARED_FREE", 24'h00000F, 32'd1500);
            shared_free = 12'd4095;
            expect_reg("SHARED_FREE all ones", 24'h00000F, 32'd4095);
            shared_free = 12'd1500;

            $display("accepted RESERVE writes reach the cell manager");
            write_reserve("RESERVE accepted", 5, reserve_word(76, 8), 1'b1);
            write_reserve("RESERVE other bits ignored", 5, 32'hFFF9_F123, 1'b1);
            take_delay = 60;
            fork
                write_reserve("RESERVE held until taken", 5, reserve_word(76, 8), 1'b1);
                begin
                    wait (reserve_valid === 1'b1);
                    repeat (50) @(posedge core_clk);
                    check("RESERVE still posted before the take", reserve_valid, 1'b1);
                    check("RESERVE posted group", reserve_group, 5);
                    check("RESERVE posted value", reserve_value, 16'h804C);
                end
            join
            take_delay = 3;
            for (g = 0; g < 16; g = g + 1)
                if (g != 5)
                    write_reserve("RESERVE up to 1,216 cells", g, reserve_word(76, g), 1'b1);

            $display("refusals on the sum and the pool");
            write_reserve("pool one below XON refused", 16, reserve_word(1, 0), 1'b0);
            check("irq_n on a refusal", irq_n, 1'b0);
            clear_refusal;
            expect_reg("bit 6 cleared", 24'h000004, 32'h0);
            check("irq_n released after clearing bit 6", irq_n, 1'bz);
            write_reserve("refused again after clearing", 3, reserve_word(77, 3), 1'b0);
            check("irq_n on the second refusal", irq_n, 1'b0);
            clear_refusal;
            write_reserve("factor alone at the limit", 3, reserve_word(76, 13), 1'b1);
            write_reserve("lowering accepted", 15, reserve_word(75, 1), 1'b1);
            write_reserve("pool equal to XON accepted", 16, reserve_word(1, 2), 1'b1);
            write_reserve("4,095 cells refused", 20, reserve_word(4095, 0), 1'b0);
            clear_refusal;
            write_pause_free("PAUSE_FREE XON above the pool", pause_free_word(700, 1345), 1'b0);
            clear_refusal;
            write_pause_free("PAUSE_FREE XON equal to the pool", pause_free_word(700, 1344), 1'b1);
            write_pause_free("PAUSE_FREE XON 0", pause_free_word(0, 0), 1'b1);
            write_reserve("sum 2,560 with XON 0", 31, reserve_word(1344, 4), 1'b1);
            write_reserve("sum 2,561 refused", 30, reserve_word(1, 0), 1'b0);
            clear_refusal;
            write_pause_free("PAUSE_FREE XON 1 on an empty pool", pause_free_word(0, 1), 1'b0);
            clear_refusal;
            write_reserve("sum back to 1,216", 31, reserve_word(0, 4), 1'b1);
            write_pause_free("PAUSE_FREE reset levels", pause_free_word(1152, 1344), 1'b1);

            $display("RESERVE and the core's readiness");
            ready_manual = 1'b1;
            @(posedge core_clk);
            core_ready <= 1'b0;
            repeat (4) @(posedge core_clk);
            expect_reg("STATUS bit 12 low", 24'h000003, {19'd0, 1'b0, 2'd0, 8'hFF, 2'b11});
            expect_reg("SHARED_FREE 0 before ready", 24'h00000F, 32'd0);
            expect_reg("GROUP_CELLS 0 before ready", 24'h000070 + 9, 32'd0);
            expect_reg("RESERVE readable before ready", 24'h000050 + 9, reserve_word(76, 9));
            write_reserve("RESERVE refused before ready", 9, reserve_word(50, 0), 1'b0);
            clear_refusal;
            for (g = -1; g <= 1; g = g + 1) begin
                write_reserve_near_ready(9, reserve_word(50 + g, 0), g);
                #((take_delay + 4) * CORE_PERIOD);
                if (g == 1)
                    reserve_expect[9] = reserve_word(50 + g, 0);
                expect_reg(g == -1 ? "RESERVE in the last cycle before ready" :
                           g == 0 ? "RESERVE in the first cycle of core_ready" :
                           "RESERVE once STATUS bit 12 is set", 24'h000059, reserve_expect[9]);
                expect_reg("IRQ_STATUS near ready", 24'h000004, g == 1 ? 32'h0 : 32'h40);
                clear_refusal;
            end
            check("cell manager has the write", manager_reserve[9], 16'd51);
            ready_manual = 1'b0;

            $display("core reset keeps RESERVE");
            spi_write(24'h000002, 32'h400);
            expect_reg("SHARED_FREE 0 in a core reset", 24'h00000F, 32'd0);
            expect_reg("GROUP_CELLS 0 in a core reset", 24'h00008F, 32'd0);
            write_reserve("RESERVE refused in a core reset", 9, reserve_word(60, 0), 1'b0);
            clear_refusal;
            spi_write(24'h000002, 32'h0);
            while (dut.init_done !== 1'b1)
                @(posedge core_clk);
            expect_reg("RESERVE kept over a core reset", 24'h000050, reserve_word(76, 0));
            expect_reg("RESERVE 9 kept over a core reset", 24'h000059, reserve_word(51, 0));
            expect_reg("GROUP_CELLS after the core reset", 24'h00008F, 100 + 7 * 31);
            write_reserve("RESERVE after the core reset", 9, reserve_word(60, 7), 1'b1);
            for (g = 0; g < 32; g = g + 1)
                check("both copies of RESERVE agree", dut.reserve_store[g], manager_reserve[g]);
            check("no posted write changed", post_errors, 0);
        end
    endtask

    task reset_clears_reserve;
        integer g;
        begin
            $display("rst_n clears RESERVE");
            watch_pins = 1'b0;
            rst_n = 1'b0;
            #(20 * CORE_PERIOD);
            rst_n = 1'b1;
            while (dut.init_done !== 1'b1)
                @(posedge core_clk);
            for (g = 0; g < 32; g = g + 1)
                check("RESERVE store cleared by rst_n", dut.reserve_store[g], 16'd0);
            expect_reg("RESERVE 0 cleared by rst_n", 24'h000050, 32'd0);
            expect_reg("RESERVE 9 cleared by rst_n", 24'h000059, 32'd0);
            expect_reg("PAUSE_FREE reset", 24'h000048, pause_free_word(1152, 1344));
            expect_reg("IRQ_STATUS reset", 24'h000004, 32'd0);
            for (g = 0; g < 32; g = g + 1)
                reserve_expect[g] = 32'd0;
            pause_free_expect = pause_free_word(1152, 1344);

            $display("PAUSE_FREE with no reservation set");
            write_pause_free("PAUSE_FREE XON 4,095 with no reservation", pause_free_word(4095, 4095), 1'b1);
            write_reserve("any reservation refused at XON 4,095", 2, reserve_word(1, 0), 1'b0);
            clear_refusal;
            write_reserve("factor alone accepted at XON 4,095", 2, reserve_word(0, 5), 1'b1);
            write_pause_free("PAUSE_FREE back to reset levels", pause_free_word(1152, 1344), 1'b1);

            write_reserve("sum cleared by rst_n", 0, reserve_word(1216, 0), 1'b1);
            write_reserve("and counts from there", 1, reserve_word(1, 0), 1'b0);
        end
    endtask

    reg [31:0] value;
    reg [63:0] wide, last_value;
    integer    n, c, total;
    reg        torn;

    initial begin
        $display("reset");
        #(20 * CORE_PERIOD);
        watch_pins = 1'b1;
        check("MISO released in reset", spi_miso, 1'bz);
        check("irq_n released in reset", irq_n, 1'bz);
        rst_n = 1'b1;
        wait (host_rst === 1'b0);

        // Transfers before initialization
        $display("access before initialization");
        expect_reg("ID before init", 24'h000000, 32'd0);
        while (dut.init_done !== 1'b1)
            @(posedge core_clk);
        for (i = 0; i < 32768; i = i + 4099)
            check("VLAN filled with zero", vlan_table[i], 8'd0);

        $display("pins and version");
        check("MISO released after initialization", spi_miso, 1'bz);
        check("irq_n released after initialization", irq_n, 1'bz);
        expect_reg("VERSION", 24'h00000E, 32'h00010003);
        spi_write(24'h000005, 32'h02);
        link_state = 2'd2;
        #(5 * CORE_PERIOD);
        link_state = 2'd0;
        check("irq_n pulled low", irq_n, 1'b0);
        spi_write(24'h000004, 32'h02);
        check("irq_n released after clear", irq_n, 1'bz);
        spi_write(24'h000005, 32'h00);
        if ($test$plusargs("pins_only")) begin
            check_pins;
            $display("%0d passed, %0d failed", passed, failed);
            $finish(failed != 0);
        end
        if ($test$plusargs("reserve_only")) begin
            reservation_tests;
            reset_clears_reserve;
            $display("%0d passed, %0d failed", passed, failed);
            $finish(failed != 0);
        end

        $display("read-only registers");
        expect_reg("ID", 24'h000000, 32'h4F544D31);
        expect_reg("STATUS", 24'h000003, {19'd0, 1'b1, 2'd0, 8'hFF, 2'b11});
        link_state = 2'd1;
        expect_reg("STATUS aligned", 24'h000003, {19'd0, 1'b1, 2'd1, 8'hFF, 2'b11});
        link_state = 2'd0;
        free_count = 12'd1234;
        expect_reg("FREE_CELLS", 24'h00000B, 32'd1234);
        expect_reg("MDIO_DATA", 24'h00000D, 32'd0);
        expect_counter("VOQ_COUNT", voq_addr(300, 1), 64'd0);
        expect_reg("unmapped", 24'h0000FF, 32'd0);
        expect_counter("DROPS unused cause", drops_addr(2, 14), 64'd0);
        expect_counter("PORT_STATS unused entry", stats_addr(2, 21), 64'd0);

        $display("read-write registers");
        expect_reg("CTRL reset", 24'h000001, 32'd0);
        spi_write(24'h000001, 32'h000001A5);
        expect_reg("CTRL", 24'h000001, 32'h000001A5);
        check("port_enable", port_enable, 8'hA5);
        check("link_enable", link_enable, 1'b1);
        spi_write(24'h000005, 32'h0000003F);
        expect_reg("IRQ_ENABLE", 24'h000005, 32'h3F);
        spi_write(24'h00000C, 32'h12345678);
        expect_reg("MDIO_CMD", 24'h00000C, 32'h12345678);
        for (p = 0; p < 8; p = p + 1) begin
            expect_reg("PORT_CFG reset", 24'h000010 + p, 32'h00010000);
            expect_reg("PORT_LIMIT reset", 24'h000018 + p, 32'd2560);
        end
        spi_write(24'h000015, 32'h0ABCE4E4);
        expect_reg("PORT_CFG", 24'h000015, 32'h0ABCE4E4);
        check("pcp_map", pcp_map[16*5 +: 16], 16'hE4E4);
        check("pvid", pvid[12*5 +: 12], 12'hABC);
        spi_write(24'h00001E, 32'd77);
        expect_reg("PORT_LIMIT", 24'h00001E, 32'd77);
        check("port_limit", port_limit[12*6 +: 12], 12'd77);

        $display("tables");
        spi_write(24'h010000 + 4096 * 2 + 100, 32'h85);
        spi_write(24'h010000 + 4096 * 7 + 4095, 32'h7F);
        check("VLAN table write", vlan_table[4096 * 2 + 100], 8'h85);
        expect_reg("VLAN 2", 24'h010000 + 4096 * 2 + 100, 32'h85);
        expect_reg("VLAN 7", 24'h010000 + 4096 * 7 + 4095, 32'h7F);
        expect_reg("VLAN other port", 24'h010000 + 4096 * 3 + 100, 32'h0);
        expect_reg("VOQ_LIMIT reset", 24'h001000 + 17, 32'd2560);
        spi_write(24'h001000 + 511, 32'd100);
        expect_reg("VOQ_LIMIT", 24'h001000 + 511, 32'd100);
        check("VOQ_LIMIT in table", voq_limits[511], 12'd100);

        $display("port counters");
        total = 0;
        for (i = 0; i < 5; i = i + 1) begin
            pulse_port(3, 0, 64 + 100 * i);
            total = total + 64 + 100 * i;
        end
        pulse_port(3, 1, 1522);
        pulse_port(3, 1, 64);
        #(40 * CORE_PERIOD);
        #(200 * CORE_PERIOD);
        expect_counter("frames received", stats_addr(3, 0), 5);
        expect_counter("bytes received", stats_addr(3, 1), total);
        expect_counter("frames admitted", stats_addr(3, 2), 2);
        expect_counter("bytes admitted", stats_addr(3, 3), 1586);
        expect_counter("64 bytes", stats_addr(3, 11), 1);
        expect_counter("128 to 255 bytes", stats_addr(3, 13), 1);
        expect_counter("256 to 511 bytes", stats_addr(3, 14), 3);
        expect_counter("frames received other port", stats_addr(4, 0), 0);
        for (c = 0; c < 14; c = c + 1)
            for (i = 0; i <= c; i = i + 1)
                pulse_port(6, (c == 5 || c == 6 || c == 11) ? 3 :
                              ((c >= 7 && c <= 9) || c == 13) ? 4 : 2, c);
        #(200 * CORE_PERIOD);
        for (c = 0; c < 14; c = c + 1)
            expect_counter("DROPS", drops_addr(6, c), c + 1);
        expect_counter("DROPS other port", drops_addr(5, 7), 0);
        expect_counter("PORT_STATS unused entry reads zero", stats_addr(6, 21), 0);
        @(negedge core_clk);
        pause_sent = 8'h81;
        @(negedge core_clk);
        pause_sent = 8'h00;
        #(200 * CORE_PERIOD);
        expect_counter("PAUSE frames sent port 7", stats_addr(7, 20), 1);
        expect_counter("PAUSE frames sent port 0", stats_addr(0, 20), 1);

        // A low read, an update that carries into the high word, then the
        // high read gives the value at the low read
        $display("holding register");
        dut.port_group[0].counters.counts[64 * 1 + 0] = 64'h0000_0000_FFFF_FFF0;
        spi_read(stats_addr(1, 0), value);
        check("low word before the carry", value, 32'hFFFF_FFF0);
        for (i = 0; i < 32; i = i + 1)
            pulse_port(1, 0, 64);
        #(200 * CORE_PERIOD);
        spi_read(stats_addr(1, 0) + 1, value);
        check("high word held from the low read", value, 32'd0);
        expect_counter("counter across 2^32", stats_addr(1, 0), 64'h0000_0001_0000_0010);
        spi_read(drops_addr(2, 1) + 1, value);
        check("any high word returns the holding register", value, 32'd1);
        spi_read(stats_addr(1, 23), value);
        spi_read(drops_addr(2, 1) + 1, value);
        check("an unused entry leaves the holding register", value, 32'd1);
        voq_count_rdata = 64'h0000_0007_1234_5678;
        spi_read(voq_addr(5, 2), value);
        check("VOQ_COUNT low word", value, 32'h1234_5678);
        voq_count_rdata = 64'h0000_0009_0000_0000;
        spi_read(voq_addr(5, 2) + 1, value);
        check("VOQ_COUNT high word held", value, 32'd7);
        spi_read(voq_addr(5, 5), value);
        check("VOQ_COUNT unused kind", value, 32'd0);
        spi_read(stats_addr(1, 0) + 1, value);
        check("unused VOQ kind leaves the holding register", value, 32'd7);
        voq_count_rdata = 64'd0;

        $display("device counters");
        for (i = 0; i < 6; i = i + 1) begin
            @(negedge core_clk);
            ecc_single = i < 3 ? 2'b11 : 2'b00;
            ecc_double = i < 2;
            link_fault = i < 4;
            grant_discarded = i < 5 ? (i == 0 ? 2'b11 : 2'b01) : 2'b00;
            grant_error = 1'b1;
        end
        @(negedge core_clk);
        {ecc_single, ecc_double, link_fault, grant_discarded, grant_error} = 0;
        expect_reg("ECC_CORRECTED", 24'h000006, 32'd6);
        expect_reg("ECC_DOUBLE", 24'h000007, 32'd2);
        expect_reg("LINK_FAULTS", 24'h000008, 32'd4);
        expect_reg("GRANTS_DISCARDED", 24'h000009, 32'd6);
        expect_reg("GRANT_ERRORS", 24'h00000A, 32'd6);

        $display("interrupts");
        expect_reg("IRQ_STATUS", 24'h000004, 32'h2D);
        check("irq_n asserted", irq_n, 1'b0);
        spi_write(24'h000004, 32'h3F);
        expect_reg("IRQ_STATUS cleared", 24'h000004, 32'h0);
        check("irq_n released", irq_n, 1'bz);
        spi_write(24'h000005, 32'h02);
        link_state = 2'd2;
        #(5 * CORE_PERIOD);
        check("irq_n on link up", irq_n, 1'b0);
        spi_write(24'h000004, 32'h02);
        check("irq_n after clear", irq_n, 1'bz);
        pulse_port(0, 2, 1);
        #(5 * CORE_PERIOD);
        check("masked event keeps irq_n released", irq_n, 1'bz);
        expect_reg("masked event still recorded", 24'h000004, 32'h20);

        $display("counter read during updates");
        last_value = 0;
        torn = 1'b0;
        fork
            begin
                for (i = 0; i < 3000; i = i + 1) begin
                    @(negedge core_clk);
                    stat_take[2] = 1'b1;
                    stat_cause[8 +: 4] = 4'd2;
                    stat_length[22 +: 11] = 11'd2047;
                    ecc_single = 2'b01;
                end
                @(negedge core_clk);
                stat_take[2] = 1'b0;
                ecc_single = 2'b00;
            end
            begin
                for (n = 0; n < 4; n = n + 1) begin
                    read_counter(stats_addr(2, 1), wide);
                    if (wide % 2047 != 0 || wide < last_value ||
                        wide > 3000 * 2047)
                        torn = 1'b1;
                    last_value = wide;
                    spi_read(24'h000006, value);
                    if (value < 6 || value > 3006)
                        torn = 1'b1;
                end
            end
        join
        check("no torn counter read", torn, 1'b0);
        check("reads saw the count move", last_value != 0, 1'b1);
        #(40 * CORE_PERIOD);
        #(200 * CORE_PERIOD);
        expect_counter("bytes after updates", stats_addr(2, 1), 3000 * 2047);
        expect_counter("frames after updates", stats_addr(2, 0), 3000);
        expect_counter("oversize after updates", stats_addr(2, 8), 3000);
        expect_reg("ECC_CORRECTED after updates", 24'h000006, 3006);

        $display("transfer cut short");
        spi_write(24'h000001, 32'h000000FF);
        spi_transfer(64, {8'd0, 8'h02, 24'h000001, 32'h00000000}, 50);
        expect_reg("CTRL after cut write", 24'h000001, 32'hFF);
        spi_transfer(64, {8'd0, 8'h02, 24'h000001, 32'h00000000}, 63);
        expect_reg("CTRL after write cut at bit 63", 24'h000001, 32'hFF);
        spi_transfer(72, {8'h0B, 24'h000000, 8'h00, 32'd0}, 45);
        spi_transfer(72, {8'h0B, 24'h000000, 8'h00, 32'd0}, 5);
        expect_reg("read after cut reads", 24'h000000, 32'h4F544D31);
        spi_transfer(72, {8'h02, 24'h000001, 32'h00000003, 8'h02}, 72);
        expect_reg("extra bits after a write ignored", 24'h000001, 32'h3);
        spi_transfer(64, {8'd0, 8'h7E, 24'h000001, 32'h00000001}, 64);
        expect_reg("unknown command ignored", 24'h000001, 32'h3);

        $display("back-to-back transfers");
        gap = 2 * SCK_HALF;
        for (p = 0; p < 4; p = p + 1)
            spi_write(24'h000018 + p, 100 + p);
        for (p = 0; p < 4; p = p + 1)
            expect_reg("back-to-back PORT_LIMIT", 24'h000018 + p, 100 + p);
        gap = 200000;
        check("MISO setup at 12.5 MHz", setup_errors, 0);
        check("MISO hold at 12.5 MHz", hold_errors, 0);

        $display("soft reset of each domain");
        for (n = 0; n <= 10; n = n + 1) begin
            check("domain out of reset", domain_rst[n], 1'b0);
            spi_write(24'h000002, 32'd1 << n);
            check("domain in reset", domain_rst[n], 1'b1);
            check("only that domain", domain_rst, 32'd1 << n);
            fork
                spi_write(24'h000002, 32'd0);
                if (n == 10) begin
                    @(negedge core_rst);
                    @(negedge core_clk);
                    stat_take[1] = 1'b1;
                    stat_cause[4 +: 4] = 4'd0;
                    stat_length[11 +: 11] = 11'd99;
                    @(negedge core_clk);
                    stat_take[1] = 1'b0;
                end
            join
            while (domain_rst[n] === 1'b1)
                #1000;
            if (held[n] < 16) begin
                failed = failed + 1;
                $display("FAIL domain %0d released after %0d cycles", n, held[n]);
            end else begin
                passed = passed + 1;
            end
        end
        #(200 * CORE_PERIOD);
        expect_counter("counter cleared by core reset", stats_addr(2, 1), 0);
        expect_counter("DROPS cleared by core reset", drops_addr(6, 11), 0);
        expect_reg("ECC_CORRECTED cleared", 24'h000006, 0);
        expect_counter("event in first cycle after core reset", stats_addr(1, 1), 99);
        expect_reg("CTRL kept over core reset", 24'h000001, 32'h3);
        expect_reg("PORT_CFG kept over core reset", 24'h000015, 32'h0ABCE4E4);

        $display("receive clock present after reset");
        check("present after exactly 128 divided toggles", toggles_to_present, 128);

        $display("receive clock lost");
        spi_write(24'h000004, 32'h3F);
        spi_write(24'h000005, 32'h10);
        rx_running[4] = 1'b0;
        #5000000;
        expect_reg("clock lost in STATUS", 24'h000003, {19'd0, 1'b1, 2'd2, 8'hEF, 2'b11});
        check("domain held in reset", rx_rst[4], 1'b1);
        check("irq_n on clock lost", irq_n, 1'b0);
        rx_running[4] = 1'b1;
        #5000000;
        check("held until 1,024 cycles", rx_rst[4], 1'b1);
        #5000000;
        check("released after clock returns", rx_rst[4], 1'b0);
        expect_reg("clock back in STATUS", 24'h000003, {19'd0, 1'b1, 2'd2, 8'hFF, 2'b11});

        check_pins;
        if (!$test$plusargs("skip_reserve")) begin
            reservation_tests;
            reset_clears_reserve;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish(failed != 0);
    end

    initial begin
        #4000000000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(1);
    end

endmodule
