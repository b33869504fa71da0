// Per-VOQ counters

module voq_counters (
    input  wire        clk,
    input  wire        rst,

    // Admission decisions
    input  wire        adm_done,
    input  wire        adm_accept,
    input  wire [3:0]  adm_cause,
    input  wire [8:0]  adm_voq,

    // Frees and rewinds of in-flight packets
    input  wire        free_take,
    input  wire        free_bad,
    input  wire [8:0]  free_voq,
    input  wire [10:0] free_length,
    input  wire        rewind_take,
    input  wire [8:0]  rewind_voq,

    // Host reads, kind in [2:0] and VOQ in [11:3]
    input  wire        host_rd,
    input  wire [11:0] host_addr,
    output reg  [63:0] host_rdata
);

    localparam KINDS = 5;
    localparam DEPTH = 4;

    localparam [3:0] CAUSE_BUFFER_FULL  = 4'd7;
    localparam [3:0] CAUSE_PORT_LIMIT   = 4'd9;
    localparam [3:0] CAUSE_SHARED_LIMIT = 4'd13;

    // Capture events, one per kind, plus a second dropped frame from ECC
    reg  [KINDS-1:0] event_valid;
    reg  [8:0]       admit_voq, sent_voq, back_voq;
    reg  [10:0]      sent_length;
    reg              ecc_valid;

    wire refused = adm_done && !adm_accept &&
                   ((adm_cause >= CAUSE_BUFFER_FULL && adm_cause <= CAUSE_PORT_LIMIT) ||
                    adm_cause == CAUSE_SHARED_LIMIT);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            event_valid <= {KINDS{1'b0}};
            ecc_valid   <= 1'b0;
        end else begin
            event_valid[0] <= adm_done && adm_accept;
            event_valid[1] <= free_take && !free_bad;
            event_valid[2] <= free_take && !free_bad;
            event_valid[3] <= refused;
            event_valid[4] <= rewind_take;
            ecc_valid      <= free_take && free_bad;
        end
    end

    always @(posedge clk) begin
        admit_voq   <= adm_voq;
        sent_voq    <= free_voq;
        sent_length <= free_length;
        back_voq    <= rewind_voq;
    end

    // Clear every entry after reset. Nothing is taken from the queues
    // meanwhile, so the RAMs see no other write and every read is zero.
    reg       sweeping;
    reg [8:0] sweep_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sweeping    <= 1'b1;
            sweep_index <= 9'd0;
        end else if (sweeping) begin
            sweep_index <= sweep_index + 9'd1;
            if (sweep_index == 9'd511)
                sweeping <= 1'b0;
        end
    end

    // Track host reads to the answer
    reg  [1:0]           host_stage;
    wire [64*KINDS-1:0]  kind_result;

    genvar k;
    generate
        for (k = 0; k < KINDS; k = k + 1) begin : kind

            // Form this kind's events
            wire        first_valid  = event_valid[k];
            wire        second_valid = (k == 3) ? ecc_valid : 1'b0;
            wire [8:0]  first_voq    = (k == 0 || k == 3) ? admit_voq :
                                       (k == 4) ? back_voq : sent_voq;
            wire [10:0] first_amount = (k == 2) ? sent_length : 11'd1;
            wire [19:0] first_entry  = {first_voq, first_amount};
            wire [19:0] second_entry = {sent_voq, 11'd1};

            // Queue events with the head in the lowest entry
            localparam [2:0] KIND = k;

            reg  [20*DEPTH-1:0] queue, queue_next;
            reg  [2:0]          count;

            wire        host_take = host_rd && host_addr[2:0] == KIND;
            wire        pop       = count != 3'd0 && !sweeping && !host_take;
            wire [2:0]  kept      = count - {2'd0, pop};
            integer     slot;

            always @(*) begin
                queue_next = pop ? {20'd0, queue[20*DEPTH-1:20]} : queue;
                for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                    if (kept == slot[2:0] && first_valid)
                        queue_next[20*slot +: 20] = first_entry;
                    else if (kept == slot[2:0] && second_valid)
                        queue_next[20*slot +: 20] = second_entry;
                    else if (kept + 3'd1 == slot[2:0] && first_valid && second_valid)
                        queue_next[20*slot +: 20] = second_entry;
                end
            end

            always @(posedge clk or posedge rst) begin
                if (rst)
                    count <= 3'd0;
                else
                    count <= kept + {2'd0, first_valid} + {2'd0, second_valid};
            end

            always @(posedge clk)
                queue <= queue_next;

            // Stage 0: issue a host read or the head event
            wire [8:0]  issue_voq    = host_take ? host_addr[11:3] : queue[19:11];
            wire [10:0] issue_amount = queue[10:0];

            reg  [63:0] counts [0:511];
            reg  [63:0] ram_word;

            always @(posedge clk)
                ram_word <= counts[issue_voq];

            // Stage 1: the RAM word arrives
            reg         s1_valid, s1_write, s1_zero;
            reg  [8:0]  s1_voq;
            reg  [10:0] s1_amount;

            // Stage 2: add, stage 3: write, then two cycles of history
            reg         s2_valid, s2_write, s2_zero;
            reg  [8:0]  s2_voq;
            reg  [10:0] s2_amount;
            reg  [63:0] s2_word;
            reg         s2_from_s3, s2_from_h1, s2_from_h2;
            reg         s3_valid, h1_valid;
            reg  [8:0]  s3_voq, h1_voq;
            reg  [63:0] s3_value, h1_value, h2_value;

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    s1_valid <= 1'b0;
                    s2_valid <= 1'b0;
                    s3_valid <= 1'b0;
                    h1_valid <= 1'b0;
                end else begin
                    s1_valid <= host_take || pop;
                    s2_valid <= s1_valid;
                    s3_valid <= s2_valid && s2_write;
                    h1_valid <= s3_valid;
                end
            end

            // Match the writes that this read missed. The oldest of them
            // lands on the same edge as the read, so it is forwarded too
            // rather than left to the block RAM's collision behaviour.
            always @(posedge clk) begin
                s1_write  <= !host_take;
                s1_zero   <= sweeping;
                s1_voq    <= issue_voq;
                s1_amount <= issue_amount;

                s2_write   <= s1_write;
                s2_zero    <= s1_zero;
                s2_voq     <= s1_voq;
                s2_amount  <= s1_amount;
                s2_word    <= ram_word;
                s2_from_s3 <= s2_valid && s2_write && s2_voq == s1_voq;
                s2_from_h1 <= s3_valid && s3_voq == s1_voq;
                s2_from_h2 <= h1_valid && h1_voq == s1_voq;

                h1_voq   <= s3_voq;
                h1_value <= s3_value;
                h2_value <= h1_value;
            end

            // Take the newest value of the entry
            wire [63:0] current = s2_zero    ? 64'd0 :
                                  s2_from_s3 ? s3_value :
                                  s2_from_h1 ? h1_value :
                                  s2_from_h2 ? h2_value : s2_word;

            always @(posedge clk) begin
                s3_voq   <= s2_voq;
                s3_value <= current + {53'd0, s2_amount};
            end

            // Write back, or zero the entry under the sweep
            always @(posedge clk) begin
                if (sweeping)
                    counts[sweep_index] <= 64'd0;
                else if (s3_valid)
                    counts[s3_voq] <= s3_value;
            end

            assign kind_result[64*k +: 64] = (s2_valid && !s2_write) ? current : 64'd0;
        end
    endgenerate

    // Answer the host three cycles after its read, zero for k above 4
    reg [63:0] result;
    integer    index;

    always @(*) begin
        result = 64'd0;
        for (index = 0; index < KINDS; index = index + 1)
            result = result | kind_result[64*index +: 64];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            host_stage <= 2'd0;
            host_rdata <= 64'd0;
        end else begin
            host_stage <= {host_stage[0], host_rd};
            if (host_stage[1])
                host_rdata <= result;
        end
    end

endmodule
