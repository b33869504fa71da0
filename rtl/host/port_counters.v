// Port statistics and drops of four ports

module port_counters (
    input  wire        clk,
    input  wire        clear,

    // Status entries as the core takes them
    input  wire [3:0]  stat_take,
    input  wire [15:0] stat_cause,
    input  wire [43:0] stat_length,
    input  wire [7:0]  stat_dest,
    input  wire [3:0]  stat_fcs_bad,
    input  wire [7:0]  stat_control,
    input  wire [3:0]  pause_sent,

    // Admissions and drops
    input  wire [3:0]  adm_frame,
    input  wire [43:0] adm_bytes,
    input  wire [3:0]  mac_drop,
    input  wire [15:0] mac_cause,
    input  wire [3:0]  vlan_drop,
    input  wire [15:0] vlan_cause,
    input  wire [3:0]  adm_drop,
    input  wire [15:0] adm_cause,

    // Host read, port in [7:6] and entry in [5:0]
    input  wire        rd,
    input  wire [7:0]  rd_addr,
    output reg  [63:0] rd_data
);

    // Entries 0 to 20 are PORT_STATS k, 21 to 34 are DROPS c
    localparam ENTRIES    = 35;
    localparam RX_BYTES   = 1;
    localparam ADM_BYTES  = 3;
    localparam DROP_BASE  = 21;
    localparam [7:0] LAST = {2'd3, 6'd34};

    // Pending sums. The scan comes back to an entry within 140 cycles
    // plus one per host read, and a host read needs a whole SPI transfer,
    // so a frame count stays below 144 and a byte sum below 144 * 2,047.
    localparam COUNT_BITS = 8;
    localparam BYTE_BITS  = 19;

    localparam [3:0] CAUSE_RX_ERROR   = 4'd3;
    localparam [3:0] CAUSE_PORT_RESET = 4'd10;

    // Register the inputs, away from the status FIFOs that drive them
    reg [3:0]  take_q, fcs_bad_q, pause_q;
    reg [15:0] cause_q;
    reg [43:0] length_q;
    reg [7:0]  dest_q, control_q;
    reg [3:0]  adm_q, mac_q, vlan_q, refuse_q;
    reg [43:0] adm_bytes_q;
    reg [15:0] mac_cause_q, vlan_cause_q, refuse_cause_q;

    always @(posedge clk) begin
        if (clear) begin
            take_q   <= 4'd0;
            pause_q  <= 4'd0;
            adm_q    <= 4'd0;
            mac_q    <= 4'd0;
            vlan_q   <= 4'd0;
            refuse_q <= 4'd0;
        end else begin
            take_q   <= stat_take;
            pause_q  <= pause_sent;
            adm_q    <= adm_frame;
            mac_q    <= mac_drop;
            vlan_q   <= vlan_drop;
            refuse_q <= adm_drop;
        end
        cause_q        <= stat_cause;
        length_q       <= stat_length;
        dest_q         <= stat_dest;
        fcs_bad_q      <= stat_fcs_bad;
        control_q      <= stat_control;
        adm_bytes_q    <= adm_bytes;
        mac_cause_q    <= mac_cause;
        vlan_cause_q   <= vlan_cause;
        refuse_cause_q <= adm_cause;
    end

    // Sort one port's events into the entries they count in
    function [ENTRIES-1:0] entry_hits(
        input       take,
        input [3:0] cause,
        input [10:0] length,
        input [1:0] dest,
        input       fcs_bad,
        input [1:0] control,
        input       pause,
        input       admitted,
        input       mac, input [3:0] mac_code,
        input       vlan, input [3:0] vlan_code,
        input       refused, input [3:0] refused_code);
        reg sized, short, long, fits, well;
        integer c;
        begin
            // A cut frame or one with no data bytes has no size
            sized = take && cause != CAUSE_RX_ERROR && cause != CAUSE_PORT_RESET &&
                    length != 11'd0;
            short = length < 11'd64;
            long  = length > 11'd1522;
            fits  = !short && !long;
            well  = sized && fits && !fcs_bad;

            entry_hits = {ENTRIES{1'b0}};
            entry_hits[0]  = take;
            entry_hits[1]  = take;
            entry_hits[2]  = admitted;
            entry_hits[3]  = admitted;
            entry_hits[4]  = well && dest == 2'd2;
            entry_hits[5]  = well && dest == 2'd1;
            entry_hits[6]  = sized && fits && fcs_bad;
            entry_hits[7]  = sized && short && !fcs_bad;
            entry_hits[8]  = sized && long && !fcs_bad;
            entry_hits[9]  = sized && short && fcs_bad;
            entry_hits[10] = sized && long && fcs_bad;
            entry_hits[11] = sized && length == 11'd64;
            entry_hits[12] = sized && length >= 11'd65 && length <= 11'd127;
            entry_hits[13] = sized && length >= 11'd128 && length <= 11'd255;
            entry_hits[14] = sized && length >= 11'd256 && length <= 11'd511;
            entry_hits[15] = sized && length >= 11'd512 && length <= 11'd1023;
            entry_hits[16] = sized && length >= 11'd1024 && length <= 11'd1518;
            entry_hits[17] = sized && length >= 11'd1519 && length <= 11'd1522;
            entry_hits[18] = well && control == 2'd1;
            entry_hits[19] = well && control == 2'd2;
            entry_hits[20] = pause;
            for (c = 0; c < ENTRIES - DROP_BASE; c = c + 1)
                entry_hits[DROP_BASE + c] = (mac && mac_code == c[3:0]) ||
                                            (vlan && vlan_code == c[3:0]) ||
                                            (refused && refused_code == c[3:0]);
        end
    endfunction

    // Form this cycle's increments
    reg [4*ENTRIES-1:0] hits;
    reg [43:0]          rx_amount;
    reg [43:0]          adm_amount;
    integer q;

    always @(posedge clk) begin
        for (q = 0; q < 4; q = q + 1) begin
            if (clear)
                hits[ENTRIES*q +: ENTRIES] <= {ENTRIES{1'b0}};
            else
                hits[ENTRIES*q +: ENTRIES] <= entry_hits(take_q[q], cause_q[4*q +: 4], length_q[11*q +: 11],
                                      dest_q[2*q +: 2], fcs_bad_q[q], control_q[2*q +: 2],
                                      pause_q[q], adm_q[q],
                                      mac_q[q], mac_cause_q[4*q +: 4],
                                      vlan_q[q], vlan_cause_q[4*q +: 4],
                                      refuse_q[q], refuse_cause_q[4*q +: 4]);
            rx_amount[11*q +: 11]  <= length_q[11*q +: 11];
            adm_amount[11*q +: 11] <= adm_bytes_q[11*q +: 11];
        end
    end

    // Scan every entry in turn, skipping a cycle for each host read
    reg  [1:0] scan_port;
    reg  [5:0] scan_entry;
    wire [7:0] scan_addr = {scan_port, scan_entry};
    wire       fold = !rd && !clear;

    always @(posedge clk) begin
        if (clear) begin
            scan_port  <= 2'd0;
            scan_entry <= 6'd0;
        end else if (fold) begin
            if (scan_entry == ENTRIES - 1) begin
                scan_port  <= scan_port + 2'd1;
                scan_entry <= 6'd0;
            end else begin
                scan_entry <= scan_entry + 6'd1;
            end
        end
    end

    // Pending sums, emptied when the scan takes them
    wire [BYTE_BITS*256-1:0] pending_flat;

    genvar gp, ge;
    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : port
            for (ge = 0; ge < 64; ge = ge + 1) begin : entry
                localparam [7:0] ADDR = gp * 64 + ge;
                if (ge >= ENTRIES) begin : unused
                    assign pending_flat[BYTE_BITS*ADDR +: BYTE_BITS] = {BYTE_BITS{1'b0}};
                end else begin : sum
                    localparam WIDTH = (ge == RX_BYTES || ge == ADM_BYTES) ?
                                       BYTE_BITS : COUNT_BITS;
                    wire [WIDTH-1:0] amount;
                    if (WIDTH == BYTE_BITS) begin : byte_sum
                        wire [10:0] bytes = (ge == RX_BYTES) ? rx_amount[11*gp +: 11] :
                                                               adm_amount[11*gp +: 11];
                        assign amount = {{(BYTE_BITS - 11){1'b0}}, bytes};
                    end else begin : frame_count
                        assign amount = {{(COUNT_BITS - 1){1'b0}}, 1'b1};
                    end
                    wire [WIDTH-1:0] increment = hits[ENTRIES*gp + ge] ? amount :
                                                                         {WIDTH{1'b0}};
                    reg  [WIDTH-1:0] pending;
                    wire             taken = fold && scan_addr == ADDR;

                    always @(posedge clk) begin
                        if (clear)
                            pending <= {WIDTH{1'b0}};
                        else if (taken)
                            pending <= increment;
                        else
                            pending <= pending + increment;
                    end

                    assign pending_flat[BYTE_BITS*ADDR +: BYTE_BITS] =
                        {{(BYTE_BITS - WIDTH){1'b0}}, pending};
                end
            end
        end
    endgenerate

    // Counter storage, one 64-bit word per entry. A testbench may deposit
    // a value here while the entry receives no events.
    reg [63:0] counts [0:255];
    reg [63:0] ram_word;

    // Fold pipeline: issue, RAM word, low half, high half and write
    reg                 b_fold, c_fold, d_fold;
    reg                 b_zero, c_zero, d_zero;
    reg  [7:0]          b_addr, c_addr, d_addr;
    reg  [BYTE_BITS-1:0] b_amount, c_amount;
    reg  [63:0]         c_word;
    reg  [32:0]         d_low;
    reg  [31:0]         d_high;
    reg                 d_write;
    wire [63:0]         d_value = {d_high + {31'd0, d_low[32]}, d_low[31:0]};

    // Zero every entry once after a clear, one scan long. The issue side
    // and the write side each track where the pass has got to.
    reg       sweep_issue;
    reg       sweeping;
    reg [7:0] swept;

    always @(posedge clk) begin
        if (clear) begin
            sweep_issue <= 1'b1;
            sweeping    <= 1'b1;
            swept       <= 8'd0;
        end else begin
            if (fold && scan_addr == LAST)
                sweep_issue <= 1'b0;
            if (d_fold && d_zero) begin
                swept <= d_addr + 8'd1;
                if (d_addr == LAST)
                    sweeping <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        ram_word <= counts[rd ? rd_addr : scan_addr];
        if (d_write)
            counts[d_addr] <= d_value;
    end

    wire [63:0] c_base = c_zero ? 64'd0 : c_word;

    always @(posedge clk) begin
        if (clear) begin
            b_fold <= 1'b0;
            c_fold <= 1'b0;
            d_fold <= 1'b0;
            d_write <= 1'b0;
        end else begin
            b_fold  <= fold;
            c_fold  <= b_fold;
            d_fold  <= c_fold;
            d_write <= c_fold && (c_zero || c_amount != {BYTE_BITS{1'b0}});
        end
        b_zero   <= sweep_issue;
        b_addr   <= scan_addr;
        b_amount <= pending_flat[BYTE_BITS*scan_addr +: BYTE_BITS];
        c_zero   <= b_zero;
        c_addr   <= b_addr;
        c_amount <= b_amount;
        c_word   <= ram_word;
        d_zero   <= c_zero;
        d_addr   <= c_addr;
        d_low    <= {1'b0, c_base[31:0]} + {14'd0, c_amount};
        d_high   <= c_base[63:32];
    end

    // Host read. An entry not yet swept reads zero, and a write landing on
    // the same edge as the read is forwarded rather than left to the block
    // RAM's collision behaviour.
    reg        b_host, b_host_zero, b_host_forward;
    reg [63:0] b_forward;

    always @(posedge clk) begin
        b_host         <= rd;
        b_host_zero    <= sweeping && rd_addr >= swept;
        b_host_forward <= d_write && d_addr == rd_addr;
        b_forward      <= d_value;
        if (b_host)
            rd_data <= b_host_zero    ? 64'd0 :
                       b_host_forward ? b_forward : ram_word;
    end

endmodule
