// Transmit FIFO

module tx_fifo #(
    parameter WIDTH = 144,
    parameter DEPTH_LOG2 = 9
) (
    // core side
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             flush,
    output wire             flush_ack,

    // link side
    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_more
);

    localparam DEPTH = 1 << DEPTH_LOG2;
    localparam PW = DEPTH_LOG2 + 1;

    function [PW-1:0] to_gray(input [PW-1:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    function [PW-1:0] from_gray(input [PW-1:0] g);
        integer i;
        begin
            from_gray[PW-1] = g[PW-1];
            for (i = PW - 2; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ g[i];
        end
    endfunction

    // Reset both sides when either side is reset, so the pointers always
    // restart together.
    wire either_rst = wr_rst | rd_rst;
    wire wr_reset, rd_reset;

    reset_sync wr_reset_sync (.clk(wr_clk), .rst_in(either_rst), .rst_out(wr_reset));
    reset_sync rd_reset_sync (.clk(rd_clk), .rst_in(either_rst), .rst_out(rd_reset));

    reg [WIDTH-1:0] storage [0:DEPTH-1];

    // pointer crossings
    reg  [PW-1:0] wr_bin, wr_gray;
    reg  [PW-1:0] rd_bin, rd_gray;
    wire [PW-1:0] wr_gray_at_rd, rd_gray_at_wr;
    reg  [PW-1:0] wr_bin_at_rd, rd_bin_at_wr;

    sync_bit #(.WIDTH(PW)) wr_to_rd (
        .clk(rd_clk), .rst(rd_reset), .d(wr_gray), .q(wr_gray_at_rd));
    sync_bit #(.WIDTH(PW)) rd_to_wr (
        .clk(wr_clk), .rst(wr_reset), .d(rd_gray), .q(rd_gray_at_wr));

    // flush handshake
    reg  flush_seen_d, flush_ack_rd;
    wire flush_at_rd, flush_ack_at_wr;

    sync_bit flush_to_rd (
        .clk(rd_clk), .rst(rd_reset), .d(flush), .q(flush_at_rd));
    sync_bit ack_to_wr (
        .clk(wr_clk), .rst(wr_reset), .d(flush_ack_rd), .q(flush_ack_at_wr));

    assign flush_ack = flush_ack_at_wr;

    // Write side. The level is registered and lags one write, so the FIFO
    // is taken as full one entry early and never overflows.
    reg  [PW-1:0] wr_level;
    wire          wr_take;

    assign wr_ready = !wr_reset && !flush && !flush_ack_at_wr && (wr_level < DEPTH - 1);
    assign wr_take = wr_valid && wr_ready;

    always @(posedge wr_clk) begin
        if (wr_take)
            storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge wr_clk or posedge wr_reset) begin
        if (wr_reset) begin
            wr_bin <= 0;
            wr_gray <= 0;
            rd_bin_at_wr <= 0;
            wr_level <= 0;
        end else begin
            rd_bin_at_wr <= from_gray(rd_gray_at_wr);
            wr_level <= wr_bin - rd_bin_at_wr;
            if (wr_take) begin
                wr_bin <= wr_bin + 1'b1;
                wr_gray <= to_gray(wr_bin + 1'b1);
            end
        end
    end

    // read side with one output register
    reg  [WIDTH-1:0] out_data;
    reg              out_valid;
    wire             stored = (rd_bin != wr_bin_at_rd);
    wire             rd_fetch = stored && !flush_at_rd && (!out_valid || rd_ready);

    // Registered, so it may lag one fetch behind. Two or more stored
    // entries a cycle ago still leave one now.
    reg more;

    assign rd_valid = out_valid && !flush_at_rd;
    assign rd_data = out_data;
    assign rd_more = more && !flush_at_rd;

    always @(posedge rd_clk) begin
        if (rd_fetch)
            out_data <= storage[rd_bin[DEPTH_LOG2-1:0]];
    end

    // Catch the read pointer up with the write pointer for as long as the
    // flush is seen, and acknowledge one cycle later. The write pointer was
    // frozen when the flush was raised, so the FIFO ends empty.
    always @(posedge rd_clk or posedge rd_reset) begin
        if (rd_reset) begin
            rd_bin <= 0;
            rd_gray <= 0;
            wr_bin_at_rd <= 0;
            out_valid <= 1'b0;
            more <= 1'b0;
            flush_seen_d <= 1'b0;
            flush_ack_rd <= 1'b0;
        end else begin
            wr_bin_at_rd <= from_gray(wr_gray_at_rd);
            more <= (wr_bin_at_rd - rd_bin) >= 2;
            flush_seen_d <= flush_at_rd;
            flush_ack_rd <= flush_at_rd && flush_seen_d;

            if (flush_at_rd) begin
                rd_bin <= wr_bin_at_rd;
                rd_gray <= to_gray(wr_bin_at_rd);
                out_valid <= 1'b0;
            end else begin
                if (rd_fetch) begin
                    rd_bin <= rd_bin + 1'b1;
                    rd_gray <= to_gray(rd_bin + 1'b1);
                end
                if (rd_fetch)
                    out_valid <= 1'b1;
                else if (rd_ready)
                    out_valid <= 1'b0;
            end
        end
    end

endmodule
