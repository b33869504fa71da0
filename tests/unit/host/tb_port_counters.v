// Port counters testbench

`timescale 1ns / 1ps

module tb_port_counters;

    parameter RANDOM_CYCLES = 20000;
    parameter DENSE_CYCLES = 3000;
    parameter AIM_CYCLES = 3000;
    parameter SEED = 11;

    // Host reads come at least SPACING cycles apart (an SPI transfer takes
    // 432), so a scan takes at most 140 * SPACING / (SPACING - 1) cycles.
    // A read may return any value that its counter held in LAG cycles
    // before it: input registers, one scan and the fold.
    localparam SPACING = 8;
    localparam LAG = 170;
    localparam HISTORY = 256;
    localparam ENTRIES = 35;
    localparam COUNTERS = 4 * ENTRIES;

    reg clk = 1'b0;
    reg clear = 1'b1;

    always #5 clk = !clk;

    reg  [3:0]  stat_take = 4'd0;
    reg  [15:0] stat_cause = 16'd0;
    reg  [43:0] stat_length = 44'd0;
    reg  [7:0]  stat_dest = 8'd0;
    reg  [3:0]  stat_fcs_bad = 4'd0;
    reg  [7:0]  stat_control = 8'd0;
    reg  [3:0]  pause_sent = 4'd0;
    reg  [3:0]  adm_frame = 4'd0;
    reg  [43:0] adm_bytes = 44'd0;
    reg  [3:0]  mac_drop = 4'd0, vlan_drop = 4'd0, adm_drop = 4'd0;
    reg  [15:0] mac_cause = 16'd0, vlan_cause = 16'd0, adm_cause = 16'd0;
    reg         rd = 1'b0;
    reg  [7:0]  rd_addr = 8'd0;
    wire [63:0] rd_data;

    port_counters dut (
        .clk(clk), .clear(clear),
        .stat_take(stat_take), .stat_cause(stat_cause),
        .stat_length(stat_length), .stat_dest(stat_dest),
        .stat_fcs_bad(stat_fcs_bad), .stat_control(stat_control),
        .pause_sent(pause_sent),
        .adm_frame(adm_frame), .adm_bytes(adm_bytes),
        .mac_drop(mac_drop), .mac_cause(mac_cause),
        .vlan_drop(vlan_drop), .vlan_cause(vlan_cause),
        .adm_drop(adm_drop), .adm_cause(adm_cause),
        .rd(rd), .rd_addr(rd_addr), .rd_data(rd_data));

    integer passed = 0;
    integer failed = 0;
    integer seed = SEED;
    integer errors = 0;
    integer reads = 0;
    integer cycle = 0;
    integer index, slot;

    // Software counts and their recent history, by port * 35 + entry
    reg [63:0] expected [0:COUNTERS-1];
    reg [63:0] history [0:COUNTERS*HISTORY-1];

    function integer pick(input integer range);
        begin
            pick = {$random(seed)} % range;
        end
    endfunction

    task fill_history(input integer counter);
        begin
            for (slot = 0; slot < HISTORY; slot = slot + 1)
                history[counter * HISTORY + slot] = expected[counter];
        end
    endtask

    task clear_expected;
        begin
            for (index = 0; index < COUNTERS; index = index + 1) begin
                expected[index] = 64'd0;
                fill_history(index);
            end
        end
    endtask

    task count(input integer port, input integer entry, input integer amount);
        begin
            expected[port * ENTRIES + entry] = expected[port * ENTRIES + entry] + amount;
        end
    endtask

    // Count one status entry by the statistics rules, as written in the
    // interface specification's table of port statistics
    task count_status(input integer port, input integer cause, input integer length,
                      input integer dest, input integer fcs_bad, input integer control);
        reg whole;
        begin
            count(port, 0, 1);
            count(port, 1, length);
            whole = cause != 3 && cause != 10 && length > 0;
            if (whole) begin
                if (length < 64)
                    count(port, fcs_bad ? 9 : 7, 1);
                else if (length > 1522)
                    count(port, fcs_bad ? 10 : 8, 1);
                else if (fcs_bad)
                    count(port, 6, 1);
                else begin
                    if (dest == 2) count(port, 4, 1);
                    if (dest == 1) count(port, 5, 1);
                    if (control == 1) count(port, 18, 1);
                    if (control == 2) count(port, 19, 1);
                end
                if (length == 64) count(port, 11, 1);
                if (length >= 65 && length < 128) count(port, 12, 1);
                if (length >= 128 && length < 256) count(port, 13, 1);
                if (length >= 256 && length < 512) count(port, 14, 1);
                if (length >= 512 && length < 1024) count(port, 15, 1);
                if (length >= 1024 && length < 1519) count(port, 16, 1);
                if (length >= 1519 && length < 1523) count(port, 17, 1);
            end
        end
    endtask

    // Lengths near every boundary, and some anywhere
    function integer pick_length(input integer dummy);
        integer edge_pick;
        begin
            edge_pick = pick(16);
            case (edge_pick)
                0: pick_length = 0;
                1: pick_length = 1 + pick(63);
                2: pick_length = 63 + pick(3);
                3: pick_length = 126 + pick(4);
                4: pick_length = 254 + pick(4);
                5: pick_length = 510 + pick(4);
                6: pick_length = 1022 + pick(4);
                7: pick_length = 1517 + pick(8);
                8: pick_length = 2047;
                9: pick_length = 1523 + pick(524);
                default: pick_length = 64 + pick(1459);
            endcase
            if (dummy < 0)
                pick_length = 0;
        end
    endfunction

    // Source modes
    localparam QUIET = 0;
    localparam DEVICE = 1;
    localparam DENSE = 2;

    integer mode = QUIET;
    integer read_gap = 0;
    integer aim_at_writes = 0;
    integer since_read = 0;

    // Reads in flight, checked two cycles after issue
    reg         read_valid [0:1];
    reg  [7:0]  read_addr [0:1];
    integer     read_cycle [0:1];
    integer     forwarded = 0;

    function integer counter_of(input [7:0] addr);
        begin
            counter_of = addr[7:6] * ENTRIES + addr[5:0];
        end
    endfunction

    task check_read;
        integer counter, age, hit;
        begin
            if (read_valid[1]) begin
                reads = reads + 1;
                counter = counter_of(read_addr[1]);
                hit = 0;
                for (age = 0; age <= LAG && age <= read_cycle[1]; age = age + 1)
                    if (rd_data === history[counter * HISTORY +
                                           (read_cycle[1] - age) % HISTORY])
                        hit = 1;
                if (!hit) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("FAIL read port %0d entry %0d: 0x%016x, expected 0x%016x at cycle %0d",
                                 read_addr[1][7:6], read_addr[1][5:0], rd_data,
                                 history[counter * HISTORY + read_cycle[1] % HISTORY],
                                 read_cycle[1]);
                end
            end
        end
    endtask

    // Model the block RAM's read during a write to the same word as unknown
    always @(posedge clk) begin
        if (rd && dut.d_write && dut.d_addr == rd_addr) begin
            forwarded = forwarded + 1;
            #1 dut.ram_word = {64{1'bx}};
        end
    end

    integer causes_mac [0:6];
    integer port, choice;

    // One cycle of stimulus, driven on the falling edge
    task step;
        integer length, cause, dest, fcs_bad, control;
        begin
            @(negedge clk);
            check_read;
            read_valid[1] = read_valid[0];
            read_addr[1] = read_addr[0];
            read_cycle[1] = read_cycle[0];

            stat_take = 4'd0;
            pause_sent = 4'd0;
            adm_frame = 4'd0;
            mac_drop = 4'd0;
            vlan_drop = 4'd0;
            adm_drop = 4'd0;
            rd = 1'b0;

            for (port = 0; port < 4; port = port + 1) begin
                if ((mode == DEVICE && pick(3) == 0) || mode == DENSE) begin
                    stat_take[port] = 1'b1;
                    length = pick_length(0);
                    cause = pick(8) == 0 ? 10 : pick(8) == 0 ? 3 : pick(13);
                    dest = pick(3);
                    fcs_bad = pick(4) == 0;
                    control = pick(4) == 0 ? 1 + pick(2) : 0;
                    stat_cause[4*port +: 4] = cause;
                    stat_length[11*port +: 11] = length;
                    stat_dest[2*port +: 2] = dest;
                    stat_fcs_bad[port] = fcs_bad;
                    stat_control[2*port +: 2] = control;
                    count_status(port, cause, length, dest, fcs_bad, control);
                end
                if ((mode == DEVICE && pick(4) == 0) || (mode == DENSE && pick(2) == 0)) begin
                    adm_frame[port] = 1'b1;
                    length = 64 + pick(1459);
                    adm_bytes[11*port +: 11] = length;
                    count(port, 2, 1);
                    count(port, 3, length);
                end
                if ((mode == DEVICE && pick(5) == 0) || mode == DENSE) begin
                    choice = pick(3);
                    if (choice == 0) begin
                        mac_drop[port] = 1'b1;
                        cause = causes_mac[pick(7)];
                        mac_cause[4*port +: 4] = cause;
                    end else if (choice == 1) begin
                        vlan_drop[port] = 1'b1;
                        cause = pick(3) == 2 ? 11 : 5 + pick(2);
                        vlan_cause[4*port +: 4] = cause;
                    end else begin
                        adm_drop[port] = 1'b1;
                        cause = pick(4) == 3 ? 13 : 7 + pick(3);
                        adm_cause[4*port +: 4] = cause;
                    end
                    count(port, 21 + cause, 1);
                end
                if ((mode == DEVICE && pick(50) == 0) || (mode == DENSE && pick(2) == 0)) begin
                    pause_sent[port] = 1'b1;
                    count(port, 20, 1);
                end
            end

            // Host reads, some aimed at a write landing on the same edge
            read_valid[0] = 1'b0;
            if (since_read < SPACING) begin
                since_read = since_read + 1;
            end else if (aim_at_writes && dut.d_write) begin
                rd = 1'b1;
                rd_addr = dut.d_addr;
            end else if (read_gap > 0 && pick(read_gap) == 0) begin
                rd = 1'b1;
                rd_addr = {pick(4), 6'd0} + pick(ENTRIES);
            end
            if (rd) begin
                since_read = 1;
                read_valid[0] = 1'b1;
                read_addr[0] = rd_addr;
                read_cycle[0] = cycle;
            end

            for (index = 0; index < COUNTERS; index = index + 1)
                history[index * HISTORY + cycle % HISTORY] = expected[index];
            cycle = cycle + 1;
        end
    endtask

    task run(input integer cycles);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                step;
        end
    endtask

    task result(input [8*56-1:0] name);
        begin
            if (errors == 0 && reads > 0) begin
                passed = passed + 1;
                $display("pass %0s (%0d reads)", name, reads);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d of %0d reads wrong)", name, errors, reads);
            end
            errors = 0;
            reads = 0;
        end
    endtask

    // Let the pipeline and every pending sum drain, then read every
    // counter, which must now be exact
    task read_all;
        integer p, e;
        begin
            mode = QUIET;
            read_gap = 0;
            aim_at_writes = 0;
            run(LAG + 10);
            for (p = 0; p < 4; p = p + 1)
                for (e = 0; e < ENTRIES; e = e + 1) begin
                    @(negedge clk);
                    rd = 1'b1;
                    rd_addr = {p[1:0], e[5:0]};
                    @(negedge clk);
                    rd = 1'b0;
                    @(negedge clk);
                    reads = reads + 1;
                    if (rd_data !== expected[p * ENTRIES + e]) begin
                        errors = errors + 1;
                        if (errors <= 5)
                            $display("FAIL port %0d entry %0d: 0x%016x, expected 0x%016x",
                                     p, e, rd_data, expected[p * ENTRIES + e]);
                    end
                end
        end
    endtask

    // Put a value into a counter's storage and the model
    task deposit(input integer p, input integer e, input [63:0] value);
        begin
            dut.counts[{p[1:0], e[5:0]}] = value;
            expected[p * ENTRIES + e] = value;
            fill_history(p * ENTRIES + e);
        end
    endtask

    integer p, e;

    initial begin
        causes_mac[0] = 0; causes_mac[1] = 1; causes_mac[2] = 2; causes_mac[3] = 3;
        causes_mac[4] = 4; causes_mac[5] = 10; causes_mac[6] = 12;
        read_valid[0] = 1'b0;
        read_valid[1] = 1'b0;
        clear_expected;

        $display("== clear and sweep");
        repeat (20) @(negedge clk);
        clear = 1'b0;
        read_gap = 3;
        run(300);
        read_all;
        result("every counter zero after the sweep");

        $display("== random events, %0d cycles", RANDOM_CYCLES);
        mode = DEVICE;
        read_gap = 6;
        run(RANDOM_CYCLES);
        result("host reads during updates");
        read_all;
        result("counters after random events");

        $display("== every entry every cycle, %0d cycles", DENSE_CYCLES);
        mode = DENSE;
        read_gap = 3;
        run(DENSE_CYCLES);
        result("host reads during dense updates");
        read_all;
        result("counters after dense events");

        $display("== reads meeting a write of the same counter");
        mode = DEVICE;
        aim_at_writes = 1;
        run(AIM_CYCLES);
        result("reads meeting a write");
        if (forwarded > AIM_CYCLES / 200) begin
            passed = passed + 1;
            $display("pass %0d reads met a write on the same edge", forwarded);
        end else begin
            failed = failed + 1;
            $display("FAIL only %0d reads met a write on the same edge", forwarded);
        end
        read_all;
        result("counters after reads meeting writes");

        $display("== counters across 2^32");
        for (p = 0; p < 4; p = p + 1)
            for (e = 0; e < ENTRIES; e = e + 1)
                deposit(p, e, 64'h0000_0000_FFFF_FFFF - pick(3000) +
                              ({32'd0, pick(3)} << 32));
        deposit(2, 1, 64'hFFFF_FFFF_FFFF_FF00);
        mode = DENSE;
        read_gap = 3;
        run(DENSE_CYCLES);
        result("host reads across 2^32");
        read_all;
        result("counters across 2^32 and 2^64");

        $display("== clear in mid-traffic");
        mode = DEVICE;
        read_gap = 6;
        run(RANDOM_CYCLES / 10);
        @(negedge clk);
        clear = 1'b1;
        mode = QUIET;
        read_gap = 0;
        read_valid[0] = 1'b0;
        read_valid[1] = 1'b0;
        rd = 1'b0;
        stat_take = 4'd0; adm_frame = 4'd0; pause_sent = 4'd0;
        mac_drop = 4'd0; vlan_drop = 4'd0; adm_drop = 4'd0;
        repeat (16) @(negedge clk);
        clear_expected;
        @(posedge clk);
        #1 clear = 1'b0;
        mode = DENSE;
        read_gap = 2;
        run(400);
        result("reads during the sweep after a clear");
        read_all;
        result("events from the first cycle after a clear");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
