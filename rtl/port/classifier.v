// VLAN and PCP classifier

module classifier (
    input  wire        clk,
    input  wire        rst,

    input  wire        lookup_valid,
    input  wire        lookup_tagged,
    input  wire [11:0] lookup_vid,
    input  wire [2:0]  lookup_pcp,
    output reg         result_valid,
    output reg         result_ok,
    output reg  [3:0]  result_cause,
    output reg  [8:0]  result_voq,

    input  wire        host_wr,
    input  wire        host_rd,
    input  wire [11:0] host_addr,
    input  wire [7:0]  host_wdata,
    output reg  [7:0]  host_rdata,

    input  wire [15:0] pcp_map,
    input  wire [11:0] pvid,
    output wire        init_done
);

    localparam [3:0] CAUSE_VLAN_MISS   = 4'd5;
    localparam [3:0] CAUSE_VLAN_PARITY = 4'd6;

    // VLAN table in two banks of 2,048 entries: parity, valid, destination.
    // The banks are written out here so that each bank's parity is checked
    // before the bank is selected, which keeps one LUT level off the path
    // from the block RAM output.
    (* no_rw_check *)
    reg [8:0] table_low [0:2047];
    (* no_rw_check *)
    reg [8:0] table_high [0:2047];

    // Sweep the table once after power-up. The sweep registers have no
    // reset because a core reset must not clear the table again.
    /* verilator lint_off PROCASSINIT */
    reg        sweep_done = 1'b0;
    reg [11:0] sweep_addr = 12'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (!rst && !sweep_done) begin
            sweep_addr <= sweep_addr + 12'd1;
            if (sweep_addr == 12'd4095)
                sweep_done <= 1'b1;
        end
    end

    assign init_done = sweep_done;

    // Host and sweep port
    wire        table_we    = sweep_done ? host_wr : !rst;
    wire [11:0] table_addr  = sweep_done ? host_addr : sweep_addr;
    wire [7:0]  table_wbyte = sweep_done ? host_wdata : 8'd0;
    wire [8:0]  table_wdata = {^table_wbyte, table_wbyte};
    reg  [7:0]  host_low;
    reg  [7:0]  host_high;
    reg         host_bank;

    always @(posedge clk) begin
        if (table_we && !table_addr[11])
            table_low[table_addr[10:0]] <= table_wdata;
        if (table_we && table_addr[11])
            table_high[table_addr[10:0]] <= table_wdata;
        host_low  <= table_low[table_addr[10:0]][7:0];
        host_high <= table_high[table_addr[10:0]][7:0];
        host_bank <= table_addr[11];
    end

    // Lookup port
    wire [11:0] lookup_addr  = lookup_tagged ? lookup_vid : pvid;
    wire [2:0]  lookup_class = lookup_tagged ? lookup_pcp : 3'd0;
    reg  [8:0]  lookup_low;
    reg  [8:0]  lookup_high;

    always @(posedge clk) begin
        lookup_low  <= table_low[lookup_addr[10:0]];
        lookup_high <= table_high[lookup_addr[10:0]];
    end

    // First stage: keep the class, the bank and any write to the same
    // entry, so that a lookup that meets a host write returns the new entry
    reg       first_valid;
    reg [1:0] first_class;
    reg       first_bank;
    reg       first_bypass;
    reg [7:0] first_wbyte;
    reg       first_host_rd;

    always @(posedge clk) begin
        if (rst) begin
            first_valid   <= 1'b0;
            first_class   <= 2'd0;
            first_bank    <= 1'b0;
            first_bypass  <= 1'b0;
            first_wbyte   <= 8'd0;
            first_host_rd <= 1'b0;
        end else begin
            first_valid   <= lookup_valid;
            first_class   <= pcp_map[2 * lookup_class +: 2];
            first_bank    <= lookup_addr[11];
            first_bypass  <= table_we && (table_addr == lookup_addr);
            first_wbyte   <= table_wbyte;
            first_host_rd <= host_rd && sweep_done;
        end
    end

    // Second stage: check the entry and form the VOQ. A bypassed entry was
    // just encoded here, so its parity is good.
    wire       low_parity_ok  = !(^lookup_low);
    wire       high_parity_ok = !(^lookup_high);
    wire       parity_ok = first_bypass || (first_bank ? high_parity_ok : low_parity_ok);
    wire [7:0] entry     = first_bypass ? first_wbyte :
                           first_bank ? lookup_high[7:0] : lookup_low[7:0];

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            host_rdata   <= 8'd0;
        end else begin
            result_valid <= first_valid;
            if (first_host_rd)
                host_rdata <= host_bank ? host_high : host_low;
        end
    end

    // The result fields have no reset, which keeps the reset term off the
    // path from the block RAM. They mean nothing while result_valid is low.
    always @(posedge clk) begin
        result_ok  <= parity_ok && entry[7];
        result_voq <= {entry[6:0], first_class};
        if (!parity_ok)
            result_cause <= CAUSE_VLAN_PARITY;
        else if (!entry[7])
            result_cause <= CAUSE_VLAN_MISS;
        else
            result_cause <= 4'd0;
    end

endmodule
