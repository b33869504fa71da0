// PAUSE decisions on the cell counts and shared pool

module pause_ctrl (
    input  wire         clk,
    input  wire         rst,
    input  wire         core_ready,

    input  wire [95:0]  port_cells,
    input  wire [95:0]  port_limit,
    input  wire [95:0]  cell_xoff,
    input  wire [95:0]  cell_xon,
    input  wire [11:0]  shared_free,
    input  wire [7:0]   port_exempt,
    input  wire [11:0]  free_xoff,
    input  wire [11:0]  free_xon,

    output reg  [7:0]   cell_congested,

    input  wire [7:0]   sent_toggle,
    output reg  [7:0]   pause_sent
);

    // Register the room left under each port's limit. It is negative when
    // the host has lowered the limit below the port's cells.
    reg [103:0] room;
    reg [7:0]  port_short, port_roomy, port_state;
    reg [11:0] free_held;
    reg        free_short, free_roomy, free_state;
    reg [7:0]  exempt;
    integer p;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            room           <= 104'd0;
            port_short     <= 8'd0;
            port_roomy     <= 8'd0;
            port_state     <= 8'd0;
            free_held      <= 12'd0;
            free_short     <= 1'b1;
            free_roomy     <= 1'b0;
            free_state     <= 1'b1;
            exempt         <= 8'd0;
            cell_congested <= 8'd0;
        end else begin
            // Compare each port's room with its margins
            for (p = 0; p < 8; p = p + 1) begin
                room[13 * p +: 13] <= {1'b0, port_limit[12 * p +: 12]} -
                                      {1'b0, port_cells[12 * p +: 12]};
                port_short[p] <= $signed(room[13 * p +: 13]) <
                                 $signed({1'b0, cell_xoff[12 * p +: 12]});
                port_roomy[p] <= $signed(room[13 * p +: 13]) >=
                                 $signed({1'b0, cell_xon[12 * p +: 12]});
            end

            // Compare the free shared cells, which count as short until the
            // core is ready, because nothing is admitted before then
            free_held  <= shared_free;
            free_short <= !core_ready || (free_held < free_xoff);
            free_roomy <= core_ready && (free_held >= free_xon);

            // Keep each state between its two levels
            port_state <= port_short | (port_state & ~port_roomy);
            if (free_short)
                free_state <= 1'b1;
            else if (free_roomy)
                free_state <= 1'b0;

            // Mask the shared pool level on exempt ports. The mask stays
            // off until the core is ready, so a core reset still holds
            // every port in XOFF.
            exempt <= core_ready ? port_exempt : 8'd0;

            cell_congested <= port_state | ({8{free_state}} & ~exempt);
        end
    end

    // Count the frames sent, one toggle per frame from tx_clk
    wire [7:0] sent_at_core;
    reg  [7:0] sent_last;

    sync_bit #(.WIDTH(8)) sent_to_core (
        .clk(clk), .rst(rst), .d(sent_toggle), .q(sent_at_core));

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sent_last  <= 8'd0;
            pause_sent <= 8'd0;
        end else begin
            sent_last  <= sent_at_core;
            pause_sent <= sent_at_core ^ sent_last;
        end
    end

endmodule
