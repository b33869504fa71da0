// Drop, discard and link fault counts

    import "DPI-C" function void tb_grant_stop_after(input int bits, input real stop_ns);
    import "DPI-C" function void tb_fabric_down_words(input int words);
    import "DPI-C" function int tb_down_words_sent();
    import "DPI-C" function void tb_fabric_wrong_epoch(input int on);
    import "DPI-C" function int tb_resumes_sent();
    import "DPI-C" function void tb_fabric_keeps_frame_count(input int on, input real reaction_ns);
    import "DPI-C" function void tb_grant_stop_in_frame(input real offset_ns, input real stop_ns);
    import "DPI-C" function int tb_grant_stop_words();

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

    task automatic link_domain_reset();
        spi_write(32'h000002, 32'h200);
        wait_us(1.0);
        spi_write(32'h000002, 32'h0);
    endtask

    task automatic clear_link_irq(input string when);
        logic [31:0] status;
        spi_write(IRQ_STATUS, 32'h7F);
        spi_read(IRQ_STATUS, status);
        tb_expect(!status[0], $sformatf("IRQ_STATUS 0x%08x after writing 0x7F %s: link fault set",
                                        status, when));
    endtask

    task automatic expect_link_irq(input string when);
        logic [31:0] status;
        spi_read(IRQ_STATUS, status);
        tb_expect(status[0], $sformatf("IRQ_STATUS 0x%08x %s: link fault clear", status, when));
    endtask

    // After a link domain reset the fabric trains, but its resumes name the
    // wrong epoch and the link stays down. Its down words 20 us later find
    // the receiver aligned and are a fault of their own.
    task automatic test_link_reset_then_down();
        link_counts_t earlier;
        link_counts_t later;
        logic [31:0] status;
        int down_words, losses;
        tb_policy(FROM_MODEL, PACED, 0.0);
        traffic(2);
        wait_phys(100.0);
        wait_quiet(100.0);
        clear_link_irq("with the link up and idle");
        read_link_counts(earlier);

        tb_note("link domain reset");
        tb_fabric_wrong_epoch(1);
        down_words = tb_down_words_sent();
        link_domain_reset();
        wait_us(20.0);
        read_link_counts(later);
        tb_expect(later.faults - earlier.faults == 1,
                  $sformatf("LINK_FAULTS rose by %0d for a link domain reset, expected 1",
                            later.faults - earlier.faults));
        expect_link_irq("after a link domain reset");
        spi_read(STATUS, status);
        tb_expect(status[11:10] == 2'd1,
                  $sformatf("STATUS 0x%08x 20 us after a link domain reset: link state %0d, expected 1",
                            status, status[11:10]));
        tb_expect(tb_down_words_sent() == down_words && tb_resumes_sent() > 0,
                  $sformatf("test setup: %0d down words and %0d resumes since the link domain reset, expected no down word and a resume",
                            tb_down_words_sent() - down_words, tb_resumes_sent()));

        // Send down words for 30 us, long enough to read STATUS during them
        tb_note("down words with the receiver aligned");
        clear_link_irq("with the link aligned");
        earlier = later;
        losses = alignment_losses;
        tb_fabric_down_words(700);
        wait_us(1.0);
        spi_read(STATUS, status);
        tb_expect(status[11:10] == 2'd0,
                  $sformatf("STATUS 0x%08x during down words: link state %0d, expected 0",
                            status, status[11:10]));
        read_link_counts(later);
        tb_expect(later.faults - earlier.faults == 1,
                  $sformatf("LINK_FAULTS rose by %0d for down words after a link domain reset, expected 1",
                            later.faults - earlier.faults));
        expect_link_irq("after down words that followed a link domain reset");
        tb_expect(later.errors == earlier.errors,
                  $sformatf("GRANT_ERRORS rose by %0d for down words", later.errors - earlier.errors));
`ifndef NETLIST
        tb_expect(alignment_losses - losses == 1,
                  $sformatf("test setup: the grant receiver lost its alignment %0d times on the down words, expected 1",
                            alignment_losses - losses));
`endif

        tb_note("resumes of the training epoch");
        tb_fabric_wrong_epoch(0);
        wait_link(100.0);
        traffic(2);
        wait_phys(100.0);
        wait_quiet(100.0);
    endtask

    // The fabric answers a link domain reset in mid-traffic with down words,
    // because the control word it expects is not there. The grant domain is
    // not reset, so the first down word finds the receiver aligned. The
    // fabric reacts at once, then near the limit of its rule 2.
    task automatic test_link_reset_down();
        link_counts_t earlier;
        int down_words, losses;
        real reactions[2] = '{0.0, 450.0};
        tb_policy(FROM_MODEL, PACED, 0.0);
        foreach (reactions[i]) begin
            tb_note($sformatf("link domain reset, fabric reaction %.0f ns", reactions[i]));
            tb_fabric_keeps_frame_count(1, reactions[i]);
            read_link_counts(earlier);
            down_words = tb_down_words_sent();
            losses = alignment_losses;
            traffic(10);
            wait_us(8.0);
            link_domain_reset();
            wait_link(100.0);
            wait_phys(200.0);
            wait_quiet(200.0);
            tb_expect(tb_down_words_sent() > down_words,
                      "test setup: the fabric sent no down word after the link domain reset");
`ifndef NETLIST
            tb_expect(alignment_losses - losses == 1,
                      $sformatf("test setup: the grant receiver lost its alignment %0d times after the link domain reset, expected 1",
                                alignment_losses - losses));
`endif
            expect_link_counts(earlier, 0, -1, 2,
                               $sformatf("for a link domain reset answered with down words after %.0f ns",
                                         reactions[i]));
        end
        tb_fabric_keeps_frame_count(0, 0.0);
    endtask

    // Which input of the core's fault events shows a grant clock stop first
    real training_rise_ns = 0.0;
    real alignment_fall_ns = 0.0;
`ifndef NETLIST
    always @(posedge dut.u_core.u_fault_events.framer_training)
        training_rise_ns = $realtime;
    always @(negedge dut.u_core.u_fault_events.aligned)
        alignment_fall_ns = $realtime;
`endif

    // The grant clock stops for 2 us at each bit time of the link frame, 128
    // stops on an idle link. The framer's clock monitor and the grant
    // receiver's see each stop, in either order, and it is one fault.
    task automatic test_clock_stop_sweep();
        link_counts_t earlier;
        link_counts_t later;
        int faults, framer_first, receiver_first, together;
        real asked_ns;
        framer_first = 0;
        receiver_first = 0;
        together = 0;
        tb_policy(EXPLICIT, PACED, 0.0);
        read_link_counts(earlier);
        faults = earlier.faults;
        for (int stop = 0; stop < 128; stop++) begin
            asked_ns = $realtime;
            tb_grant_stop_in_frame((stop + 0.5) * 1000.0 / 560.0, 2000.0);
            wait_link_lost(20.0);
            wait_link(100.0);
            wait_us(1.0);
            spi_read(LINK_FAULTS, value);
            tb_expect(int'(value) - faults == 1,
                      $sformatf("LINK_FAULTS rose by %0d for grant clock stop %0d, expected 1",
                                int'(value) - faults, stop));
            faults = int'(value);
`ifndef NETLIST
            if (training_rise_ns < asked_ns || alignment_fall_ns < asked_ns)
                tb_expect(0, $sformatf("test setup: the core saw no training or no loss of alignment for grant clock stop %0d",
                                       stop));
            else if (training_rise_ns < alignment_fall_ns)
                framer_first++;
            else if (alignment_fall_ns < training_rise_ns)
                receiver_first++;
            else
                together++;
`endif
        end
        read_link_counts(later);
        tb_expect(later.errors == earlier.errors && later.discarded == earlier.discarded,
                  $sformatf("GRANT_ERRORS rose by %0d and GRANTS_DISCARDED by %0d over 128 grant clock stops",
                            later.errors - earlier.errors, later.discarded - earlier.discarded));

        tb_note($sformatf("grant clock stops at %0d words of the link frame", tb_grant_stop_words()));
        tb_expect(tb_grant_stop_words() == 32,
                  $sformatf("test setup: the grant clock stopped at %0d of the 32 words of a link frame",
                            tb_grant_stop_words()));
`ifndef NETLIST
        tb_note($sformatf("grant clock stops: framer first %0d, grant receiver first %0d, both in one cycle %0d",
                          framer_first, receiver_first, together));
        tb_expect(framer_first > 0 && receiver_first > 0,
                  $sformatf("test setup: the framer reached the core first at %0d stops and the grant receiver at %0d, expected both orders",
                            framer_first, receiver_first));
`endif

        tb_policy(FROM_MODEL, PACED, 0.0);
        traffic(2);
        wait_phys(100.0);
        wait_quiet(100.0);
    endtask
