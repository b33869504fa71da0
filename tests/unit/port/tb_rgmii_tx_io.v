// RGMII transmit pins testbench
`timescale 1ns / 1ps

module tb_rgmii_tx_io;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed <= 20)
                    $display("  FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    reg tx_clk = 1'b0;
    always #4 tx_clk = !tx_clk;

    reg       tx_rst = 1'b1;
    reg       tx_en = 1'b0;
    reg       tx_er = 1'b0;
    reg [7:0] tx_data = 8'd0;
    wire       rgmii_txc;
    wire [3:0] rgmii_txd;
    wire       rgmii_tx_ctl;

    rgmii_tx_io dut (
        .tx_clk(tx_clk), .tx_rst(tx_rst),
        .tx_en(tx_en), .tx_er(tx_er), .tx_data(tx_data),
        .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl));

    // Drive a new byte after every rising edge and remember it
    integer   seed = 5;
    integer   sent = 0;
    reg [9:0] sent_symbol [0:65535];
    reg       traffic = 1'b0;

    always @(posedge tx_clk) begin
        if (traffic) begin
            tx_en   <= $random(seed);
            tx_er   <= (($random(seed) & 15) == 0);
            tx_data <= $random(seed);
        end else begin
            tx_en   <= 1'b0;
            tx_er   <= 1'b0;
            tx_data <= 8'd0;
        end
    end

    always @(posedge tx_clk) begin
        sent_symbol[sent % 65536] = {tx_en, tx_er, tx_data};
        sent = sent + 1;
    end

    // Receive as a PHY does: low nibble and TX_EN on the rising edge of
    // TXC, high nibble and TX_EN ^ TX_ER on the falling edge
    reg [3:0] low_nibble;
    reg       ctl_rise;
    integer   received = 0;
    reg [9:0] received_symbol [0:65535];
    integer   txc_rises = 0;

    always @(posedge rgmii_txc) begin
        low_nibble = rgmii_txd;
        ctl_rise = rgmii_tx_ctl;
        txc_rises = txc_rises + 1;
    end

    always @(negedge rgmii_txc) begin
        received_symbol[received % 65536] =
            {ctl_rise, ctl_rise ^ rgmii_tx_ctl, rgmii_txd, low_nibble};
        received = received + 1;
    end

    // Find the latency once, then compare every symbol
    integer offset;
    integer i, found, matched;
    reg [9:0] want, got;

    task compare_stream(input integer first_received, input integer count);
        begin
            found = -1;
            for (offset = 0; offset < 200 && found < 0; offset = offset + 1) begin
                matched = 1;
                for (i = 0; i < 64; i = i + 1) begin
                    want = sent_symbol[(first_received + i + offset) % 65536];
                    got = received_symbol[(first_received + i) % 65536];
                    if (want != got)
                        matched = 0;
                end
                if (matched)
                    found = offset;
            end
            check(found >= 0, "received stream lines up with the sent bytes");
            if (found >= 0) begin
                $display("tb_rgmii_tx_io: stream offset %0d symbols", found);
                matched = 0;
                for (i = 0; i < count; i = i + 1) begin
                    want = sent_symbol[(first_received + i + found) % 65536];
                    got = received_symbol[(first_received + i) % 65536];
                    if (want == got)
                        matched = matched + 1;
                end
                check(matched == count, "every symbol at the pins matches");
                if (matched != count)
                    $display("  %0d of %0d symbols matched", matched, count);
            end
        end
    endtask

    // Pins while the port is held in reset
    integer quiet_errors;

    task check_quiet(input integer cycles, input [8*64-1:0] what);
        begin
            quiet_errors = 0;
            repeat (cycles) begin
                @(negedge tx_clk);
                if (rgmii_txc !== 1'b0 || rgmii_txd !== 4'd0 || rgmii_tx_ctl !== 1'b0)
                    quiet_errors = quiet_errors + 1;
                @(posedge tx_clk);
                #1;
                if (rgmii_txc !== 1'b0 || rgmii_txd !== 4'd0 || rgmii_tx_ctl !== 1'b0)
                    quiet_errors = quiet_errors + 1;
            end
            check(quiet_errors == 0, what);
        end
    endtask

    integer start;

    initial begin
        $display("tb_rgmii_tx_io: reset");
        repeat (8) @(posedge tx_clk);
        check_quiet(20, "pins low in reset");

        $display("tb_rgmii_tx_io: idle after reset");
        tx_rst <= 1'b0;
        repeat (10) @(posedge tx_clk);
        start = txc_rises;
        repeat (50) @(posedge tx_clk);
        check(txc_rises - start == 50, "TXC runs at the transmit clock");
        check(rgmii_txd === 4'd0 && rgmii_tx_ctl === 1'b0, "idle data low");

        $display("tb_rgmii_tx_io: random bytes, errors and gaps");
        traffic = 1'b1;
        repeat (20) @(posedge tx_clk);
        start = received;
        repeat (3000) @(posedge tx_clk);
        compare_stream(start, 2900);

        $display("tb_rgmii_tx_io: reset in mid-traffic");
        tx_rst <= 1'b1;
        repeat (4) @(posedge tx_clk);
        check_quiet(30, "pins low within four cycles of the reset");
        tx_rst <= 1'b0;
        repeat (10) @(posedge tx_clk);
        start = received;
        repeat (500) @(posedge tx_clk);
        compare_stream(start, 400);

        $display("tb_rgmii_tx_io: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
