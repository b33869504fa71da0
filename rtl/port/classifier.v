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

    // VLAN table: parity, valid, destination
    (* no_rw_check *)
    reg [8:0] vlan_table [0:4095];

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
    reg  [7:0]  table_rdata;

    always @(posedge clk) begin
        if (table_we)
            vlan_table[table_addr] <= table_wdata;
        table_rdata <= vlan_table[table_addr][7:0];
    end

    // Lookup port
    wire [11:0] lookup_addr  = lookup_tagged ? lookup_vid : pvid;
    wire [2:0]  lookup_class = lookup_tagged ? lookup_pcp : 3'd0;
    reg  [8:0]  lookup_rdata;

    always @(posedge clk)
        lookup_rdata <= vlan_table[lookup_addr];

    // First stage: keep the class and any write to the same entry, so that
    // a lookup that meets a host write returns the new entry
    reg       first_valid;
    reg [1:0] first_class;
    reg       first_bypass;
    reg [8:0] first_wdata;
    reg       first_host_rd;

    always @(posedge clk) begin
        if (rst) begin
            first_valid   <= 1'b0;
            first_class   <= 2'd0;
            first_bypass  <= 1'b0;
            first_wdata   <= 9'd0;
            first_host_rd <= 1'b0;
        end else begin
            first_valid   <= lookup_valid;
            first_class   <= pcp_map[2 * lookup_class +: 2];
            first_bypass  <= table_we && (table_addr == lookup_addr);
            first_wdata   <= table_wdata;
            first_host_rd <= host_rd && sweep_done;
        end
    end

    // Second stage: check the entry and form the VOQ
    wire [8:0] entry     = first_bypass ? first_wdata : lookup_rdata;
    wire       parity_ok = !(^entry);

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_ok    <= 1'b0;
            result_cause <= 4'd0;
            result_voq   <= 9'd0;
            host_rdata   <= 8'd0;
        end else begin
            result_valid <= first_valid;
            result_ok    <= parity_ok && entry[7];
            result_voq   <= {entry[6:0], first_class};
            if (!parity_ok)
                result_cause <= CAUSE_VLAN_PARITY;
            else if (!entry[7])
                result_cause <= CAUSE_VLAN_MISS;
            else
                result_cause <= 4'd0;
            if (first_host_rd)
                host_rdata <= table_rdata;
        end
    end

endmodule
