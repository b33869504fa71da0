// VOQ backlog report scanner

module backlog_scan (
    input  wire        clk,
    input  wire        rst,

    input  wire [3:0]  backlog_valid,
    // The class bits of each bank's VOQ equal the bank number
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0] backlog_voq,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [47:0] backlog_cells,
    input  wire [3:0]  backlog_was_empty,

    output reg         report_valid,
    input  wire        report_ready,
    output reg  [8:0]  report_voq,
    output reg  [11:0] report_cells
);

    localparam BANKS = 4;

    localparam [1:0] KIND_RISING  = 2'd0;
    localparam [1:0] KIND_CHANGED = 2'd1;
    localparam [1:0] KIND_SWEEP   = 2'd2;

    // Rising picks in a row before a waiting changed VOQ gets one
    localparam [1:0] RISING_TURNS = 2'd3;

    integer k;

    // Pipeline stall, from a register. A report that finds the output
    // full waits in the spare register, so report_ready reaches only the
    // output registers and never the scanner's tables.
    reg  spare_valid;
    reg  [8:0]  spare_voq;
    reg  [11:0] spare_cells;
    wire advance = !spare_valid;

    // Clear every table after reset
    reg       init_active;
    reg [6:0] init_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init_active <= 1'b1;
            init_index <= 7'd0;
        end else if (init_active) begin
            init_index <= init_index + 7'd1;
            if (init_index == 7'd127)
                init_active <= 1'b0;
        end
    end

    // Pick stage
    reg       pick_valid;
    reg [1:0] pick_kind;
    reg [1:0] pick_bank;
    reg [6:0] pick_index;
    reg [8:0] sweep;

    wire consume = advance && pick_valid;
    wire clear_pick = consume && pick_kind != KIND_SWEEP;
    wire [1:0] clear_bit = (pick_kind == KIND_RISING) ? 2'b01 : 2'b10;

    // Per-bank results for the picker and the read stage
    wire [BANKS-1:0] has_changed, rising_open, changed_open;
    wire [BANKS-1:0] list_rising, list_changed;
    wire [6:0]       rising_head [0:BANKS-1];
    wire [6:0]       changed_head [0:BANKS-1];
    wire [14:0]      picked_row [0:BANKS-1];
    wire [1:0]       deferred_mask [0:BANKS-1];

    // Choose the kind and bank of the next pick, turning from the last bank
    function [3:0] next_bank(input [3:0] ready, input [1:0] last);
        integer step;
        reg [1:0] turn;
        reg       found;
        begin
            next_bank = 4'd0;
            found = 1'b0;
            for (step = 1; step <= 4; step = step + 1) begin
                turn = last + step[1:0];
                if (ready[turn] && !found) begin
                    next_bank[turn] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    function [1:0] bank_number(input [3:1] one_hot);
        bank_number = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
    endfunction

    // Turn each list over the banks on its own. The changed list waits for
    // its next bank rather than passing it, because between rising picks
    // the same banks would be passed every time.
    reg  [1:0] last_rising_bank, last_changed_bank;
    reg  [3:0] pick_list_bank;
    wire [3:0] list_next;
    wire [3:0] rising_turn = next_bank(rising_open, last_rising_bank);
    wire [3:0] changed_turn = next_bank(has_changed, last_changed_bank) & changed_open;
    wire       any_rising = |list_rising;
    wire       any_changed = |list_changed;

    // Give the changed list one pick after every RISING_TURNS rising picks
    // made while it waits
    reg  [1:0] rising_run;
    wire       changed_due = rising_run == RISING_TURNS && |changed_turn;
    wire       use_rising = any_rising && !changed_due;
    wire       use_changed = any_changed && !use_rising;

    // Hold back the sweep while a skipped sweep pick steps it back
    wire       step_back;
    reg  [8:0] read_voq;

    reg  [6:0] rising_index, changed_index;

    always @(*) begin
        rising_index = 7'd0;
        changed_index = 7'd0;
        for (k = 0; k < BANKS; k = k + 1) begin
            rising_index = rising_index | (rising_head[k] & {7{rising_turn[k]}});
            changed_index = changed_index | (changed_head[k] & {7{changed_turn[k]}});
        end
    end

    wire       choose_valid = use_rising ? |rising_turn : use_changed ? |changed_turn : !step_back;
    wire [1:0] choose_kind = use_rising ? KIND_RISING : use_changed ? KIND_CHANGED : KIND_SWEEP;
    wire [3:0] choose_list = use_rising ? rising_turn : use_changed ? changed_turn : 4'd0;
    wire [1:0] choose_bank = use_rising | use_changed ? bank_number(choose_list[3:1]) : sweep[1:0];
    wire [6:0] choose_index = use_rising ? rising_index : use_changed ? changed_index : sweep[8:2];

    // Start the sweep one cycle behind the table clear, which runs four
    // times as fast
    wire       cleared = !init_active || init_index != 7'd0;
    wire       take_pick = advance && choose_valid && cleared;
    wire [3:0] pop_rising = {4{advance && cleared && use_rising}} & rising_turn;
    wire [3:0] pop_changed = {4{advance && cleared && use_changed}} & changed_turn;
    assign list_next = advance ? (take_pick ? choose_list : 4'd0) : pick_list_bank;

    // Read the picked row
    wire [14:0] row = picked_row[pick_bank];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pick_valid <= 1'b0;
            pick_kind <= KIND_SWEEP;
            pick_bank <= 2'd0;
            pick_index <= 7'd0;
            sweep <= 9'd0;
            last_rising_bank <= 2'd0;
            last_changed_bank <= 2'd0;
            pick_list_bank <= 4'd0;
            rising_run <= 2'd0;
        end else if (advance) begin
            pick_valid <= take_pick;
            pick_kind <= choose_kind;
            pick_bank <= choose_bank;
            pick_index <= choose_index;
            pick_list_bank <= list_next;
            if (take_pick && choose_kind == KIND_RISING)
                last_rising_bank <= choose_bank;
            if (take_pick && choose_kind == KIND_CHANGED)
                last_changed_bank <= choose_bank;
            if (!any_changed || (take_pick && choose_kind == KIND_CHANGED))
                rising_run <= 2'd0;
            else if (take_pick && choose_kind == KIND_RISING && rising_run != RISING_TURNS)
                rising_run <= rising_run + 2'd1;

            // A skipped sweep VOQ is still queued in a list, so no sweep
            // pick is made in that cycle and the sweep steps back
            if (step_back)
                sweep <= read_voq;
            else if (take_pick && choose_kind == KIND_SWEEP)
                sweep <= sweep + 9'd1;
        end
    end

    // Register the read row and decide on the report from it. An event in
    // the read cycle is queued again, so the older value can be reported.
    reg        read_consume;
    reg [1:0]  read_kind;
    reg [2:0]  read_flags;
    reg [1:0]  read_mask;
    reg [11:0] read_cells;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_consume <= 1'b0;
            read_kind <= KIND_SWEEP;
            read_flags <= 3'd0;
            read_mask <= 2'd0;
            read_voq <= 9'd0;
            read_cells <= 12'd0;
        end else if (advance) begin
            read_consume <= consume;
            read_kind <= pick_kind;
            read_flags <= row[2:0];
            read_mask <= deferred_mask[pick_bank];
            read_voq <= {pick_index, pick_bank};
            read_cells <= row[14:3];
        end
    end

    // A bank offers its changed head only after finding that the VOQ did
    // not rise since it changed, so a changed pick reports nothing only when
    // its VOQ rises in the cycle of the pick. Its rising pick reports it.
    wire [1:0] queued = read_flags[1:0] & ~read_mask;
    wire       row_rising = read_flags[2];
    wire       sweep_skip = read_kind == KIND_SWEEP && queued != 2'b00;
    wire       report_ok = (read_kind == KIND_RISING)  ? row_rising
                         : (read_kind == KIND_CHANGED) ? !row_rising
                         : !sweep_skip;
    wire       read_valid = read_consume && report_ok;
    assign     step_back = read_consume && sweep_skip;

    // Output, with the spare register behind it
    wire output_free = !report_valid || report_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            report_valid <= 1'b0;
            report_voq <= 9'd0;
            report_cells <= 12'd0;
            spare_valid <= 1'b0;
            spare_voq <= 9'd0;
            spare_cells <= 12'd0;
        end else if (output_free) begin
            if (spare_valid) begin
                report_valid <= 1'b1;
                report_voq <= spare_voq;
                report_cells <= spare_cells;
                spare_valid <= 1'b0;
            end else begin
                report_valid <= read_valid;
                report_voq <= read_voq;
                report_cells <= read_cells;
            end
        end else if (advance && read_valid) begin
            spare_valid <= 1'b1;
            spare_voq <= read_voq;
            spare_cells <= read_cells;
        end
    end

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank

            // Each VOQ's cells, written only by events, and its state: rose
            // since its last report, queued changed, queued rising. The
            // state is read at the pick, its queued flags at the event's VOQ,
            // and its rose and rising flags at the changed list head.
            (* ram_style = "distributed" *) reg [11:0] cells_table [0:127];
            (* ram_style = "distributed" *) reg [2:0]  state_table [0:127];
            (* ram_style = "distributed" *) reg [1:0]  flag_table [0:127];
            (* ram_style = "distributed" *) reg [1:0]  head_table [0:127];
            (* ram_style = "distributed" *) reg [6:0]  rising_list [0:127];
            (* ram_style = "distributed" *) reg [6:0]  changed_list [0:127];

            reg  [6:0]  rising_first, rising_last, changed_first, changed_last;
            reg  [7:0]  rising_count, changed_count;
            reg         rising_any, changed_any;
            reg         deferred;
            reg  [6:0]  deferred_index;
            reg  [2:0]  deferred_state;

            wire        picked_here = pick_bank == b;
            wire        clear_here = clear_pick && picked_here;
            wire [2:0]  picked_state = state_table[pick_index];
            wire [2:0]  cleared_state = {picked_state[2], picked_state[1:0] & ~clear_bit};

            reg  [6:0]  rising_head_held, changed_head_held;
            reg         changed_ready;
            reg         rising_free, changed_free;

            assign rising_head[b] = rising_head_held;
            assign changed_head[b] = changed_head_held;
            assign picked_row[b] = {cells_table[pick_index], picked_state};
            assign deferred_mask[b] = (deferred && deferred_index == pick_index)
                                    ? ~deferred_state[1:0] : 2'b00;
            assign has_changed[b] = changed_ready;
            assign rising_open[b] = rising_free;
            assign changed_open[b] = changed_free;
            assign list_rising[b] = rising_any;
            assign list_changed[b] = changed_any;

            // Event of this bank
            wire        event_valid = backlog_valid[b] && !init_active;
            wire [6:0]  event_index = backlog_voq[9*b+2 +: 7];
            wire [11:0] event_cells = backlog_cells[12*b +: 12];
            wire        event_rising = backlog_was_empty[b] && event_cells != 12'd0;

            // Take back clears that are decided but not yet written
            wire        hit_clear = clear_here && pick_index == event_index;
            wire        hit_deferred = deferred && deferred_index == event_index;
            wire [1:0]  stored = flag_table[event_index];
            wire [1:0]  flags = hit_deferred ? deferred_state[1:0]
                              : hit_clear ? stored & ~clear_bit : stored;

            // Keep a VOQ that rose rising until its rising pick, and queue
            // no changed entry for it meanwhile. Its rising pick reports the
            // latest backlog.
            wire        push_rising = event_valid && event_rising && !flags[0];
            wire        push_changed = event_valid && !event_rising && flags == 2'b00;
            wire [1:0]  flags_next = flags | {push_changed, push_rising};
            wire        rising_next = event_rising || flags[0];

            // Check the changed head. A head whose VOQ rose since it was
            // queued would report nothing, so it is dropped here instead of
            // being offered to the picker. An event on the head VOQ in this
            // cycle is taken as a rise only when it is one, which may offer a
            // head that is stale for one cycle and never drops a live one.
            wire [1:0]  head_state = head_table[changed_head_held];
            wire        head_event = event_valid && event_index == changed_head_held;
            wire        head_stale = head_event ? event_rising : head_state[1];
            reg         head_new;
            reg         skip_ready;

            // Drop a stale head through the waiting clear register, while no
            // pick of this bank is in flight and no clear waits
            wire        bank_picked = pick_valid && picked_here;
            wire        skip = skip_ready && !bank_picked && !deferred && !head_event;

            // Keep a clear or a drop that lost the write port to an event
            reg deferred_next;

            always @(*) begin
                deferred_next = deferred;
                if (event_valid && hit_deferred)
                    deferred_next = 1'b0;
                else if (!event_valid && deferred)
                    deferred_next = 1'b0;
                if ((event_valid && clear_here && !hit_clear) || skip)
                    deferred_next = 1'b1;
            end

            // Write the state: reset clear, event, waiting clear, new clear
            reg        write;
            reg [6:0]  write_index;
            reg [2:0]  write_state;

            always @(*) begin
                write = 1'b1;
                write_index = event_index;
                write_state = {rising_next, flags_next};
                if (init_active) begin
                    write_index = init_index;
                    write_state = 3'd0;
                end else if (event_valid) begin
                    write_state = {rising_next, flags_next};
                end else if (deferred) begin
                    write_index = deferred_index;
                    write_state = deferred_state;
                end else if (clear_here) begin
                    write_index = pick_index;
                    write_state = cleared_state;
                end else begin
                    write = 1'b0;
                end
            end

            always @(posedge clk) begin
                if (init_active)
                    cells_table[init_index] <= 12'd0;
                else if (event_valid)
                    cells_table[event_index] <= event_cells;
                if (write) begin
                    state_table[write_index] <= write_state;
                    flag_table[write_index] <= write_state[1:0];
                    head_table[write_index] <= {write_state[2], write_state[0]};
                end
                if (push_rising)
                    rising_list[rising_last] <= event_index;
                if (push_changed)
                    changed_list[changed_last] <= event_index;

                // Hold each list head in a register, so that the pick never
                // waits for a list read. A head is ready one cycle after its
                // list pointer settles, and a bank is never picked in two
                // cycles running, so no pick is lost.
                rising_head_held <= rising_list[rising_first];
                changed_head_held <= changed_list[changed_first];
            end

            // List pointers
            wire take_rising = pop_rising[b];
            wire take_changed = pop_changed[b] || skip;
            // Count with both steps ready, so the late push and pop only
            // select one
            wire [7:0] rising_up = rising_count + 8'd1;
            wire [7:0] rising_down = rising_count - 8'd1;
            wire [7:0] changed_up = changed_count + 8'd1;
            wire [7:0] changed_down = changed_count - 8'd1;
            wire [7:0] rising_count_next = (push_rising == take_rising) ? rising_count
                                         : push_rising ? rising_up : rising_down;
            wire [7:0] changed_count_next = (push_changed == take_changed) ? changed_count
                                          : push_changed ? changed_up : changed_down;

            // The changed head register shows a new entry one cycle after a
            // pop or a push into the empty list, and is checked the cycle
            // after that
            wire head_checked = changed_count != 8'd0 && !take_changed && !head_new;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    rising_first <= 7'd0;
                    rising_last <= 7'd0;
                    changed_first <= 7'd0;
                    changed_last <= 7'd0;
                    rising_count <= 8'd0;
                    changed_count <= 8'd0;
                    rising_any <= 1'b0;
                    changed_any <= 1'b0;
                    changed_ready <= 1'b0;
                    rising_free <= 1'b0;
                    changed_free <= 1'b0;
                    head_new <= 1'b0;
                    skip_ready <= 1'b0;
                    deferred <= 1'b0;
                    deferred_index <= 7'd0;
                    deferred_state <= 3'd0;
                end else begin
                    if (push_rising)
                        rising_last <= rising_last + 7'd1;
                    if (push_changed)
                        changed_last <= changed_last + 7'd1;
                    if (take_rising)
                        rising_first <= rising_first + 7'd1;
                    if (take_changed)
                        changed_first <= changed_first + 7'd1;
                    rising_count <= rising_count_next;
                    changed_count <= changed_count_next;

                    // Find whether a list holds anything without waiting
                    // for the new count
                    rising_any <= push_rising || rising_count > 8'd1
                               || (rising_any && !take_rising);
                    changed_any <= push_changed || changed_count > 8'd1
                                || (changed_any && !take_changed);
                    head_new <= take_changed || (push_changed && changed_count == 8'd0);
                    skip_ready <= head_checked && head_stale;

                    // Let the changed turn pass a bank whose head is to be
                    // dropped
                    changed_ready <= changed_count != 8'd0 && !take_changed
                                  && !(head_checked && head_stale);

                    // Find the banks open to a list pick a cycle ahead. A
                    // clear may wait for the write port, so the bank takes
                    // one list pick at a time and none while a clear waits
                    // or a stale head is dropped.
                    rising_free <= rising_count != 8'd0 && !list_next[b] && !deferred_next
                                && !(head_checked && head_stale);
                    changed_free <= head_checked && !head_stale && !list_next[b] && !deferred_next;

                    deferred <= deferred_next;
                    if (event_valid && clear_here && !hit_clear) begin
                        deferred_index <= pick_index;
                        deferred_state <= cleared_state;
                    end else if (skip) begin
                        deferred_index <= changed_head_held;
                        deferred_state <= {head_state[1], 1'b0, head_state[0]};
                    end
                end
            end
        end
    endgenerate

endmodule
