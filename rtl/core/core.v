// Core of the traffic manager

module core (
    input  wire         clk,
    input  wire         rst,
    input  wire         host_rst,

    // Port FIFOs
    input  wire [7:0]   stat_valid,
    output wire [7:0]   stat_ready,
    input  wire [7:0]   stat_good,
    input  wire [31:0]  stat_cause,
    input  wire [87:0]  stat_length,
    input  wire [7:0]   stat_tagged,
    input  wire [95:0]  stat_vid,
    input  wire [23:0]  stat_pcp,
    input  wire [7:0]   data_valid,
    output wire [7:0]   data_ready,
    input  wire [511:0] data,
    input  wire [7:0]   data_last,

    // Grant receiver
    input  wire         rx_grant_valid,
    output wire         rx_grant_ready,
    input  wire [8:0]   rx_grant_voq,
    input  wire [15:0]  rx_grant_allowance,
    input  wire [2:0]   rx_grant_gseq,
    input  wire         resume_valid,
    input  wire [15:0]  resume_accepted,
    input  wire         resume_epoch,
    output reg          link_epoch,
    input  wire         aligned,
    input  wire         grant_tick,
    input  wire         fault,
    input  wire         rx_discard,

    // Framer
    input  wire         done_valid,
    input  wire [15:0]  done_seq,
    output wire         link_run,
    input  wire         framer_training,
    output wire         report_valid,
    input  wire         report_ready,
    output wire [8:0]   report_voq,
    output wire [11:0]  report_cells,

    // Transmit FIFO
    output wire         fifo_valid,
    input  wire         fifo_ready,
    output wire [143:0] fifo_data,
    output wire         fifo_flush,
    input  wire         fifo_flush_ack,

    // Host configuration
    input  wire [7:0]   port_enable,
    input  wire         link_enable,
    input  wire [127:0] pcp_map,
    input  wire [95:0]  pvid,
    input  wire [95:0]  port_limit,
    input  wire [7:0]   vlan_wr,
    input  wire [7:0]   vlan_rd,
    input  wire [11:0]  vlan_addr,
    input  wire [7:0]   vlan_wdata,
    output wire [63:0]  vlan_rdata,
    input  wire         voq_limit_wr,
    input  wire [8:0]   voq_limit_addr,
    input  wire [11:0]  voq_limit_wdata,
    output wire [11:0]  voq_limit_rdata,
    input  wire         voq_count_rd,
    input  wire [11:0]  voq_count_addr,
    output wire [63:0]  voq_count_rdata,

    // Buffer reservations
    input  wire         reserve_valid,
    input  wire [4:0]   reserve_group,
    input  wire [15:0]  reserve_value,
    output wire         reserve_take,
    input  wire [4:0]   group_read_group,
    output wire [11:0]  group_read_cells,
    output wire [11:0]  shared_free,
    output wire [7:0]   port_exempt,

    // Status and counter events
    output reg          core_ready,
    output wire [1:0]   link_state,
    output wire [11:0]  free_count,
    output wire [95:0]  port_cells,
    output wire [1:0]   ecc_single,
    output wire         ecc_double,
    output wire         grant_discard,
    output wire         link_fault,
    output wire [7:0]   rx_frame,
    output wire [87:0]  rx_bytes,
    output reg  [7:0]   adm_frame,
    output reg  [87:0]  adm_bytes,
    output wire [7:0]   mac_drop,
    output wire [31:0]  mac_cause,
    output reg  [7:0]   vlan_drop,
    output reg  [31:0]  vlan_cause,
    output reg  [7:0]   adm_drop,
    output reg  [31:0]  adm_cause
);

    genvar n, l;

    // Classifiers keep their tables over a core reset, so they take the
    // host reset
    wire [7:0]  lookup_valid, lookup_tagged;
    wire [95:0] lookup_vid;
    wire [23:0] lookup_pcp;
    wire [7:0]  result_valid, result_ok;
    wire [31:0] result_cause;
    wire [71:0] result_voq;
    wire [7:0]  tables_ready;

    generate
        for (n = 0; n < 8; n = n + 1) begin : port
            classifier u_classifier (
                .clk(clk), .rst(host_rst),
                .lookup_valid(lookup_valid[n]),
                .lookup_tagged(lookup_tagged[n]),
                .lookup_vid(lookup_vid[12*n +: 12]),
                .lookup_pcp(lookup_pcp[3*n +: 3]),
                .result_valid(result_valid[n]), .result_ok(result_ok[n]),
                .result_cause(result_cause[4*n +: 4]),
                .result_voq(result_voq[9*n +: 9]),
                .host_wr(vlan_wr[n]), .host_rd(vlan_rd[n]),
                .host_addr(vlan_addr), .host_wdata(vlan_wdata),
                .host_rdata(vlan_rdata[8*n +: 8]),
                .pcp_map(pcp_map[16*n +: 16]), .pvid(pvid[12*n +: 12]),
                .init_done(tables_ready[n]));
        end
    endgenerate

    // Buffer write slots alternate between the lanes
    wire wr_slot;

    // Ingress lanes, ports 0 to 3 on lane 0 and 4 to 7 on lane 1
    wire [1:0]   adm_valid, adm_ready, adm_done, adm_accept;
    wire [17:0]  adm_voq;
    wire [5:0]   adm_port;
    wire [9:0]   adm_cells;
    wire [7:0]   adm_refusal;
    wire [1:0]   lane_drop;
    wire [7:0]   lane_drop_cause;
    wire [1:0]   alloc_valid, alloc_take, chain_wr;
    wire [23:0]  alloc_cell, chain_from, chain_to;
    wire [1:0]   lane_wr_en;
    wire [27:0]  lane_wr_row;
    wire [255:0] lane_wr_data;
    wire [1:0]   lane_lookup_tagged;
    wire [23:0]  lane_lookup_vid;
    wire [5:0]   lane_lookup_pcp;
    wire [1:0]   lane_drop_valid, lane_rx_valid, lane_admit_valid;
    wire [5:0]   lane_drop_port, lane_rx_port, lane_admit_port;
    wire [7:0]   lane_drop_code;
    wire [21:0]  lane_rx_length, lane_admit_length;
    wire [7:0]   lane_stat_take;
    wire [1:0]   link_valid, link_ready;
    wire [17:0]  link_voq;
    wire [23:0]  link_cell;
    wire [21:0]  link_length;
    wire [5:0]   link_port;

    // Fan each lane's lookup request out to its four classifiers
    generate
        for (n = 0; n < 8; n = n + 1) begin : lookup_fanout
            assign lookup_tagged[n]        = lane_lookup_tagged[n / 4];
            assign lookup_vid[12*n +: 12]  = lane_lookup_vid[12*(n/4) +: 12];
            assign lookup_pcp[3*n +: 3]    = lane_lookup_pcp[3*(n/4) +: 3];
        end
    endgenerate

    generate
        for (l = 0; l < 2; l = l + 1) begin : lane
            ingress_lane #(.LANE(l)) u_lane (
                .clk(clk), .rst(rst),
                .port_enable(port_enable),
                .stat_valid(stat_valid[4*l +: 4]),
                .stat_ready(stat_ready[4*l +: 4]),
                .stat_good(stat_good[4*l +: 4]),
                .stat_cause(stat_cause[16*l +: 16]),
                .stat_length(stat_length[44*l +: 44]),
                .stat_tagged(stat_tagged[4*l +: 4]),
                .stat_vid(stat_vid[48*l +: 48]),
                .stat_pcp(stat_pcp[12*l +: 12]),
                .data_valid(data_valid[4*l +: 4]),
                .data_ready(data_ready[4*l +: 4]),
                .data(data[256*l +: 256]),
                .data_last(data_last[4*l +: 4]),
                .lookup_valid(lookup_valid[4*l +: 4]),
                .lookup_tagged(lane_lookup_tagged[l]),
                .lookup_vid(lane_lookup_vid[12*l +: 12]),
                .lookup_pcp(lane_lookup_pcp[3*l +: 3]),
                .result_valid(result_valid[4*l +: 4]),
                .result_ok(result_ok[4*l +: 4]),
                .result_cause(result_cause[16*l +: 16]),
                .result_voq(result_voq[36*l +: 36]),
                .adm_valid(adm_valid[l]), .adm_ready(adm_ready[l]),
                .adm_voq(adm_voq[9*l +: 9]), .adm_port(adm_port[3*l +: 3]),
                .adm_cells(adm_cells[5*l +: 5]),
                .adm_drop(lane_drop[l]),
                .adm_drop_cause(lane_drop_cause[4*l +: 4]),
                .adm_done(adm_done[l]), .adm_accept(adm_accept[l]),
                .adm_cause(adm_refusal[4*l +: 4]),
                .alloc_valid(alloc_valid[l]),
                .alloc_cell(alloc_cell[12*l +: 12]),
                .alloc_take(alloc_take[l]),
                .chain_wr(chain_wr[l]),
                .chain_from(chain_from[12*l +: 12]),
                .chain_to(chain_to[12*l +: 12]),
                .wr_slot(wr_slot),
                .buf_wr_en(lane_wr_en[l]), .buf_wr_row(lane_wr_row[14*l +: 14]),
                .buf_wr_data(lane_wr_data[128*l +: 128]),
                .link_valid(link_valid[l]), .link_ready(link_ready[l]),
                .link_voq(link_voq[9*l +: 9]),
                .link_cell(link_cell[12*l +: 12]),
                .link_length(link_length[11*l +: 11]),
                .link_port(link_port[3*l +: 3]),
                .drop_valid(lane_drop_valid[l]),
                .drop_port(lane_drop_port[3*l +: 3]),
                .drop_cause(lane_drop_code[4*l +: 4]),
                .rx_valid(lane_rx_valid[l]), .rx_port(lane_rx_port[3*l +: 3]),
                .rx_length(lane_rx_length[11*l +: 11]),
                .admit_valid(lane_admit_valid[l]),
                .admit_port(lane_admit_port[3*l +: 3]),
                .admit_length(lane_admit_length[11*l +: 11]),
                .probe_stat_take(lane_stat_take[4*l +: 4]));
        end
    endgenerate

    // Cell manager
    wire        free_valid, free_ready;
    wire [11:0] free_head;
    wire [4:0]  free_cells;
    wire [8:0]  free_voq;
    wire [2:0]  free_port;
    wire        next_rd;
    wire [11:0] next_rd_cell, next_rd_data;
    wire        cells_ready;

    // Admission probes come from the cell manager and drive only the VOQ
    // counters
    /* verilator lint_off UNUSEDSIGNAL */
    wire        probe_adm_done, probe_adm_accept, probe_free_taken;
    wire [3:0]  probe_adm_cause;
    wire [2:0]  probe_adm_port;
    wire [8:0]  probe_adm_voq;
    wire        probe_reserve;
    wire [4:0]  probe_reserve_group;
    wire [15:0] probe_reserve_value;
    /* verilator lint_on UNUSEDSIGNAL */

    // VOQ limits are configuration, so they take the host reset
    cell_manager u_cell_manager (
        .clk(clk), .rst(rst), .cfg_rst(host_rst),
        .init_done(cells_ready), .wr_slot(wr_slot),
        .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_voq(adm_voq),
        .adm_port(adm_port), .adm_cells(adm_cells),
        .adm_drop(lane_drop), .adm_drop_cause(lane_drop_cause),
        .adm_done(adm_done),
        .adm_accept(adm_accept), .adm_cause(adm_refusal),
        .alloc_valid(alloc_valid), .alloc_cell(alloc_cell),
        .alloc_take(alloc_take),
        .chain_wr(chain_wr), .chain_from(chain_from), .chain_to(chain_to),
        .free_valid(free_valid), .free_ready(free_ready),
        .free_head(free_head), .free_cells(free_cells),
        .free_voq(free_voq), .free_port(free_port),
        .next_rd(next_rd), .next_rd_cell(next_rd_cell),
        .next_rd_data(next_rd_data),
        .free_count(free_count), .port_cells(port_cells),
        .voq_limit_wr(voq_limit_wr), .voq_limit_addr(voq_limit_addr),
        .voq_limit_wdata(voq_limit_wdata), .voq_limit_rdata(voq_limit_rdata),
        .port_limit(port_limit),
        .reserve_valid(reserve_valid), .reserve_group(reserve_group),
        .reserve_value(reserve_value), .reserve_take(reserve_take),
        .group_read_group(group_read_group),
        .group_read_cells(group_read_cells),
        .shared_free(shared_free), .port_exempt(port_exempt),
        .probe_adm_done(probe_adm_done),
        .probe_adm_accept(probe_adm_accept),
        .probe_adm_cause(probe_adm_cause),
        .probe_adm_port(probe_adm_port), .probe_adm_voq(probe_adm_voq),
        .probe_free_taken(probe_free_taken),
        .probe_reserve(probe_reserve),
        .probe_reserve_group(probe_reserve_group),
        .probe_reserve_value(probe_reserve_value));

    // Shared buffer, written by the lane that owns the slot
    wire         rd_en, rd_valid, rd_double;
    wire [13:0]  rd_row;
    wire [127:0] rd_data;
    wire [1:0]   rd_single;

    shared_buffer #(.READ_LATENCY(6)) u_shared_buffer (
        .clk(clk), .rst(rst),
        .wr_en(|lane_wr_en),
        .wr_row(lane_wr_en[1] ? lane_wr_row[27:14] : lane_wr_row[13:0]),
        .wr_data(lane_wr_en[1] ? lane_wr_data[255:128] : lane_wr_data[127:0]),
        .rd_en(rd_en), .rd_row(rd_row), .rd_valid(rd_valid),
        .rd_data(rd_data), .rd_single(rd_single), .rd_double(rd_double),
        .inject(2'b00));

    // Dequeue banks and merger, with the link and grant-start probes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  probe_link;
    wire [11:0] probe_link_port;
    wire        probe_grant_start;
    wire [8:0]  probe_grant_voq;
    wire [15:0] probe_grant_allowance;
    wire [2:0]  probe_grant_gseq;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        grant_valid, grant_ready;
    wire [8:0]  grant_voq;
    wire [15:0] grant_allowance;
    wire [2:0]  grant_gseq;
    wire        rewind_valid, rewind_ready;
    wire [8:0]  rewind_voq;
    wire [11:0] rewind_cell;
    wire [10:0] rewind_length;
    wire [2:0]  rewind_port;
    wire        out_valid, out_ready, out_report, out_emptied;
    wire [8:0]  out_voq;
    wire [2:0]  out_gseq, out_port;
    wire [11:0] out_cell;
    wire [10:0] out_length;
    wire [11:0] out_packets;
    wire [17:0] out_released, out_deficit;
    wire [3:0]  backlog_valid, backlog_was_empty;
    wire [35:0] backlog_voq;
    wire [47:0] backlog_cells;
    wire        dequeue_idle;

    dequeue u_dequeue (
        .clk(clk), .rst(rst),
        .link_valid(link_valid), .link_ready(link_ready),
        .link_voq(link_voq), .link_cell(link_cell),
        .link_length(link_length), .link_port(link_port),
        .grant_valid(grant_valid), .grant_ready(grant_ready),
        .grant_voq(grant_voq), .grant_allowance(grant_allowance),
        .grant_gseq(grant_gseq),
        .rewind_valid(rewind_valid), .rewind_ready(rewind_ready),
        .rewind_voq(rewind_voq), .rewind_cell(rewind_cell),
        .rewind_length(rewind_length), .rewind_port(rewind_port),
        .out_valid(out_valid), .out_ready(out_ready),
        .out_report(out_report), .out_voq(out_voq), .out_gseq(out_gseq),
        .out_cell(out_cell), .out_length(out_length), .out_port(out_port),
        .out_emptied(out_emptied), .out_released(out_released),
        .out_packets(out_packets), .out_deficit(out_deficit),
        .backlog_valid(backlog_valid), .backlog_voq(backlog_voq),
        .backlog_cells(backlog_cells),
        .backlog_was_empty(backlog_was_empty),
        .idle(dequeue_idle),
        .probe_link(probe_link), .probe_link_port(probe_link_port),
        .probe_grant_start(probe_grant_start),
        .probe_grant_voq(probe_grant_voq),
        .probe_grant_allowance(probe_grant_allowance),
        .probe_grant_gseq(probe_grant_gseq));

    // Reader and in-flight list. The sent and sequence signals between
    // reader and link_ctrl are local to this pair of units.
    wire        sent_valid, sent_bad;
    wire [15:0] sent_seq;
    wire [8:0]  sent_voq;
    wire [11:0] sent_cell;
    wire [10:0] sent_length;
    wire [2:0]  sent_port;
    wire        seq_load, reader_stop;
    wire [15:0] seq_next;

    reader #(.READ_LATENCY(6)) u_reader (
        .clk(clk), .rst(rst),
        .out_valid(out_valid), .out_ready(out_ready),
        .out_report(out_report), .out_voq(out_voq), .out_gseq(out_gseq),
        .out_cell(out_cell), .out_length(out_length), .out_port(out_port),
        .out_emptied(out_emptied), .out_released(out_released),
        .out_packets(out_packets), .out_deficit(out_deficit),
        .next_rd(next_rd), .next_rd_cell(next_rd_cell),
        .next_rd_data(next_rd_data),
        .rd_en(rd_en), .rd_row(rd_row), .rd_valid(rd_valid),
        .rd_data(rd_data), .rd_double(rd_double),
        .fifo_valid(fifo_valid), .fifo_ready(fifo_ready),
        .fifo_data(fifo_data),
        .sent_valid(sent_valid), .sent_seq(sent_seq), .sent_voq(sent_voq),
        .sent_cell(sent_cell), .sent_length(sent_length),
        .sent_port(sent_port), .sent_bad(sent_bad),
        .seq_load(seq_load), .seq_next(seq_next), .stop(reader_stop));

    // Link control
    wire        free_event, free_bad, resume_taken;
    wire [15:0] free_seq;

    // Current link epoch, defined with the epoch register below
    wire current_epoch;

    link_ctrl u_link_ctrl (
        .clk(clk), .rst(rst), .link_enable(link_enable),
        .rx_grant_valid(rx_grant_valid), .rx_grant_ready(rx_grant_ready),
        .rx_grant_voq(rx_grant_voq),
        .rx_grant_allowance(rx_grant_allowance),
        .rx_grant_gseq(rx_grant_gseq),
        .grant_valid(grant_valid), .grant_ready(grant_ready),
        .grant_voq(grant_voq), .grant_allowance(grant_allowance),
        .grant_gseq(grant_gseq),
        .resume_valid(resume_valid), .resume_accepted(resume_accepted),
        .resume_epoch(resume_epoch), .link_epoch(current_epoch),
        .aligned(aligned), .fault(fault),
        .done_valid(done_valid), .done_seq(done_seq),
        .link_run(link_run), .framer_training(framer_training),
        .sent_valid(sent_valid), .sent_seq(sent_seq), .sent_voq(sent_voq),
        .sent_cell(sent_cell), .sent_length(sent_length),
        .sent_port(sent_port), .sent_bad(sent_bad),
        .seq_load(seq_load), .seq_next(seq_next), .reader_stop(reader_stop),
        .free_valid(free_valid), .free_ready(free_ready),
        .free_head(free_head), .free_cells(free_cells),
        .free_voq(free_voq), .free_port(free_port),
        .rewind_valid(rewind_valid), .rewind_ready(rewind_ready),
        .rewind_voq(rewind_voq), .rewind_cell(rewind_cell),
        .rewind_length(rewind_length), .rewind_port(rewind_port),
        .dequeue_idle(dequeue_idle),
        .fifo_flush(fifo_flush), .fifo_flush_ack(fifo_flush_ack),
        .grant_discard(grant_discard),
        .free_event(free_event), .free_seq(free_seq), .free_bad(free_bad),
        .resume_taken(resume_taken));

    // VOQ counters. The free and the rewind offer the same in-flight
    // entry, so the rewind length is also the length of a freed packet.
    voq_counters u_voq_counters (
        .clk(clk), .rst(rst),
        .adm_done(probe_adm_done), .adm_accept(probe_adm_accept),
        .adm_cause(probe_adm_cause), .adm_voq(probe_adm_voq),
        .free_take(free_event), .free_bad(free_bad), .free_voq(free_voq),
        .free_length(rewind_length),
        .rewind_take(rewind_valid && rewind_ready), .rewind_voq(rewind_voq),
        .host_rd(voq_count_rd), .host_addr(voq_count_addr),
        .host_rdata(voq_count_rdata));

    // Backlog reports
    backlog_scan u_backlog_scan (
        .clk(clk), .rst(rst),
        .backlog_valid(backlog_valid), .backlog_voq(backlog_voq),
        .backlog_cells(backlog_cells),
        .backlog_was_empty(backlog_was_empty),
        .report_valid(report_valid), .report_ready(report_ready),
        .report_voq(report_voq), .report_cells(report_cells));

    // Link epoch, toggled whenever the link leaves the up state. It takes
    // the host reset, so that a core reset, which drops link_run, toggles
    // it too and a resume answering training from before the reset is
    // ignored.
    reg  link_epoch_reg, link_run_seen;

    always @(posedge clk or posedge host_rst) begin
        if (host_rst) begin
            link_epoch_reg <= 1'b0;
            link_run_seen  <= 1'b0;
        end else begin
            link_run_seen <= link_run;
            if (link_run_seen && !link_run)
                link_epoch_reg <= !link_epoch_reg;
        end
    end

    // Give the new epoch from the cycle link_run falls, so that a resume is
    // never compared with the old one once the link is down
    assign current_epoch = link_epoch_reg ^ (link_run_seen && !link_run);

    // Register the epoch before it crosses to the framer, so no glitch of
    // the XOR above can reach the synchronizer
    always @(posedge clk or posedge host_rst) begin
        if (host_rst)
            link_epoch <= 1'b0;
        else
            link_epoch <= current_epoch;
    end

    // Status
    assign link_state = link_run ? 2'd2 : aligned ? 2'd1 : 2'd0;

    always @(posedge clk or posedge rst) begin
        if (rst)
            core_ready <= 1'b0;
        else
            core_ready <= &tables_ready && cells_ready;
    end

    assign ecc_single = rd_valid ? rd_single : 2'b00;
    assign ecc_double = rd_valid && rd_double;

    // Counter events from the lanes, sorted by cause group
    reg [7:0]  rx_frame_event;
    reg [87:0] rx_bytes_event;
    reg [7:0]  mac_drop_event;
    reg [31:0] mac_cause_event;
    integer    event_lane;
    reg [2:0]  event_port;
    reg [3:0]  event_cause;

    always @(*) begin
        rx_frame_event  = 8'd0;
        rx_bytes_event  = 88'd0;
        mac_drop_event  = 8'd0;
        mac_cause_event = 32'd0;
        vlan_drop  = 8'd0;
        vlan_cause = 32'd0;
        adm_drop   = 8'd0;
        adm_cause  = 32'd0;
        adm_frame  = 8'd0;
        adm_bytes  = 88'd0;
        event_port  = 3'd0;
        event_cause = 4'd0;
        for (event_lane = 0; event_lane < 2; event_lane = event_lane + 1) begin
            if (lane_rx_valid[event_lane]) begin
                event_port = lane_rx_port[3*event_lane +: 3];
                rx_frame_event[event_port] = 1'b1;
                rx_bytes_event[11*event_port +: 11] = lane_rx_length[11*event_lane +: 11];
            end
            if (lane_drop_valid[event_lane]) begin
                event_port  = lane_drop_port[3*event_lane +: 3];
                event_cause = lane_drop_code[4*event_lane +: 4];
                if (event_cause >= 4'd7 && event_cause <= 4'd9) begin
                    adm_drop[event_port] = 1'b1;
                    adm_cause[4*event_port +: 4] = event_cause;
                end else if (event_cause == 4'd5 || event_cause == 4'd6 ||
                             event_cause == 4'd11) begin
                    vlan_drop[event_port] = 1'b1;
                    vlan_cause[4*event_port +: 4] = event_cause;
                end else begin
                    mac_drop_event[event_port] = 1'b1;
                    mac_cause_event[4*event_port +: 4] = event_cause;
                end
            end
            if (lane_admit_valid[event_lane]) begin
                event_port = lane_admit_port[3*event_lane +: 3];
                adm_frame[event_port] = 1'b1;
                adm_bytes[11*event_port +: 11] = lane_admit_length[11*event_lane +: 11];
            end
        end
    end

    assign rx_frame  = rx_frame_event;
    assign rx_bytes  = rx_bytes_event;
    assign mac_drop  = mac_drop_event;
    assign mac_cause = mac_cause_event;

    // Link faults and grant discards as the core sees them
    wire probe_discard;

    fault_events u_fault_events (
        .clk(clk), .rst(rst),
        .aligned(aligned), .grant_tick(grant_tick),
        .link_run(link_run), .link_enable(link_enable),
        .framer_training(framer_training), .grant_discard(grant_discard), .rx_discard(rx_discard),
        .link_fault(link_fault), .discard(probe_discard));

    // Probe a free where the cell manager commits it, three cycles after
    // link control hands it over. Admissions are probed at that point too,
    // so the two are ordered as the cell manager decided them.
    reg [47:0] free_seq_delay;
    reg [2:0]  free_bad_delay;

    always @(posedge clk) begin
        free_seq_delay <= {free_seq_delay[31:0], free_seq};
        free_bad_delay <= {free_bad_delay[1:0], free_bad};
    end

    // Testbench probes, which drive no logic
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  probe_stat_take = lane_stat_take;
    wire        probe_grant_discard = probe_discard;
    wire        probe_free = probe_free_taken;
    wire [15:0] probe_free_seq = free_seq_delay[47:32];
    wire        probe_free_bad = free_bad_delay[2];
    wire        probe_fault = link_fault;
    wire        probe_resume = resume_taken;
    wire [15:0] probe_resume_accepted = resume_accepted;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
