// PAUSE at line rate and frame starts

    import "DPI-C" function void tb_frames_start(input int port, input int count, input int vid,
                                                 input int pcp, input int length,
                                                 input int preamble, input int first_byte);
    import "DPI-C" function int tb_frames_lasting(input int port, input int vid, input int pcp,
                                                  input int length_min, input int length_max,
                                                  input real duration_ns);
    import "DPI-C" function void tb_load_mark();
    import "DPI-C" function real tb_load_share(input int port);
    import "DPI-C" function int tb_load_frames(input int port);
    import "DPI-C" function real tb_load_held_us(input int port);
    import "DPI-C" function int tb_random(input int low, input int high);

    // Port FIFO occupancy in bytes, for information only
    bit fifo_watch = 1'b0;
    int fifo_peak[8];
    int fifo_committed_peak[8];

`ifndef NETLIST
    // Take the words in the RAM from the write pointer, uncommitted words
    // included, and the read pointer, modulo the pointers' own width
`define FIFO_PEAK(N) \
    always @(posedge `CORE_CLK) \
        if (fifo_watch) begin \
            int held, committed, mask; \
            mask = (1 << $bits(dut.port[N].u_port_rx.wr_ptr)) - 1; \
            held = 8 * (int'(dut.port[N].u_port_rx.wr_ptr - dut.port[N].u_port_rx.rd_ptr) & mask); \
            committed = 8 * (int'(dut.port[N].u_port_rx.commit_ptr - dut.port[N].u_port_rx.rd_ptr) & mask); \
            if (held > fifo_peak[N]) \
                fifo_peak[N] = held; \
            if (committed > fifo_committed_peak[N]) \
                fifo_committed_peak[N] = committed; \
        end

    `FIFO_PEAK(0)
    `FIFO_PEAK(1)
    `FIFO_PEAK(2)
    `FIFO_PEAK(3)
    `FIFO_PEAK(4)
    `FIFO_PEAK(5)
    `FIFO_PEAK(6)
    `FIFO_PEAK(7)
`undef FIFO_PEAK
`endif

    // Tagged VLAN 1 frames on every port with grants held, all ports
    // starting together or each at a random point of one frame. The
    // partners obey PAUSE, so a port held back falls below line rate.
    task automatic line_rate_burst(input string name, input int length_min, input int length_max,
                                   input bit in_phase, input real duration_us);
        int pause_before[8];
        int admitted_before[8];
        int frames[8];
        int offset[8];
        bit started[8];
        int next;
        real now_ns;
        real share;
        real held_us;
        int pause_frames;

        tb_note($sformatf("%s: %s-byte frames for %.0f us, grants held", name,
                          length_min == length_max ? $sformatf("%0d", length_min) :
                          $sformatf("%0d- to %0d", length_min, length_max), duration_us));
        tb_hold(1);
        for (int p = 0; p < 8; p++) begin
            tb_phy_pause(p, 1);
            pause_before[p] = tb_pause_frames(p, 0) + tb_pause_frames(p, 1);
            admitted_before[p] = tb_port_admitted(p);
            frames[p] = tb_frames_lasting(p, 1, 0, length_min, length_max, duration_us * 1000.0);
            offset[p] = in_phase ? 0 : tb_random(0, 8 * (length_max + 20));
            started[p] = 1'b0;
            fifo_peak[p] = 0;
            fifo_committed_peak[p] = 0;
        end
        tb_load_mark();
        fifo_watch = 1'b1;

        // Release the PHYs in order of their offsets
        now_ns = 0.0;
        for (int i = 0; i < 8; i++) begin
            next = -1;
            for (int p = 0; p < 8; p++)
                if (!started[p] && (next < 0 || offset[p] < offset[next]))
                    next = p;
            #(real'(offset[next]) - now_ns);
            now_ns = real'(offset[next]);
            tb_phy_pause(next, 0);
            started[next] = 1'b1;
        end
        wait_phys(duration_us + 100.0);
        fifo_watch = 1'b0;

        // Every port at line rate, with no PAUSE frame
        for (int p = 0; p < 8; p++) begin
            share = tb_load_share(p);
            held_us = tb_load_held_us(p);
            pause_frames = tb_pause_frames(p, 0) + tb_pause_frames(p, 1) - pause_before[p];
            tb_note($sformatf("%s: port %0d sent %0d frames at %.4f of line rate, held %.2f us, FIFO peak %0d bytes, %0d of them in committed frames",
                              name, p, tb_load_frames(p), share, held_us, fifo_peak[p],
                              fifo_committed_peak[p]));
            tb_expect(pause_frames == 0,
                      $sformatf("%s: port %0d sends no PAUSE frame while no frame would be dropped (%0d sent)",
                                name, p, pause_frames));
            tb_expect(held_us == 0.0,
                      $sformatf("%s: port %0d partner is never held (held %.2f us)", name, p,
                                held_us));
            tb_expect(tb_load_frames(p) == frames[p] && share > 0.9999,
                      $sformatf("%s: port %0d takes its %0d frames at line rate (%0d frames at %.4f)",
                                name, p, frames[p], tb_load_frames(p), share));
        end

        // Grant everything, and every frame must have been admitted
        tb_hold(0);
        wait_quiet(400.0);
        for (int p = 0; p < 8; p++)
            tb_expect(tb_port_admitted(p) - admitted_before[p] == frames[p],
                      $sformatf("%s: port %0d admits all %0d frames (%0d admitted)", name, p,
                                frames[p], tb_port_admitted(p) - admitted_before[p]));
    endtask

    // PAUSE on every port at the levels after reset, as the hand-off asks
    task automatic test_pause_line_rate();
        tb_policy(FROM_MODEL, PACED, 0.0);
        for (int p = 0; p < 8; p++)
            pause_control(p, 1'b1, 16'hFFFF);
        line_rate_burst("in phase", 1518, 1518, 1'b1, 70.0);
        line_rate_burst("random phases", 1522, 1522, 1'b0, 70.0);
        line_rate_burst("mixed sizes", 64, 1522, 1'b0, 70.0);
        tb_check_no_drops();
    endtask

    // One 100-byte tagged frame on port 0, with 0 to 7 preamble bytes before
    // its SFD, or with a first byte that is neither preamble nor SFD. The
    // counts of port 0 are carried from one frame to the next.
    task automatic send_start(input int preamble, input int first_byte, input bit good,
                              inout logic [63:0] fcs_drops, inout logic [63:0] received);
        logic [63:0] fcs_before, received_before;
        int admitted;
        int headers;
        string what;

        what = $sformatf("%0d preamble byte%s", preamble, preamble == 1 ? "" : "s");
        what = first_byte < 0 ? {"the frame with ", what} :
               {$sformatf("the burst that starts 0x%02x, then ", first_byte), what};
        fcs_before = fcs_drops;
        received_before = received;
        admitted = tb_port_admitted(0);
        headers = tb_headers(4);
        tb_frames_start(0, 1, 1, 0, 100, preamble, first_byte);
        wait_phys(20.0);
        wait_quiet(50.0);

        read_counter(32'h000100, fcs_drops);
        read_counter(32'h000200, received);
        tb_note($sformatf("%s: admitted %0d, headers %0d, DROPS cause 0 %0d, PORT_STATS entry 0 %0d",
                          what, tb_port_admitted(0) - admitted, tb_headers(4) - headers,
                          fcs_drops - fcs_before, received - received_before));
        tb_expect(received == received_before + 1,
                  $sformatf("port 0 PORT_STATS entry 0 rises by one for %s (by %0d)", what,
                            received - received_before));
        if (good) begin
            tb_expect(tb_port_admitted(0) == admitted + 1,
                      $sformatf("port 0 admits %s", what));
            tb_expect(tb_headers(4) == headers + 1,
                      $sformatf("%s is forwarded on the link", what));
            tb_expect(fcs_drops == fcs_before,
                      $sformatf("port 0 DROPS cause 0 (fcs) stays at %0d for %s (reads %0d)",
                                fcs_before, what, fcs_drops));
        end else begin
            tb_expect(tb_port_admitted(0) == admitted && tb_headers(4) == headers,
                      $sformatf("%s is not admitted", what));
            tb_expect(fcs_drops == fcs_before + 1,
                      $sformatf("port 0 DROPS cause 0 (fcs) rises by one for %s (by %0d)", what,
                                fcs_drops - fcs_before));
        end
    endtask

    // A frame whose RX_DV starts at its SFD is well formed, since any of the
    // seven preamble bytes may be lost before the device
    task automatic test_preamble_sfd();
        logic [63:0] fcs_drops, received;
        tb_policy(FROM_MODEL, PACED, 0.0);
        read_counter(32'h000100, fcs_drops);
        read_counter(32'h000200, received);
        for (int preamble = 0; preamble <= 7; preamble++)
            send_start(preamble, -1, 1'b1, fcs_drops, received);
        send_start(0, 8'h00, 1'b0, fcs_drops, received);
        send_start(7, 8'h00, 1'b0, fcs_drops, received);
    endtask
