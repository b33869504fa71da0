// Buffer reservation tests

    import "DPI-C" function int tb_reserve_accepted();
    import "DPI-C" function void tb_reserve_applied();
    import "DPI-C" function int tb_group_cells(input int group);
    import "DPI-C" function int tb_shared_free();
    import "DPI-C" function int tb_port_drops(input int port, input int cause);
    import "DPI-C" function int tb_port_admitted(input int port);
    import "DPI-C" function void tb_hold_voq(input int voq, input int hold);

    localparam int BUFFER_FULL = 7;
    localparam int SHARED_LIMIT = 13;
    localparam int STATUS = 32'h000003;
    localparam int IRQ_STATUS = 32'h000004;
    localparam int IRQ_ENABLE = 32'h000005;
    localparam int FREE_CELLS = 32'h00000B;
    localparam int SHARED_FREE = 32'h00000F;
    localparam int PAUSE_FREE = 32'h000048;
    localparam int RESERVE = 32'h000050;
    localparam int GROUP_CELLS = 32'h000070;
    localparam int REFUSED = 6;

    // Untagged frames of port p belong to group 4p and go to VOQ 4(p + 1)
    function automatic int port_group(input int port);
        return 4 * port;
    endfunction

    function automatic int port_voq(input int port);
        return 4 * (port + 1);
    endfunction

    // Write RESERVE. An accepted write takes effect about 50 ns after the
    // last rising SCK edge and is applied within 8 core_clk cycles, and the
    // write task returns 120 ns after that edge.
    task automatic reserve_write(input int group, input int cells, input int code);
        spi_write(RESERVE + group, {12'd0, code[3:0], 4'd0, cells[11:0]});
        #100.0;
        tb_reserve_applied();
    endtask

    // The same, where the test knows whether the host block must accept it
    task automatic reserve_expect(input int group, input int cells, input int code,
                                  input bit accepted);
        reserve_write(group, cells, code);
        tb_expect(tb_reserve_accepted() == int'(accepted),
                  $sformatf("test setup: RESERVE %0d = %0d cells, code %0d %s by the rules", group,
                            cells, code, accepted ? "accepted" : "refused"));
        check_with_model(RESERVE + group);
    endtask

    // Read a register that the harness checks against the model or its mirror
    task automatic check_with_model(input int address);
        spi_read(address, value);
        tb_check_value(address, value);
    endtask

    task automatic check_group_state(input int groups[]);
        check_with_model(FREE_CELLS);
        check_with_model(SHARED_FREE);
        foreach (groups[i])
            check_with_model(GROUP_CELLS + groups[i]);
    endtask

    task automatic expect_refused_bit(input bit set, input string when);
        logic [31:0] status;
        spi_read(IRQ_STATUS, status);
        tb_expect(status[REFUSED] == set,
                  $sformatf("IRQ_STATUS 0x%08x %s: refusal bit %0d, expected %0d", status, when,
                            status[REFUSED], set));
    endtask

    task automatic clear_refused_bit();
        spi_write(IRQ_STATUS, 32'h1 << REFUSED);
        expect_refused_bit(1'b0, "after writing 1 to bit 6");
    endtask

    task automatic expect_drops(input int port, input int cause, input int count,
                                input string what);
        tb_expect(tb_port_drops(port, cause) == count,
                  $sformatf("%s: port %0d has %0d drops of cause %0d, expected %0d", what, port,
                            tb_port_drops(port, cause), cause, count));
    endtask

    // An idle group's reservation keeps the shared pool small, so that one
    // port fills it in a few frames. PAUSE is off, so the XON level of
    // PAUSE_FREE is lowered first, or the write would be refused.
    task automatic shrink_pool(input int idle_group, input int pool, input int other_reserved);
        spi_write(PAUSE_FREE, {4'd0, 12'd100, 4'd0, 12'd50});
        reserve_expect(idle_group, 2560 - pool - other_reserved, 0, 1'b1);
    endtask

    // Group 0 floods the pool with grants held, and group 4 still admits
    // every frame that fits its unused reservation
    task automatic test_reserve_guarantee();
        int groups[] = '{0, 4, 31};
        tb_policy(FROM_MODEL, PACED, 0.0);
        shrink_pool(31, 110, 200);
        reserve_expect(port_group(1), 200, 0, 1'b1);
        tb_hold(1);

        // Port 0 takes the whole pool of 110 cells: four large frames and 14
        // single cells, then refusals
        tb_note("group 0 floods the shared pool");
        tb_frames(0, 6, GOOD, UNTAGGED, 0, 1522, 1522);
        tb_frames(0, 16, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(300.0);
        expect_drops(0, BUFFER_FULL, 4, "group 0 beyond the pool");
        check_group_state(groups);
        tb_expect(tb_shared_free() == 0, "the model's shared pool is used up");

        // Port 1 fills its 200 reserved cells, frames that need shared cells
        // are refused
        tb_note("group 4 uses its reservation");
        tb_frames(1, 8, GOOD, UNTAGGED, 0, 1522, 1522);
        tb_frames(1, 1, GOOD, UNTAGGED, 0, 1522, 1522);
        tb_frames(1, 9, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(300.0);
        tb_expect(tb_port_admitted(1) == 16,
                  $sformatf("group 4 admitted %0d frames inside its reservation, expected 16",
                            tb_port_admitted(1)));
        expect_drops(1, BUFFER_FULL, 2, "group 4 beyond its reservation");
        check_group_state(groups);

        tb_hold(0);
        wait_quiet(300.0);
        check_group_state(groups);
    endtask

    // One, two and four groups fill at once with grants held, each with no
    // reservation and the same factor, and stop at a * P / (1 + N a)
    task automatic test_reserve_threshold();
        int pool, count, frames;
        int codes[2] = '{6, 8};
        int sizes[3] = '{1, 2, 4};
        real factor, target;
        tb_policy(FROM_MODEL, PACED, 0.0);
        pool = 320;
        shrink_pool(31, pool, 0);
        foreach (codes[c]) begin
            factor = 2.0 ** (codes[c] - 7);
            foreach (sizes[s]) begin
                target = factor * pool / (1.0 + sizes[s] * factor);
                frames = int'(target / 19.0) + 4;
                tb_note($sformatf("%0d groups at factor %.1f fill toward %.1f cells each",
                                  sizes[s], factor, target));
                for (int p = 0; p < 4; p++)
                    reserve_expect(port_group(p), 0, p < sizes[s] ? codes[c] : 0, 1'b1);
                tb_hold(1);
                for (int p = 0; p < sizes[s]; p++)
                    tb_frames(p, frames, GOOD, UNTAGGED, 0, 1200, 1522);
                wait_phys(600.0);
                for (int p = 0; p < sizes[s]; p++) begin
                    spi_read(GROUP_CELLS + port_group(p), value);
                    tb_check_value(GROUP_CELLS + port_group(p), value);
                    count = int'(value);
                    tb_expect(count >= target - 24.0 && count <= target + 24.0,
                              $sformatf("group %0d holds %0d cells with %0d groups at factor %.1f, expected %.1f within one frame",
                                        port_group(p), count, sizes[s], factor, target));
                end
                spi_read(SHARED_FREE, value);
                tb_check_value(SHARED_FREE, value);
                tb_note($sformatf("SHARED_FREE %0d, P / (1 + N a) = %.1f", value,
                                  pool / (1.0 + sizes[s] * factor)));
                tb_hold(0);
                wait_quiet(300.0);
            end
        end
        tb_expect(tb_drops(SHARED_LIMIT) > 0, "frames dropped as shared_limit at the thresholds");
    endtask

    // Meetings of a RESERVE write with an admission request or a free of
    // its own group, as the cell manager sees them
    int  meet_group = -1;
    int  meet_admissions = 0;
    int  meet_frees = 0;
    real reserve_rise_ns = 0.0;
    real admission_rise_ns = 0.0;
    real admission_first_ns = 0.0;
    int  admission_rises = 0;
    real first_free_ns = 0.0;
    real last_free_ns = 0.0;
    bit  reserve_was = 1'b0;
    bit  admission_was = 1'b0;

`ifndef NETLIST
    always @(posedge `CORE_CLK) begin
        bit reserve_now, admission_now, free_now;
        if (meet_group >= 0) begin
            reserve_now = `CORE.u_cell_manager.reserve_valid &&
                          `CORE.u_cell_manager.reserve_group == meet_group[4:0];
            admission_now = 1'b0;
            for (int l = 0; l < 2; l++)
                if (`CORE.u_cell_manager.adm_valid[l] &&
                    {`CORE.u_cell_manager.adm_port[3*l+:3],
                     `CORE.u_cell_manager.adm_voq[9*l+:2]} == meet_group[4:0])
                    admission_now = 1'b1;
            free_now = `CORE.u_cell_manager.free_valid &&
                       {`CORE.u_cell_manager.free_port,
                        `CORE.u_cell_manager.free_voq[1:0]} == meet_group[4:0];
            if (reserve_now && admission_now)
                meet_admissions++;
            if (reserve_now && free_now)
                meet_frees++;
            if (reserve_now && !reserve_was)
                reserve_rise_ns = $realtime;
            if (admission_now && !admission_was) begin
                if (admission_rises++ == 0)
                    admission_first_ns = $realtime;
                admission_rise_ns = $realtime;
            end
            if (free_now) begin
                if (first_free_ns == 0.0)
                    first_free_ns = $realtime;
                last_free_ns = $realtime;
            end
            reserve_was = reserve_now;
            admission_was = admission_now;
        end
    end

    // Aim RESERVE writes of group 20 at port 5's admission requests, then
    // at the frees of a burst of its packets. The write's delay from the
    // start of its transfer is measured, and the frame period is averaged
    // over the stream, because each request is rounded to a core_clk cycle.
    // Each try moves the aim by a cycle.
    task automatic reserve_meetings();
        real delay, start, target, release_at, period;
        real offsets[5] = '{0.0, -13.333, 13.333, -26.667, 26.667};
        int group, voq;
        group = port_group(5);
        voq = port_voq(5);
        meet_group = group;
        admission_rises = 0;

        tb_note("RESERVE writes aimed at admissions of their group");
        tb_frames(5, 90, GOOD, UNTAGGED, 0, 64, 64);
        wait_us(3.0);
        start = $realtime;
        reserve_write(group, 8, 0);
        delay = reserve_rise_ns - start;
        for (int attempt = 0; attempt < 8 && meet_admissions == 0; attempt++) begin
            period = admission_rises > 1 ?
                     (admission_rise_ns - admission_first_ns) / (admission_rises - 1) : 672.0;
            target = admission_rise_ns;
            while (target - delay < $realtime + 50.0)
                target += period;
            target += offsets[attempt % 5];
            #(target - delay - $realtime);
            start = $realtime;
            reserve_write(group, attempt % 2 ? 8 : 16, 0);
            tb_note($sformatf("RESERVE write %0d reached the cell manager %.1f ns from the aim, %0d meetings",
                              attempt, reserve_rise_ns - target, meet_admissions));
            delay = reserve_rise_ns - start;
        end
        wait_phys(200.0);
        wait_quiet(100.0);

        tb_note("RESERVE writes aimed at frees of their group");
        release_at = 2500.0;
        for (int attempt = 0; attempt < 5 && meet_frees == 0; attempt++) begin
            tb_hold_voq(voq, 1);
            tb_frames(5, 40, GOOD, UNTAGGED, 0, 64, 64);
            wait_phys(100.0);
            first_free_ns = 0.0;
            fork
                begin
                    start = $realtime;
                    reserve_write(group, attempt % 2 ? 8 : 16, 0);
                end
                begin
                    #(delay - release_at);
                    tb_hold_voq(voq, 0);
                end
            join
            wait_us(6.0);
            tb_note($sformatf("frees of the burst %.1f to %.1f ns after its release, the write %.1f ns, %0d meetings",
                              first_free_ns - (start + delay - release_at),
                              last_free_ns - (start + delay - release_at), release_at,
                              meet_frees));

            // Aim a little into the next burst
            if (first_free_ns > 0.0)
                release_at = first_free_ns - (start + delay - release_at) + 150.0 +
                             40.0 * attempt;
            wait_quiet(100.0);
        end
        meet_group = -1;
        tb_expect(meet_admissions > 0, "a RESERVE write met an admission of its group");
        tb_expect(meet_frees > 0, "a RESERVE write met a free of its group");
        tb_note($sformatf("RESERVE writes met %0d admission requests and %0d frees of their group",
                          meet_admissions, meet_frees));
    endtask

    // Every mode change of the specification's table in mid-traffic
    task automatic test_reserve_changes();
        int groups[] = '{0, 4, 8, 12};
        int faults;
        real released, selected;
        tb_policy(FROM_MODEL, PACED, 0.0);

        // Raised above what the free cells honour, with 10 cells free and
        // the link down: 2,550 cells of ports 1 to 7 wait for grants
        tb_note("reservation raised with 10 cells free and the link down");
        tb_hold(1);
        for (int p = 1; p < 8; p++)
            tb_frames(p, 15, GOOD, UNTAGGED, 0, 1522, 1522);
        tb_frames(1, 1, GOOD, UNTAGGED, 0, 1522, 1522);
        tb_frames(2, 1, GOOD, UNTAGGED, 0, 384, 384);
        wait_phys(400.0);
        spi_read(32'h000008, value);
        faults = int'(value);
        spi_write(32'h000001, 32'h0FF);
        wait_us(3.0);
        spi_read(STATUS, value);
        tb_expect(value[11:10] != 2'd2, $sformatf("STATUS 0x%08x: link not up", value));
        spi_read(32'h000008, value);
        tb_expect(int'(value) == faults + 1,
                  $sformatf("LINK_FAULTS rose by %0d when CTRL bit 8 took the link down, expected 1",
                            int'(value) - faults));
        check_free_cells();
        tb_expect(value == 32'd10, $sformatf("FREE_CELLS %0d before the write, expected 10", value));
        reserve_expect(0, 100, 0, 1'b1);
        spi_read(SHARED_FREE, value);
        tb_expect(value == 32'd0, $sformatf("SHARED_FREE %0d with U above the free cells", value));
        tb_check_value(SHARED_FREE, value);
        tb_frames(0, 1, GOOD, UNTAGGED, 0, 1522, 1522);
        wait_phys(50.0);
        expect_drops(0, BUFFER_FULL, 1, "24 cells of group 0 with 10 free");
        spi_read(FREE_CELLS, value);
        tb_expect(value == 32'd10, $sformatf("FREE_CELLS %0d after the refusal, expected 10", value));
        tb_check_value(FREE_CELLS, value);

        // A single cell inside the reservation still fits the free cells,
        // and a frame that needs a shared cell does not
        tb_frames(0, 1, GOOD, UNTAGGED, 0, 64, 64);
        tb_frames(3, 1, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(50.0);
        tb_expect(tb_port_admitted(0) == 1, "one cell of group 0 admitted inside its reservation");
        expect_drops(3, BUFFER_FULL, 1, "a shared cell with SHARED_FREE 0");
        check_group_state(groups);
        spi_write(32'h000001, 32'h1FF);
        wait_link(100.0);
        tb_hold(0);
        wait_quiet(300.0);
        check_group_state(groups);

        // Lowered below the count: the excess is shared at once, and at a
        // factor of 1/64 the group's next frame passes its threshold
        tb_note("reservation lowered below the group's count");
        reserve_expect(port_group(1), 100, 1, 1'b1);
        tb_hold_voq(port_voq(1), 1);
        tb_frames(1, 4, GOOD, UNTAGGED, 0, 1522, 1522);
        for (int p = 3; p < 8; p++)
            tb_frames(p, 4, GOOD, UNTAGGED, 0, 64, 600);
        wait_phys(200.0);
        reserve_expect(port_group(1), 20, 1, 1'b1);
        check_group_state(groups);
        tb_frames(1, 1, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(50.0);
        expect_drops(1, SHARED_LIMIT, 1, "a frame of a group above its threshold");
        tb_hold_voq(port_voq(1), 0);
        wait_quiet(200.0);
        tb_frames(1, 1, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(50.0);
        wait_quiet(100.0);
        expect_drops(1, SHARED_LIMIT, 1, "a frame inside the lowered reservation");

        // Factor changed: applies from the next decision
        tb_note("factor changed with the group above its new threshold");
        tb_hold_voq(port_voq(2), 1);
        tb_frames(2, 3, GOOD, UNTAGGED, 0, 1522, 1522);
        wait_phys(100.0);
        reserve_expect(port_group(2), 0, 1, 1'b1);
        tb_frames(2, 1, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(50.0);
        expect_drops(2, SHARED_LIMIT, 1, "the first frame after the factor fell to 1/64");
        reserve_expect(port_group(2), 0, 0, 1'b1);
        tb_frames(2, 1, GOOD, UNTAGGED, 0, 64, 64);
        wait_phys(50.0);
        expect_drops(2, SHARED_LIMIT, 1, "the first frame after the factor became unlimited");
        check_group_state(groups);
        tb_hold_voq(port_voq(2), 0);
        wait_quiet(200.0);

        // Core reset in mid-traffic: RESERVE is kept, a write whose transfer
        // starts as the reset ends is refused, one right after STATUS bit 12
        // is accepted
        tb_note("core reset with reservations in force");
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
                wait (dut.u_resets.core_hold.count == 5'd15);
                selected = $realtime;
                fork
                    reserve_write(port_group(3), 30, 0);
                    begin
                        @(negedge dut.core_rst);
                        released = $realtime;
                        tb_expect(released - selected <= 30.0,
                                  "RESERVE transfer starts within two core cycles of the core reset's end");
                    end
                join
            end
        join
        tb_expect(!tb_reserve_accepted(), "test setup: RESERVE write refused before initialization");
        spi_read(SHARED_FREE, value);
        tb_expect(value == 0, $sformatf("SHARED_FREE %0d before initialization ends", value));
        spi_read(GROUP_CELLS + port_group(1), value);
        tb_expect(value == 0, $sformatf("GROUP_CELLS 4 %0d before initialization ends", value));
        spi_read(STATUS, value);
        tb_expect(!value[12], $sformatf("STATUS 0x%08x: those reads came before initialization ended",
                                        value));
        expect_refused_bit(1'b1, "after a RESERVE write as the core reset ended");
        check_with_model(RESERVE + port_group(3));
        wait_init();
        reserve_expect(port_group(3), 30, 0, 1'b1);
        for (int g = 0; g < 16; g++)
            check_with_model(RESERVE + g);
        check_group_state(groups);
        clear_refused_bit();
        for (int q = 0; q < 8; q++)
            tb_phy_pause(q, 0);
        wait_link(100.0);
        wait_phys(200.0);
        wait_quiet(200.0);

        // Refused writes: the bit is set, cleared, and set again
        tb_note("refused configuration writes");
        reserve_expect(16, 2000, 0, 1'b0);
        expect_refused_bit(1'b1, "after a RESERVE write that leaves the pool below XON");
        spi_write(IRQ_ENABLE, 32'h1 << REFUSED);
        check_irq_pin(1'b1, "with a refused write enabled");
        clear_refused_bit();
        check_irq_pin(1'b0, "once the refusal is cleared");
        reserve_expect(16, 2500, 0, 1'b0);
        expect_refused_bit(1'b1, "after a RESERVE write above 2,560 cells in all");
        check_irq_pin(1'b1, "after a second refusal");
        clear_refused_bit();
        spi_write(PAUSE_FREE, {4'd0, 12'd2500, 4'd0, 12'd1152});
        tb_expect(!tb_reserve_accepted(), "test setup: PAUSE_FREE XON above the pool refused");
        check_with_model(PAUSE_FREE);
        expect_refused_bit(1'b1, "after a PAUSE_FREE write with XON above the pool");
        clear_refused_bit();
        spi_write(IRQ_ENABLE, 32'h0);

        // A RESERVE write meeting an admission and a free of its group
        reserve_meetings();
    endtask
`endif

    // PAUSE on every port with R = 39 for every group through a core reset,
    // then a port without PAUSE flooding the pool while exempt ports send
    task automatic test_reserve_pause();
        int xoff_before[8];
        int xon_before[8];
        bit all_xon;
        int groups[] = '{0, 4, 8, 12, 16, 20, 24, 28};
        tb_policy(FROM_MODEL, PACED, 0.0);

        // 32 x 39 cells would leave a pool of 1,312 below the XON level of
        // 1,344, so the last group takes 7 and the sum is 1,216
        tb_note("R = 39 for every group up to 1,216 cells");
        for (int g = 0; g < 31; g++)
            reserve_expect(g, 39, 0, 1'b1);
        reserve_expect(31, 39, 0, 1'b0);
        reserve_expect(31, 8, 0, 1'b0);
        reserve_expect(31, 7, 0, 1'b1);
        expect_refused_bit(1'b1, "after the writes that passed 1,216 cells");
        clear_refused_bit();
        check_with_model(SHARED_FREE);

        tb_note("PAUSE on every port through a core reset");
        for (int p = 0; p < 8; p++)
            pause_control(p, 1'b1, 16'h0080);
        traffic(10);
        wait_us(12.0);
        for (int p = 0; p < 8; p++) begin
            xoff_before[p] = tb_pause_frames(p, 0);
            xon_before[p] = tb_pause_frames(p, 1);
        end
        spi_write(32'h000002, 32'h400);
        wait_us(20.0);
        for (int p = 0; p < 8; p++)
            tb_expect(tb_pause_frames(p, 0) > xoff_before[p],
                      $sformatf("port %0d sends XOFF during the core reset", p));
        spi_write(32'h000002, 32'h0);
        tb_core_reset();
        for (int p = 0; p < 8; p++)
            tb_expect(tb_pause_frames(p, 1) == xon_before[p],
                      $sformatf("port %0d sends no XON before the core has initialized", p));
        wait_init();
        check_with_model(SHARED_FREE);
        wait_link(100.0);
        all_xon = 1'b0;
        for (int waited = 0; waited < 100 && !all_xon; waited++) begin
            all_xon = 1'b1;
            for (int p = 0; p < 8; p++)
                if (tb_pause_frames(p, 1) == xon_before[p])
                    all_xon = 1'b0;
            if (!all_xon)
                wait_us(1.0);
        end
        for (int p = 0; p < 8; p++)
            tb_expect(tb_pause_frames(p, 1) > xon_before[p],
                      $sformatf("port %0d sends XON once the core has initialized", p));
        wait_phys(500.0);
        wait_quiet(200.0);

        // Ports 1 to 3 keep 168 cells in each group and stay below 32 of
        // them, so they are exempt; ports 4 to 7 are not
        tb_note("port 0 without PAUSE floods the pool");
        for (int g = 0; g < 32; g++)
            if (g < 4 || g >= 16)
                reserve_expect(g, 0, 0, 1'b1);

        // PAUSE_FREE changes only while PAUSE is off. Its XON level comes
        // down before the reservations grow, because 12 groups of 168 cells
        // leave a pool of 544. An XOFF level 70 cells below the pool lets
        // three of port 0's frames take it below.
        for (int p = 0; p < 8; p++)
            pause_control(p, 1'b0, 16'h0080);
        spi_write(PAUSE_FREE, {4'd0, 12'd524, 4'd0, 12'd474});
        tb_expect(tb_reserve_accepted(), "test setup: PAUSE_FREE XON 524 within the pool of 2,092");
        for (int g = 4; g < 16; g++)
            reserve_expect(g, 168, 0, 1'b1);
        check_with_model(SHARED_FREE);
        for (int p = 1; p < 8; p++)
            pause_control(p, 1'b1, 16'h0080);
        for (int p = 0; p < 8; p++) begin
            xoff_before[p] = tb_pause_frames(p, 0);
            xon_before[p] = tb_pause_frames(p, 1);
        end
        tb_hold_voq(port_voq(0), 1);
        tb_frames(0, 10, GOOD, UNTAGGED, 0, 1522, 1522);
        for (int p = 1; p < 4; p++)
            tb_frames(p, 70, GOOD, UNTAGGED, 0, 64, 300);
        wait_us(40.0);
        for (int p = 4; p < 8; p++)
            tb_frames(p, 20, GOOD, UNTAGGED, 0, 64, 600);
        wait_us(80.0);
        for (int p = 4; p < 8; p++)
            tb_expect(tb_pause_frames(p, 0) > xoff_before[p],
                      $sformatf("port %0d without a reservation sends XOFF", p));
        tb_hold_voq(port_voq(0), 0);
        wait_phys(500.0);
        wait_quiet(200.0);
        check_group_state(groups);
        for (int p = 1; p < 4; p++)
            tb_expect(tb_pause_frames(p, 0) == xoff_before[p],
                      $sformatf("exempt port %0d sent %0d XOFF while port 0 flooded the pool", p,
                                tb_pause_frames(p, 0) - xoff_before[p]));
        for (int p = 4; p < 8; p++)
            tb_expect(tb_pause_frames(p, 1) > xon_before[p],
                      $sformatf("port %0d sends XON once the pool drains", p));
        tb_check_no_drops();
    endtask

    // An ECC drop and a link fault rewind of a group's packets leave its
    // count, SHARED_FREE and the totals exact
    task automatic test_reserve_faults();
        int writes;
        int groups[] = '{0, 4};
        reserve_expect(port_group(0), 40, 8, 1'b1);
        reserve_expect(port_group(1), 40, 8, 1'b1);

        tb_note("double-bit error in a packet of group 0");
        tb_policy(EXPLICIT, PACED, 0.0);
        tb_frames(0, 1, GOOD, UNTAGGED, 0, 64, 64);
`ifndef NETLIST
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
        force `BUFFER.inject = 2'b00;
`endif
        tb_ecc_injected(1);
        tb_mark_ecc_frame(0);
        tb_frames(0, 50, GOOD, UNTAGGED, 0, 64, 256);
        wait_phys(100.0);
        check_group_state(groups);
        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(100.0);
        tb_check_ecc(1);
        check_group_state(groups);

        // Grants are held while a backlog builds, and the grant clock stops
        // while the first grants' packets are on the link
        tb_note("link fault with packets of groups 0 and 4 in flight");
        tb_hold(1);
        tb_frames(0, 20, GOOD, UNTAGGED, 0, 64, 1522);
        tb_frames(1, 20, GOOD, UNTAGGED, 0, 64, 1522);
        wait_us(40.0);
        tb_hold(0);
        wait_us(1.5);
        tb_clock_stop(2000.0);
        tb_hold(1);
        wait_us(5.0);
        wait_link(100.0);
        wait_phys(600.0);
        wait_us(5.0);
        tb_expect(tb_faults_with_cut() > 0, "the resume put packets back in their queues");
        check_group_state(groups);
        tb_hold(0);
        wait_quiet(300.0);
        check_group_state(groups);
    endtask
