// Link fault and grant discard events testbench

`timescale 1ns / 1ps

module tb_fault_events;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %t: %0s", $time, what);
            end
        end
    endtask

    reg clk = 0, rst = 1;

    always #6.667 clk = !clk;

    reg  aligned = 0, link_run = 0, framer_training = 1, link_enable = 1;
    reg  grant_discard = 0, rx_discard = 0;
    wire link_fault, discard;

    fault_events dut (
        .clk(clk), .rst(rst),
        .aligned(aligned), .link_run(link_run), .link_enable(link_enable),
        .framer_training(framer_training), .grant_discard(grant_discard), .rx_discard(rx_discard),
        .link_fault(link_fault), .discard(discard));

    // count the pulses
    integer faults = 0, discards = 0;

    always @(posedge clk) begin
        if (link_fault)
            faults = faults + 1;
        if (discard)
            discards = discards + 1;
    end

    task wait_cycles(input integer count);
        begin
            repeat (count) @(posedge clk);
            #1;
        end
    endtask

    // Bring the link up as link control does: aligned, run, then the
    // framer leaves training at a frame boundary
    task link_up;
        begin
            aligned = 1;
            wait_cycles(4);
            link_run = 1;
            wait_cycles(6);
            framer_training = 0;
            wait_cycles(4);
        end
    endtask

    task link_down;
        begin
            link_run = 0;
            wait_cycles(3);
            framer_training = 1;
            wait_cycles(4);
        end
    endtask

    integer base, k;

    initial begin
        $timeformat(-9, 1, " ns", 10);
        $display("fault events testbench");
        wait_cycles(3);
        rst = 0;
        wait_cycles(3);

        $display("%t: bring-up", $time);
        link_up;
        check(faults == 0, "no fault during bring-up");

        $display("%t: grant side loses alignment", $time);
        base = faults;
        aligned = 0;
        wait_cycles(2);
        link_run = 0;
        wait_cycles(4);
        framer_training = 1;
        wait_cycles(10);
        check(faults == base + 1, "one fault when alignment is lost");

        $display("%t: link domain reset while up", $time);
        link_up;
        base = faults;
        framer_training = 1;
        wait_cycles(2);
        link_run = 0;
        wait_cycles(10);
        check(faults == base + 1, "one fault when the framer restarts in training");

        $display("%t: framer reaches the core first on a grant clock loss", $time);
        link_up;
        base = faults;
        framer_training = 1;
        wait_cycles(1);
        link_run = 0;
        wait_cycles(1);
        aligned = 0;
        wait_cycles(10);
        check(faults == base + 1, "one fault when the framer stops first");

        $display("%t: grant side reaches the core first", $time);
        link_up;
        base = faults;
        aligned = 0;
        framer_training = 1;
        wait_cycles(1);
        link_run = 0;
        wait_cycles(10);
        check(faults == base + 1, "one fault when both stop in one cycle");

        $display("%t: faults while the link is down", $time);
        aligned = 1;
        wait_cycles(4);
        base = faults;
        aligned = 0;
        wait_cycles(6);
        check(faults == base + 1, "alignment lost before the link is up");
        framer_training = 0;
        wait_cycles(3);
        framer_training = 1;
        wait_cycles(6);
        check(faults == base + 1, "no fault from training while the link is down");

        $display("%t: alignment lost after a framer fault", $time);
        link_up;
        framer_training = 1;
        wait_cycles(2);
        link_run = 0;
        wait_cycles(6);
        base = faults;
        aligned = 0;
        wait_cycles(4);
        aligned = 1;
        wait_cycles(4);
        aligned = 0;
        wait_cycles(6);
        check(faults == base + 1, "a later loss of alignment counts once");

        $display("%t: link enable cleared while up", $time);
        link_up;
        base = faults;
        link_enable = 0;
        wait_cycles(2);
        link_run = 0;
        wait_cycles(4);
        framer_training = 1;
        wait_cycles(10);
        check(faults == base + 1, "one fault when the link enable is cleared");
        wait_cycles(20);
        check(faults == base + 1, "no second fault while the enable stays clear");
        link_enable = 1;
        link_up;
        check(faults == base + 1, "no fault when the link comes up again");

        $display("%t: discards", $time);
        link_down;
        base = discards;
        @(negedge clk);
        grant_discard = 1;
        rx_discard = 1;
        @(negedge clk);
        rx_discard = 0;
        @(negedge clk);
        @(negedge clk);
        grant_discard = 0;
        wait_cycles(6);
        check(discards == base + 4, "discards meeting in one cycle are both counted");
        base = discards;
        for (k = 0; k < 40; k = k + 1) begin
            @(negedge clk);
            grant_discard = 1;
            rx_discard = (k % 3 == 0);
        end
        @(negedge clk);
        grant_discard = 0;
        rx_discard = 0;
        wait_cycles(20);
        check(discards == base + 54, "a run of discards keeps its count");

        // empty a full grant FIFO while the receiver discards every other cycle
        base = discards;
        for (k = 0; k < 128; k = k + 1) begin
            @(negedge clk);
            grant_discard = 1;
            rx_discard = (k % 2 == 0);
        end
        @(negedge clk);
        grant_discard = 0;
        rx_discard = 0;
        wait_cycles(80);
        check(discards == base + 192, "a whole grant FIFO of discards keeps its count");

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
