// PAUSE decision testbench
`timescale 1ns / 1ps

module tb_pause_ctrl;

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

    reg clk = 1'b0;
    always #6.667 clk = !clk;

    reg tx_clk = 1'b0;
    always #4 tx_clk = !tx_clk;

    reg         rst = 1'b1;
    reg         core_ready = 1'b0;
    reg  [11:0] cells [0:7];
    reg  [11:0] limit [0:7];
    reg  [11:0] shared_free = 12'd0;
    reg  [7:0]  port_exempt = 8'd0;
    reg  [11:0] free_xoff = 12'd768;
    reg  [11:0] free_xon = 12'd960;
    reg  [7:0]  sent_toggle = 8'd0;
    wire [7:0]  cell_congested;
    wire [7:0]  pause_sent;
    wire [95:0] port_cells, port_limit, cell_xoff, cell_xon;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : flat
            assign port_cells[12*g +: 12] = cells[g];
            assign port_limit[12*g +: 12] = limit[g];
            assign cell_xoff[12*g +: 12]  = 12'd96;
            assign cell_xon[12*g +: 12]   = 12'd144;
        end
    endgenerate

    pause_ctrl dut (
        .clk(clk), .rst(rst), .core_ready(core_ready),
        .port_cells(port_cells), .port_limit(port_limit),
        .cell_xoff(cell_xoff), .cell_xon(cell_xon),
        .shared_free(shared_free), .port_exempt(port_exempt),
        .free_xoff(free_xoff), .free_xon(free_xon),
        .cell_congested(cell_congested),
        .sent_toggle(sent_toggle), .pause_sent(pause_sent));

    // Count the pulses of each port
    integer pulses [0:7];
    integer p;

    always @(posedge clk) begin
        for (p = 0; p < 8; p = p + 1)
            if (pause_sent[p])
                pulses[p] = pulses[p] + 1;
    end

    task settle;
        repeat (8) @(posedge clk);
    endtask

    task section(input [8*64-1:0] name);
        $display("tb_pause_ctrl: %0s (%0d passed, %0d failed so far)", name, passed, failed);
    endtask

    integer i, k;
    integer expected [0:7];
    reg [7:0] mask;

    initial begin
        for (i = 0; i < 8; i = i + 1) begin
            cells[i] = 12'd0;
            limit[i] = 12'd2560;
            pulses[i] = 0;
            expected[i] = 0;
        end

        section("short of cells until the core is ready");
        repeat (4) @(posedge clk);
        check(cell_congested == 8'd0, "nothing asserted in reset");
        rst <= 1'b0;
        shared_free <= 12'd2560;
        settle;
        check(cell_congested == 8'hFF, "every port congested before the core is ready");
        core_ready <= 1'b1;
        settle;
        check(cell_congested == 8'h00, "every port clear once ready with the cells free");

        section("port margins with hysteresis");
        cells[3] <= 12'd2560 - 12'd96;
        settle;
        check(cell_congested == 8'h00, "room equal to the XOFF margin is enough");
        cells[3] <= 12'd2560 - 12'd95;
        settle;
        check(cell_congested == 8'h08, "room below the XOFF margin sets XOFF on that port only");
        cells[3] <= 12'd2560 - 12'd143;
        settle;
        check(cell_congested == 8'h08, "held below the XON margin");
        cells[3] <= 12'd2560 - 12'd144;
        settle;
        check(cell_congested == 8'h00, "released at the XON margin");
        cells[6] <= 12'd300;
        limit[6] <= 12'd200;
        settle;
        check(cell_congested == 8'h40, "a limit below the port's cells counts as short");
        limit[6] <= 12'd2560;
        cells[6] <= 12'd0;
        settle;
        check(cell_congested == 8'h00, "released when the limit is raised");

        section("free shared cells with hysteresis");
        shared_free <= 12'd768;
        settle;
        check(cell_congested == 8'h00, "free cells equal to the XOFF level are enough");
        shared_free <= 12'd767;
        settle;
        check(cell_congested == 8'hFF, "every port congested below the XOFF level");
        shared_free <= 12'd959;
        settle;
        check(cell_congested == 8'hFF, "held below the XON level");
        shared_free <= 12'd960;
        settle;
        check(cell_congested == 8'h00, "released at the XON level");
        core_ready <= 1'b0;
        settle;
        check(cell_congested == 8'hFF, "a core reset holds every port congested");
        core_ready <= 1'b1;
        settle;
        check(cell_congested == 8'h00, "released when the core is ready again");

        section("ports exempt from the shared pool level");
        port_exempt <= 8'h24;
        settle;
        check(cell_congested == 8'h00, "exemption alone changes nothing");
        shared_free <= 12'd767;
        settle;
        check(cell_congested == 8'hDB, "exempt ports stay clear below the XOFF level");
        cells[2] <= 12'd2560 - 12'd95;
        settle;
        check(cell_congested == 8'hDF, "an exempt port still obeys its own margin");
        cells[2] <= 12'd0;
        settle;
        port_exempt <= 8'h04;
        settle;
        check(cell_congested == 8'hFB, "a port that loses its exemption is congested at once");
        port_exempt <= 8'h24;
        shared_free <= 12'd959;
        settle;
        check(cell_congested == 8'hDB, "the level holds XOFF below XON while ports are exempt");
        port_exempt <= 8'h00;
        settle;
        check(cell_congested == 8'hFF, "the held level applies once the exemption ends");
        port_exempt <= 8'hFF;
        settle;
        check(cell_congested == 8'h00, "every port exempt, nothing congested");
        core_ready <= 1'b0;
        settle;
        check(cell_congested == 8'hFF, "no exemption while the core is not ready");
        core_ready <= 1'b1;
        settle;
        check(cell_congested == 8'h00, "exemption applies again once ready");
        port_exempt <= 8'h00;
        settle;
        check(cell_congested == 8'hFF, "level still in XOFF after the core reset");
        shared_free <= 12'd960;
        settle;
        check(cell_congested == 8'h00, "released at the XON level");

        section("frames sent, counted from tx_clk toggles");
        for (k = 0; k < 20; k = k + 1) begin
            mask = (8'd1 << (k % 8)) ^ ((k % 3 == 0) ? 8'h80 : 8'h00);
            for (i = 0; i < 8; i = i + 1)
                if (mask[i])
                    expected[i] = expected[i] + 1;
            @(posedge tx_clk);
            sent_toggle <= sent_toggle ^ mask;
            repeat (85) @(posedge tx_clk);
        end
        settle;
        for (i = 0; i < 8; i = i + 1)
            check(pulses[i] == expected[i], "one pulse per toggle");

        $display("tb_pause_ctrl: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
