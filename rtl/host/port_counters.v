// Counters of one port

module port_counters (
    input  wire        clk,
    input  wire        clear,

    input  wire        rx_frame,
    input  wire [10:0] rx_bytes,
    input  wire        adm_frame,
    input  wire [10:0] adm_bytes,
    input  wire        mac_drop,
    input  wire [3:0]  mac_cause,
    input  wire        vlan_drop,
    input  wire [3:0]  vlan_cause,
    input  wire        adm_drop,
    input  wire [3:0]  adm_cause,

    input  wire [3:0]  rd_index,
    output reg  [31:0] rd_data
);

    // Entries 0 to 11 are DROPS by cause, 12 to 15 are PORT_COUNT k
    localparam RX_FRAMES  = 12;
    localparam RX_BYTES   = 13;
    localparam ADM_FRAMES = 14;
    localparam ADM_BYTES  = 15;

    reg [31:0] counts [0:15];

    // The scan runs without a reset, so that a clear always sweeps every
    // entry. Its initial value only keeps simulation free of unknowns.
    /* verilator lint_off PROCASSINIT */
    reg [3:0]  scan = 4'd0;
    /* verilator lint_on PROCASSINIT */

    // Form this cycle's increments
    reg [10:0] increment [0:15];
    integer i;

    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            increment[i] = 11'd0;
        if (mac_drop && mac_cause < 4'd12)
            increment[mac_cause] = 11'd1;
        if (vlan_drop && vlan_cause < 4'd12)
            increment[vlan_cause] = 11'd1;
        if (adm_drop && adm_cause < 4'd12)
            increment[adm_cause] = 11'd1;
        increment[RX_FRAMES]  = {10'd0, rx_frame};
        increment[RX_BYTES]   = rx_frame ? rx_bytes : 11'd0;
        increment[ADM_FRAMES] = {10'd0, adm_frame};
        increment[ADM_BYTES]  = adm_frame ? adm_bytes : 11'd0;
    end

    // Hold increments until the scan reaches their entry. The scan visits
    // each entry every 16 cycles, so a count of frames needs 5 bits and a
    // sum of bytes 16 bits. The mask lets synthesis drop the unused flops.
    reg [15:0] pending [0:15];
    integer    entry;

    function [15:0] pending_mask(input integer index);
        pending_mask = (index == RX_BYTES || index == ADM_BYTES) ?
                       16'hFFFF : 16'h001F;
    endfunction

    always @(posedge clk) begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
            if (clear)
                pending[entry] <= 16'd0;
            else if (scan == entry[3:0])
                pending[entry] <= {5'd0, increment[entry]} &
                                  pending_mask(entry);
            else
                pending[entry] <= (pending[entry] + {5'd0, increment[entry]}) &
                                  pending_mask(entry);
        end
    end

    // Fold one entry per cycle, zero every entry while cleared
    always @(posedge clk) begin
        scan <= scan + 4'd1;
        if (clear)
            counts[scan] <= 32'd0;
        else
            counts[scan] <= counts[scan] + {16'd0, pending[scan]};
    end

    always @(posedge clk)
        rd_data <= counts[rd_index];

endmodule
