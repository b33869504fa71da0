// Classifier testbench
`timescale 1ns / 1ps

module tb_classifier;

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
    reg rst = 1'b1;

    always #5 clk = !clk;

    reg         lookup_valid = 1'b0;
    reg         lookup_tagged = 1'b0;
    reg  [11:0] lookup_vid = 12'd0;
    reg  [2:0]  lookup_pcp = 3'd0;
    wire        result_valid;
    wire        result_ok;
    wire [3:0]  result_cause;
    wire [8:0]  result_voq;
    reg         host_wr = 1'b0;
    reg         host_rd = 1'b0;
    reg  [11:0] host_addr = 12'd0;
    reg  [7:0]  host_wdata = 8'd0;
    wire [7:0]  host_rdata;
    reg  [15:0] pcp_map = 16'd0;
    reg  [11:0] pvid = 12'd1;
    wire        init_done;

    classifier dut (
        .clk(clk),
        .rst(rst),
        .lookup_valid(lookup_valid),
        .lookup_tagged(lookup_tagged),
        .lookup_vid(lookup_vid),
        .lookup_pcp(lookup_pcp),
        .result_valid(result_valid),
        .result_ok(result_ok),
        .result_cause(result_cause),
        .result_voq(result_voq),
        .host_wr(host_wr),
        .host_rd(host_rd),
        .host_addr(host_addr),
        .host_wdata(host_wdata),
        .host_rdata(host_rdata),
        .pcp_map(pcp_map),
        .pvid(pvid),
        .init_done(init_done)
    );

    // Table as the testbench expects it, bits [7:0] of each entry
    reg [7:0] model [0:4095];
    reg       corrupt [0:4095];

    // Expected results, two cycles behind the lookups
    reg       expect_valid [0:2];
    reg       expect_ok [0:2];
    reg [3:0] expect_cause [0:2];
    reg [8:0] expect_voq [0:2];
    reg       read_pending [0:2];
    reg [7:0] read_expect [0:2];

    integer i;
    initial $timeformat(-9, 0, " ns", 0);

    initial begin
        for (i = 0; i < 4096; i = i + 1) begin
            model[i]   = 8'd0;
            corrupt[i] = 1'b0;
        end
        for (i = 0; i < 3; i = i + 1) begin
            expect_valid[i] = 1'b0;
            read_pending[i] = 1'b0;
        end
    end

    // Drive one cycle of requests and queue what they must return
    task cycle(input do_lookup, input tagged_in, input [11:0] vid_in, input [2:0] pcp_in,
               input do_write, input do_read, input [11:0] addr_in, input [7:0] wdata_in);
        reg [11:0] index;
        reg [7:0]  entry;
        reg [1:0]  class_bits;
        begin
            lookup_valid  <= do_lookup;
            lookup_tagged <= tagged_in;
            lookup_vid    <= vid_in;
            lookup_pcp    <= pcp_in;
            host_wr       <= do_write;
            host_rd       <= do_read;
            host_addr     <= addr_in;
            host_wdata    <= wdata_in;

            // A write in this cycle is seen by a lookup in this cycle
            if (do_write) begin
                model[addr_in]   = wdata_in;
                corrupt[addr_in] = 1'b0;
            end

            index      = tagged_in ? vid_in : pvid;
            entry      = model[index];
            class_bits = pcp_map[2 * (tagged_in ? pcp_in : 3'd0) +: 2];
            expect_valid[0] = do_lookup;
            expect_ok[0]    = !corrupt[index] && entry[7];
            expect_cause[0] = corrupt[index] ? 4'd6 : (entry[7] ? 4'd0 : 4'd5);
            expect_voq[0]   = {entry[6:0], class_bits};
            read_pending[0] = do_read;
            read_expect[0]  = model[addr_in];

            @(posedge clk);
        end
    endtask

    task idle_cycle;
        cycle(1'b0, 1'b0, 12'd0, 3'd0, 1'b0, 1'b0, 12'd0, 8'd0);
    endtask

    // Compare the outputs with the request made two cycles before
    always @(posedge clk) begin
        #1;
        if (!rst) begin
            if (result_valid !== expect_valid[2])
                check(1'b0, "result_valid two cycles after the lookup");
            else if (expect_valid[2]) begin
                if (expect_ok[2])
                    check(result_ok && (result_voq == expect_voq[2]), "lookup hit and VOQ");
                else
                    check(!result_ok && (result_cause == expect_cause[2]), "lookup refused with its cause");
                if (!((result_ok === expect_ok[2]) && (result_cause === expect_cause[2]) &&
                      (!expect_ok[2] || (result_voq === expect_voq[2]))))
                    $display("  expected ok %0d cause %0d voq %0d, got ok %0d cause %0d voq %0d",
                             expect_ok[2], expect_cause[2], expect_voq[2],
                             result_ok, result_cause, result_voq);
            end
            if (read_pending[2])
                check(host_rdata === read_expect[2], "host read two cycles later");
        end
        expect_valid[2] = expect_valid[1];
        expect_ok[2]    = expect_ok[1];
        expect_cause[2] = expect_cause[1];
        expect_voq[2]   = expect_voq[1];
        read_pending[2] = read_pending[1];
        read_expect[2]  = read_expect[1];
        expect_valid[1] = expect_valid[0];
        expect_ok[1]    = expect_ok[0];
        expect_cause[1] = expect_cause[0];
        expect_voq[1]   = expect_voq[0];
        read_pending[1] = read_pending[0];
        read_expect[1]  = read_expect[0];
        expect_valid[0] = 1'b0;
        read_pending[0] = 1'b0;
    end

    task section(input [8*64-1:0] name);
        $display("tb_classifier: %0s (%0d passed, %0d failed so far)", name, passed, failed);
    endtask

    integer cycles;
    integer n;
    reg [11:0] vid;
    reg [8:0]  stored;

    initial begin
        section("initialization sweep");
        repeat (10) @(posedge clk);
        check(!init_done, "init_done low during reset");
        rst <= 1'b0;
        cycles = 0;
        while (!init_done && (cycles < 10000)) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        check(init_done && (cycles >= 4096) && (cycles < 4200), "sweep takes one pass of 4,096 entries");
        check((dut.table_low[0] === 9'd0) && (dut.table_high[2047] === 9'd0), "sweep writes zero");

        section("lookup of swept entries misses");
        pcp_map = 16'b11_10_01_00_11_10_01_00;
        cycle(1'b1, 1'b1, 12'd100, 3'd5, 1'b0, 1'b0, 12'd0, 8'd0);
        cycle(1'b1, 1'b0, 12'd0, 3'd0, 1'b0, 1'b0, 12'd0, 8'd0);
        idle_cycle;
        idle_cycle;

        section("host write, lookup hit, PVID and host read");
        cycle(1'b0, 1'b0, 12'd0, 3'd0, 1'b1, 1'b0, 12'd100, {1'b1, 7'd37});
        cycle(1'b0, 1'b0, 12'd0, 3'd0, 1'b1, 1'b0, 12'd1, {1'b1, 7'd127});
        cycle(1'b1, 1'b1, 12'd100, 3'd5, 1'b0, 1'b1, 12'd100, 8'd0);
        cycle(1'b1, 1'b0, 12'd100, 3'd7, 1'b0, 1'b1, 12'd1, 8'd0);
        pvid = 12'd100;
        idle_cycle;
        cycle(1'b1, 1'b0, 12'd0, 3'd6, 1'b0, 1'b0, 12'd0, 8'd0);
        idle_cycle;
        idle_cycle;

        section("invalid entry gives vlan_miss");
        cycle(1'b0, 1'b0, 12'd0, 3'd0, 1'b1, 1'b0, 12'd200, {1'b0, 7'd5});
        cycle(1'b1, 1'b1, 12'd200, 3'd0, 1'b0, 1'b0, 12'd0, 8'd0);
        idle_cycle;
        idle_cycle;

        section("corrupted parity gives vlan_parity");
        cycle(1'b0, 1'b0, 12'd0, 3'd0, 1'b1, 1'b0, 12'd300, {1'b1, 7'd9});
        idle_cycle;
        stored = dut.table_low[300];
        dut.table_low[300] = {!stored[8], stored[7:0]};
        corrupt[300] = 1'b1;
        cycle(1'b1, 1'b1, 12'd300, 3'd1, 1'b0, 1'b0, 12'd0, 8'd0);
        stored = dut.table_low[200];
        dut.table_low[200] = {stored[8], stored[7:1], !stored[0]};
        corrupt[200] = 1'b1;
        cycle(1'b1, 1'b1, 12'd200, 3'd1, 1'b0, 1'b0, 12'd0, 8'd0);
        idle_cycle;
        idle_cycle;

        section("host write and lookup of one entry in one cycle");
        cycle(1'b1, 1'b1, 12'd300, 3'd2, 1'b1, 1'b0, 12'd300, {1'b1, 7'd88});
        cycle(1'b1, 1'b1, 12'd300, 3'd2, 1'b1, 1'b0, 12'd300, {1'b0, 7'd88});
        cycle(1'b1, 1'b1, 12'd300, 3'd2, 1'b1, 1'b0, 12'd301, {1'b1, 7'd1});
        cycle(1'b1, 1'b1, 12'd400, 3'd4, 1'b1, 1'b0, 12'd400, {1'b1, 7'd66});
        idle_cycle;
        idle_cycle;

        section("random lookups, writes and reads, one per cycle");
        for (n = 0; n < 3000; n = n + 1) begin
            vid = $random & 12'h03F;
            cycle($random, $random, vid, $random, ($random & 3) == 0, 1'b0,
                  $random & 12'h03F, $random);
        end
        for (n = 0; n < 200; n = n + 1)
            cycle($random, $random, $random & 12'h03F, $random, 1'b0, 1'b1,
                  $random & 12'h03F, 8'd0);
        idle_cycle;
        idle_cycle;

        section("core reset keeps the table, lookup in the first cycle after");
        rst <= 1'b1;
        repeat (16) @(posedge clk);
        check(!result_valid, "no result while in reset");
        rst <= 1'b0;
        cycle(1'b1, 1'b1, 12'd400, 3'd4, 1'b0, 1'b0, 12'd0, 8'd0);
        idle_cycle;
        idle_cycle;
        check(init_done, "init_done stays set after a core reset");

        $display("tb_classifier: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
