// Host registers and counters

module host_regs (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_rst,

    // SPI pins and interrupt, released by host_pins
    input  wire         spi_sck,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         miso_value,
    output wire         miso_enable,
    output reg          irq_active,

    // Configuration
    output reg  [7:0]   port_enable,
    output reg          link_enable,
    output reg  [10:0]  soft_reset,
    output wire [127:0] pcp_map,
    output wire [95:0]  pvid,
    output wire [95:0]  port_limit,

    // VLAN tables of the eight classifiers
    output reg  [7:0]   vlan_wr,
    output reg  [7:0]   vlan_rd,
    output reg  [11:0]  vlan_addr,
    output reg  [7:0]   vlan_wdata,
    input  wire [63:0]  vlan_rdata,

    // VOQ limits in the cell manager
    output reg          voq_limit_wr,
    output reg  [8:0]   voq_limit_addr,
    output reg  [11:0]  voq_limit_wdata,
    input  wire [11:0]  voq_limit_rdata,

    // VOQ counters in the core
    output reg          voq_count_rd,
    output reg  [11:0]  voq_count_addr,
    input  wire [63:0]  voq_count_rdata,

    // Status
    input  wire         sys_pll_lock,
    input  wire         link_pll_lock,
    input  wire [7:0]   rx_clock_present,
    input  wire [1:0]   link_state,
    input  wire         core_ready,
    input  wire [11:0]  free_count,
    input  wire [11:0]  shared_free,

    // Buffer reservations in the cell manager
    output reg          reserve_valid,
    output reg  [4:0]   reserve_group,
    output reg  [15:0]  reserve_value,
    input  wire         reserve_take,
    output wire [4:0]   group_read_group,
    input  wire [11:0]  group_read_cells,

    // Device events
    input  wire         link_fault,
    input  wire [1:0]   ecc_single,
    input  wire         ecc_double,
    input  wire [1:0]   grant_discarded,
    input  wire         grant_error,

    // Port events. Entries 0 and 1 of PORT_STATS count every status
    // entry, so the lanes' good-frame events are not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   rx_frame,
    input  wire [87:0]  rx_bytes,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]   adm_frame,
    input  wire [87:0]  adm_bytes,
    input  wire [7:0]   mac_drop,
    input  wire [31:0]  mac_cause,
    input  wire [7:0]   vlan_drop,
    input  wire [31:0]  vlan_cause,
    input  wire [7:0]   adm_drop,
    input  wire [31:0]  adm_cause,

    // Port status entries as the core takes them. The statistics judge a
    // frame by its cause, FCS and length rather than by stat_good.
    input  wire [7:0]   stat_take,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   stat_good,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  stat_cause,
    input  wire [87:0]  stat_length,
    input  wire [15:0]  stat_dest,
    input  wire [7:0]   stat_fcs_bad,
    input  wire [15:0]  stat_control,
    input  wire [7:0]   pause_sent,

    // PAUSE configuration
    output wire [7:0]   pause_enable,
    output wire [127:0] pause_quanta,
    output wire [383:0] pause_sa,
    output wire [103:0] pause_fifo_xoff,
    output wire [103:0] pause_fifo_xon,
    output wire [95:0]  pause_cell_xoff,
    output wire [95:0]  pause_cell_xon,
    output reg  [11:0]  pause_free_xoff,
    output reg  [11:0]  pause_free_xon,

    // MDIO master
    output reg          mdio_start,
    output reg  [31:0]  mdio_command,
    input  wire [31:0]  mdio_status
);

    localparam ID_VALUE      = 32'h4F544D31;
    localparam VERSION_VALUE = 32'h00010003;
    localparam [13:0] BUFFER_CELLS = 14'd2560;

    // SPI slave
    wire        bus_wr, bus_rd;
    wire [23:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_rvalid;
    reg  [31:0] bus_rdata;
    reg         bus_enable;

    host_spi spi (
        .clk(clk), .rst(rst), .enable(bus_enable),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .miso_value(miso_value), .miso_enable(miso_enable),
        .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rvalid(bus_rvalid),
        .bus_rdata(bus_rdata));

    // Synchronize the PLL locks
    wire sys_lock, link_lock;

    sync_bit #(.WIDTH(2)) lock_sync (
        .clk(clk), .rst(rst),
        .d({link_pll_lock, sys_pll_lock}), .q({link_lock, sys_lock}));

    // Address decode
    wire is_port_cfg   = bus_addr[23:3] == 21'h000002;
    wire is_port_limit = bus_addr[23:3] == 21'h000003;
    wire is_voq_limit  = bus_addr[23:9] == 15'h0008;
    wire is_vlan       = bus_addr[23:15] == 9'h002;
    wire is_drops      = bus_addr[23:8] == 16'h0001;
    wire is_port_stats = bus_addr[23:9] == 15'h0001;
    wire is_voq_count  = bus_addr[23:13] == 11'h002;
    wire is_reserve    = bus_addr >= 24'h000050 && bus_addr <= 24'h00006F;
    wire is_group      = bus_addr >= 24'h000070 && bus_addr <= 24'h00008F;

    // Issue counter reads from a register, because the counters sit far
    // from the bus decode. Both kinds answer by the fourth cycle, when the
    // read pipeline samples.
    reg  [1:0] group_rd;
    reg  [7:0] group_addr;
    wire [2:0] counter_port  = is_drops ? bus_addr[7:5] : bus_addr[8:6];
    wire [5:0] counter_entry = is_drops ? 6'd21 + {2'd0, bus_addr[4:1]} :
                                          {1'b0, bus_addr[5:1]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            voq_count_rd   <= 1'b0;
            voq_count_addr <= 12'd0;
            group_rd       <= 2'd0;
            group_addr     <= 8'd0;
        end else begin
            voq_count_rd   <= bus_rd && is_voq_count;
            voq_count_addr <= {bus_addr[12:4], bus_addr[3:1]};
            group_rd       <= (bus_rd && (is_drops || is_port_stats)) ?
                              (counter_port[2] ? 2'b10 : 2'b01) : 2'b00;
            group_addr     <= {counter_port[1:0], counter_entry};
        end
    end

    // Fill the VLAN tables after power-up
    reg [12:0] fill_count;
    wire       filled = fill_count[12];
    reg        init_done;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fill_count <= 13'd0;
            bus_enable <= 1'b0;
            init_done  <= 1'b0;
        end else begin
            if (!filled)
                fill_count <= fill_count + 13'd1;
            init_done <= filled && core_ready;
            if (init_done)
                bus_enable <= 1'b1;
        end
    end

    // Buffer reservations, R(g) in [11:0] and the factor code in [15:12].
    // The store is LUT RAM, which has no reset, so the power-up fill clears
    // it before the bus is enabled.
    reg  [15:0] reserve_store [0:31];
    reg  [4:0]  reserve_addr;
    reg  [15:0] reserve_new;
    reg         reserve_ready;
    reg  [1:0]  reserve_check;
    reg  [12:0] reserve_sum, reserve_sum_next;
    reg         reserve_refused;
    wire [15:0] reserve_old = reserve_store[reserve_addr];

    // Treat the core as up only while both core_ready and STATUS bit 12
    // are set. A RESERVE write in the first cycle of core_ready is then
    // refused, as the host sees STATUS bit 12 still low.
    wire core_up = core_ready && init_done;

    // Refuse a shared pool below the XON level of PAUSE_FREE while any
    // reservation is set. This also keeps the sum at or below 2,560 cells,
    // since the level is never negative. With no reservation PAUSE_FREE
    // takes any value, as before reservations existed. Host writes are at
    // least 5 us apart, so a PAUSE_FREE write always sees the sum of an
    // earlier RESERVE write.
    wire reserve_pool_fits = reserve_ready &&
        {1'b0, reserve_sum_next} + {2'd0, pause_free_xon} <= BUFFER_CELLS;
    wire reserve_fits = reserve_pool_fits || (reserve_ready && reserve_sum_next == 13'd0);
    wire pause_free_fits = reserve_sum == 13'd0 ||
        {1'b0, reserve_sum} + {2'd0, bus_wdata[27:16]} <= BUFFER_CELLS;

    assign group_read_group = reserve_addr;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reserve_addr     <= 5'd0;
            reserve_new      <= 16'd0;
            reserve_ready    <= 1'b0;
            reserve_check    <= 2'd0;
            reserve_sum      <= 13'd0;
            reserve_sum_next <= 13'd0;
            reserve_refused  <= 1'b0;
            reserve_valid    <= 1'b0;
            reserve_group    <= 5'd0;
            reserve_value    <= 16'd0;
        end else begin
            // Take the group of a RESERVE or GROUP_CELLS access
            if ((bus_wr || bus_rd) && (is_reserve || is_group))
                reserve_addr <= {~bus_addr[4], bus_addr[3:0]};
            if (bus_wr && is_reserve) begin
                reserve_new   <= {bus_wdata[19:16], bus_wdata[11:0]};
                reserve_ready <= core_up;
            end
            reserve_check <= {reserve_check[0], bus_wr && is_reserve};

            // Replace the group's old reservation in the sum
            reserve_sum_next <= reserve_sum - {1'b0, reserve_old[11:0]} +
                                {1'b0, reserve_new[11:0]};

            // Post an accepted write until the cell manager takes it
            reserve_refused <= reserve_check[1] && !reserve_fits;
            if (reserve_take)
                reserve_valid <= 1'b0;
            if (reserve_check[1] && reserve_fits) begin
                reserve_sum   <= reserve_sum_next;
                reserve_valid <= 1'b1;
                reserve_group <= reserve_addr;
                reserve_value <= reserve_new;
            end
        end
    end

    always @(posedge clk)
        if (!filled)
            reserve_store[fill_count[4:0]] <= 16'd0;
        else if (reserve_check[1] && reserve_fits)
            reserve_store[reserve_addr] <= reserve_new;

    // Configuration registers
    reg [15:0] pcp_reg   [0:7];
    reg [11:0] pvid_reg  [0:7];
    reg [11:0] limit_reg [0:7];
    reg [7:0]  pause_on;
    reg [15:0] quanta_reg    [0:7];
    reg [47:0] sa_reg        [0:7];
    reg [12:0] fifo_xoff_reg [0:7];
    reg [12:0] fifo_xon_reg  [0:7];
    reg [11:0] cell_xoff_reg [0:7];
    reg [11:0] cell_xon_reg  [0:7];
    reg [6:0]  irq_status, irq_enable;
    reg [6:0]  irq_event;
    reg        pause_free_refused;
    integer p;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            port_enable <= 8'd0;
            link_enable <= 1'b0;
            soft_reset  <= 11'd0;
            mdio_start   <= 1'b0;
            mdio_command <= 32'd0;
            pause_on     <= 8'd0;
            pause_free_xoff <= 12'd1152;
            pause_free_xon  <= 12'd1344;
            irq_status  <= 7'd0;
            irq_enable  <= 7'd0;
            pause_free_refused <= 1'b0;
            for (p = 0; p < 8; p = p + 1) begin
                pcp_reg[p]   <= 16'd0;
                pvid_reg[p]  <= 12'd1;
                limit_reg[p] <= 12'd2560;
                quanta_reg[p]    <= 16'hFFFF;
                sa_reg[p]        <= {16'h0200, 29'd0, p[2:0]};
                fifo_xoff_reg[p] <= 13'd3584;
                fifo_xon_reg[p]  <= 13'd2560;
                cell_xoff_reg[p] <= 12'd144;
                cell_xon_reg[p]  <= 12'd192;
            end
        end else begin
            mdio_start <= bus_wr && bus_addr == 24'h00000C;
            pause_free_refused <= 1'b0;
            if (bus_wr) begin
                case (bus_addr)
                    24'h000001: {link_enable, port_enable} <= bus_wdata[8:0];
                    24'h000002: soft_reset <= bus_wdata[10:0];
                    24'h000005: irq_enable <= bus_wdata[6:0];
                    24'h00000C: mdio_command <= bus_wdata;
                    24'h000048:
                        if (pause_free_fits)
                            {pause_free_xon, pause_free_xoff} <=
                                {bus_wdata[27:16], bus_wdata[11:0]};
                        else
                            pause_free_refused <= 1'b1;
                    default: ;
                endcase
                case (bus_addr[23:3])
                    21'h000004: {quanta_reg[bus_addr[2:0]], pause_on[bus_addr[2:0]]} <=
                                    {bus_wdata[31:16], bus_wdata[0]};
                    21'h000005: sa_reg[bus_addr[2:0]][31:0]  <= bus_wdata;
                    21'h000006: sa_reg[bus_addr[2:0]][47:32] <= bus_wdata[15:0];
                    21'h000007: {fifo_xon_reg[bus_addr[2:0]], fifo_xoff_reg[bus_addr[2:0]]} <=
                                    {bus_wdata[28:16], bus_wdata[12:0]};
                    21'h000008: {cell_xon_reg[bus_addr[2:0]], cell_xoff_reg[bus_addr[2:0]]} <=
                                    {bus_wdata[27:16], bus_wdata[11:0]};
                    default: ;
                endcase
                if (is_port_cfg) begin
                    pcp_reg[bus_addr[2:0]]  <= bus_wdata[15:0];
                    pvid_reg[bus_addr[2:0]] <= bus_wdata[27:16];
                end
                if (is_port_limit)
                    limit_reg[bus_addr[2:0]] <= bus_wdata[11:0];
            end

            // Set on events, clear on a write of 1; an event wins
            if (bus_wr && bus_addr == 24'h000004)
                irq_status <= (irq_status & ~bus_wdata[6:0]) | irq_event;
            else
                irq_status <= irq_status | irq_event;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : config_out
            assign pcp_map[16*g +: 16]    = pcp_reg[g];
            assign pvid[12*g +: 12]       = pvid_reg[g];
            assign port_limit[12*g +: 12] = limit_reg[g];
            assign pause_enable[g]             = pause_on[g];
            assign pause_quanta[16*g +: 16]    = quanta_reg[g];
            assign pause_sa[48*g +: 48]        = sa_reg[g];
            assign pause_fifo_xoff[13*g +: 13] = fifo_xoff_reg[g];
            assign pause_fifo_xon[13*g +: 13]  = fifo_xon_reg[g];
            assign pause_cell_xoff[12*g +: 12] = cell_xoff_reg[g];
            assign pause_cell_xon[12*g +: 12]  = cell_xon_reg[g];
        end
    endgenerate

    // Interrupt sources
    reg [7:0] present_last;
    reg       link_up_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            present_last <= 8'd0;
            link_up_last <= 1'b0;
            irq_active   <= 1'b0;
        end else begin
            present_last <= rx_clock_present;
            link_up_last <= link_state == 2'd2;
            irq_active   <= |(irq_status & irq_enable);
        end
    end

    always @(*) begin
        irq_event[0] = link_fault;
        irq_event[1] = link_state == 2'd2 && !link_up_last;
        irq_event[2] = ecc_double;
        irq_event[3] = |ecc_single;
        irq_event[4] = |(present_last & ~rx_clock_present);
        irq_event[5] = |{mac_drop, vlan_drop, adm_drop};
        irq_event[6] = reserve_refused || pause_free_refused;
    end

    // Device counters
    reg [31:0] ecc_corrected, ecc_double_count, link_faults;
    reg [31:0] grants_discarded, grant_errors;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ecc_corrected    <= 32'd0;
            ecc_double_count <= 32'd0;
            link_faults      <= 32'd0;
            grants_discarded <= 32'd0;
            grant_errors     <= 32'd0;
        end else if (core_rst) begin
            ecc_corrected    <= 32'd0;
            ecc_double_count <= 32'd0;
            link_faults      <= 32'd0;
            grants_discarded <= 32'd0;
            grant_errors     <= 32'd0;
        end else begin
            ecc_corrected    <= ecc_corrected + {31'd0, ecc_single[0]} +
                                {31'd0, ecc_single[1]};
            ecc_double_count <= ecc_double_count + {31'd0, ecc_double};
            link_faults      <= link_faults + {31'd0, link_fault};
            grants_discarded <= grants_discarded + {31'd0, grant_discarded[0]} +
                                {31'd0, grant_discarded[1]};
            grant_errors     <= grant_errors + {31'd0, grant_error};
        end
    end

    // Port statistics and drops, ports 0 to 3 and 4 to 7
    wire [127:0] group_data;

    generate
        for (g = 0; g < 2; g = g + 1) begin : port_group
            port_counters counters (
                .clk(clk), .clear(core_rst),
                .stat_take(stat_take[4*g +: 4]),
                .stat_cause(stat_cause[16*g +: 16]),
                .stat_length(stat_length[44*g +: 44]),
                .stat_dest(stat_dest[8*g +: 8]),
                .stat_fcs_bad(stat_fcs_bad[4*g +: 4]),
                .stat_control(stat_control[8*g +: 8]),
                .pause_sent(pause_sent[4*g +: 4]),
                .adm_frame(adm_frame[4*g +: 4]), .adm_bytes(adm_bytes[44*g +: 44]),
                .mac_drop(mac_drop[4*g +: 4]),   .mac_cause(mac_cause[16*g +: 16]),
                .vlan_drop(vlan_drop[4*g +: 4]), .vlan_cause(vlan_cause[16*g +: 16]),
                .adm_drop(adm_drop[4*g +: 4]),   .adm_cause(adm_cause[16*g +: 16]),
                .rd(group_rd[g]), .rd_addr(group_addr),
                .rd_data(group_data[64*g +: 64]));
        end
    endgenerate

    // Table accesses, with the power-up fill ahead of the host
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            vlan_wr         <= 8'd0;
            vlan_rd         <= 8'd0;
            vlan_addr       <= 12'd0;
            vlan_wdata      <= 8'd0;
            voq_limit_wr    <= 1'b0;
            voq_limit_addr  <= 9'd0;
            voq_limit_wdata <= 12'd0;
        end else if (!filled) begin
            vlan_wr    <= 8'hFF;
            vlan_addr  <= fill_count[11:0];
            vlan_wdata <= 8'd0;
        end else begin
            vlan_wr      <= 8'd0;
            vlan_rd      <= 8'd0;
            voq_limit_wr <= 1'b0;
            if ((bus_wr || bus_rd) && is_vlan) begin
                vlan_addr  <= bus_addr[11:0];
                vlan_wdata <= bus_wdata[7:0];
                vlan_wr    <= {7'd0, bus_wr} << bus_addr[14:12];
                vlan_rd    <= {7'd0, bus_rd} << bus_addr[14:12];
            end
            if ((bus_wr || bus_rd) && is_voq_limit) begin
                voq_limit_addr  <= bus_addr[8:0];
                voq_limit_wdata <= bus_wdata[11:0];
                voq_limit_wr    <= bus_wr;
            end
        end
    end

    // Read pipeline: issue in stage 1 (VOQ counters in stage 2), sample in
    // stage 4, answer in stage 5
    reg [23:0] read_addr;
    reg [3:0]  read_stage;
    reg [31:0] read_value;
    wire [2:0] read_port = read_addr[14:12];

    // Pick a 64-bit counter. A low word latches the high word for the next
    // high-word read, and unused entries read zero without latching.
    reg  [31:0] counter_high;
    reg         counter_low_read;
    reg  [63:0] counter_word;
    reg         counter_hit;

    always @(*) begin
        counter_word = 64'd0;
        counter_hit  = 1'b0;
        if (read_addr[23:8] == 16'h0001 && read_addr[4:1] < 4'd14) begin
            counter_word = group_data[64*read_addr[7] +: 64];
            counter_hit  = 1'b1;
        end
        if (read_addr[23:9] == 15'h0001 && read_addr[5:1] < 5'd21) begin
            counter_word = group_data[64*read_addr[8] +: 64];
            counter_hit  = 1'b1;
        end
        if (read_addr[23:13] == 11'h002 && read_addr[3:1] < 3'd5) begin
            counter_word = voq_count_rdata;
            counter_hit  = 1'b1;
        end
        counter_low_read = counter_hit && !read_addr[0];
    end

    always @(*) begin
        read_value = 32'd0;
        casez (read_addr)
            24'h000000: read_value = ID_VALUE;
            24'h000001: read_value = {23'd0, link_enable, port_enable};
            24'h000002: read_value = {21'd0, soft_reset};
            24'h000003: read_value = {19'd0, init_done, link_state,
                                      rx_clock_present, link_lock, sys_lock};
            24'h000004: read_value = {25'd0, irq_status};
            24'h000005: read_value = {25'd0, irq_enable};
            24'h000006: read_value = ecc_corrected;
            24'h000007: read_value = ecc_double_count;
            24'h000008: read_value = link_faults;
            24'h000009: read_value = grants_discarded;
            24'h00000A: read_value = grant_errors;
            24'h00000B: read_value = {20'd0, free_count};
            24'h00000C: read_value = mdio_command;
            24'h00000D: read_value = mdio_status;
            24'h00000E: read_value = VERSION_VALUE;
            24'h00000F: read_value = {20'd0, core_up ? shared_free : 12'd0};
            24'h000010, 24'h000011, 24'h000012, 24'h000013,
            24'h000014, 24'h000015, 24'h000016, 24'h000017:
                read_value = {4'd0, pvid_reg[read_addr[2:0]],
                              pcp_reg[read_addr[2:0]]};
            24'h000018, 24'h000019, 24'h00001A, 24'h00001B,
            24'h00001C, 24'h00001D, 24'h00001E, 24'h00001F:
                read_value = {20'd0, limit_reg[read_addr[2:0]]};
            24'b0000_0000_0000_0000_0010_0???:
                read_value = {quanta_reg[read_addr[2:0]], 15'd0,
                              pause_on[read_addr[2:0]]};
            24'b0000_0000_0000_0000_0010_1???:
                read_value = sa_reg[read_addr[2:0]][31:0];
            24'b0000_0000_0000_0000_0011_0???:
                read_value = {16'd0, sa_reg[read_addr[2:0]][47:32]};
            24'b0000_0000_0000_0000_0011_1???:
                read_value = {3'd0, fifo_xon_reg[read_addr[2:0]],
                              3'd0, fifo_xoff_reg[read_addr[2:0]]};
            24'b0000_0000_0000_0000_0100_0???:
                read_value = {4'd0, cell_xon_reg[read_addr[2:0]],
                              4'd0, cell_xoff_reg[read_addr[2:0]]};
            24'h000048:
                read_value = {4'd0, pause_free_xon, 4'd0, pause_free_xoff};
            24'b0000_0000_0000_0000_0101_????, 24'b0000_0000_0000_0000_0110_????:
                read_value = {12'd0, reserve_old[15:12], 4'd0, reserve_old[11:0]};
            24'b0000_0000_0000_0000_0111_????, 24'b0000_0000_0000_0000_1000_????:
                read_value = {20'd0, core_up ? group_read_cells : 12'd0};
            24'b0000_0000_0001_000?_????_????:
                read_value = {20'd0, voq_limit_rdata};
            24'b0000_0001_0???_????_????_????:
                read_value = {24'd0, vlan_rdata[8*read_port +: 8]};
            default: ;
        endcase
        if (counter_hit)
            read_value = read_addr[0] ? counter_high : counter_word[31:0];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_addr    <= 24'd0;
            read_stage   <= 4'd0;
            bus_rvalid   <= 1'b0;
            bus_rdata    <= 32'd0;
            counter_high <= 32'd0;
        end else begin
            read_stage <= {read_stage[2:0], bus_rd};
            bus_rvalid <= 1'b0;
            if (bus_rd)
                read_addr <= bus_addr;
            if (read_stage[3]) begin
                bus_rdata  <= read_value;
                bus_rvalid <= 1'b1;
                if (counter_low_read)
                    counter_high <= counter_word[63:32];
            end
        end
    end

endmodule
