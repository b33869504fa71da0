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
    output reg         link_epoch,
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
    output wire [4:0]  free_cells,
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
    output wire [15:0] free_seq,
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

    // Compare sequences within half the sequence space
    function seq_le(input [15:0] a, input [15:0] b);
        seq_le = ((b - a) & 16'h8000) == 16'd0;
    endfunction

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
    wire framer_fault = up && framer_ran && framer_training;
    wire link_fault = fault || framer_fault || (up && !link_enable);

    // In-flight list, oldest entry at read_slot with sequence base_seq
    reg  [35:0] list [0:INFLIGHT_DEPTH-1];
    reg  [11:0] write_slot, read_slot;
    reg  [12:0] count;
    reg  [15:0] base_seq;

    assign seq_next = base_seq;

    wire [11:0] write_next = (write_slot == LAST_SLOT) ? 12'd0 : write_slot + 12'd1;
    wire [11:0] write_prev = (write_slot == 12'd0) ? LAST_SLOT : write_slot - 12'd1;
    wire [11:0] read_next = (read_slot == LAST_SLOT) ? 12'd0 : read_slot + 12'd1;

    always @(posedge clk) begin
        if (sent_valid)
            list[write_slot] <= {sent_bad, sent_port, sent_length, sent_cell, sent_voq};
    end

    // Fetch the oldest entry, or the newest while rewinding
    reg         fetching, entry_valid;
    reg  [35:0] entry;
    wire [11:0] fetch_slot = (state == S_REWIND) ? write_prev : read_slot;
    wire        fetch = !fetching && !entry_valid && count != 13'd0
                     && !free_valid && !rewind_valid;

    always @(posedge clk) begin
        if (fetch)
            entry <= list[fetch_slot];
    end

    wire        entry_bad = entry[35];
    wire [2:0]  entry_port = entry[34:32];
    wire [10:0] entry_length = entry[31:21];
    wire [11:0] entry_cell = entry[20:9];
    wire [8:0]  entry_voq = entry[8:0];
    wire [15:0] newest_seq = base_seq + {4'd0, count[11:0]} - 16'd1;

    // Marks from the framer, each with its age
    reg  [15:0] mark_seq [0:7];
    reg  [7:0]  mark_time [0:7];
    reg  [2:0]  mark_write, mark_read;
    reg  [3:0]  mark_count;
    reg  [7:0]  now;
    reg         mark_ripe;

    wire        mark_valid = (mark_count != 4'd0);
    wire [15:0] mark_head = mark_seq[mark_read];
    wire [7:0]  mark_age = now - mark_time[mark_read];
    wire        mark_stale = mark_valid && !seq_le(base_seq, mark_head);
    wire        mark_full = (mark_count == 4'd8);

    // Choose what the fetched entry becomes
    wire free_marked = up && entry_valid && mark_valid && !mark_stale && mark_ripe
                    && seq_le(base_seq, mark_head);
    wire free_settled = (state == S_FREE) && entry_valid && seq_le(base_seq, accepted);
    wire free_newest = (state == S_REWIND) && entry_valid && entry_bad;
    wire rewind_newest = (state == S_REWIND) && entry_valid && !entry_bad;

    wire free_take = free_valid && free_ready;
    wire rewind_take = rewind_valid && rewind_ready;
    reg  freeing_newest;

    assign free_head = entry_cell;
    assign free_cells = entry_length[10:6] + {4'd0, entry_length[5:0] != 6'd0};
    assign free_voq = entry_voq;
    assign free_port = entry_port;
    assign rewind_voq = entry_voq;
    assign rewind_cell = entry_cell;
    assign rewind_length = entry_length;
    assign rewind_port = entry_port;

    assign free_event = free_take;
    assign free_seq = freeing_newest ? newest_seq : base_seq;
    assign free_bad = entry_bad;

    // Count quiet cycles of the dequeue and the reader after a fault
    reg  [4:0]  quiet;
    reg  [1:0]  flush_step;
    wire        drained = (quiet == QUIET_CYCLES) && (flush_step == 2'd3);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= S_DRAIN;
            accepted <= 16'd0;
            link_epoch <= 1'b0;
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
            read_slot <= 12'd0;
            count <= 13'd0;
            base_seq <= 16'd0;
            fetching <= 1'b0;
            entry_valid <= 1'b0;
            free_valid <= 1'b0;
            rewind_valid <= 1'b0;
            freeing_newest <= 1'b0;
            mark_write <= 3'd0;
            mark_read <= 3'd0;
            mark_count <= 4'd0;
            mark_ripe <= 1'b0;
            now <= 8'd0;
        end else begin
            seq_load <= 1'b0;
            resume_taken <= 1'b0;
            now <= now + 8'd1;

            // Append entries from the reader
            if (sent_valid)
                write_slot <= write_next;

            // Fetch the next entry
            fetching <= fetch;
            if (fetching)
                entry_valid <= 1'b1;

            // Offer the fetched entry to the cell manager or the dequeue
            if (!free_valid && !rewind_valid && (free_marked || free_settled || free_newest)) begin
                free_valid <= 1'b1;
                freeing_newest <= free_newest;
            end
            if (!free_valid && !rewind_valid && rewind_newest)
                rewind_valid <= 1'b1;

            if (free_take) begin
                free_valid <= 1'b0;
                entry_valid <= 1'b0;
                if (freeing_newest) begin
                    write_slot <= write_prev;
                end else begin
                    read_slot <= read_next;
                    base_seq <= base_seq + 16'd1;
                end
            end
            if (rewind_take) begin
                rewind_valid <= 1'b0;
                entry_valid <= 1'b0;
                write_slot <= write_prev;
            end
            count <= count + {12'd0, sent_valid} - {12'd0, free_take || rewind_take};

            // Keep marks and age the oldest
            if (mark_valid && mark_age >= HOLD_CYCLES)
                mark_ripe <= 1'b1;
            if (mark_stale || (free_take && !freeing_newest && up && base_seq == mark_head)) begin
                mark_read <= mark_read + 3'd1;
                mark_ripe <= 1'b0;
            end
            if (done_valid && up) begin
                // Merge into the newest mark when full, which only delays
                // the older packets
                if (mark_full) begin
                    mark_seq[mark_write - 3'd1] <= done_seq;
                    mark_time[mark_write - 3'd1] <= now;
                end else begin
                    mark_seq[mark_write] <= done_seq;
                    mark_time[mark_write] <= now;
                    mark_write <= mark_write + 3'd1;
                end
            end
            mark_count <= mark_count
                + {3'd0, done_valid && up && !mark_full}
                - {3'd0, mark_stale || (free_take && !freeing_newest && up && base_seq == mark_head)};

            // Track the framer leaving training after the link comes up
            if (!up)
                framer_ran <= 1'b0;
            else if (!framer_training)
                framer_ran <= 1'b1;

            // Take a resume only while down and aligned, and only one that
            // answers this epoch's training; an older one names a stale
            // sequence
            if (resume_valid && !up && aligned && link_enable &&
                    resume_epoch == link_epoch) begin
                resume_pending <= 1'b1;
                resume_value <= resume_accepted;
            end

            case (state)
                S_UP: begin
                    if (link_fault) begin
                        state <= S_DRAIN;
                        link_epoch <= !link_epoch;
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
                        2'd1: if (fifo_flush_ack) begin
                            fifo_flush <= 1'b0;
                            flush_step <= 2'd2;
                        end
                        2'd2: if (!fifo_flush_ack)
                            flush_step <= 2'd3;
                        default: ;
                    endcase

                    if (!dequeue_idle || sent_valid)
                        quiet <= 5'd0;
                    else if (quiet != QUIET_CYCLES)
                        quiet <= quiet + 5'd1;

                    if (drained)
                        state <= S_DOWN;
                    if (fault)
                        resume_pending <= 1'b0;
                end

                S_DOWN: begin
                    if (fault || !aligned || !link_enable) begin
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
                    if (count == 13'd0 || (entry_valid && !free_valid && !free_settled)) begin
                        state <= S_REWIND;
                        entry_valid <= 1'b0;
                    end
                end

                S_REWIND: begin
                    // Load the reader's sequence a cycle before it may start
                    if (count == 13'd0) begin
                        state <= S_START;
                        base_seq <= accepted + 16'd1;
                        seq_load <= 1'b1;
                        mark_read <= mark_write;
                        mark_count <= 4'd0;
                        mark_ripe <= 1'b0;
                    end
                end

                S_START: begin
                    if (fault_pending || fault || !aligned || !link_enable) begin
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

            if (fault && (state == S_FREE || state == S_REWIND))
                fault_pending <= 1'b1;
        end
    end

endmodule
