// Backlog scanner testbench

`timescale 1ns / 1ps

module tb_backlog_scan;

    // Edges from an event to the first handshake that can carry it, from a
    // pick to its handshake, and from the latched group bits to the handshake
    localparam SEEN = 7;
    localparam PICK_LAG = 2;
    localparam KIND_LAG = 5;

    // Rising picks in a row before a waiting changed VOQ gets one
    localparam RISING_TURNS = 3;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #6.667 clk = !clk;

    integer passed = 0;
    integer failed = 0;
    integer edge_count = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at edge %0d: %0s", edge_count, what);
            end
        end
    endtask

    reg  [3:0]  backlog_valid = 4'd0;
    reg  [35:0] backlog_voq = 36'd0;
    reg  [47:0] backlog_cells = 48'd0;
    reg  [3:0]  backlog_was_empty = 4'd0;
    reg         report_ready = 1'b1;
    wire        report_valid;
    wire [8:0]  report_voq;
    wire [11:0] report_cells;

    backlog_scan dut (
        .clk(clk), .rst(rst),
        .backlog_valid(backlog_valid), .backlog_voq(backlog_voq),
        .backlog_cells(backlog_cells), .backlog_was_empty(backlog_was_empty),
        .report_valid(report_valid), .report_ready(report_ready),
        .report_voq(report_voq), .report_cells(report_cells));

    // Model of every VOQ
    reg  [11:0] backlog [0:511];
    reg  [11:0] previous [0:511];
    integer     last_event [0:511];
    reg         last_rising [0:511];
    integer     rising_since [0:511];
    integer     changed_since [0:511];
    reg  [11:0] last_report [0:511];
    integer     reported_at [0:511];

    integer order_errors = 0;
    integer value_errors = 0;
    integer reports = 0;
    integer rising_reports = 0;
    integer changed_reports = 0;
    integer sweep_reports = 0;
    reg     check_order = 1'b1;
    reg     check_value = 1'b1;
    integer last_voq = 0;
    integer run_length = 0;
    integer since_changed = 0;

    integer v, w, b;

    // Reports recorded for the directed cases
    integer     trace_count = 64;
    integer     trace_voq [0:63];
    reg  [11:0] trace_cells [0:63];
    reg     older_rising, older_changed;

    always @(posedge clk) begin
        edge_count = edge_count + 1;

        // Reports taken at this edge
        if (!rst && report_valid && report_ready) begin
            v = report_voq;
            older_rising = 1'b0;
            older_changed = 1'b0;
            for (w = 0; w < 512; w = w + 1) begin
                if (w != v && rising_since[w] >= 0 && rising_since[w] <= edge_count - SEEN)
                    older_rising = 1'b1;
                if (w != v && changed_since[w] >= 0 && changed_since[w] <= edge_count - SEEN)
                    older_changed = 1'b1;
            end
            // Skip the order check of a VOQ changed after its pick
            // A changed VOQ may pass waiting rising ones only after
            // RISING_TURNS other reports
            if (last_event[v] >= edge_count - KIND_LAG) begin
                changed_reports = changed_reports + 1;
                since_changed = since_changed + 1;
            end else if (rising_since[v] >= 0) begin
                rising_reports = rising_reports + 1;
                since_changed = since_changed + 1;
            end else if (changed_since[v] >= 0) begin
                changed_reports = changed_reports + 1;
                if (check_order && older_rising && since_changed < RISING_TURNS) begin
                    order_errors = order_errors + 1;
                    if (order_errors < 4)
                        $display("FAIL at edge %0d: VOQ %0d reported while one changed from empty waits", edge_count, v);
                end
                since_changed = 0;
            end else begin
                since_changed = since_changed + 1;
                sweep_reports = sweep_reports + 1;
                if (check_order && (older_rising || older_changed)) begin
                    order_errors = order_errors + 1;
                    if (order_errors < 4)
                        $display("FAIL at edge %0d: sweep of VOQ %0d while a changed VOQ waits", edge_count, v);
                end
            end

            if (check_value && report_cells != backlog[v]
                && !(last_event[v] >= edge_count - PICK_LAG && report_cells == previous[v])) begin
                value_errors = value_errors + 1;
                if (value_errors < 4)
                    $display("FAIL at edge %0d: VOQ %0d reported %0d, backlog %0d", edge_count, v,
                             report_cells, backlog[v]);
            end

            // Queue an event after the read again, of its own kind
            if (last_event[v] < edge_count - PICK_LAG) begin
                rising_since[v] = -1;
                changed_since[v] = -1;
            end else begin
                rising_since[v] = last_rising[v] ? last_event[v] : -1;
                changed_since[v] = last_event[v];
            end
            last_report[v] = report_cells;
            reported_at[v] = edge_count;
            if (trace_count < 64) begin
                trace_voq[trace_count] = v;
                trace_cells[trace_count] = report_cells;
                trace_count = trace_count + 1;
            end
            run_length = (v == (last_voq + 1) % 512) ? run_length + 1 : 0;
            last_voq = v;
            reports = reports + 1;
        end

        // Events taken at this edge
        if (!rst) begin
            for (b = 0; b < 4; b = b + 1) begin
                if (backlog_valid[b]) begin
                    v = backlog_voq[9*b +: 9];
                    previous[v] = backlog[v];
                    backlog[v] = backlog_cells[12*b +: 12];
                    last_event[v] = edge_count;
                    last_rising[v] = backlog_was_empty[b] && backlog[v] != 12'd0;
                    changed_since[v] = (changed_since[v] >= 0) ? changed_since[v] : edge_count;

                    // Keep a VOQ that rose marked rising until its report
                    if (last_rising[v] && rising_since[v] < 0)
                        rising_since[v] = edge_count;
                end
            end
        end
    end

    // Random events, at most one per bank per cycle and none on a VOQ
    // changed in the last four edges
    integer event_rate = 0;
    integer stall_rate = 0;
    integer rising_bias = 0;
    reg [8:0]  pick;
    reg [11:0] cells;

    reg directed = 1'b0;

    always @(negedge clk) if (!directed) begin
        backlog_valid = 4'd0;
        for (b = 0; b < 4; b = b + 1) begin
            pick = (($urandom % 128) << 2) | b;
            if (($urandom % 100) < event_rate && last_event[pick] < edge_count - 4) begin
                if (($urandom % 100) < rising_bias)
                    cells = (backlog[pick] == 0) ? 1 + $urandom % 24 : 0;
                else
                    cells = $urandom % 2561;
                backlog_valid[b] = 1'b1;
                backlog_voq[9*b +: 9] = pick;
                backlog_cells[12*b +: 12] = cells;
                backlog_was_empty[b] = (backlog[pick] == 12'd0);
            end
        end
        report_ready = ($urandom % 100) >= stall_rate;
    end

    task quiet_check(input [8*40-1:0] name);
        integer stale;
        begin
            // Wait for the lists to drain, since the two can hold 1,024
            // entries between them
            event_rate = 0;
            stall_rate = 0;
            repeat (1700) @(posedge clk);
            stale = 0;
            for (v = 0; v < 512; v = v + 1)
                if (last_report[v] != backlog[v])
                    stale = stale + 1;
            $display("%0s: %0d reports (%0d from empty, %0d changed, %0d sweep), %0d stale VOQs",
                     name, reports, rising_reports, changed_reports, sweep_reports, stale);
            check(stale == 0, "last report of every VOQ equals its backlog");
            if (run_length < 500)
                $display("  sweep run of %0d VOQs", run_length);
            check(run_length >= 500, "quiet link gives a plain sweep");
        end
    endtask

    // Drive one event on bank B at the next falling edge, for one cycle
    task directed_event(input integer bank, input integer voq, input integer new_cells,
                        input was_empty);
        begin
            backlog_valid[bank] = 1'b1;
            backlog_voq[9*bank +: 9] = voq;
            backlog_cells[12*bank +: 12] = new_cells;
            backlog_was_empty[bank] = was_empty;
        end
    endtask

    task directed_edge;
        begin
            @(negedge clk);
            backlog_valid = 4'd0;
        end
    endtask

    // Position of VOQ V in the trace, or -1
    function integer traced(input integer voq, input integer from);
        integer i;
        begin
            traced = -1;
            for (i = trace_count - 1; i >= from; i = i - 1)
                if (trace_voq[i] == voq)
                    traced = i;
        end
    endfunction

    function integer trace_hits(input integer voq);
        integer i;
        begin
            trace_hits = 0;
            for (i = 0; i < trace_count; i = i + 1)
                if (trace_voq[i] == voq)
                    trace_hits = trace_hits + 1;
        end
    endfunction

    // Four banks change in one cycle, each from empty
    task four_at_once;
        integer base, first, i, hits, in_time;
        begin
            directed = 1'b1;
            @(negedge clk);
            backlog_valid = 4'd0;
            report_ready = 1'b1;
            repeat (20) @(posedge clk);
            base = ((dut.sweep + 9'd256) % 512) & 9'h1FC;
            @(negedge clk);
            trace_count = 0;
            for (b = 0; b < 4; b = b + 1)
                directed_event(b, base + b, 7 + b, backlog[base + b] == 12'd0);
            first = edge_count;
            directed_edge;
            repeat (14) @(posedge clk);
            hits = 0;
            in_time = 1;
            for (b = 0; b < 4; b = b + 1) begin
                i = traced(base + b, 0);
                if (i >= 0 && trace_cells[i] == 7 + b)
                    hits = hits + 1;
                if (i < 0 || i > 7)
                    in_time = 0;
                $display("  VOQ %0d is report %0d after the event", base + b, i);
            end
            $display("four at once: VOQs %0d to %0d, %0d of 4 reported with their new backlog",
                     base, base + 3, hits);
            check(hits == 4, "four simultaneous events each give a report");
            check(in_time == 1, "the four reports come within eight handshakes");
            directed = 1'b0;
        end
    endtask

    // A VOQ changes twice more while it waits in the lists behind a stall
    task change_while_queued;
        integer again, other, plain, i_again, i_other, i_plain;
        begin
            directed = 1'b1;
            @(negedge clk);
            backlog_valid = 4'd0;
            report_ready = 1'b1;
            repeat (20) @(posedge clk);
            again = (((dut.sweep + 9'd256) % 512) & 9'h1FC) | 1;
            other = (again + 8) ^ 3;
            plain = (again + 16) ^ 2;
            @(negedge clk);
            report_ready = 1'b0;
            repeat (4) @(negedge clk);
            trace_count = 0;
            directed_event(3, plain, backlog[plain] + 1, 1'b0);
            directed_edge;
            repeat (5) @(negedge clk);
            directed_event(1, again, 0, backlog[again] == 12'd0);
            directed_edge;
            repeat (5) @(negedge clk);
            directed_event(1, again, 5, 1'b1);
            directed_edge;
            repeat (5) @(negedge clk);
            directed_event(1, again, 9, 1'b0);
            directed_edge;
            repeat (5) @(negedge clk);
            directed_event(1, again, 12, 1'b0);
            directed_event(2, other, 3, backlog[other] == 12'd0);
            directed_edge;
            repeat (4) @(negedge clk);
            trace_count = 0;
            report_ready = 1'b1;
            repeat (14) @(posedge clk);
            i_again = traced(again, 0);
            i_other = traced(other, 0);
            i_plain = traced(plain, 0);
            $display("changed while queued: VOQ %0d reported %0d times, at %0d with %0d; VOQ %0d at %0d; VOQ %0d at %0d",
                     again, trace_hits(again), i_again, (i_again >= 0) ? trace_cells[i_again] : 0,
                     other, i_other, plain, i_plain);
            check(trace_hits(again) == 1, "a VOQ changed three times while queued is reported once");
            check(i_again >= 0 && trace_cells[i_again] == 12, "the report carries the latest backlog");
            check(i_other >= 0 && i_plain >= 0 && i_other < i_plain, "a VOQ from empty goes ahead of one only changed");
            check(i_again >= 0 && i_plain >= 0 && i_again < i_plain,
                  "a VOQ that rose and changed again still goes ahead of one only changed");
            directed = 1'b0;
        end
    endtask

    // Flood the changed lists while rising VOQs keep arriving, and send one
    // VOQ a change that is not from empty before its rising pick
    localparam FLOOD_ROWS = 96;
    localparam STREAM_ROWS = 32;

    task flood_with_rising;
        integer row, cycle, voq, first, last_edge, oldest, waiting, age, bound, late, rose_at;
        reg [11:0] next_cells [0:3];
        begin
            directed = 1'b1;
            @(negedge clk);
            backlog_valid = 4'd0;
            report_ready = 1'b1;

            // Give every flood VOQ a backlog, so that its next change is
            // not from empty, and empty VOQ 41
            for (row = STREAM_ROWS; row < 128; row = row + 1) begin
                for (b = 0; b < 4; b = b + 1)
                    if (backlog[row * 4 + b] == 12'd0)
                        directed_event(b, row * 4 + b, 3, 1'b1);
                directed_edge;
            end
            if (backlog[41] != 12'd0)
                directed_event(1, 41, 0, 1'b0);
            directed_edge;
            repeat (1200) @(posedge clk);

            // Change every flood VOQ, one row per cycle
            @(negedge clk);
            first = edge_count;
            for (row = STREAM_ROWS; row < 128; row = row + 1) begin
                for (b = 0; b < 4; b = b + 1)
                    directed_event(b, row * 4 + b, backlog[row * 4 + b] + 1, 1'b0);
                directed_edge;
            end
            last_edge = edge_count;

            // Empty and refill the stream VOQs in every other cycle, so
            // rising entries never run out. VOQ 41 stays out of the stream,
            // and changes again two cycles after it rises.
            rose_at = -1;
            for (cycle = 0; cycle < 6000; cycle = cycle + 1) begin
                row = (cycle / 2) % STREAM_ROWS;
                for (b = 0; b < 4; b = b + 1) begin
                    voq = row * 4 + b;
                    next_cells[b] = (backlog[voq] == 12'd0) ? 5 + b : 12'd0;
                    if (cycle % 2 == 0 && voq != 41)
                        directed_event(b, voq, next_cells[b], backlog[voq] == 12'd0);
                end
                if (cycle == 2001) begin
                    directed_event(1, 41, 7, 1'b1);
                    rose_at = edge_count + 1;
                end
                if (cycle == 2003)
                    directed_event(1, 41, 9, 1'b0);
                directed_edge;
            end

            // Age of the oldest flood change at its report
            // Each changed pick follows at most RISING_TURNS rising picks
            // and two more while its bank ends its last pick and clear
            bound = (RISING_TURNS + 3) * 4 * (128 - STREAM_ROWS) + 40;
            oldest = 0;
            waiting = 0;
            for (row = STREAM_ROWS; row < 128; row = row + 1)
                for (b = 0; b < 4; b = b + 1) begin
                    voq = row * 4 + b;
                    if (reported_at[voq] < first) begin
                        waiting = waiting + 1;
                    end else begin
                        age = reported_at[voq] - first;
                        if (age > oldest)
                            oldest = age;
                    end
                end
            $display("flood: %0d changed VOQs in %0d cycles, %0d unreported, oldest reported %0d cycles after the first change, bound %0d",
                     4 * (128 - STREAM_ROWS), last_edge - first, waiting, oldest, bound);
            check(waiting == 0, "every changed VOQ is reported while rising VOQs keep arriving");
            check(oldest <= bound, "the oldest change is reported within its share of picks");

            late = (reported_at[41] > rose_at) ? reported_at[41] - rose_at : -1;
            $display("rose then changed: VOQ 41 rose at edge %0d, reported %0d cycles later with %0d",
                     rose_at, late, last_report[41]);
            check(late >= 0 && late <= 4 * STREAM_ROWS * (RISING_TURNS + 1) / RISING_TURNS + 40
                  && last_report[41] == 9, "a VOQ that rose, then changed, is reported by its rising pick");
            directed = 1'b0;
        end
    endtask

    // Count changed picks that report nothing
    integer empty_changed = 0;

    always @(posedge clk)
        if (!rst && dut.advance && dut.read_consume && dut.read_kind == 2'd1 && !dut.report_ok)
            empty_changed = empty_changed + 1;

    // Leave stale changed entries in bank 0, from VOQs that emptied and then
    // rose again before either report, then change one more VOQ of bank 0.
    // Every VOQ of the other banks then rises once, so rising picks keep
    // coming, and the report FIFO takes one report in six cycles, about the
    // link's pace at 65 bytes. No VOQ changes while its changed pick is
    // held, so no changed pick may report nothing.
    localparam STALE_ROWS = 96;
    localparam REPORT_PACE = 6;

    task stale_changed;
        integer row, cycle, voq, live, changed_at, reports_at, waited, empty_before, bound;
        reg     order_was, value_was;
        begin
            order_was = check_order;
            value_was = check_value;
            directed = 1'b1;
            @(negedge clk);
            backlog_valid = 4'd0;
            report_ready = 1'b1;
            live = 4 * 20;

            // Give the stale VOQs and the live one a backlog, and empty the
            // other banks
            for (row = 0; row < 128; row = row + 1) begin
                if (row >= 128 - STALE_ROWS && backlog[row * 4] == 12'd0)
                    directed_event(0, row * 4, 3, 1'b1);
                for (b = 1; b < 4; b = b + 1)
                    if (backlog[row * 4 + b] != 12'd0)
                        directed_event(b, row * 4 + b, 0, 1'b0);
                directed_edge;
            end
            if (backlog[live] == 12'd0)
                directed_event(0, live, 2, 1'b1);
            directed_edge;
            repeat (1200) @(posedge clk);

            // Empty and refill each stale VOQ with the reports held back,
            // once the held picks are sweep picks. Values are not checked,
            // because the held reports are older than the stall.
            @(negedge clk);
            report_ready = 1'b0;
            check_value = 1'b0;
            check_order = 1'b0;
            repeat (10) @(negedge clk);
            for (row = 128 - STALE_ROWS; row < 128; row = row + 1) begin
                directed_event(0, row * 4, 0, 1'b0);
                directed_edge;
            end
            for (row = 128 - STALE_ROWS; row < 128; row = row + 1) begin
                directed_event(0, row * 4, 4, 1'b1);
                directed_edge;
            end
            directed_event(0, live, backlog[live] + 1, 1'b0);
            changed_at = edge_count + 1;
            reports_at = reports;
            empty_before = empty_changed;
            directed_edge;

            // Raise the VOQs of banks 1 to 3 one row every other cycle until
            // the live VOQ is reported
            waited = -1;
            for (cycle = 0; cycle < 40000 && waited < 0; cycle = cycle + 1) begin
                report_ready = (cycle % REPORT_PACE) == 0;
                row = cycle / 2;
                for (b = 1; b < 4; b = b + 1)
                    if (cycle % 2 == 0 && row < 128)
                        directed_event(b, row * 4 + b, 5, 1'b1);
                directed_edge;
                if (reported_at[live] >= changed_at)
                    waited = reports - reports_at;
            end
            report_ready = 1'b1;
            check_value = value_was;
            check_order = order_was;

            // Each stale drop takes three cycles, and a rising pick of its
            // bank held by the report FIFO can delay it by REPORT_PACE more.
            // The live VOQ then waits for its share after RISING_TURNS rising
            // picks and two more while its bank is busy.
            bound = STALE_ROWS * (3 + REPORT_PACE) / REPORT_PACE + RISING_TURNS + 2 + 8;
            $display("stale changed: %0d stale entries ahead, live VOQ %0d reported after %0d reports (bound %0d), %0d changed picks reported nothing",
                     STALE_ROWS, live, waited, bound, empty_changed - empty_before);
            check(waited >= 0 && waited <= bound, "a changed VOQ behind stale entries waits for its share only");
            check(empty_changed == empty_before, "no changed pick reports nothing");
            directed = 1'b0;
        end
    endtask

    initial begin
        for (v = 0; v < 512; v = v + 1) begin
            backlog[v] = 12'd0;
            previous[v] = 12'd0;
            last_event[v] = -100;
            last_rising[v] = 1'b0;
            rising_since[v] = -1;
            changed_since[v] = -1;
            last_report[v] = 12'hFFF;
            reported_at[v] = -1;
        end

        repeat (4) @(posedge clk);
        rst = 1'b0;

        $display("== sweep after reset");
        repeat (600) @(posedge clk);
        check(reports >= 512, "a report every cycle with the FIFO ready");
        quiet_check("after reset");

        $display("== events on all banks, FIFO always ready");
        order_errors = 0;
        value_errors = 0;
        event_rate = 30;
        rising_bias = 40;
        repeat (20000) @(posedge clk);
        check(order_errors == 0, "from-empty, then changed, then sweep");
        check(value_errors == 0, "each report carries the backlog when it is made");
        quiet_check("busy banks");

        $display("== heavy events, more than one report per cycle can carry");
        order_errors = 0;
        value_errors = 0;
        event_rate = 90;
        rising_bias = 20;
        repeat (20000) @(posedge clk);
        check(order_errors == 0, "order kept under overload");
        check(value_errors == 0, "values kept under overload");
        quiet_check("overload");

        $display("== report FIFO stalls");
        check_order = 1'b0;
        check_value = 1'b0;
        event_rate = 40;
        stall_rate = 60;
        repeat (20000) @(posedge clk);
        stall_rate = 0;
        check_value = 1'b1;
        quiet_check("stalls");

        $display("== four banks in one cycle");
        four_at_once;
        quiet_check("four at once");

        $display("== VOQ changing again while queued");
        change_while_queued;
        quiet_check("changed while queued");

        $display("== changed VOQs flooded while rising ones arrive");
        flood_with_rising;
        quiet_check("flood");

        $display("== stale changed entries ahead of a changed VOQ");
        stale_changed;
        quiet_check("stale changed");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
