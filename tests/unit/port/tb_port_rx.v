// Receive path testbench
`timescale 1ns / 1ps

module tb_port_rx;

    // Clock insertion from the RXC pin to the IDDRX1F, which the primitive
    // models leave out. It matches the figure assumed in the timing budget.
    localparam real CLOCK_INSERTION = 2.5;
    localparam integer DELAY_TAPS = 20;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("  FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    real rx_ppm = 0.0;
    real ppm_step = 10.0;
    real rx_next = 0.0;
    real core_next = 0.0;
    reg  rx_clock_run = 1'b1;
    reg  phy_clk = 1'b0;
    reg  core_clk = 1'b0;

    // Schedule each edge from a running total, so the drift is not lost to
    // the 1 ps time precision
    always begin
        rx_next = rx_next + 4.0 * (1.0 + rx_ppm * 1.0e-6);
        #(rx_next - $realtime);
        if (rx_clock_run)
            phy_clk = !phy_clk;
    end

    always begin
        core_next = core_next + 6.666667;
        #(core_next - $realtime);
        core_clk = !core_clk;
    end

    // Sweep the receive clock between -100 and +100 ppm
    always begin
        #2000;
        if ((rx_ppm + ppm_step > 100.0) || (rx_ppm + ppm_step < -100.0))
            ppm_step = -ppm_step;
        rx_ppm = rx_ppm + ppm_step;
    end

    // ------------------------------------------------------------------
    // Pins and design
    // ------------------------------------------------------------------

    reg  [3:0] rgmii_rxd = 4'd0;
    reg        rgmii_rx_ctl = 1'b0;
    wire       rgmii_rxc;

    assign #(0.5 + CLOCK_INSERTION) rgmii_rxc = phy_clk;

    wire       rx_clk;
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_data;
    reg        rx_rst = 1'b1;
    reg        core_rst = 1'b1;

    rgmii_rx_io #(.DELAY_TAPS(DELAY_TAPS)) io (
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_clk(rx_clk),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data)
    );

    wire        stat_valid;
    wire        stat_good;
    wire [3:0]  stat_cause;
    wire [10:0] stat_length;
    wire        stat_tagged;
    wire [11:0] stat_vid;
    wire [2:0]  stat_pcp;
    wire        data_valid;
    wire [63:0] data;
    wire        data_last;
    wire        stat_ready;
    wire        data_ready;
    wire [1:0]  stat_dest;
    wire        stat_fcs_bad;
    wire [1:0]  stat_control;
    reg  [12:0] pause_fifo_xoff = 13'd3584;
    reg  [12:0] pause_fifo_xon = 13'd2560;
    wire        fifo_congested;

    port_rx dut (
        .rx_clk(rx_clk),
        .rx_rst(rx_rst),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_data(rx_data),
        .core_clk(core_clk),
        .core_rst(core_rst),
        .stat_valid(stat_valid),
        .stat_ready(stat_ready),
        .stat_good(stat_good),
        .stat_cause(stat_cause),
        .stat_length(stat_length),
        .stat_tagged(stat_tagged),
        .stat_vid(stat_vid),
        .stat_pcp(stat_pcp),
        .data_valid(data_valid),
        .data_ready(data_ready),
        .data(data),
        .data_last(data_last),
        .stat_dest(stat_dest),
        .stat_fcs_bad(stat_fcs_bad),
        .stat_control(stat_control),
        .pause_fifo_xoff(pause_fifo_xoff),
        .pause_fifo_xon(pause_fifo_xon),
        .fifo_congested(fifo_congested)
    );

    // ------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------

    integer seed = 7;
    reg [7:0] frame [0:2047];

    // Destination (0 individual, 1 multicast, 2 broadcast) and MAC control
    // type (0 none, 1 PAUSE, 2 other) of the next frame built
    integer dest_kind = 0;
    integer control_kind = 0;
    reg     frame_fcs_bad = 1'b0;

    function [31:0] crc32_byte(input [31:0] crc_in, input [7:0] octet);
        integer i;
        reg [31:0] crc;
        begin
            crc = crc_in;
            for (i = 0; i < 8; i = i + 1)
                crc = (crc >> 1) ^ ((crc[0] ^ octet[i]) ? 32'hEDB88320 : 32'd0);
            crc32_byte = crc;
        end
    endfunction

    // Fill frame[] with addresses, an optional tag, payload and FCS
    task build_frame(input integer length, input integer is_tagged,
                     input [11:0] vid, input [2:0] pcp, input integer bad_fcs);
        integer i;
        reg [31:0] crc;
        begin
            for (i = 0; i < length; i = i + 1)
                frame[i] = $random(seed);
            frame[0] = 8'h02;
            frame[5] = 8'h01;
            if (dest_kind == 1)
                frame[0] = 8'h01;
            if (dest_kind == 2)
                for (i = 0; i < 6; i = i + 1)
                    frame[i] = 8'hFF;
            if (control_kind != 0 && !is_tagged) begin
                frame[12] = 8'h88;
                frame[13] = 8'h08;
                frame[14] = 8'h00;
                frame[15] = (control_kind == 1) ? 8'h01 : 8'h02;
            end else if (control_kind != 0) begin
                frame[12] = 8'h81;
                frame[13] = 8'h00;
                frame[14] = {pcp, 1'b0, vid[11:8]};
                frame[15] = vid[7:0];
                frame[16] = 8'h88;
                frame[17] = 8'h08;
            end else if (is_tagged) begin
                frame[12] = 8'h81;
                frame[13] = 8'h00;
                frame[14] = {pcp, 1'b0, vid[11:8]};
                frame[15] = vid[7:0];
                frame[16] = 8'h08;
                frame[17] = 8'h00;
            end else begin
                frame[12] = 8'h08;
                frame[13] = 8'h00;
            end
            crc = 32'hFFFFFFFF;
            for (i = 0; i < length - 4; i = i + 1)
                crc = crc32_byte(crc, frame[i]);
            crc = ~crc;
            for (i = 0; i < 4; i = i + 1)
                frame[length - 4 + i] = crc[8 * i +: 8];
            if (bad_fcs)
                frame[length / 2] = frame[length / 2] ^ 8'h10;
            frame_fcs_bad = bad_fcs != 0;
        end
    endtask

    // Statistics fields of the frame in frame[], judged from its bytes
    function [4:0] frame_fields(input integer length);
        reg [1:0] dest;
        reg [1:0] control;
        begin
            if (!frame[0][0])
                dest = 2'd0;
            else if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} ==
                     48'hFFFF_FFFF_FFFF)
                dest = 2'd2;
            else
                dest = 2'd1;
            if (length < 6)
                dest = 2'd0;
            control = 2'd0;
            if (length >= 16 && frame[12] == 8'h88 && frame[13] == 8'h08)
                control = (frame[14] == 8'h00 && frame[15] == 8'h01) ? 2'd1 : 2'd2;
            frame_fields = {dest, frame_fcs_bad, control};
        end
    endfunction

    // Drive one byte on both clock edges, each change 0 to 1 ns after the
    // edge to cover the PHY skew of +-0.5 ns around a 0.5 ns offset
    task drive_byte(input [7:0] octet, input dv, input er);
        begin
            @(posedge phy_clk);
            #(($random(seed) & 1023) * 0.001);
            rgmii_rxd    = octet[3:0];
            rgmii_rx_ctl = dv;
            @(negedge phy_clk);
            #(($random(seed) & 1023) * 0.001);
            rgmii_rxd    = octet[7:4];
            rgmii_rx_ctl = dv ^ er;
        end
    endtask

    task send_idle(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                drive_byte(8'h00, 1'b0, 1'b0);
        end
    endtask

    // Send preamble, SFD and frame[0..length-1], with RX_ER on one byte
    task send_frame(input integer preamble, input integer length,
                    input integer error_byte);
        integer i;
        begin
            for (i = 0; i < preamble; i = i + 1)
                drive_byte(8'h55, 1'b1, 1'b0);
            drive_byte(8'hD5, 1'b1, 1'b0);
            for (i = 0; i < length; i = i + 1)
                drive_byte(frame[i], 1'b1, i == error_byte);
            send_idle(12);
        end
    endtask

    // Send a frame whose first byte is neither preamble nor SFD
    task send_bad_start(input [7:0] first, input integer preamble, input integer length);
        begin
            drive_byte(first, 1'b1, 1'b0);
            send_frame(preamble, length, -1);
        end
    endtask

    // ------------------------------------------------------------------
    // Expected statuses and bytes
    // ------------------------------------------------------------------

    reg [36:0] expect_status [0:1023];
    reg        expect_any_length [0:1023];
    integer    expect_base [0:1023];
    reg [7:0]  expect_bytes [0:1048575];
    integer    expect_head = 0;
    integer    expect_tail = 0;
    integer    bytes_tail = 0;

    task push_expect(input good, input [3:0] cause, input integer length,
                     input any_length, input is_tagged, input [11:0] vid,
                     input [2:0] pcp);
        integer i;
        begin
            expect_status[expect_tail % 1024] =
                {good, cause, length[10:0], is_tagged, vid, pcp,
                 ((cause == 4'd10) || (length == 0)) ? 5'd0 : frame_fields(length)};
            expect_any_length[expect_tail % 1024] = any_length;
            expect_base[expect_tail % 1024] = bytes_tail;
            if (good) begin
                for (i = 0; i < length; i = i + 1)
                    expect_bytes[(bytes_tail + i) % 1048576] = frame[i];
                bytes_tail = bytes_tail + length;
            end
            expect_tail = expect_tail + 1;
        end
    endtask

    task good_frame(input integer preamble, input integer length,
                    input integer is_tagged, input [11:0] vid, input [2:0] pcp);
        begin
            build_frame(length, is_tagged, vid, pcp, 0);
            push_expect(1'b1, 4'd0, length, 1'b0, is_tagged[0],
                        is_tagged ? vid : 12'd0, is_tagged ? pcp : 3'd0);
            send_frame(preamble, length, -1);
        end
    endtask

    task bad_frame(input integer preamble, input integer length,
                   input integer bad_fcs, input integer error_byte,
                   input [3:0] cause, input integer reported_length);
        begin
            build_frame(length, 0, 12'd0, 3'd0, bad_fcs);
            push_expect(1'b0, cause, reported_length, 1'b0, 1'b0, 12'd0, 3'd0);
            send_frame(preamble, length, error_byte);
        end
    endtask

    // ------------------------------------------------------------------
    // Core side reader
    // ------------------------------------------------------------------

    reg     reader_on = 1'b0;
    reg     stat_ready_draw = 1'b0;
    reg     data_ready_draw = 1'b0;
    reg     reading = 1'b0;
    reg     frame_ok = 1'b0;
    integer word_index = 0;
    integer read_base = 0;
    integer read_length = 0;

    always @(posedge core_clk) begin
        stat_ready_draw <= ($random(seed) & 3) != 0;
        data_ready_draw <= ($random(seed) & 7) != 0;
    end

    assign stat_ready = reader_on && stat_ready_draw && !reading;
    assign data_ready = reader_on && data_ready_draw;

    reg [36:0] head_status;
    reg [36:0] seen_status;
    reg        length_matters;
    reg [7:0]  want;
    integer    k;

    always @(posedge core_clk) begin
        if (stat_valid && stat_ready) begin
            seen_status = {stat_good, stat_cause, stat_length, stat_tagged, stat_vid, stat_pcp,
                           stat_dest, stat_fcs_bad, stat_control};
            if (expect_head == expect_tail) begin
                check(1'b0, "status with no frame expected");
                $display("  status good %0d cause %0d length %0d", stat_good,
                         stat_cause, stat_length);
            end else begin
                head_status    = expect_status[expect_head % 1024];
                length_matters = !expect_any_length[expect_head % 1024];
                if (!length_matters) begin
                    head_status[31:21] = 11'd0;
                    seen_status[31:21] = 11'd0;
                end
                if (head_status != seen_status) begin
                    check(1'b0, "status differs");
                    $display("  frame %0d: expected good %0d cause %0d length %0d vid %0d pcp %0d fields %b, got good %0d cause %0d length %0d vid %0d pcp %0d fields %b",
                             expect_head, head_status[36], head_status[35:32],
                             head_status[31:21], head_status[19:8], head_status[7:5],
                             head_status[4:0],
                             stat_good, stat_cause, stat_length, stat_vid, stat_pcp,
                             {stat_dest, stat_fcs_bad, stat_control});
                end else if (!stat_good)
                    check(1'b1, "");
                if (stat_good) begin
                    reading     <= 1'b1;
                    frame_ok    <= head_status == seen_status;
                    word_index  <= 0;
                    read_base   <= expect_base[expect_head % 1024];
                    read_length <= stat_length;
                end
                expect_head = expect_head + 1;
            end
        end

        if (data_valid && data_ready) begin
            if (!reading)
                check(1'b0, "data word before its status");
            else begin
                for (k = 0; k < 8; k = k + 1) begin
                    want = (word_index * 8 + k < read_length) ?
                           expect_bytes[(read_base + word_index * 8 + k) % 1048576] : 8'd0;
                    if (data[8 * k +: 8] !== want) begin
                        if (frame_ok)
                            $display("  byte %0d of frame %0d: expected %h, got %h",
                                     word_index * 8 + k, expect_head - 1, want,
                                     data[8 * k +: 8]);
                        frame_ok <= 1'b0;
                    end
                end
                word_index <= word_index + 1;
                if (data_last !== ((word_index + 1) * 8 >= read_length)) begin
                    $display("  last flag wrong on word %0d of frame %0d", word_index,
                             expect_head - 1);
                    frame_ok <= 1'b0;
                end
                if (data_last) begin
                    reading <= 1'b0;
                    check(frame_ok && ((word_index + 1) * 8 >= read_length),
                          "frame data differs");
                end
            end
        end
    end

    // Hold a status that is not taken
    reg        held_valid = 1'b0;
    reg [36:0] held_status;

    always @(posedge core_clk) begin
        if (held_valid && !core_rst &&
            (!stat_valid || held_status != {stat_good, stat_cause, stat_length, stat_tagged,
                                              stat_vid, stat_pcp, stat_dest, stat_fcs_bad,
                                              stat_control}))
            check(1'b0, "status changed while it waited for ready");
        held_valid  <= stat_valid && !stat_ready && !core_rst;
        held_status <= {stat_good, stat_cause, stat_length, stat_tagged, stat_vid, stat_pcp,
                        stat_dest, stat_fcs_bad, stat_control};
    end

    // Nothing may pass while a side is in reset
    always @(posedge core_clk) begin
        if (core_rst && (stat_valid || data_valid))
            check(1'b0, "core side offers a transfer in reset");
    end

    always @(posedge rx_clk) begin
        if (dut.rx_core_rst && (dut.ram_we || dut.status_write))
            check(1'b0, "receive side writes in core reset");
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    task wait_drained(input [8*64-1:0] what);
        integer cycles;
        begin
            cycles = 0;
            while (((expect_head != expect_tail) || reading) && (cycles < 200000)) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
            check((expect_head == expect_tail) && !reading, what);
            repeat (200) @(posedge core_clk);
            check(!stat_valid, "no stray status after drain");
        end
    endtask

    task section(input [8*64-1:0] name);
        $display("tb_port_rx: %0s (%0d passed, %0d failed so far)", name, passed, failed);
    endtask

    integer i;
    integer length;
    integer is_tagged;
    integer choice;
    reg [31:0] crc;
    reg [8*9-1:0] check_text;

    initial $timeformat(-9, 0, " ns", 0);

    initial begin
        // Check the testbench CRC on the standard string
        section("CRC-32 of the testbench");
        check_text = "123456789";
        crc = 32'hFFFFFFFF;
        for (i = 8; i >= 0; i = i - 1)
            crc = crc32_byte(crc, check_text[8 * i +: 8]);
        check(~crc == 32'hCBF43926, "testbench CRC-32 of 123456789");

        // Come out of both resets
        repeat (20) @(posedge core_clk);
        core_rst <= 1'b0;
        repeat (20) @(posedge rx_clk);
        rx_rst <= 1'b0;
        send_idle(20);
        reader_on = 1'b1;

        section("good frames of 64, 65, 1518 and 1522 bytes");
        good_frame(7, 64, 0, 12'd0, 3'd0);
        good_frame(1, 65, 0, 12'd0, 3'd0);
        good_frame(3, 1518, 0, 12'd0, 3'd0);
        good_frame(7, 1522, 0, 12'd0, 3'd0);
        good_frame(7, 64, 1, 12'd100, 3'd5);
        good_frame(2, 65, 1, 12'd4095, 3'd7);
        good_frame(7, 1518, 1, 12'd1, 3'd0);
        good_frame(5, 1522, 1, 12'hABC, 3'd3);
        wait_drained("good frames all read");

        section("bad FCS, runt, oversize, RX_ER and preamble");
        bad_frame(7, 100, 1, -1, 4'd0, 100);
        bad_frame(7, 60, 0, -1, 4'd1, 60);
        bad_frame(7, 20, 0, -1, 4'd1, 20);
        bad_frame(7, 1523, 0, -1, 4'd2, 1523);
        bad_frame(7, 1600, 0, -1, 4'd2, 1600);
        bad_frame(7, 300, 0, 30, 4'd3, 300);
        bad_frame(8, 100, 0, -1, 4'd0, 0);
        good_frame(7, 64, 0, 12'd0, 3'd0);
        wait_drained("bad frames all reported");

        section("frames that start at the SFD or at a stray byte");
        good_frame(0, 100, 0, 12'd0, 3'd0);
        good_frame(0, 64, 1, 12'd12, 3'd6);
        // Follow the stray byte with six preamble bytes, so that taking it
        // as a preamble byte would make a good frame
        build_frame(100, 0, 12'd0, 3'd0, 0);
        push_expect(1'b0, 4'd0, 0, 1'b0, 1'b0, 12'd0, 3'd0);
        send_bad_start(8'hAA, 6, 100);
        build_frame(100, 0, 12'd0, 3'd0, 0);
        push_expect(1'b0, 4'd0, 0, 1'b0, 1'b0, 12'd0, 3'd0);
        send_bad_start(8'h00, 6, 100);
        good_frame(0, 1522, 0, 12'd0, 3'd0);
        wait_drained("SFD starts read, stray starts reported as fcs");

        section("MAC control frames and destination classes");
        control_kind = 1;
        bad_frame(7, 64, 0, -1, 4'd12, 64);
        bad_frame(7, 64, 1, -1, 4'd0, 64);
        bad_frame(7, 60, 0, -1, 4'd1, 60);
        control_kind = 2;
        bad_frame(7, 64, 0, -1, 4'd12, 64);
        bad_frame(7, 200, 0, -1, 4'd12, 200);
        good_frame(7, 100, 1, 12'd44, 3'd2);
        control_kind = 0;
        dest_kind = 1;
        good_frame(7, 64, 0, 12'd0, 3'd0);
        bad_frame(7, 80, 1, -1, 4'd0, 80);
        dest_kind = 2;
        good_frame(7, 70, 1, 12'd5, 3'd1);
        control_kind = 1;
        bad_frame(7, 64, 0, -1, 4'd12, 64);
        control_kind = 0;
        dest_kind = 0;
        good_frame(7, 64, 0, 12'd0, 3'd0);
        wait_drained("MAC control frames dropped, classes reported");

        section("FIFO level against the PAUSE levels");
        reader_on = 1'b0;
        repeat (50) @(posedge rx_clk);
        check(!fifo_congested, "not congested when empty");
        // The core side reads two words ahead into its registers, so two
        // frames of 1,518 bytes leave 378 of their 380 words in the RAM
        good_frame(7, 1518, 0, 12'd0, 3'd0);
        good_frame(7, 1518, 0, 12'd0, 3'd0);
        repeat (50) @(posedge rx_clk);
        check(!fifo_congested, "not congested at 3,024 bytes under 3,584");
        good_frame(7, 600, 0, 12'd0, 3'd0);
        repeat (50) @(posedge rx_clk);
        check(fifo_congested, "congested at 3,624 bytes");
        pause_fifo_xoff <= 13'd8000;
        pause_fifo_xon  <= 13'd1000;
        repeat (50) @(posedge rx_clk);
        check(fifo_congested, "held between the two levels");
        pause_fifo_xon  <= 13'd3616;
        repeat (50) @(posedge rx_clk);
        check(fifo_congested, "held just above the XON level");
        pause_fifo_xon  <= 13'd3624;
        repeat (50) @(posedge rx_clk);
        check(!fifo_congested, "released at the XON level");
        pause_fifo_xon  <= 13'd1000;
        pause_fifo_xoff <= 13'd3632;
        repeat (50) @(posedge rx_clk);
        check(!fifo_congested, "clear just below the XOFF level");
        pause_fifo_xoff <= 13'd3624;
        repeat (50) @(posedge rx_clk);
        check(fifo_congested, "set again at the XOFF level");

        // Levels above 4,096 bytes need the full width of the count
        pause_fifo_xoff <= 13'd4232;
        pause_fifo_xon  <= 13'd3624;
        repeat (50) @(posedge rx_clk);
        check(!fifo_congested, "released before the FIFO passes 4,096 bytes");
        good_frame(7, 600, 0, 12'd0, 3'd0);
        repeat (50) @(posedge rx_clk);
        check(!fifo_congested, "clear at 4,224 bytes under 4,232");
        pause_fifo_xoff <= 13'd4224;
        repeat (50) @(posedge rx_clk);
        check(fifo_congested, "congested at 4,224 bytes");
        pause_fifo_xoff <= 13'd3584;
        pause_fifo_xon  <= 13'd2560;
        repeat (50) @(posedge rx_clk);
        check(fifo_congested, "congested at the reset levels");
        reader_on = 1'b1;
        wait_drained("congestion frames read");
        repeat (50) @(posedge rx_clk);
        check(!fifo_congested, "released once drained");

        section("fifo_full with the core side not reading");
        reader_on = 1'b0;
        // Five frames of 1,518 bytes take 950 of the 1,024 words, and a
        // sixth does not fit
        for (i = 0; i < 5; i = i + 1)
            good_frame(7, 1518, 0, 12'd0, 3'd0);
        build_frame(1518, 0, 12'd0, 3'd0, 0);
        push_expect(1'b0, 4'd4, 1518, 1'b0, 1'b0, 12'd0, 3'd0);
        send_frame(7, 1518, -1);
        good_frame(7, 64, 1, 12'd9, 3'd1);
        reader_on = 1'b1;
        wait_drained("fifo_full frame reported, others read");

        section("status FIFO full, lost frames reported later");
        reader_on = 1'b0;
        // 16 entries, the core side's output register and the entry
        // waiting on the receive side
        for (i = 0; i < 18; i = i + 1)
            good_frame(7, 64, 0, 12'd0, 3'd0);
        for (i = 0; i < 3; i = i + 1) begin
            build_frame(64, 0, 12'd0, 3'd0, 0);
            push_expect(1'b0, 4'd4, 0, 1'b0, 1'b0, 12'd0, 3'd0);
            send_frame(7, 64, -1);
        end
        reader_on = 1'b1;
        wait_drained("lost frames reported as fifo_full");

        section("random traffic with the receive clock drifting");
        for (i = 0; i < 120; i = i + 1) begin
            choice = $random(seed) & 15;
            length = (choice < 8) ? 64 + (($random(seed) & 32'h7FFFFFFF) % 64) :
                                    64 + (($random(seed) & 32'h7FFFFFFF) % 1459);
            is_tagged = $random(seed) & 1;
            dest_kind = ($random(seed) & 32'h7FFFFFFF) % 3;
            if (choice == 15)
                bad_frame(7, length, 1, -1, 4'd0, length);
            else
                good_frame(1 + (($random(seed) & 32'h7FFFFFFF) % 7), length, is_tagged,
                           $random(seed), $random(seed));
            send_idle($random(seed) & 7);
        end
        dest_kind = 0;
        wait_drained("random frames all read");

        section("receive reset in mid-frame, next frame in the first cycle after");
        reader_on = 1'b0;
        good_frame(7, 200, 0, 12'd0, 3'd0);
        build_frame(1000, 0, 12'd0, 3'd0, 0);
        push_expect(1'b0, 4'd10, 0, 1'b1, 1'b0, 12'd0, 3'd0);
        fork
            begin
                send_frame(7, 1000, -1);
                good_frame(7, 300, 1, 12'd55, 3'd6);
            end
            begin
                repeat (300) @(posedge rx_clk);
                rx_rst <= 1'b1;
                @(negedge rx_dv);
                @(posedge rx_dv);
                rx_rst = 1'b0;
            end
        join
        reader_on = 1'b1;
        wait_drained("cut frame reported, frames around it read");

        section("receive clock lost in mid-frame");
        reader_on = 1'b0;
        good_frame(7, 500, 0, 12'd0, 3'd0);
        build_frame(800, 0, 12'd0, 3'd0, 0);
        push_expect(1'b0, 4'd10, 0, 1'b1, 1'b0, 12'd0, 3'd0);
        fork
            send_frame(7, 800, -1);
            begin
                repeat (200) @(posedge rx_clk);
                rx_clock_run = 1'b0;
                #20;
                rx_rst = 1'b1;
                reader_on = 1'b1;
                // The frame before the cut is read while the clock is stopped
                #3000;
                check(expect_head == expect_tail - 1, "committed frame read with the receive clock stopped");
                rx_clock_run = 1'b1;
            end
        join
        repeat (64) @(posedge rx_clk);
        rx_rst <= 1'b0;
        good_frame(7, 70, 0, 12'd0, 3'd0);
        wait_drained("frames around the lost clock read");

        section("core reset alone in mid-frame");
        reader_on = 1'b0;
        good_frame(7, 100, 0, 12'd0, 3'd0);
        good_frame(7, 200, 1, 12'd3, 3'd2);
        build_frame(1518, 0, 12'd0, 3'd0, 0);
        fork
            send_frame(7, 1518, -1);
            begin
                repeat (300) @(posedge rx_clk);
                @(posedge core_clk);
                core_rst <= 1'b1;
                repeat (20) @(posedge core_clk);
                core_rst <= 1'b0;
                expect_head = expect_tail;
                reading = 1'b0;
                reader_on = 1'b1;
                force stat_ready_draw = 1'b1;
                @(posedge core_clk);
                check(!stat_valid && !data_valid, "empty in the first cycle after core reset");
                release stat_ready_draw;
            end
        join
        good_frame(7, 64, 0, 12'd0, 3'd0);
        good_frame(7, 1522, 1, 12'd77, 3'd4);
        wait_drained("frames after core reset read");

        $display("tb_port_rx: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #20000000;
        $display("tb_port_rx: timeout");
        $display("tb_port_rx: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
