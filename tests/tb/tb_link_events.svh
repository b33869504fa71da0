// Drop, discard and link fault counts

    import "DPI-C" function void tb_grant_stop_after(input int bits, input real stop_ns);
    import "DPI-C" function void tb_fabric_down_words(input int words);

    localparam int CTRL = 32'h000001;
    localparam int CAUSE_VOQ_LIMIT = 8;
    localparam int CAUSE_PORT_LIMIT = 9;

    // Send port 0's untagged frames to destination 0, so to VOQ 0
    task automatic port0_to_voq0();
        spi_write(32'h010000 + 1, 32'h80);
    endtask

    // VOQ_COUNT entry 3, the dropped frames of a VOQ
    task automatic read_voq_dropped(input int voq, output longint count);
        logic [63:0] counter;
        read_counter(32'h004000 + 16 * voq + 2 * 3, counter);
        count = longint'(counter);
    endtask

    // Send one frame on port 0 and read VOQ 0's dropped frames after it. A
    // cause below zero is an admission.
    task automatic voq0_frame(input int length, input int cause, input string what,
                              inout longint dropped);
        longint later;
        int drops;
        drops = cause >= 0 ? tb_port_drops(0, cause) : 0;
        tb_frames(0, 1, GOOD, UNTAGGED, 0, length, length);
        wait_phys(50.0);
        if (cause >= 0)
            expect_drops(0, cause, drops + 1, what);
        read_voq_dropped(0, later);
        tb_note($sformatf("%s: VOQ 0 dropped frames %0d", what, later));
        tb_expect(later - dropped == (cause >= 0 ? 1 : 0),
                  $sformatf("VOQ 0 dropped frames (VOQ_COUNT entry 3) rose by %0d after %s, expected %0d",
                            later - dropped, what, cause >= 0 ? 1 : 0));
        dropped = later;
    endtask

    // A shared_limit drop is one of its VOQ's dropped frames, like the
    // voq_limit and port_limit drops around it
    task automatic test_shared_limit_count();
        longint dropped;
        tb_policy(EXPLICIT, PACED, 0.0);
        port0_to_voq0();
        reserve_expect(port_group(0), 0, 1, 1'b1);
        read_voq_dropped(0, dropped);
        tb_expect(dropped == 0, $sformatf("VOQ 0 dropped frames %0d before any frame", dropped));

        // At factor 1/64 group 0 can hold about Fs / 64, 39 cells, so the
        // second 24-cell frame is refused
        voq0_frame(1522, -1, "a 1,522-byte frame admitted", dropped);
        voq0_frame(1522, SHARED_LIMIT, "a 1,522-byte frame dropped as shared_limit", dropped);
        voq0_frame(64, -1, "a 64-byte frame admitted", dropped);

        // VOQ 0 and port 0 hold 25 cells
        spi_write(32'h001000, 32'd25);
        voq0_frame(64, CAUSE_VOQ_LIMIT, "a 64-byte frame dropped as voq_limit", dropped);
        spi_write(32'h001000, 32'd2560);
        spi_write(32'h000018, 32'd25);
        voq0_frame(64, CAUSE_PORT_LIMIT, "a 64-byte frame dropped as port_limit", dropped);
        spi_write(32'h000018, 32'd2560);

        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(100.0);
    endtask

    task automatic wait_link_lost(input real limit_us);
        real waited;
        waited = 0.0;
        while (tb_link_up() && waited < limit_us) begin
            wait_us(0.2);
            waited = waited + 0.2;
        end
        if (tb_link_up())
            give_up("the link to go down");
    endtask

    // One grant of 65,535 bytes to VOQ 0 lost in a link fault: never
    // applied, one discard and one fault, and a CRC error if asked for
    task automatic lost_grant(input int errors, input string what, inout link_counts_t earlier);
        link_counts_t later;
        int headers;
        headers = tb_headers(0);
        tb_grant_mark();
        tb_grant(0, 65535);
        wait_link_lost(20.0);
        wait_link(100.0);
        wait_us(2.0);
        read_link_counts(later);
        tb_expect(tb_grants_sent_before($realtime) == 1,
                  $sformatf("test setup: %0d grants sent %s, expected 1",
                            tb_grants_sent_before($realtime), what));
        tb_expect(tb_grants_started() == 0 && tb_headers(0) == headers && tb_reports_taken() == 0,
                  $sformatf("grant %s: %0d started, %0d packets and %0d report words sent, expected none",
                            what, tb_grants_started(), tb_headers(0) - headers, tb_reports_taken()));
        tb_expect(later.discarded - earlier.discarded == 1,
                  $sformatf("GRANTS_DISCARDED rose by %0d %s, expected 1",
                            later.discarded - earlier.discarded, what));
        tb_expect(later.faults - earlier.faults == 1,
                  $sformatf("LINK_FAULTS rose by %0d %s, expected 1", later.faults - earlier.faults,
                            what));
        tb_expect(later.errors - earlier.errors == errors,
                  $sformatf("GRANT_ERRORS rose by %0d %s, expected %0d",
                            later.errors - earlier.errors, what, errors));
        earlier = later;
    endtask

    // The grant clock stops with a grant still in the grant receiver's
    // pipeline, at each bit of the idle word after it
    task automatic test_grant_stop_discard();
        link_counts_t earlier;
        tb_policy(EXPLICIT, PACED, 0.0);
        port0_to_voq0();
        tb_frames(0, 5, GOOD, UNTAGGED, 0, 200, 200);
        wait_phys(50.0);
        read_link_counts(earlier);
        for (int bits = 1; bits <= 23; bits++) begin
            tb_grant_stop_after(bits, 2000.0);
            lost_grant(0, $sformatf("for a grant clock stop %0d bits after a grant", bits),
                       earlier);
        end

        tb_note("word after a grant corrupted");
        tb_corrupt_grant(2);
        lost_grant(1, "for a failed word after a grant", earlier);

        tb_policy(FROM_MODEL, PACED, 0.0);
        wait_quiet(100.0);
    endtask

    task automatic wait_link_state(input int state, input real limit_us);
        real waited;
        waited = 0.0;
        spi_read(STATUS, value);
        while (value[11:10] != state[1:0] && waited < limit_us) begin
            wait_us(1.0);
            waited = waited + 1.0;
            spi_read(STATUS, value);
        end
        if (value[11:10] != state[1:0])
            give_up($sformatf("STATUS link state %0d", state));
    endtask

    // Count the grant receiver's losses of alignment, to see that the
    // fabric's down words reached it
    int alignment_losses = 0;
`ifndef NETLIST
    always @(negedge dut.u_grant_rx.lane_aligned)
        alignment_losses++;
`endif

    // Down words while the receiver is still aligned after a link enable
    // fault are a fault of their own
    task automatic test_enable_fault_count();
        link_counts_t earlier;
        link_counts_t later;
        logic [31:0] status;
        int losses;
        tb_policy(FROM_MODEL, PACED, 0.0);
        read_link_counts(earlier);

        tb_note("link enable cleared");
        spi_write(CTRL, 32'h0FF);
        wait_link_lost(20.0);
        wait_link_state(1, 20.0);
        read_link_counts(later);
        tb_expect(later.faults - earlier.faults == 1,
                  $sformatf("LINK_FAULTS rose by %0d when CTRL bit 8 took the link down, expected 1",
                            later.faults - earlier.faults));
        spi_write(IRQ_STATUS, 32'h7F);
        spi_read(IRQ_STATUS, status);
        tb_expect(!status[0], $sformatf("IRQ_STATUS 0x%08x after writing 0x7F: link fault set",
                                        status));

        tb_note("down words with the receiver aligned");
        earlier = later;
        losses = alignment_losses;
        tb_fabric_down_words(4);
        wait_us(3.0);
`ifndef NETLIST
        tb_expect(alignment_losses - losses == 1,
                  $sformatf("test setup: the grant receiver lost its alignment %0d times on the down words, expected 1",
                            alignment_losses - losses));
`endif
        read_link_counts(later);
        tb_expect(later.faults - earlier.faults == 1,
                  $sformatf("LINK_FAULTS rose by %0d for down words after a link enable fault, expected 1",
                            later.faults - earlier.faults));
        spi_read(IRQ_STATUS, status);
        tb_expect(status[0], $sformatf("IRQ_STATUS 0x%08x after down words: link fault clear",
                                       status));
        tb_expect(later.errors == earlier.errors && later.discarded == earlier.discarded,
                  $sformatf("GRANT_ERRORS rose by %0d and GRANTS_DISCARDED by %0d for down words",
                            later.errors - earlier.errors, later.discarded - earlier.discarded));

        tb_note("link enable set");
        spi_write(CTRL, 32'h1FF);
        wait_link(100.0);
        traffic(2);
        wait_phys(100.0);
        wait_quiet(100.0);
    endtask
