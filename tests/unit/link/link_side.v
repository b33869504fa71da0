// Transmit FIFO and framer, wired as in the device

module link_side (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         fifo_valid,
    output wire         fifo_ready,
    input  wire [143:0] fifo_data,
    input  wire         fifo_flush,
    output wire         fifo_flush_ack,
    input  wire         link_run,
    input  wire         link_epoch,
    output wire         framer_training,
    input  wire         report_valid,
    output wire         report_ready,
    input  wire [8:0]   report_voq,
    input  wire [11:0]  report_cells,
    output wire         done_valid,
    output wire [15:0]  done_seq,

    input  wire         link_clk,
    input  wire         link_rst,
    input  wire         grant_alive,
    input  wire         grant_aligned,
    output wire [63:0]  lane_word
);

    wire         link_fifo_valid, link_fifo_ready, link_fifo_more;
    wire [143:0] link_fifo_data;

    tx_fifo u_tx_fifo (
        .wr_clk(core_clk), .wr_rst(core_rst),
        .wr_valid(fifo_valid), .wr_ready(fifo_ready), .wr_data(fifo_data),
        .flush(fifo_flush), .flush_ack(fifo_flush_ack),
        .rd_clk(link_clk), .rd_rst(link_rst),
        .rd_valid(link_fifo_valid), .rd_ready(link_fifo_ready),
        .rd_data(link_fifo_data), .rd_more(link_fifo_more));

    framer u_framer (
        .core_clk(core_clk), .core_rst(core_rst),
        .link_run(link_run), .link_epoch(link_epoch), .framer_training(framer_training),
        .report_valid(report_valid), .report_ready(report_ready),
        .report_voq(report_voq), .report_cells(report_cells),
        .done_valid(done_valid), .done_seq(done_seq),
        .link_clk(link_clk), .link_rst(link_rst),
        .fifo_valid(link_fifo_valid), .fifo_ready(link_fifo_ready),
        .fifo_data(link_fifo_data), .fifo_more(link_fifo_more),
        .grant_alive(grant_alive), .grant_aligned(grant_aligned),
        .lane_word(lane_word));

endmodule
