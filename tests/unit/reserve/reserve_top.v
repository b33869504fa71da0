// Cell manager with its reservation state

module reserve_top (
    input  wire         clk,
    input  wire         rst,
    input  wire         cfg_rst,
    output wire         init_done,
    output wire         wr_slot,

    input  wire [1:0]   adm_valid,
    output wire [1:0]   adm_ready,
    input  wire [17:0]  adm_voq,
    input  wire [5:0]   adm_port,
    input  wire [9:0]   adm_cells,
    output wire [1:0]   adm_done,
    output wire [1:0]   adm_accept,
    output wire [7:0]   adm_cause,

    output wire [1:0]   alloc_valid,
    output wire [23:0]  alloc_cell,
    input  wire [1:0]   alloc_take,
    input  wire [1:0]   chain_wr,
    input  wire [23:0]  chain_from,
    input  wire [23:0]  chain_to,

    input  wire         free_valid,
    output wire         free_ready,
    input  wire [11:0]  free_head,
    input  wire [4:0]   free_cells,
    input  wire [8:0]   free_voq,
    input  wire [2:0]   free_port,

    output wire [11:0]  free_count,

    input  wire         voq_limit_wr,
    input  wire [8:0]   voq_limit_addr,
    input  wire [11:0]  voq_limit_wdata,
    input  wire [95:0]  port_limit,

    input  wire         reserve_valid,
    input  wire [4:0]   reserve_group,
    input  wire [15:0]  reserve_value,
    output wire         reserve_take,
    input  wire [4:0]   group_read_group,
    output wire [11:0]  group_read_cells,
    output wire [11:0]  shared_free,
    output wire [7:0]   port_exempt,

    output wire         probe_adm_done,
    output wire         probe_adm_accept,
    output wire [3:0]   probe_adm_cause,
    output wire [2:0]   probe_adm_port,
    output wire [8:0]   probe_adm_voq,
    output wire         probe_free_taken,
    output wire         probe_reserve,
    output wire [4:0]   probe_reserve_group,
    output wire [15:0]  probe_reserve_value,

    // reservation state, read two cycles after a decision
    output wire [383:0] state_group_count,
    output wire [511:0] state_group_reserve,
    output wire [12:0]  state_reserved_unused,
    output wire [12:0]  state_shared_used,
    output wire [11:0]  state_shared_free
);

    wire [11:0] next_rd_data;
    wire [11:0] voq_limit_rdata;
    wire [95:0] port_cells;

    cell_manager dut (
        .clk(clk), .rst(rst), .cfg_rst(cfg_rst), .init_done(init_done), .wr_slot(wr_slot),
        .adm_valid(adm_valid), .adm_ready(adm_ready), .adm_voq(adm_voq), .adm_port(adm_port),
        .adm_cells(adm_cells), .adm_drop(2'b00), .adm_drop_cause(8'd0),
        .adm_done(adm_done), .adm_accept(adm_accept), .adm_cause(adm_cause),
        .alloc_valid(alloc_valid), .alloc_cell(alloc_cell), .alloc_take(alloc_take),
        .chain_wr(chain_wr), .chain_from(chain_from), .chain_to(chain_to),
        .free_valid(free_valid), .free_ready(free_ready), .free_head(free_head),
        .free_cells(free_cells), .free_voq(free_voq), .free_port(free_port),
        .next_rd(1'b0), .next_rd_cell(12'd0), .next_rd_data(next_rd_data),
        .free_count(free_count), .port_cells(port_cells),
        .voq_limit_wr(voq_limit_wr), .voq_limit_addr(voq_limit_addr),
        .voq_limit_wdata(voq_limit_wdata), .voq_limit_rdata(voq_limit_rdata),
        .port_limit(port_limit),
        .reserve_valid(reserve_valid), .reserve_group(reserve_group),
        .reserve_value(reserve_value), .reserve_take(reserve_take),
        .group_read_group(group_read_group), .group_read_cells(group_read_cells),
        .shared_free(shared_free), .port_exempt(port_exempt),
        .probe_adm_done(probe_adm_done), .probe_adm_accept(probe_adm_accept),
        .probe_adm_cause(probe_adm_cause), .probe_adm_port(probe_adm_port),
        .probe_adm_voq(probe_adm_voq), .probe_free_taken(probe_free_taken),
        .probe_reserve(probe_reserve), .probe_reserve_group(probe_reserve_group),
        .probe_reserve_value(probe_reserve_value));

    // flatten the group memories
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : groups
            assign state_group_count[12*g +: 12]   = dut.group_count[g];
            assign state_group_reserve[16*g +: 16] = dut.group_reserve[g];
        end
    endgenerate

    assign state_reserved_unused = dut.reserved_unused;
    assign state_shared_used     = dut.shared_used;
    assign state_shared_free     = dut.shared_free;

endmodule
