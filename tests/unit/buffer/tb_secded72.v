// SECDED code testbench

`timescale 1ns / 1ps

module tb_secded72;

    reg  [63:0] data;
    wire [7:0]  check;
    reg  [71:0] flip;
    wire [63:0] corrected;
    wire        single_error, double_error;

    secded72_encode encoder (.data(data), .check(check));

    wire [71:0] received = {check, data} ^ flip;

    secded72_decode decoder (
        .data(received[63:0]), .check(received[71:64]),
        .corrected(corrected), .single_error(single_error), .double_error(double_error));

    integer passed = 0;
    integer failed = 0;
    integer seed = 1;
    integer word, first, second;

    task expect_result;
        input want_single;
        input want_double;
        input check_data;
        begin
            #1;
            if (single_error === want_single && double_error === want_double &&
                (!check_data || corrected === data)) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed < 10)
                    $display("FAIL data %h flip %h: single %b double %b corrected %h",
                             data, flip, single_error, double_error, corrected);
            end
        end
    endtask

    task pick_word;
        input integer index;
        begin
            case (index)
                0: data = 64'd0;
                1: data = ~64'd0;
                2: data = 64'h5555_5555_5555_5555;
                default: data = {$random(seed), $random(seed)};
            endcase
        end
    endtask

    initial begin
        flip = 72'd0;

        // check clean words
        $display("clean words");
        for (word = 0; word < 64; word = word + 1) begin
            pick_word(word);
            flip = 72'd0;
            expect_result(1'b0, 1'b0, 1'b1);
        end

        // flip every single bit of 32 words
        $display("single-bit errors, all 72 positions");
        for (word = 0; word < 32; word = word + 1) begin
            pick_word(word);
            for (first = 0; first < 72; first = first + 1) begin
                flip = 72'd1 << first;
                expect_result(1'b1, 1'b0, 1'b1);
            end
        end

        // flip every pair of bits of 3 words
        $display("double-bit errors, all pairs of 3 words");
        for (word = 0; word < 3; word = word + 1) begin
            pick_word(word + 3);
            for (first = 0; first < 72; first = first + 1)
                for (second = first + 1; second < 72; second = second + 1) begin
                    flip = (72'd1 << first) | (72'd1 << second);
                    expect_result(1'b0, 1'b1, 1'b0);
                end
        end

        // flip random pairs of random words
        $display("double-bit errors, 4000 random pairs");
        for (word = 0; word < 4000; word = word + 1) begin
            pick_word(word + 3);
            first = {$random(seed)} % 72;
            second = (first + 1 + {$random(seed)} % 71) % 72;
            flip = (72'd1 << first) | (72'd1 << second);
            expect_result(1'b0, 1'b1, 1'b0);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
