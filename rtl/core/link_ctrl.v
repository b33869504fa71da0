// Link control and in-flight list

module link_ctrl #(
    parameter INFLIGHT_DEPTH = 2560,
    parameter HOLD_CYCLES = 80,
    parameter QUIET_CYCLES = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        link_enable,

    // Grants from the grant receiver and to the dequeue
    input  wire        rx_grant_valid,
    output wire        rx_grant_ready,
    input  wire [8:0]  rx_grant_voq,
    input  wire [15:0] rx_grant_allowance,
    input  wire [2:0]  rx_grant_gseq,
    output wire        grant_valid,
    input  wire        grant_ready,
    output wire [8:0]  grant_voq,
    output wire [15:0] grant_allowance,
    output wire [2:0]  grant_gseq,

    // Grant receiver state
    input  wire        resume_valid,
    input  wire [15:0] resume_accepted,
    input  wire        resume_epoch,
    input  wire        link_epoch,
    input  wire        aligned,
    input  wire        fault,

    // Framer
    input  wire        done_valid,
    input  wire [15:0] done_seq,
    output reg         link_run,
    input  wire        framer_training,

    // Reader
    input  wire        sent_valid,
    // Entries arrive in sequence order, so the list keeps only the
    // oldest sequence and the reader's copy is not stored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] sent_seq,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [8:0]  sent_voq,
    input  wire [11:0] sent_cell,
    input  wire [10:0] sent_length,
    input  wire [2:0]  sent_port,
    input  wire        sent_bad,
    output reg         seq_load,
    output wire [15:0] seq_next,
    output reg         reader_stop,

    // Cell manager
    output reg         free_valid,
    input  wire        free_ready,
    output wire [11:0] free_head,
    output reg  [4:0]  free_cells,
    output wire [8:0]  free_voq,
    output wire [2:0]  free_port,

    // Dequeue
    output reg         rewind_valid,
    input  wire        rewind_ready,
    output wire [8:0]  rewind_voq,
    output wire [11:0] rewind_cell,
    output wire [10:0] rewind_length,
    output wire [2:0]  rewind_port,
    input  wire        dequeue_idle,

    // Transmit FIFO
    output reg         fifo_flush,
    input  wire        fifo_flush_ack,

    // Events and probes
    output wire        grant_discard,
    output wire        free_event,
    output reg  [15:0] free_seq,
    output wire        free_bad,
    output reg         resume_taken
);

    localparam [2:0] S_DRAIN  = 3'd0;
    localparam [2:0] S_DOWN   = 3'd1;
    localparam [2:0] S_FREE   = 3'd2;
    localparam [2:0] S_REWIND = 3'd3;
    localparam [2:0] S_START  = 3'd4;
    localparam [2:0] S_UP     = 3'd5;

    localparam [11:0] LAST_SLOT = INFLIGHT_DEPTH - 1;

    // Mark times are 8 bits and a mark leaves as soon as it has aged, so
    // HOLD_CYCLES must stay below 256
    localparam [7:0]  HOLD = HOLD_CYCLES;

    // Compare sequences within half the sequence space
    function seq_le(input [15:0] a, input [15:0] b);
        seq_le = ((b - a) & 16'h8000) == 16'd0;
    endfunction

    // Register every input that steers a decision. Fault, resume and done
    // all take one cycle here, so their order is kept.
    reg         fault_reg, aligned_reg, enable_reg, training_reg;
    reg         resume_reg, done_reg, sent_reg, idle_reg, flush_ack_reg;
    reg  [15:0] resume_accepted_reg, done_seq_reg;
    reg         resume_epoch_reg;
    reg  [35:0] sent_entry;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fault_reg <= 1'b0;
            aligned_reg <= 1'b0;
            enable_reg <= 1'b0;
            training_reg <= 1'b1;
            resume_reg <= 1'b0;
            done_reg <= 1'b0;
            sent_reg <= 1'b0;
            idle_reg <= 1'b0;
            flush_ack_reg <= 1'b0;
        end else begin
            fault_reg <= fault;
            aligned_reg <= aligned;
            enable_reg <= link_enable;
            training_reg <= framer_training;
            resume_reg <= resume_valid;
            done_reg <= done_valid;
            sent_reg <= sent_valid;
            idle_reg <= dequeue_idle;
            flush_ack_reg <= fifo_flush_ack;
        end
    end

    always @(posedge clk) begin
        resume_accepted_reg <= resume_accepted;
        resume_epoch_reg <= resume_epoch;
        done_seq_reg <= done_seq;
        sent_entry <= {sent_bad, sent_port, sent_length, sent_cell, sent_voq};
    end

    reg  [2:0]  state;
    reg  [15:0] accepted;
    reg         resume_pending;
    reg  [15:0] resume_value;
    reg         fault_pending;

    // Grants pass only while up and are discarded while down, except
    // after a resume has arrived, when they wait for the settle to end
    wire up = (state == S_UP);
    wire discarding = (state == S_DRAIN || state == S_DOWN) && !resume_pending;

    assign grant_valid = rx_grant_valid && up;
    assign grant_voq = rx_grant_voq;
    assign grant_allowance = rx_grant_allowance;
    assign grant_gseq = rx_grant_gseq;
    assign rx_grant_ready = up ? grant_ready : discarding;
    assign grant_discard = rx_grant_valid && discarding;

    // Faults seen by the core
    reg  framer_ran;
    wire framer_fault = up && framer_ran && training_reg;
    wire link_fault = fault_reg || framer_fault || (up && !enable_reg);

    // In-flight list, oldest entry at read_slot with sequence base_seq
    reg  [11:0] write_slot, newest_slot, read_slot;
    reg  [12:0] count;
    reg         list_empty;
    reg  [15:0] base_seq, newest_seq;

    assign seq_next = base_seq;

    wire [11:0] write_next = (write_slot == LAST_SLOT) ? 12'd0 : write_slot + 12'd1;
    wire [11:0] newest_prev = (newest_slot == 12'd0) ? LAST_SLOT : newest_slot - 12'd1;
    wire [11:0] read_next = (read_slot == LAST_SLOT) ? 12'd0 : read_slot + 12'd1;

    // Fetch the oldest entry, or the newest while rewinding
    reg         fetching, entry_valid;
    wire [11:0] fetch_slot = (state == S_REWIND) ? newest_slot : read_slot;
    wire        fetch = !fetching && !entry_valid && !list_empty
                     && !free_valid && !rewind_valid;

    // Split the list so that no block RAM output passes more than a 2:1
    // multiplexer before its flip-flops, because the RAMs have no output
    // register and a 5 ns clock to output. Slots below 2048 are held in
    // four RAMs of 2048 x 9 and the rest in one RAM of 512 x 36, so
    // INFLIGHT_DEPTH must lie between 2049 and 2560.
    reg  [35:0] high_words [0:INFLIGHT_DEPTH-2049];
    reg  [35:0] high_word;
    wire [35:0] low_word;
    reg         fetch_high;
    reg  [35:0] entry;

    always @(posedge clk) begin
        if (sent_reg && write_slot[11])
            high_words[write_slot[8:0]] <= sent_entry;
        if (fetch) begin
            high_word <= high_words[fetch_slot[8:0]];
            fetch_high <= fetch_slot[11];
        end
        if (fetching)
            entry <= fetch_high ? high_word : low_word;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : list
            reg [8:0] words [0:2047];
            reg [8:0] word;

            always @(posedge clk) begin
                if (sent_reg && !write_slot[11])
                    words[write_slot[10:0]] <= sent_entry[9 * lane +: 9];
                if (fetch)
                    word <= words[fetch_slot[10:0]];
            end

            assign low_word[9 * lane +: 9] = word;
        end
    endgenerate

    wire        entry_bad = entry[35];
    wire [2:0]  entry_port = entry[34:32];
    wire [10:0] entry_length = entry[31:21];
    wire [11:0] entry_cell = entry[20:9];
    wire [8:0]  entry_voq = entry[8:0];

    // Marks from the framer, oldest in slot 0, each with its arrival time
    reg  [127:0] mark_seqs;
    reg  [63:0]  mark_times;
    reg  [3:0]   mark_count;
    reg  [7:0]   now;

    wire [7:0] mark_age = now - mark_times[7:0];
    wire       mark_full = (mark_count == 4'd8);
    wire       mark_push = done_reg && up;
    wire       mark_pop = (mark_count != 4'd0) && (mark_age >= HOLD);

    // Place a new mark behind the others, or merge it into the newest when
    // full, which only delays the older packets
    wire [2:0] mark_slot = mark_pop ? mark_count[2:0] - 3'd1
                         : mark_full ? 3'd7 : mark_count[2:0];

    // Newest mark that has aged, and whether it covers the oldest entry.
    // The cover flags lag a cycle, which is safe because an entry is
    // decided at least two cycles after base_seq or accepted last moved.
    reg         ripe_valid;
    reg  [15:0] ripe_seq;
    reg         marked_cover, settled_cover;

    // Choose what the fetched entry becomes
    wire offer_open = entry_valid && !free_valid && !rewind_valid;
    wire free_marked = up && marked_cover;
    wire free_settled = (state == S_FREE) && settled_cover;
    wire free_newest = (state == S_REWIND) && entry_bad;
    wire rewind_newest = (state == S_REWIND) && !entry_bad;

    wire free_take = free_valid && free_ready;
    wire rewind_take = rewind_valid && rewind_ready;
    wire remove = free_take || rewind_take;
    reg  freeing_newest;
    wire drop_newest = rewind_take || (free_take && freeing_newest);
    wire drop_oldest = free_take && !freeing_newest;

    assign free_head = entry_cell;
    assign free_voq = entry_voq;
    assign free_port = entry_port;
    assign free_bad = entry_bad;
    assign rewind_voq = entry_voq;
    assign rewind_cell = entry_cell;
    assign rewind_length = entry_length;
    assign rewind_port = entry_port;

    assign free_event = free_take;

    // Count quiet cycles of the dequeue and the reader after a fault
    reg  [4:0]  quiet;
    reg  [1:0]  flush_step;
    wire        drained = (quiet == QUIET_CYCLES) && (flush_step == 2'd3);

    integer slot;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= S_DRAIN;
            accepted <= 16'd0;
            resume_pending <= 1'b0;
            resume_value <= 16'd0;
            fault_pending <= 1'b0;
            framer_ran <= 1'b0;
            link_run <= 1'b0;
            reader_stop <= 1'b1;
            seq_load <= 1'b0;
            resume_taken <= 1'b0;
            fifo_flush <= 1'b0;
            flush_step <= 2'd0;
            quiet <= 5'd0;
            write_slot <= 12'd0;
            newest_slot <= LAST_SLOT;
            read_slot <= 12'd0;
            count <= 13'd0;
            list_empty <= 1'b1;
            base_seq <= 16'd0;
            newest_seq <= 16'd0;
            fetching <= 1'b0;
            entry_valid <= 1'b0;
            free_valid <= 1'b0;
            free_cells <= 5'd0;
            free_seq <= 16'd0;
            rewind_valid <= 1'b0;
            freeing_newest <= 1'b0;
            mark_seqs <= 128'd0;
            mark_times <= 64'd0;
            mark_count <= 4'd0;
            ripe_valid <= 1'b0;
            ripe_seq <= 16'd0;
            marked_cover <= 1'b0;
            settled_cover <= 1'b0;
            now <= 8'd0;
        end else begin
            seq_load <= 1'b0;
            resume_taken <= 1'b0;
            now <= now + 8'd1;

            // Fetch the next entry
            fetching <= fetch;
            if (fetching)
                entry_valid <= 1'b1;

            // Offer the fetched entry to the cell manager or the dequeue
            if (offer_open && (free_marked || free_settled || free_newest)) begin
                free_valid <= 1'b1;
                freeing_newest <= free_newest;
                free_seq <= free_newest ? newest_seq : base_seq;
            end
            if (offer_open && rewind_newest)
                rewind_valid <= 1'b1;
            free_cells <= entry_length[10:6] + {4'd0, entry_length[5:0] != 6'd0};

            if (free_take)
                free_valid <= 1'b0;
            if (rewind_take)
                rewind_valid <= 1'b0;
            if (remove)
                entry_valid <= 1'b0;

            // Move the list ends
            if (sent_reg) begin
                write_slot <= write_next;
                newest_slot <= write_slot;
            end
            if (drop_newest) begin
                write_slot <= newest_slot;
                newest_slot <= newest_prev;
            end
            if (drop_oldest) begin
                read_slot <= read_next;
                base_seq <= base_seq + 16'd1;
            end

            if (sent_reg && !remove) begin
                count <= count + 13'd1;
                list_empty <= 1'b0;
            end else if (remove && !sent_reg) begin
                count <= count - 13'd1;
                list_empty <= (count == 13'd1);
            end
            newest_seq <= base_seq + {4'd0, count[11:0]} - 16'd1;

            // Age marks, shifting the oldest out once held long enough
            if (mark_pop) begin
                mark_seqs <= {16'd0, mark_seqs[127:16]};
                mark_times <= {8'd0, mark_times[63:8]};
                ripe_valid <= 1'b1;
                ripe_seq <= mark_seqs[15:0];
            end
            if (mark_push) begin
                for (slot = 0; slot < 8; slot = slot + 1) begin
                    if (mark_slot == slot[2:0]) begin
                        mark_seqs[16 * slot +: 16] <= done_seq_reg;
                        mark_times[8 * slot +: 8] <= now;
                    end
                end
            end
            mark_count <= mark_count + {3'd0, mark_push && (mark_pop || !mark_full)}
                                     - {3'd0, mark_pop};

            marked_cover <= ripe_valid && seq_le(base_seq, ripe_seq);
            settled_cover <= seq_le(base_seq, (state == S_DOWN) ? resume_value : accepted);

            // Track the framer leaving training after the link comes up
            if (!up)
                framer_ran <= 1'b0;
            else if (!training_reg)
                framer_ran <= 1'b1;

            // Take a resume only while down and aligned, and only one that
            // answers this epoch's training; an older one names a stale
            // sequence
            if (resume_reg && !up && aligned_reg && enable_reg &&
                    resume_epoch_reg == link_epoch) begin
                resume_pending <= 1'b1;
                resume_value <= resume_accepted_reg;
            end

            case (state)
                S_UP: begin
                    if (link_fault) begin
                        state <= S_DRAIN;
                        link_run <= 1'b0;
                        reader_stop <= 1'b1;
                        resume_pending <= 1'b0;
                        flush_step <= 2'd0;
                        quiet <= 5'd0;
                    end
                end

                S_DRAIN: begin
                    // Flush the transmit FIFO as a pair
                    case (flush_step)
                        2'd0: begin
                            fifo_flush <= 1'b1;
                            flush_step <= 2'd1;
                        end
                        2'd1: if (flush_ack_reg) begin
                            fifo_flush <= 1'b0;
                            flush_step <= 2'd2;
                        end
                        2'd2: if (!flush_ack_reg)
                            flush_step <= 2'd3;
                        default: ;
                    endcase

                    if (!idle_reg || sent_reg)
                        quiet <= 5'd0;
                    else if (quiet != QUIET_CYCLES)
                        quiet <= quiet + 5'd1;

                    if (drained)
                        state <= S_DOWN;
                    if (fault_reg)
                        resume_pending <= 1'b0;
                end

                S_DOWN: begin
                    if (fault_reg || !aligned_reg || !enable_reg) begin
                        resume_pending <= 1'b0;
                    end else if (resume_pending) begin
                        state <= S_FREE;
                        accepted <= resume_value;
                        resume_pending <= 1'b0;
                        resume_taken <= 1'b1;
                        fault_pending <= 1'b0;
                    end
                end

                S_FREE: begin
                    if (list_empty || (entry_valid && !free_valid && !settled_cover)) begin
                        state <= S_REWIND;
                        entry_valid <= 1'b0;
                    end
                end

                S_REWIND: begin
                    // Load the reader's sequence a cycle before it may start
                    if (list_empty) begin
                        state <= S_START;
                        base_seq <= accepted + 16'd1;
                        seq_load <= 1'b1;
                        mark_count <= 4'd0;
                        ripe_valid <= 1'b0;
                    end
                end

                S_START: begin
                    if (fault_pending || fault_reg || !aligned_reg || !enable_reg) begin
                        state <= S_DRAIN;
                        flush_step <= 2'd0;
                        quiet <= 5'd0;
                    end else begin
                        state <= S_UP;
                        link_run <= 1'b1;
                        reader_stop <= 1'b0;
                    end
                end

                default: state <= S_DRAIN;
            endcase

            if (fault_reg && (state == S_FREE || state == S_REWIND))
                fault_pending <= 1'b1;
        end
    end

endmodule
