// Domain reset testbench

`timescale 1ns / 1ps

module tb_resets;

    integer passed = 0;
    integer failed = 0;

    task check(input [8*64-1:0] what, input condition);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %t: %0s", $time, what);
            end
        end
    endtask

    // clocks, stopped until the first reset has been checked
    reg       running = 1'b0;
    reg       core_clk = 1'b0, tx_clk = 1'b0, grant_clk = 1'b0, link_clk = 1'b0;
    reg [7:0] rx_clk = 8'd0;

    always #6.667 if (running) core_clk = !core_clk;
    always #4.0   if (running) tx_clk = !tx_clk;
    always #3.571 if (running) grant_clk = !grant_clk;
    always #3.572 if (running) link_clk = !link_clk;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : rx_source
            always #(3.9 + 0.03 * g) if (running) rx_clk[g] = !rx_clk[g];
        end
    endgenerate

    // device under test
    reg         rst_n = 1'b1;
    reg         sys_lock = 1'b1, link_lock = 1'b1;
    reg  [10:0] soft_reset = 11'd0;
    reg  [7:0]  rx_present = 8'hFF;
    wire        host_rst, core_rst, tx_rst, grant_rst, link_rst;
    wire [7:0]  rx_rst;

    resets dut (
        .rst_n(rst_n), .sys_lock(sys_lock), .link_lock(link_lock),
        .core_clk(core_clk), .tx_clk(tx_clk), .grant_clk(grant_clk),
        .link_clk(link_clk), .rx_clk(rx_clk),
        .soft_reset(soft_reset), .rx_present(rx_present),
        .host_rst(host_rst), .core_rst(core_rst), .tx_rst(tx_rst),
        .grant_rst(grant_rst), .link_rst(link_rst), .rx_rst(rx_rst));

    wire [12:0] domains = {host_rst, core_rst, tx_rst, grant_rst, link_rst, rx_rst};

    // Count each domain's own cycles in reset after its sources have gone
    reg  [12:0] sources;
    wire [12:0] clocks = {core_clk, core_clk, tx_clk, grant_clk, link_clk, rx_clk};
    integer     held [0:12];
    integer     shortest [0:12];
    integer     d;

    initial for (d = 0; d < 13; d = d + 1) shortest[d] = 1000;

    generate
        for (g = 0; g < 13; g = g + 1) begin : count
            always @(posedge clocks[g]) begin
                if (sources[g] || !domains[g])
                    held[g] = 0;
                else
                    held[g] = held[g] + 1;
            end

            always @(negedge domains[g])
                if (held[g] < shortest[g])
                    shortest[g] = held[g];
        end
    endgenerate

    // Set which domains the test is resetting
    task expect_sources(input [12:0] value);
        sources = value;
    endtask

    task wait_released;
        begin
            #20;
            wait (domains == 13'd0);
            #100;
        end
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 10);
        $display("domain reset testbench");

        // Reset with every clock stopped
        $display("%t: rst_n with no clock", $time);
        expect_sources(13'h1FFF);
        #10 rst_n = 1'b0;
        #1;
        check("every domain in reset without a clock", domains === 13'h1FFF);
        #50 running = 1'b1;
        #200 rst_n = 1'b1;
        expect_sources(13'h0000);
        wait_released;
        for (d = 0; d < 13; d = d + 1)
            check("at least 16 own cycles after rst_n", shortest[d] >= 16 && shortest[d] < 1000);

        // A glitch-free request on a running device
        $display("%t: rst_n while running", $time);
        @(posedge core_clk);
        #3 rst_n = 1'b0;
        #1;
        check("every domain in reset at once", domains === 13'h1FFF);
        #100 rst_n = 1'b1;
        wait_released;

        // System PLL lock lost
        $display("%t: system PLL unlocked", $time);
        sys_lock = 1'b0;
        #60;
        check("every domain reset within 60 ns of a system lock loss", domains === 13'h1FFF);
        sys_lock = 1'b1;
        wait_released;

        // Link PLL lock lost
        $display("%t: link PLL unlocked", $time);
        for (d = 0; d < 13; d = d + 1) shortest[d] = 1000;
        link_lock = 1'b0;
        expect_sources(13'h0100);
        #60;
        check("link domain reset on a link lock loss", domains === 13'h0100);
        #200;
        check("only the link domain", domains === 13'h0100);
        link_lock = 1'b1;
        expect_sources(13'h0000);
        wait_released;
        check("link domain held 16 own cycles", shortest[8] >= 16 && shortest[8] < 1000);

        // Receive clock missing
        $display("%t: receive clock 5 missing", $time);
        rx_present[5] = 1'b0;
        #60;
        check("receive domain 5 reset when its clock is missing", domains === 13'h0020);
        rx_present[5] = 1'b1;
        wait_released;

        // Each RESET bit alone
        $display("%t: each RESET bit", $time);
        for (d = 0; d < 11; d = d + 1) begin
            @(posedge core_clk);
            soft_reset = 11'd1 << d;
            #60;
            check("only the domain of the RESET bit",
                  domains === (d == 10 ? 13'h0800 : d == 9 ? 13'h0100 : d == 8 ? 13'h0200 : 13'd1 << d));
            @(posedge core_clk);
            soft_reset = 11'd0;
            wait_released;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
