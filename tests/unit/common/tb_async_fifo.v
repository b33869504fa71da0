// Asynchronous FIFO testbench

`timescale 1ns / 1ps

module tb_async_fifo;

    reg wr_clk = 0, rd_clk = 0, wr_rst = 1, rd_rst = 1;
    reg wr_valid = 0, rd_ready = 0;
    reg [15:0] wr_data = 0;
    wire wr_ready, rd_valid;
    wire [15:0] rd_data;
    wire [4:0] wr_level;

    async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) dut (
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_level(wr_level),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data));

    real wr_half = 4.0, rd_half = 6.667;
    always #(wr_half) wr_clk = !wr_clk;
    always #(rd_half) rd_clk = !rd_clk;

    integer passed = 0, failed = 0, sent = 0, received = 0, phase;
    reg [15:0] expected = 0;
    reg saw_full = 0;
    reg timed_out = 0;

    // stop a run that hangs
    initial #200000 timed_out = 1;

    // write a counting sequence, pausing at random
    always @(posedge wr_clk) begin
        if (wr_valid && wr_ready) begin
            wr_data <= wr_data + 1;
            sent = sent + 1;
        end
        if (!wr_ready && !wr_rst) saw_full = 1;
        wr_valid <= !wr_rst && sent < 2000 && ($random & 3) != 0;
    end

    // read and check order
    always @(posedge rd_clk) begin
        if (rd_valid && rd_ready) begin
            if (rd_data !== expected) begin
                failed = failed + 1;
                $display("async_fifo: word %0d is %h, expected %h", received, rd_data, expected);
            end
            expected <= expected + 1;
            received = received + 1;
        end
        rd_ready <= phase == 0 ? (($random & 7) == 0) : (($random & 3) != 0);
    end

    initial begin
        phase = 0;
        #50 wr_rst = 0; rd_rst = 0;
        $display("async_fifo: slow reader, writer fills the FIFO");
        #4000 phase = 1;
        $display("async_fifo: fast reader, writer at 125 MHz against 75 MHz");
        wait (received == 2000 || timed_out);
        #200;
        if (received == 2000) passed = passed + 1; else begin
            failed = failed + 1; $display("async_fifo: received %0d of 2000", received);
        end
        if (saw_full) passed = passed + 1; else begin
            failed = failed + 1; $display("async_fifo: never full");
        end
        if (!rd_valid) passed = passed + 1; else begin
            failed = failed + 1; $display("async_fifo: not empty at the end");
        end
        if (failed == 0) passed = passed + 1;
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
