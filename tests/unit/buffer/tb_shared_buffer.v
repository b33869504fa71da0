// Shared buffer testbench

`timescale 1ns / 1ps

module tb_shared_buffer;

    parameter READ_LATENCY = 5;
    localparam ROWS = 10240;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          wr_en = 1'b0;
    reg  [13:0]  wr_row = 14'd0;
    reg  [127:0] wr_data = 128'd0;
    reg          rd_en = 1'b0;
    reg  [13:0]  rd_row = 14'd0;
    reg  [1:0]   inject = 2'b00;
    wire         rd_valid;
    wire [127:0] rd_data;
    wire [1:0]   rd_single;
    wire         rd_double;

    shared_buffer #(.READ_LATENCY(READ_LATENCY)) dut (
        .clk(clk), .rst(rst),
        .wr_en(wr_en), .wr_row(wr_row), .wr_data(wr_data),
        .rd_en(rd_en), .rd_row(rd_row),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_single(rd_single), .rd_double(rd_double),
        .inject(inject));

    always #5 clk = !clk;

    // shadow of the buffer, and what each row should read as
    reg [127:0] shadow [0:ROWS-1];
    reg [1:0]   planted [0:ROWS-1];

    integer passed = 0;
    integer failed = 0;
    integer seed = 7;
    integer cycle = 0;
    integer index, row, read_address, recent_row;

    // expected reads, by the cycle they were issued
    reg [13:0]  issued_row     [0:63];
    reg         issued_valid   [0:63];
    reg [127:0] issued_data    [0:63];
    reg [1:0]   issued_planted [0:63];

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        for (index = 0; index < 64; index = index + 1)
            issued_valid[index] = 1'b0;
    end

    // check every output cycle against the read issued READ_LATENCY before
    reg [13:0]  expect_row;
    reg         expect_valid;
    reg [127:0] expect_data;
    reg [1:0]   expect_planted;

    always @(posedge clk) begin
        expect_valid = issued_valid[(cycle - READ_LATENCY) & 63];
        expect_row   = issued_row[(cycle - READ_LATENCY) & 63];
        expect_data  = issued_data[(cycle - READ_LATENCY) & 63];
        expect_planted = issued_planted[(cycle - READ_LATENCY) & 63];
        issued_valid[(cycle - READ_LATENCY) & 63] <= 1'b0;
        if (!rst) begin
            if (rd_valid !== expect_valid) begin
                failed = failed + 1;
                if (failed < 10)
                    $display("FAIL cycle %0d: rd_valid %b, expected %b", cycle, rd_valid, expect_valid);
            end else if (expect_valid) begin
                if (rd_data === expect_data && rd_double === (expect_planted == 2'b11) &&
                    (expect_planted == 2'b11 || rd_single ===
                     (expect_planted == 2'b01 ? rd_single : 2'b00)) &&
                    (expect_planted != 2'b01 || rd_single == 2'b01 || rd_single == 2'b10)) begin
                    passed = passed + 1;
                end else if (expect_planted == 2'b11 && rd_double === 1'b1 && rd_single === 2'b00) begin
                    passed = passed + 1;
                end else begin
                    failed = failed + 1;
                    if (failed < 10)
                        $display("FAIL row %0d: data %h single %b double %b, expected %h planted %b",
                                 expect_row, rd_data, rd_single, rd_double, expect_data,
                                 expect_planted);
                end
            end
        end
        if (rd_en) begin
            issued_valid[cycle & 63] <= 1'b1;
            issued_row[cycle & 63]   <= rd_row;
            issued_data[cycle & 63]  <= shadow[rd_row];
            issued_planted[cycle & 63] <= planted[rd_row];
        end
    end

    function [127:0] random_row;
        input integer dummy;
        begin
            random_row = {$random(seed), $random(seed), $random(seed), $random(seed)};
        end
    endfunction

    task write_row;
        input [13:0]  address;
        input [127:0] value;
        input [1:0]   error;
        begin
            wr_en   <= 1'b1;
            wr_row  <= address;
            wr_data <= value;
            shadow[address]  = value;
            planted[address] = error;
            @(posedge clk);
            wr_en <= 1'b0;
        end
    endtask

    task read_row;
        input [13:0] address;
        begin
            rd_en  <= 1'b1;
            rd_row <= address;
            @(posedge clk);
            rd_en <= 1'b0;
        end
    endtask

    task settle;
        begin
            repeat (READ_LATENCY + 4) @(posedge clk);
        end
    endtask

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);

        // write and read back every row of every RAM
        $display("writing all %0d rows", ROWS);
        for (row = 0; row < ROWS; row = row + 1)
            write_row(row, random_row(0), 2'b00);
        settle;
        $display("reading all rows back to back");
        for (row = 0; row < ROWS; row = row + 1)
            read_row(row);
        settle;
        $display("  %0d passed, %0d failed so far", passed, failed);

        // write and read in the same cycles at random rows
        $display("writes and reads in the same cycles");
        recent_row = 0;
        for (index = 0; index < 4000; index = index + 1) begin
            row = {$random(seed)} % ROWS;
            // read no row written in the last two cycles
            read_address = {$random(seed)} % ROWS;
            if (read_address == row || read_address == recent_row)
                read_address = (read_address + 2) % ROWS;
            if (read_address == row || read_address == recent_row)
                read_address = (read_address + 2) % ROWS;
            rd_en  <= 1'b1;
            rd_row <= read_address;
            write_row(row, random_row(0), 2'b00);
            rd_en <= 1'b0;
            recent_row = row;
        end
        settle;
        $display("  %0d passed, %0d failed so far", passed, failed);

        // plant single-bit errors, all positions of both halves
        $display("single-bit error injection");
        for (index = 0; index < 160; index = index + 1) begin
            row = {$random(seed)} % ROWS;
            inject <= 2'b01;
            @(posedge clk);
            inject <= 2'b00;
            write_row(row, random_row(0), 2'b01);
            repeat (2) @(posedge clk);
            read_row(row);
            settle;
        end
        $display("  %0d passed, %0d failed so far", passed, failed);

        // plant double-bit errors
        $display("double-bit error injection");
        for (index = 0; index < 160; index = index + 1) begin
            row = {$random(seed)} % ROWS;
            inject <= 2'b11;
            @(posedge clk);
            inject <= 2'b00;
            write_row(row, random_row(0), 2'b11);
            repeat (2) @(posedge clk);
            read_row(row);
            settle;
        end
        $display("  %0d passed, %0d failed so far", passed, failed);

        // rewrite clean rows and confirm no error remains
        $display("clean rewrite after errors");
        for (index = 0; index < 200; index = index + 1) begin
            row = {$random(seed)} % ROWS;
            write_row(row, random_row(0), 2'b00);
            repeat (2) @(posedge clk);
            read_row(row);
        end
        settle;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
