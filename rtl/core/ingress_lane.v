// Ingress lane

module ingress_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         wr_slot,
    input  wire [7:0]   port_enable,

    // port FIFOs of the lane's four ports
    input  wire [3:0]   stat_valid,
    output wire [3:0]   stat_ready,
    input  wire [3:0]   stat_good,
    input  wire [15:0]  stat_cause,
    input  wire [43:0]  stat_length,
    input  wire [3:0]   stat_tagged,
    input  wire [47:0]  stat_vid,
    input  wire [11:0]  stat_pcp,
    input  wire [3:0]   data_valid,
    output wire [3:0]   data_ready,
    input  wire [255:0] data,
    input  wire [3:0]   data_last,

    // classifiers, one lookup port per port
    output reg  [3:0]   lookup_valid,
    output reg          lookup_tagged,
    output reg  [11:0]  lookup_vid,
    output reg  [2:0]   lookup_pcp,
    input  wire [3:0]   result_valid,
    input  wire [3:0]   result_ok,
    input  wire [15:0]  result_cause,
    input  wire [35:0]  result_voq,

    // admission
    output reg          adm_valid,
    input  wire         adm_ready,
    output reg  [8:0]   adm_voq,
    output reg  [2:0]   adm_port,
    output reg  [4:0]   adm_cells,
    output reg          adm_drop,
    output reg  [3:0]   adm_drop_cause,
    input  wire         adm_done,
    input  wire         adm_accept,
    input  wire [3:0]   adm_cause,

    // cells, next-cell table and buffer, written only in the lane's slot
    input  wire         alloc_valid,
    input  wire [11:0]  alloc_cell,
    output reg          alloc_take,
    output reg          chain_wr,
    output reg  [11:0]  chain_from,
    output reg  [11:0]  chain_to,
    output reg          buf_wr_en,
    output reg  [13:0]  buf_wr_row,
    output reg  [127:0] buf_wr_data,

    // link request to the dequeue banks
    output wire         link_valid,
    input  wire         link_ready,
    output wire [8:0]   link_voq,
    output wire [11:0]  link_cell,
    output wire [10:0]  link_length,
    output wire [2:0]   link_port,

    // events for the host counters
    output reg          drop_valid,
    output reg  [2:0]   drop_port,
    output reg  [3:0]   drop_cause,
    output reg          rx_valid,
    output reg  [2:0]   rx_port,
    output reg  [10:0]  rx_length,
    output reg          admit_valid,
    output reg  [2:0]   admit_port,
    output reg  [10:0]  admit_length,

    output wire [3:0]   probe_stat_take
);

    localparam [3:0] CAUSE_DISABLED = 4'd11;
    localparam [2:0] PORT_BASE = LANE * 4;

    localparam [1:0] FRONT_IDLE   = 2'd0;
    localparam [1:0] FRONT_LOOKUP = 2'd1;
    localparam [1:0] FRONT_ASK    = 2'd2;
    localparam [1:0] FRONT_WAIT   = 2'd3;

    localparam JOB_DEPTH = 4;
    localparam ROW_DEPTH = 4;

    // Frame jobs for the back end: the words of each frame are either
    // written to the buffer or read and discarded
    reg [1:0]  job_port    [0:JOB_DEPTH-1];
    reg        job_discard [0:JOB_DEPTH-1];
    reg [8:0]  job_voq     [0:JOB_DEPTH-1];
    reg [10:0] job_length  [0:JOB_DEPTH-1];
    reg [1:0]  job_read, job_write;
    reg [2:0]  job_count;
    wire       job_push;
    wire       job_pop;

    // Front end: take a status, classify, admit
    reg [1:0]  front_state;
    reg [1:0]  front_port;
    reg [10:0] front_length;
    reg [1:0]  last_port;

    wire front_take_ok = front_state == FRONT_IDLE && job_count != JOB_DEPTH;

    // pick the next port with a status, round robin after the last one
    reg       pick_found;
    reg [1:0] pick_port;
    reg [1:0] candidate;
    integer   step;

    always @* begin
        pick_found = 1'b0;
        pick_port  = 2'd0;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = last_port + step[1:0];
            if (!pick_found && stat_valid[candidate]) begin
                pick_found = 1'b1;
                pick_port  = candidate;
            end
        end
    end

    wire take = front_take_ok && pick_found;

    assign stat_ready      = take ? (4'b0001 << pick_port) : 4'b0000;
    assign probe_stat_take = stat_ready & stat_valid;

    wire        take_good    = stat_good[pick_port];
    wire [3:0]  take_cause   = stat_cause[4 * pick_port +: 4];
    wire [10:0] take_length  = stat_length[11 * pick_port +: 11];
    wire        take_enabled = port_enable[PORT_BASE + {1'b0, pick_port}];

    wire        result_here  = result_valid[front_port];
    wire        result_good  = result_ok[front_port];
    wire [3:0]  result_why   = result_cause[4 * front_port +: 4];
    wire [8:0]  result_queue = result_voq[9 * front_port +: 9];

    // cells needed, ceil(length / 64)
    wire [4:0]  front_cells  = front_length[10:6] + {4'd0, front_length[5:0] != 6'd0};

    assign job_push = front_state == FRONT_WAIT && adm_done;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            front_state  <= FRONT_IDLE;
            last_port    <= 2'd3;
            lookup_valid <= 4'b0000;
            adm_valid    <= 1'b0;
            drop_valid   <= 1'b0;
            rx_valid     <= 1'b0;
            admit_valid  <= 1'b0;
        end else begin
            lookup_valid <= 4'b0000;
            drop_valid   <= 1'b0;
            rx_valid     <= 1'b0;
            admit_valid  <= 1'b0;

            case (front_state)
                FRONT_IDLE: begin
                    if (take) begin
                        last_port <= pick_port;
                        if (!take_good) begin
                            drop_valid <= 1'b1;
                        end else begin
                            rx_valid <= 1'b1;
                            if (take_enabled) begin
                                lookup_valid <= 4'b0001 << pick_port;
                                front_state  <= FRONT_LOOKUP;
                            end else begin
                                adm_valid   <= 1'b1;
                                front_state <= FRONT_ASK;
                            end
                        end
                    end
                end

                FRONT_LOOKUP: begin
                    if (result_here) begin
                        adm_valid   <= 1'b1;
                        front_state <= FRONT_ASK;
                    end
                end

                FRONT_ASK: begin
                    if (adm_ready) begin
                        adm_valid   <= 1'b0;
                        front_state <= FRONT_WAIT;
                    end
                end

                default: begin
                    if (adm_done) begin
                        front_state <= FRONT_IDLE;
                        if (adm_accept)
                            admit_valid <= 1'b1;
                        else
                            drop_valid <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (take) begin
            front_port    <= pick_port;
            front_length  <= take_length;
            lookup_tagged <= stat_tagged[pick_port];
            lookup_vid    <= stat_vid[12 * pick_port +: 12];
            lookup_pcp    <= stat_pcp[3 * pick_port +: 3];
            adm_port      <= PORT_BASE + {1'b0, pick_port};
            adm_voq       <= 9'd0;
            adm_drop      <= !take_enabled;
            adm_drop_cause <= CAUSE_DISABLED;
        end else if (front_state == FRONT_LOOKUP && result_here) begin
            adm_voq        <= result_queue;
            adm_drop       <= !result_good;
            adm_drop_cause <= result_why;
        end
        if (front_state == FRONT_LOOKUP)
            adm_cells <= front_cells;

        // event fields
        if (take) begin
            drop_port  <= PORT_BASE + {1'b0, pick_port};
            drop_cause <= take_cause;
            rx_port    <= PORT_BASE + {1'b0, pick_port};
            rx_length  <= take_length;
        end else if (job_push) begin
            drop_port  <= PORT_BASE + {1'b0, front_port};
            drop_cause <= adm_cause;
        end
        if (job_push) begin
            admit_port   <= PORT_BASE + {1'b0, front_port};
            admit_length <= front_length;
        end
    end

    // queue the job
    always @(posedge clk) begin
        if (job_push) begin
            job_port[job_write]    <= front_port;
            job_discard[job_write] <= !adm_accept;
            job_voq[job_write]     <= adm_voq;
            job_length[job_write]  <= front_length;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            job_read  <= 2'd0;
            job_write <= 2'd0;
            job_count <= 3'd0;
        end else begin
            if (job_push)
                job_write <= job_write + 2'd1;
            if (job_pop)
                job_read <= job_read + 2'd1;
            job_count <= job_count + {2'd0, job_push} - {2'd0, job_pop};
        end
    end

    // Word reader: pack two port words into each row
    reg [127:0] row_data   [0:ROW_DEPTH-1];
    reg         row_first  [0:ROW_DEPTH-1];
    reg         row_last   [0:ROW_DEPTH-1];
    reg [8:0]   row_voq    [0:ROW_DEPTH-1];
    reg [10:0]  row_length [0:ROW_DEPTH-1];
    reg [1:0]   row_port   [0:ROW_DEPTH-1];
    reg [1:0]   row_read, row_write;
    reg [2:0]   row_count;
    wire        row_pop;

    reg         word_half;
    reg         frame_first;
    reg [63:0]  word_low;

    wire        job_active  = job_count != 3'd0;
    wire [1:0]  read_port   = job_port[job_read];
    wire        reading     = job_active && (job_discard[job_read] || row_count != ROW_DEPTH);

    assign data_ready = reading ? (4'b0001 << read_port) : 4'b0000;

    wire        word_taken  = reading && data_valid[read_port];
    wire [63:0] word        = data[64 * read_port +: 64];
    wire        word_last   = data_last[read_port];
    wire        row_push    = word_taken && !job_discard[job_read] && (word_half || word_last);

    assign job_pop = word_taken && word_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word_half   <= 1'b0;
            frame_first <= 1'b1;
        end else if (word_taken) begin
            word_half   <= !word_half && !word_last;
            frame_first <= word_last ? 1'b1 : (row_push ? 1'b0 : frame_first);
        end
    end

    always @(posedge clk) begin
        if (word_taken && !word_half)
            word_low <= word;
        if (row_push) begin
            row_data[row_write]   <= word_half ? {word, word_low} : {64'd0, word};
            row_first[row_write]  <= frame_first;
            row_last[row_write]   <= word_last;
            row_voq[row_write]    <= job_voq[job_read];
            row_length[row_write] <= job_length[job_read];
            row_port[row_write]   <= read_port;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            row_read  <= 2'd0;
            row_write <= 2'd0;
            row_count <= 3'd0;
        end else begin
            if (row_push)
                row_write <= row_write + 2'd1;
            if (row_pop)
                row_read <= row_read + 2'd1;
            row_count <= row_count + {2'd0, row_push} - {2'd0, row_pop};
        end
    end

    // Writer: prepare a row in the cycle before the lane's slot, so that
    // every output to the buffer and cell manager comes from a register
    localparam LINK_DEPTH = 4;

    reg [8:0]  link_fifo_voq    [0:LINK_DEPTH-1];
    reg [11:0] link_fifo_cell   [0:LINK_DEPTH-1];
    reg [10:0] link_fifo_length [0:LINK_DEPTH-1];
    reg [2:0]  link_fifo_port   [0:LINK_DEPTH-1];
    reg [1:0]  link_read, link_write;
    reg [2:0]  link_count;
    reg        link_pending;
    reg [8:0]  pending_voq;
    reg [11:0] pending_cell;
    reg [10:0] pending_length;
    reg [2:0]  pending_port;

    reg [11:0] current_cell;
    reg [11:0] first_cell;
    reg [1:0]  row_in_cell;

    wire prepare     = wr_slot != LANE[0];
    wire head_first  = row_first[row_read];
    wire head_last   = row_last[row_read];
    wire need_cell   = head_first || row_in_cell == 2'd0;
    wire link_space  = link_count < LINK_DEPTH - 1;
    wire write_row   = prepare && row_count != 3'd0 && (!need_cell || alloc_valid) &&
                       (!head_last || (link_space && !link_pending));
    wire [11:0] row_cell = need_cell ? alloc_cell : current_cell;

    assign row_pop = write_row;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            buf_wr_en    <= 1'b0;
            alloc_take   <= 1'b0;
            chain_wr     <= 1'b0;
            row_in_cell  <= 2'd0;
            link_pending <= 1'b0;
        end else begin
            buf_wr_en  <= write_row;
            alloc_take <= write_row && need_cell;
            chain_wr   <= write_row && need_cell && !head_first;
            if (write_row)
                row_in_cell <= head_last ? 2'd0 : row_in_cell + 2'd1;
            link_pending <= write_row && head_last;
        end
    end

    // Clear the write outputs outside the slot, so that the two lanes can
    // be merged with an OR in front of the buffer.
    always @(posedge clk) begin
        if (write_row) begin
            buf_wr_row  <= {row_cell, row_in_cell};
            buf_wr_data <= row_data[row_read];
            chain_from  <= current_cell;
            chain_to    <= alloc_cell;
            current_cell <= row_cell;
            if (head_first)
                first_cell <= alloc_cell;
        end else begin
            buf_wr_row  <= 14'd0;
            buf_wr_data <= 128'd0;
            chain_from  <= 12'd0;
            chain_to    <= 12'd0;
        end
        if (write_row && head_last) begin
            pending_voq    <= row_voq[row_read];
            pending_cell   <= head_first ? alloc_cell : first_cell;
            pending_length <= row_length[row_read];
            pending_port   <= PORT_BASE + {1'b0, row_port[row_read]};
        end
    end

    // Send the link request one cycle after the last row's slot
    wire link_pop = link_valid && link_ready;

    always @(posedge clk) begin
        if (link_pending) begin
            link_fifo_voq[link_write]    <= pending_voq;
            link_fifo_cell[link_write]   <= pending_cell;
            link_fifo_length[link_write] <= pending_length;
            link_fifo_port[link_write]   <= pending_port;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_read  <= 2'd0;
            link_write <= 2'd0;
            link_count <= 3'd0;
        end else begin
            if (link_pending)
                link_write <= link_write + 2'd1;
            if (link_pop)
                link_read <= link_read + 2'd1;
            link_count <= link_count + {2'd0, link_pending} - {2'd0, link_pop};
        end
    end

    assign link_valid  = link_count != 3'd0;
    assign link_voq    = link_fifo_voq[link_read];
    assign link_cell   = link_fifo_cell[link_read];
    assign link_length = link_fifo_length[link_read];
    assign link_port   = link_fifo_port[link_read];

endmodule
