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

    // buffer reservations
    input  wire         reserve_valid,
    input  wire [4:0]   reserve_group,
    input  wire [15:0]  reserve_value,
    output wire         reserve_take,
    input  wire [4:0]   group_read_group,
    output reg  [11:0]  group_read_cells,
    output reg  [11:0]  shared_free,
    output reg  [7:0]   port_exempt,

    // testbench probes
    output reg          probe_adm_done,
    output reg          probe_adm_accept,
    output reg  [3:0]   probe_adm_cause,
    output reg  [2:0]   probe_adm_port,
    output reg  [8:0]   probe_adm_voq,
    output reg          probe_free_taken,
    output wire         probe_reserve,
    output wire [4:0]   probe_reserve_group,
    output wire [15:0]  probe_reserve_value
);

    localparam CELLS = 2560;
    localparam [11:0] LAST_CELL = CELLS - 1;
    localparam [11:0] LIMIT_RESET = 12'd2560;

    localparam [3:0] CAUSE_BUFFER_FULL = 4'd7;
    localparam [3:0] CAUSE_VOQ_LIMIT   = 4'd8;
    localparam [3:0] CAUSE_PORT_LIMIT  = 4'd9;
    localparam [3:0] CAUSE_SHARED_LIMIT = 4'd13;

    // unused reserved cells that exempt a group from the PAUSE level
    localparam [11:0] EXEMPT_CELLS = 12'd136;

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

    // Issue a RESERVE write, then lane 0, then lane 1, then a free. Leave a
    // cycle between two operations, so that a decision never has to be
    // forwarded to the next one in the same cycle it is made.
    reg  free_pending;
    reg  s1_valid;
    wire issue_open = init_done && !s1_valid;
    wire lanes_open = issue_open && !reserve_valid;

    assign reserve_take = issue_open && reserve_valid;
    assign adm_ready[0] = lanes_open;
    assign adm_ready[1] = lanes_open && !adm_valid[0];
    assign free_ready   = lanes_open && !adm_valid[0] && !adm_valid[1] && !free_pending;

    wire issue_lane0   = adm_valid[0] && adm_ready[0];
    wire issue_lane1   = adm_valid[1] && adm_ready[1];
    wire issue_free    = free_valid && free_ready;
    wire issue_reserve = reserve_take;
    wire issue         = issue_reserve || issue_lane0 || issue_lane1 || issue_free;

    wire [8:0] issue_voq   = issue_lane0 ? adm_voq[8:0]    : issue_lane1 ? adm_voq[17:9]   : free_voq;
    wire [2:0] issue_port  = issue_lane0 ? adm_port[2:0]   : issue_lane1 ? adm_port[5:3]   : free_port;
    wire [4:0] issue_cells = issue_lane0 ? adm_cells[4:0]  : issue_lane1 ? adm_cells[9:5]  : free_cells;
    wire       issue_drop  = issue_lane0 ? adm_drop[0]     : issue_lane1 ? adm_drop[1]     : 1'b0;
    wire [3:0] issue_cause = issue_lane0 ? adm_drop_cause[3:0] : adm_drop_cause[7:4];

    // Pick the group and its cell change without the ready terms, which only
    // decide whether anything issues. This keeps the LUT RAM reads short.
    wire       pick_lane0  = !reserve_valid && adm_valid[0];
    wire       pick_lane1  = !reserve_valid && !adm_valid[0] && adm_valid[1];
    wire       pick_free   = !reserve_valid && !adm_valid[0] && !adm_valid[1];
    wire [4:0] issue_group = reserve_valid ? reserve_group :
                             pick_lane0 ? {adm_port[2:0], adm_voq[1:0]} :
                             pick_lane1 ? {adm_port[5:3], adm_voq[10:9]} : {free_port, free_voq[1:0]};
    wire [13:0] issue_cells_change = pick_free ? 14'd0 - {9'd0, free_cells} :
                                     pick_lane0 ? {9'd0, adm_cells[4:0]} :
                                     pick_lane1 ? {9'd0, adm_cells[9:5]} : 14'd0;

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

    // Group tables. The counts have a second copy for the host's reads,
    // since a LUT RAM has one read port. The excess o(g) - R(g) is kept
    // beside them, so that stage 1 needs one adder for the frame's shared
    // cells.
    reg  [11:0] group_count      [0:31];
    reg  [11:0] group_host_count [0:31];
    reg  [15:0] group_reserve    [0:31];
    reg  [13:0] group_excess     [0:31];
    reg  [11:0] group_count_read;
    reg  [15:0] group_reserve_read;
    reg  [13:0] group_excess_read;
    reg  [11:0] group_host_read;

    reg         s2_valid;
    reg  [4:0]  s2_group;
    reg         s3_group_write, s3_reserving;
    reg  [4:0]  s3_group;
    reg  [11:0] s3_group_cells;
    reg  [13:0] s3_excess;
    reg  [15:0] s3_reserve_value;

    // clear the counts in the first 32 steps of initialization
    wire        group_clear      = init_active && init_index < 12'd32;
    wire        group_port_write = group_clear || s3_group_write;
    wire [4:0]  group_port_addr  = group_clear ? init_index[4:0] : s3_group;
    wire [11:0] group_port_data  = group_clear ? 12'd0 : s3_group_cells;

    always @(posedge clk) begin
        if (group_port_write) begin
            group_count[group_port_addr]      <= group_port_data;
            group_host_count[group_port_addr] <= group_port_data;
        end
    end

    // refill RESERVE with its reset value beside VOQ_LIMIT
    wire        reserve_fill       = limit_active && limit_index < 9'd32;
    wire        reserve_port_write = reserve_fill || s3_reserving;
    wire [4:0]  reserve_port_addr  = reserve_fill ? limit_index[4:0] : s3_group;
    wire [15:0] reserve_port_data  = reserve_fill ? 16'd0 : s3_reserve_value;

    always @(posedge clk) begin
        if (reserve_port_write)
            group_reserve[reserve_port_addr] <= reserve_port_data;
    end

    // Sweep the kept reservations a cycle behind the count clear. A
    // reservation read while RESERVE is still being refilled is taken as
    // its reset value.
    reg        sweep_valid, sweep_blank;
    reg [4:0]  sweep_group;

    wire [11:0] sweep_reserve = sweep_blank ? 12'd0 : group_reserve_read[11:0];

    always @(posedge clk or posedge rst) begin
        if (rst)
            sweep_valid <= 1'b0;
        else
            sweep_valid <= group_clear;
    end

    always @(posedge clk) begin
        sweep_group <= init_index[4:0];
        sweep_blank <= limit_active;
    end

    // excess of each group, -R(g) after the sweep
    wire        excess_port_write = sweep_valid || s3_group_write;
    wire [4:0]  excess_port_addr  = sweep_valid ? sweep_group : s3_group;
    wire [13:0] excess_port_data  = sweep_valid ? 14'd0 - {2'd0, sweep_reserve} : s3_excess;

    always @(posedge clk) begin
        if (excess_port_write)
            group_excess[excess_port_addr] <= excess_port_data;
    end

    // read with the VOQ count, or for the sweep during initialization
    wire [4:0] group_read_addr = init_active ? init_index[4:0] : issue_group;

    always @(posedge clk) begin
        group_count_read   <= group_count[group_read_addr];
        group_reserve_read <= group_reserve[group_read_addr];
        group_excess_read  <= group_excess[group_read_addr];
    end

    always @(posedge clk) begin
        group_host_read  <= group_host_count[group_read_group];
        group_read_cells <= init_done ? group_host_read : 12'd0;
    end

    // Stage 1: table outputs arrive
    reg        s1_free, s1_drop, s1_lane, s1_reserve;
    reg [8:0]  s1_voq;
    reg [2:0]  s1_port;
    reg [4:0]  s1_cells;
    reg [3:0]  s1_cause;
    reg [4:0]  s1_group;
    reg        s1_group_hit, s1_late_hit;
    reg [13:0] s1_cells_change;
    reg [15:0] s1_reserve_value;

    always @(posedge clk or posedge rst) begin
        if (rst)
            s1_valid <= 1'b0;
        else
            s1_valid <= issue;
    end

    // The operation in stage 2 at issue writes its group in this one's
    // stage 1, and the one in stage 3 on the edge of the table read. The
    // read misses both, so compare the groups now.
    always @(posedge clk) begin
        s1_free  <= issue_free;
        s1_drop  <= issue_drop;
        s1_lane  <= !issue_lane0;
        s1_voq   <= issue_voq;
        s1_port  <= issue_port;
        s1_cells <= issue_cells;
        s1_cause <= issue_cause;
        s1_reserve       <= issue_reserve;
        s1_group         <= issue_group;
        s1_group_hit     <= s2_valid && issue_group == s2_group;
        s1_late_hit      <= s3_group_write && issue_group == s3_group;
        s1_cells_change  <= issue_cells_change;
        s1_reserve_value <= reserve_value;
    end

    // forward the last two group writes
    reg         w4_reserving;
    reg  [11:0] w4_group_cells;
    reg  [13:0] w4_excess;
    reg  [15:0] w4_reserve_value;

    wire        s1_count_hit   = s1_group_hit && s3_group_write;
    wire        s1_reserve_hit = s1_group_hit && s3_reserving;
    wire        s1_late_hit_reserve = s1_late_hit && w4_reserving;
    wire [11:0] s1_group_cells = s1_count_hit ? s3_group_cells :
                                 s1_late_hit ? w4_group_cells : group_count_read;
    wire [13:0] s1_excess      = s1_count_hit ? s3_excess :
                                 s1_late_hit ? w4_excess : group_excess_read;
    wire [15:0] s1_reserve_old = s1_reserve_hit ? s3_reserve_value :
                                 s1_late_hit_reserve ? w4_reserve_value : group_reserve_read;

    // form the group's count and excess after the operation
    wire [11:0] cells_after    = s1_group_cells + s1_cells_change[11:0];
    wire [13:0] excess_moved   = s1_excess + s1_cells_change;
    wire [13:0] excess_set     = {2'd0, s1_group_cells} - {2'd0, s1_reserve_value[11:0]};
    wire [13:0] excess_after   = s1_reserve ? excess_set : excess_moved;
    wire [12:0] shared_after   = excess_after[13] ? 13'd0 : excess_after[12:0];
    wire [13:0] reserve_change = s1_reserve ? {2'd0, s1_reserve_value[11:0]} - {2'd0, s1_reserve_old[11:0]}
                                            : 14'd0;

    // Shared-pool balance, free - U, and the free shared cells. The next
    // value is formed here for the threshold of the operation in stage 1.
    reg  [13:0] shared_balance;
    reg  [13:0] s3_balance_delta;

    wire [13:0] balance_next = shared_balance + (s3_group_write ? s3_balance_delta : 14'd0);
    wire [11:0] shared_next  = balance_next[13] ? 12'd0 : balance_next[11:0];

    // Scale the free shared cells by the factor 2^(code - 7) ahead of the
    // decision, as floor(a * Fs), which is exact against a whole number of
    // cells. Bit 12 set means the threshold is above any count.
    wire [3:0]  s1_code        = s1_reserve_old[15:12];
    wire        s1_limited     = s1_code != 4'd0 && s1_code < 4'd14;
    wire [17:0] scaled_free    = {shared_next, 6'd0} >> (4'd13 - s1_code);
    wire [12:0] s1_threshold   = {|scaled_free[17:12], scaled_free[11:0]};

    // Stage 2: decide and commit
    reg        s2_free, s2_drop, s2_lane, s2_reserve;
    reg [8:0]  s2_voq;
    reg [2:0]  s2_port;
    reg [4:0]  s2_cells;
    reg [3:0]  s2_cause;
    reg [11:0] s2_count;
    reg [11:0] s2_limit;
    reg [11:0] s2_port_count;
    reg [11:0] s2_port_limit;

    reg [15:0] s2_reserve_value;
    reg [11:0] s2_group_cells;
    reg [13:0] s2_excess_before, s2_excess_after;
    reg [12:0] s2_shared_after;
    reg [13:0] s2_reserve_change;
    reg        s2_limited;
    reg [12:0] s2_threshold;

    reg [11:0] port_count [0:7];
    reg [12:0] available;

    wire [12:0] voq_sum  = {1'b0, s2_count} + {8'd0, s2_cells};
    wire [12:0] port_sum = {1'b0, s2_port_count} + {8'd0, s2_cells};

    // The frame needs s = min(n, D) shared cells, where D = max(0, o + n - R)
    // is also the group's shared cells after it, so s > Fs is n > Fs and D > Fs.
    wire pool_short  = {8'd0, s2_cells} > {1'b0, shared_free} &&
                       s2_shared_after > {1'b0, shared_free};
    wire buffer_full = {8'd0, s2_cells} > available || pool_short;
    wire shared_over = s2_limited && s2_shared_after > s2_threshold;
    wire voq_over    = voq_sum > {1'b0, s2_limit};
    wire port_over   = port_sum > {1'b0, s2_port_limit};

    wire admission   = s2_valid && !s2_free && !s2_reserve;
    wire admit       = admission && !s2_drop;
    wire accept      = admit && !buffer_full && !shared_over && !voq_over && !port_over;
    wire freeing     = s2_valid && s2_free;
    wire reserving   = s2_valid && s2_reserve;
    wire [3:0] cause = s2_drop ? s2_cause :
                       buffer_full ? CAUSE_BUFFER_FULL :
                       shared_over ? CAUSE_SHARED_LIMIT :
                       voq_over ? CAUSE_VOQ_LIMIT : CAUSE_PORT_LIMIT;

    // Changes of the totals, formed ahead of the accept term. The balance
    // free - U is the pool less the shared cells, so it moves by -(dS + dR).
    wire [13:0] deficit_before = 14'd0 - s2_excess_before;
    wire [13:0] deficit_after  = 14'd0 - s2_excess_after;
    wire [12:0] shared_before  = s2_excess_before[13] ? 13'd0 : s2_excess_before[12:0];
    wire [12:0] unused_before  = deficit_before[13] ? 13'd0 : deficit_before[12:0];
    wire [12:0] unused_after   = deficit_after[13] ? 13'd0 : deficit_after[12:0];

    wire [12:0] unused_delta  = unused_after - unused_before;
    wire [12:0] shared_delta  = s2_shared_after - shared_before;
    wire [13:0] balance_delta = {1'b0, shared_before} - s2_reserve_change - {1'b0, s2_shared_after};
    wire        exempt_after  = !deficit_after[13] && deficit_after[12:0] >= {1'b0, EXEMPT_CELLS};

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
        s2_reserve        <= s1_reserve;
        s2_group          <= s1_group;
        s2_reserve_value  <= s1_reserve_value;
        s2_group_cells    <= cells_after;
        s2_excess_before  <= s1_excess;
        s2_excess_after   <= excess_after;
        s2_shared_after   <= shared_after;
        s2_reserve_change <= reserve_change;
        s2_limited        <= s1_limited;
        s2_threshold      <= s1_threshold;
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

    // Stage 3 for the group tables and totals, written like the free count
    reg [12:0] s3_unused_delta, s3_shared_delta;
    reg        s3_exempt;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_group_write <= 1'b0;
            s3_reserving   <= 1'b0;
        end else begin
            s3_group_write <= accept || freeing || reserving;
            s3_reserving   <= reserving;
        end
    end

    always @(posedge clk) begin
        s3_group         <= s2_group;
        s3_group_cells   <= s2_group_cells;
        s3_excess        <= s2_excess_after;
        s3_reserve_value <= s2_reserve_value;
        s3_unused_delta  <= unused_delta;
        s3_shared_delta  <= shared_delta;
        s3_balance_delta <= balance_delta;
        s3_exempt        <= exempt_after;
    end

    always @(posedge clk) begin
        w4_reserving     <= s3_reserving;
        w4_group_cells   <= s3_group_cells;
        w4_excess        <= s3_excess;
        w4_reserve_value <= s3_reserve_value;
    end

    assign probe_reserve       = s3_reserving;
    assign probe_reserve_group = s3_group;
    assign probe_reserve_value = s3_reserve_value;

    // Keep the running totals U and S and the pool balance free - U. Only
    // the testbench reads U and S, so synthesis removes them.
    reg [12:0] reserved_unused;
    reg [12:0] shared_used;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reserved_unused <= 13'd0;
            shared_used     <= 13'd0;
            shared_balance  <= CELLS;
        end else if (sweep_valid) begin
            reserved_unused <= reserved_unused + {1'b0, sweep_reserve};
            shared_balance  <= shared_balance - {2'd0, sweep_reserve};
        end else begin
            shared_balance <= balance_next;
            if (s3_group_write) begin
                reserved_unused <= reserved_unused + s3_unused_delta;
                shared_used     <= shared_used + s3_shared_delta;
            end
        end
    end

    // SHARED_FREE reads 0 until the counts are settled
    always @(posedge clk or posedge rst) begin
        if (rst)
            shared_free <= 12'd0;
        else
            shared_free <= init_active ? 12'd0 : shared_next;
    end

    // PAUSE exemption, one flag per group
    reg [31:0] group_exempt;

    always @(posedge clk or posedge rst) begin
        if (rst)
            group_exempt <= 32'd0;
        else if (sweep_valid)
            group_exempt[sweep_group] <= sweep_reserve >= EXEMPT_CELLS;
        else if (s3_group_write)
            group_exempt[s3_group] <= s3_exempt;
    end

    integer exempt_port;

    always @(posedge clk or posedge rst) begin
        if (rst)
            port_exempt <= 8'd0;
        else
            for (exempt_port = 0; exempt_port < 8; exempt_port = exempt_port + 1)
                port_exempt[exempt_port] <= init_done && &group_exempt[4 * exempt_port +: 4];
    end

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
            adm_done[0]      <= admission && !s2_lane;
            adm_done[1]      <= admission && s2_lane;
            probe_adm_done   <= admission;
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
