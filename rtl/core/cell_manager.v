// Cell manager and admission

module cell_manager (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_rst,
    output reg          init_done,
    output reg          wr_slot,

    // admission, one request port per lane
    input  wire [1:0]   adm_valid,
    output wire [1:0]   adm_ready,
    input  wire [17:0]  adm_voq,
    input  wire [5:0]   adm_port,
    input  wire [9:0]   adm_cells,
    input  wire [1:0]   adm_drop,
    input  wire [7:0]   adm_drop_cause,
    output reg  [1:0]   adm_done,
    output reg  [1:0]   adm_accept,
    output reg  [7:0]   adm_cause,

    // cell allocation and chaining
    output wire [1:0]   alloc_valid,
    output wire [23:0]  alloc_cell,
    input  wire [1:0]   alloc_take,
    input  wire [1:0]   chain_wr,
    input  wire [23:0]  chain_from,
    input  wire [23:0]  chain_to,

    // freeing
    input  wire         free_valid,
    output wire         free_ready,
    input  wire [11:0]  free_head,
    input  wire [4:0]   free_cells,
    input  wire [8:0]   free_voq,
    input  wire [2:0]   free_port,

    // reader access to the next-cell table
    input  wire         next_rd,
    input  wire [11:0]  next_rd_cell,
    output reg  [11:0]  next_rd_data,

    output wire [11:0]  free_count,
    output wire [95:0]  port_cells,

    // limits
    input  wire         voq_limit_wr,
    input  wire [8:0]   voq_limit_addr,
    input  wire [11:0]  voq_limit_wdata,
    output reg  [11:0]  voq_limit_rdata,
    input  wire [95:0]  port_limit,

    // testbench probes
    output reg          probe_adm_done,
    output reg          probe_adm_accept,
    output reg  [3:0]   probe_adm_cause,
    output reg  [2:0]   probe_adm_port,
    output reg  [8:0]   probe_adm_voq,
    output reg          probe_free_taken
);

    localparam CELLS = 2560;
    localparam [11:0] LAST_CELL = CELLS - 1;
    localparam [11:0] LIMIT_RESET = 12'd2560;

    localparam [3:0] CAUSE_BUFFER_FULL = 4'd7;
    localparam [3:0] CAUSE_VOQ_LIMIT   = 4'd8;
    localparam [3:0] CAUSE_PORT_LIMIT  = 4'd9;

    // toggle the lane write slot
    always @(posedge clk or posedge rst) begin
        if (rst)
            wr_slot <= 1'b0;
        else
            wr_slot <= !wr_slot;
    end

    // Initialization sweep. Every cell enters the free FIFO once and the
    // first 512 steps clear the VOQ counts.
    reg [11:0] init_index;
    reg        init_active;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            init_index  <= 12'd0;
            init_active <= 1'b1;
        end else if (init_active) begin
            init_index <= init_index + 12'd1;
            if (init_index == LAST_CELL)
                init_active <= 1'b0;
        end
    end

    // Refill VOQ_LIMIT with its reset value after a configuration reset.
    // A core reset alone leaves the table as the host wrote it.
    reg [8:0] limit_index;
    reg       limit_active;

    always @(posedge clk or posedge cfg_rst) begin
        if (cfg_rst) begin
            limit_index  <= 9'd0;
            limit_active <= 1'b1;
        end else if (limit_active) begin
            limit_index <= limit_index + 9'd1;
            if (limit_index == 9'd511)
                limit_active <= 1'b0;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            init_done <= 1'b0;
        else
            init_done <= !init_active && !limit_active;
    end

    // Issue lane 0, then lane 1, then a free. Leave a cycle between two
    // operations, so that a decision never has to be forwarded to the next
    // one in the same cycle it is made.
    reg  free_pending;
    reg  s1_valid;
    wire issue_open = init_done && !s1_valid;

    assign adm_ready[0] = issue_open;
    assign adm_ready[1] = issue_open && !adm_valid[0];
    assign free_ready   = issue_open && !adm_valid[0] && !adm_valid[1] && !free_pending;

    wire issue_lane0 = adm_valid[0] && adm_ready[0];
    wire issue_lane1 = adm_valid[1] && adm_ready[1];
    wire issue_free  = free_valid && free_ready;
    wire issue       = issue_lane0 || issue_lane1 || issue_free;

    wire [8:0] issue_voq   = issue_lane0 ? adm_voq[8:0]    : issue_lane1 ? adm_voq[17:9]   : free_voq;
    wire [2:0] issue_port  = issue_lane0 ? adm_port[2:0]   : issue_lane1 ? adm_port[5:3]   : free_port;
    wire [4:0] issue_cells = issue_lane0 ? adm_cells[4:0]  : issue_lane1 ? adm_cells[9:5]  : free_cells;
    wire       issue_drop  = issue_lane0 ? adm_drop[0]     : issue_lane1 ? adm_drop[1]     : 1'b0;
    wire [3:0] issue_cause = issue_lane0 ? adm_drop_cause[3:0] : adm_drop_cause[7:4];

    // VOQ count table
    reg  [11:0] voq_count_table [0:511];
    reg  [11:0] voq_count_read;
    reg         count_write;
    reg  [8:0]  count_write_voq;
    reg  [11:0] count_write_value;

    wire        count_port_write = init_active ? (init_index < 12'd512) : count_write;
    wire [8:0]  count_port_addr  = init_active ? init_index[8:0] : count_write_voq;
    wire [11:0] count_port_data  = init_active ? 12'd0 : count_write_value;

    always @(posedge clk) begin
        if (count_port_write)
            voq_count_table[count_port_addr] <= count_port_data;
    end

    always @(posedge clk) begin
        voq_count_read <= voq_count_table[issue_voq];
    end

    // VOQ limit table, host port and admission port
    reg  [11:0] voq_limit_table [0:511];
    reg  [11:0] limit_host_read;
    reg  [11:0] limit_read;

    wire        limit_port_write = limit_active || voq_limit_wr;
    wire [8:0]  limit_port_addr  = limit_active ? limit_index : voq_limit_addr;
    wire [11:0] limit_port_data  = limit_active ? LIMIT_RESET : voq_limit_wdata;

    always @(posedge clk) begin
        if (limit_port_write)
            voq_limit_table[limit_port_addr] <= limit_port_data;
        limit_host_read <= voq_limit_table[limit_port_addr];
    end

    always @(posedge clk) begin
        limit_read <= voq_limit_table[issue_voq];
    end

    always @(posedge clk) begin
        voq_limit_rdata <= limit_host_read;
    end

    // Stage 1: table outputs arrive
    reg        s1_free, s1_drop, s1_lane;
    reg [8:0]  s1_voq;
    reg [2:0]  s1_port;
    reg [4:0]  s1_cells;
    reg [3:0]  s1_cause;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= issue;
    end

    always @(posedge clk) begin
        s1_free  <= issue_free;
        s1_drop  <= issue_drop;
        s1_lane  <= !issue_lane0;
        s1_voq   <= issue_voq;
        s1_port  <= issue_port;
        s1_cells <= issue_cells;
        s1_cause <= issue_cause;
    end

    // Stage 2: decide and commit
    reg        s2_valid, s2_free, s2_drop, s2_lane;
    reg [8:0]  s2_voq;
    reg [2:0]  s2_port;
    reg [4:0]  s2_cells;
    reg [3:0]  s2_cause;
    reg [11:0] s2_count;
    reg [11:0] s2_limit;
    reg [11:0] s2_port_count;
    reg [11:0] s2_port_limit;

    reg [11:0] port_count [0:7];
    reg [12:0] available;

    wire [12:0] voq_sum  = {1'b0, s2_count} + {8'd0, s2_cells};
    wire [12:0] port_sum = {1'b0, s2_port_count} + {8'd0, s2_cells};

    wire buffer_full = {8'd0, s2_cells} > available;
    wire voq_over    = voq_sum > {1'b0, s2_limit};
    wire port_over   = port_sum > {1'b0, s2_port_limit};

    wire admit       = s2_valid && !s2_free && !s2_drop;
    wire accept      = admit && !buffer_full && !voq_over && !port_over;
    wire freeing     = s2_valid && s2_free;
    wire [3:0] cause = s2_drop ? s2_cause :
                       buffer_full ? CAUSE_BUFFER_FULL :
                       voq_over ? CAUSE_VOQ_LIMIT : CAUSE_PORT_LIMIT;

    wire        s2_changes    = accept || freeing;
    wire [11:0] s2_new_count  = s2_free ? s2_count - {7'd0, s2_cells} : voq_sum[11:0];
    wire [11:0] s2_new_port   = s2_free ? s2_port_count - {7'd0, s2_cells} : port_sum[11:0];

    // Forward the two latest count writes, which the table read missed.
    // The older one met the read on the same clock edge.
    reg        w2_valid;
    reg [8:0]  w2_voq;
    reg [11:0] w2_value;

    wire [11:0] s1_count =
        (count_write && count_write_voq == s1_voq) ? count_write_value :
        (w2_valid && w2_voq == s1_voq) ? w2_value : voq_count_read;

    // Write a port count a cycle after its decision, which keeps the
    // accept decision off the enables of all eight counts. The next request
    // reads in that cycle, because requests come at most every other cycle,
    // so it takes the pending count.
    reg        s3_changes;
    reg [2:0]  s3_port;
    reg [11:0] s3_new_port;

    wire [11:0] s1_port_count = (s3_changes && s3_port == s1_port) ? s3_new_port
                                                                     : port_count[s1_port];

    always @(posedge clk or posedge rst) begin
        if (rst)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_free       <= s1_free;
        s2_drop       <= s1_drop;
        s2_lane       <= s1_lane;
        s2_voq        <= s1_voq;
        s2_port       <= s1_port;
        s2_cells      <= s1_cells;
        s2_cause      <= s1_cause;
        s2_count      <= s1_count;
        s2_limit      <= limit_read;
        s2_port_count <= s1_port_count;
        s2_port_limit <= port_limit[12 * s1_port +: 12];
    end

    // write back counts
    integer port;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count_write <= 1'b0;
            w2_valid    <= 1'b0;
            s3_changes  <= 1'b0;
            for (port = 0; port < 8; port = port + 1)
                port_count[port] <= 12'd0;
        end else begin
            count_write <= s2_changes;
            w2_valid    <= count_write;
            s3_changes  <= s2_changes;
            if (s3_changes)
                port_count[s3_port] <= s3_new_port;
        end
    end

    always @(posedge clk) begin
        s3_port           <= s2_port;
        s3_new_port       <= s2_new_port;
        count_write_voq   <= s2_voq;
        count_write_value <= s2_new_count;
        w2_voq            <= count_write_voq;
        w2_value          <= count_write_value;
    end

    // Free cells not yet promised to an admitted frame. Freed cells count
    // as soon as the free is taken, before the walker returns them. The
    // count moves a cycle after its decision to keep the accept term off
    // its adder, and the next decision still sees it because operations
    // reach stage 2 at most every other cycle.
    reg        s3_accept, s3_freeing;
    reg [4:0]  s3_cells;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_accept  <= 1'b0;
            s3_freeing <= 1'b0;
        end else begin
            s3_accept  <= accept;
            s3_freeing <= freeing;
        end
    end

    always @(posedge clk) begin
        s3_cells <= s2_cells;
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            available <= 13'd0;
        else if (init_active)
            available <= available + 13'd1;
        else if (s3_accept)
            available <= available - {8'd0, s3_cells};
        else if (s3_freeing)
            available <= available + {8'd0, s3_cells};
    end

    assign free_count = available[11:0];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : cells_out
            assign port_cells[12*g +: 12] = port_count[g];
        end
    endgenerate

    // answer the lanes and the probes
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            adm_done         <= 2'b00;
            probe_adm_done   <= 1'b0;
            probe_free_taken <= 1'b0;
        end else begin
            adm_done[0]      <= s2_valid && !s2_free && !s2_lane;
            adm_done[1]      <= s2_valid && !s2_free && s2_lane;
            probe_adm_done   <= s2_valid && !s2_free;
            probe_free_taken <= freeing;
        end
    end

    always @(posedge clk) begin
        adm_accept       <= {2{accept}};
        adm_cause        <= {2{accept ? 4'd0 : cause}};
        probe_adm_accept <= accept;
        probe_adm_cause  <= accept ? 4'd0 : cause;
        probe_adm_port   <= s2_port;
        probe_adm_voq    <= s2_voq;
    end

    // Hold a taken free until the walker is idle
    reg [11:0] pending_head;
    reg [4:0]  pending_cells;
    reg        walking, walk_wait;
    reg [11:0] walk_cell;
    reg [4:0]  walk_left;

    wire walk_start = free_pending && !walking;

    always @(posedge clk or posedge rst) begin
        if (rst)
            free_pending <= 1'b0;
        else if (issue_free)
            free_pending <= 1'b1;
        else if (walk_start)
            free_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (issue_free) begin
            pending_head  <= free_head;
            pending_cells <= free_cells;
        end
    end

    // Register the reader's chain read on arrival. The reader is placed
    // across the core, and its request decides the walker's turn, which
    // feeds the free FIFO count.
    reg         chain_read;
    reg  [11:0] chain_read_cell;

    always @(posedge clk or posedge rst) begin
        if (rst)
            chain_read <= 1'b0;
        else
            chain_read <= next_rd;
    end

    always @(posedge clk) begin
        chain_read_cell <= next_rd_cell;
    end

    // Next-cell table. The reader has the read port first and the walker
    // takes the cycles that the reader leaves.
    reg  [11:0] next_table [0:CELLS-1];
    reg  [11:0] next_read;

    wire        walk_needs_next = walking && !walk_wait && walk_left != 5'd1;
    wire        walk_read  = walk_needs_next && !chain_read;
    wire        walk_push  = walking && !walk_wait && (walk_left == 5'd1 || !chain_read);
    wire        next_read_enable = chain_read || walk_read;
    wire [11:0] next_read_addr   = chain_read ? chain_read_cell : walk_cell;

    wire        chain_write = chain_wr[0] || chain_wr[1];
    wire [11:0] chain_addr  = chain_wr[0] ? chain_from[11:0] : chain_from[23:12];
    wire [11:0] chain_data  = chain_wr[0] ? chain_to[11:0]   : chain_to[23:12];

    always @(posedge clk) begin
        if (chain_write)
            next_table[chain_addr] <= chain_data;
    end

    always @(posedge clk) begin
        if (next_read_enable)
            next_read <= next_table[next_read_addr];
    end

    always @(posedge clk) begin
        next_rd_data <= next_read;
    end

    // Walk the chain of a freed packet, one cell per two cycles
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            walking   <= 1'b0;
            walk_wait <= 1'b0;
        end else if (walk_start) begin
            walking   <= 1'b1;
            walk_wait <= 1'b0;
        end else if (walking) begin
            if (walk_wait)
                walk_wait <= 1'b0;
            else if (walk_push && walk_left == 5'd1)
                walking <= 1'b0;
            else if (walk_read)
                walk_wait <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (walk_start) begin
            walk_cell <= pending_head;
            walk_left <= pending_cells;
        end else if (walking && walk_wait) begin
            walk_cell <= next_read;
        end else if (walk_read) begin
            walk_left <= walk_left - 5'd1;
        end
    end

    // Free cell FIFO
    reg  [11:0] free_table [0:CELLS-1];
    reg  [11:0] free_read;
    reg  [11:0] free_head_index, free_tail_index;
    reg  [12:0] free_stored;

    wire        free_push       = init_active || walk_push;
    wire [11:0] free_push_cell  = init_active ? init_index : walk_cell;

    // Prefetch up to two cells per lane so that a lane can take one every
    // slot. A lane never holds more cells than it was admitted, because a
    // cell stranded in the other lane could leave an admitted frame waiting.
    reg  [1:0]  queue_valid [0:1];
    reg  [11:0] queue_cell  [0:1][0:1];
    reg  [1:0]  fetching;
    reg         fetch_turn;
    reg  [11:0] lane_owed [0:1];

    wire [1:0] queue_held [0:1];
    assign queue_held[0] = {1'b0, queue_valid[0][0]} + {1'b0, queue_valid[0][1]} + {1'b0, fetching[0]};
    assign queue_held[1] = {1'b0, queue_valid[1][0]} + {1'b0, queue_valid[1][1]} + {1'b0, fetching[1]};

    wire [1:0] queue_need;
    assign queue_need[0] = queue_held[0] != 2'd2 && {10'd0, queue_held[0]} < lane_owed[0];
    assign queue_need[1] = queue_held[1] != 2'd2 && {10'd0, queue_held[1]} < lane_owed[1];

    wire fetch_ok     = init_done && free_stored != 13'd0;
    wire fetch_lane0  = fetch_ok && queue_need[0] && (!queue_need[1] || !fetch_turn);
    wire fetch_lane1  = fetch_ok && queue_need[1] && (!queue_need[0] || fetch_turn);
    wire fetch        = fetch_lane0 || fetch_lane1;

    always @(posedge clk) begin
        if (free_push)
            free_table[free_tail_index] <= free_push_cell;
    end

    always @(posedge clk) begin
        if (fetch)
            free_read <= free_table[free_head_index];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            free_head_index <= 12'd0;
            free_tail_index <= 12'd0;
            free_stored     <= 13'd0;
            fetching        <= 2'b00;
            fetch_turn      <= 1'b0;
        end else begin
            if (free_push)
                free_tail_index <= (free_tail_index == LAST_CELL) ? 12'd0 : free_tail_index + 12'd1;
            if (fetch)
                free_head_index <= (free_head_index == LAST_CELL) ? 12'd0 : free_head_index + 12'd1;
            free_stored <= free_stored + {12'd0, free_push} - {12'd0, fetch};
            fetching    <= {fetch_lane1, fetch_lane0};
            if (fetch)
                fetch_turn <= fetch_lane0;
        end
    end

    // shift the lane queues on a take and fill the first empty entry
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : prefetch
            wire [1:0]  shifted_valid = alloc_take[lane] ? {1'b0, queue_valid[lane][1]} : queue_valid[lane];
            wire [11:0] shifted_first = alloc_take[lane] ? queue_cell[lane][1] : queue_cell[lane][0];

            always @(posedge clk or posedge rst) begin
                if (rst)
                    queue_valid[lane] <= 2'b00;
                else if (fetching[lane])
                    queue_valid[lane] <= shifted_valid[0] ? 2'b11 : 2'b01;
                else
                    queue_valid[lane] <= shifted_valid;
            end

            always @(posedge clk) begin
                queue_cell[lane][0] <= (fetching[lane] && !shifted_valid[0]) ? free_read : shifted_first;
                if (fetching[lane] && shifted_valid[0])
                    queue_cell[lane][1] <= free_read;
            end

            // Count cells admitted to this lane and not yet taken. Both sums
            // are formed ahead of the accept term, which then only selects.
            wire [11:0] owed_taken = lane_owed[lane] - {11'd0, alloc_take[lane]};
            wire [11:0] owed_added = owed_taken + {7'd0, s2_cells};

            always @(posedge clk or posedge rst) begin
                if (rst)
                    lane_owed[lane] <= 12'd0;
                else
                    lane_owed[lane] <= (accept && s2_lane == lane) ? owed_added : owed_taken;
            end

            assign alloc_valid[lane] = queue_valid[lane][0];
            assign alloc_cell[12 * lane +: 12] = queue_cell[lane][0];
        end
    endgenerate

endmodule
