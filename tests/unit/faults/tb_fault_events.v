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

    // Grant clock ticks as the grant receiver gives them. Its activity bit
    // changes every 28.6 ns, seven times in fifteen core cycles.
    reg  grant_running = 1, grant_tick = 0;
    integer tick_phase = 0;

    always @(posedge clk) begin
        grant_tick <= grant_running && tick_phase >= 8;
        tick_phase <= (tick_phase + 7) % 15;
    end

    fault_events dut (
        .clk(clk), .rst(rst),
        .aligned(aligned), .grant_tick(grant_tick),
        .link_run(link_run), .link_enable(link_enable),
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

    // Stop the grant clock. The last tick has reached the core when this
    // returns, and the framer and the grant receiver see the stop later.
    task grant_clock_stop;
        begin
            @(negedge clk);
            grant_running = 0;
            @(posedge clk);
            #1;
        end
    endtask

    // Run the grant clock again and let the receiver realign
    task grant_clock_run;
        begin
            grant_running = 1;
            wait_cycles(20);
        end
    endtask

    integer base, k, delay, phase;
    reg [8*64-1:0] message;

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

        // A clock stop reaches the core through the grant receiver's monitor
        // 11 cycles after the last tick, and through the framer's monitor
        // from 8 cycles after it
        $display("%t: framer reaches the core first on a grant clock stop", $time);
        for (delay = 8; delay <= 10; delay = delay + 1) begin
            link_up;
            base = faults;
            grant_clock_stop;
            for (k = 1; k <= 11; k = k + 1) begin
                if (k == delay)
                    framer_training = 1;
                if (k == delay + 2)
                    link_run = 0;
                wait_cycles(1);
            end
            aligned = 0;
            link_run = 0;
            wait_cycles(10);
            check(faults == base + 1, "one fault when the framer sees a clock stop first");
            grant_clock_run;
        end

        $display("%t: grant side reaches the core first on a grant clock stop", $time);
        for (delay = 1; delay <= 3; delay = delay + 1) begin
            link_up;
            base = faults;
            grant_clock_stop;
            wait_cycles(11);
            aligned = 0;
            for (k = 1; k <= delay; k = k + 1) begin
                if (k == 2)
                    link_run = 0;
                wait_cycles(1);
            end
            framer_training = 1;
            wait_cycles(1);
            link_run = 0;
            wait_cycles(10);
            check(faults == base + 1, "one fault when the grant side sees a clock stop first");
            grant_clock_run;
        end

        $display("%t: both sides see a grant clock stop in one cycle", $time);
        link_up;
        base = faults;
        grant_clock_stop;
        wait_cycles(11);
        aligned = 0;
        framer_training = 1;
        wait_cycles(1);
        link_run = 0;
        wait_cycles(10);
        check(faults == base + 1, "one fault when both stop in one cycle");
        grant_clock_run;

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

        // The receiver stays aligned on the fabric's training after a link
        // domain reset, so its later loss of alignment is a fault of its own
        $display("%t: alignment lost after a framer fault", $time);
        link_up;
        framer_training = 1;
        wait_cycles(2);
        link_run = 0;
        wait_cycles(10);
        base = faults;
        aligned = 0;
        wait_cycles(4);
        aligned = 1;
        wait_cycles(4);
        aligned = 0;
        wait_cycles(6);
        check(faults == base + 2, "each later loss of alignment counts");

        // Link domain reset, then down words 20 us later, with the receiver
        // aligned on training in between
        $display("%t: down words long after a link domain reset", $time);
        link_up;
        base = faults;
        framer_training = 1;
        wait_cycles(2);
        link_run = 0;
        wait_cycles(10);
        check(faults == base + 1, "one fault when the framer restarts in training");
        wait_cycles(1500);
        check(faults == base + 1, "no fault while the receiver stays aligned on training");
        aligned = 0;
        wait_cycles(6);
        check(faults == base + 2, "down words after a link domain reset are one more fault");

        // The fabric misses the control word after a link domain reset and
        // sends down words. With no board delay and a fabric that reacts at
        // once, the first can take the receiver's alignment 129 ns after the
        // reset (14 ns to the training word's last bit at the pins, 43 ns of
        // down word, 72 ns in the receiver), while the training takes up to
        // 40 ns to reach the core. That is 7 cycles after the training at the
        // core, and about 45 when the fabric takes 450 ns. Start at every
        // phase of the tick pattern, because the flag ends on a tick.
        $display("%t: down words in answer to a link domain reset", $time);
        for (delay = 7; delay <= 45; delay = delay + 1) begin
            for (phase = 0; phase < 15; phase = phase + 1) begin
                link_up;
                while (tick_phase != phase)
                    wait_cycles(1);
                base = faults;
                framer_training = 1;

                // drop link_run in the cycle that link control does
                for (k = 1; k <= delay; k = k + 1) begin
                    if (k == 3)
                        link_run = 0;
                    wait_cycles(1);
                end
                aligned = 0;
                wait_cycles(6);
                $sformat(message, "two faults, down words at %0d cycles, tick phase %0d", delay, phase);
                check(faults == base + 2, message);
            end
        end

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
        #1000000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
