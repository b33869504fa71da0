// PAUSE frame transmitter

module pause_tx (
    input  wire        tx_clk,
    input  wire        tx_rst,

    input  wire        enable,
    input  wire [15:0] quanta,
    input  wire [47:0] source,
    input  wire        fifo_congested,
    input  wire        cell_congested,

    output reg         tx_en,
    output reg  [7:0]  tx_data,
    output reg         sent_toggle
);

    // Frame layout in tx_clk cycles from the first preamble byte
    localparam [6:0] SFD_INDEX  = 7'd7;
    localparam [6:0] FCS_FIRST  = 7'd68;
    localparam [6:0] FCS_LAST   = 7'd71;
    localparam [6:0] LAST_INDEX = 7'd83;

    localparam [1:0] KIND_IDLE = 2'd0;
    localparam [1:0] KIND_HEAD = 2'd1;
    localparam [1:0] KIND_BODY = 2'd2;
    localparam [1:0] KIND_FCS  = 2'd3;

    function [31:0] crc32_byte(input [31:0] crc_in, input [7:0] octet);
        integer i;
        reg [31:0] crc;
        begin
            crc = crc_in;
            for (i = 0; i < 8; i = i + 1)
                crc = (crc >> 1) ^ ((crc[0] ^ octet[i]) ? 32'hEDB88320 : 32'd0);
            crc32_byte = crc;
        end
    endfunction

    // Pipeline the reset and use it synchronously, as the transmit pins do,
    // because tx_rst reaches all eight ports across the die
    reg [1:0] reset_pipe;
    wire      local_rst = reset_pipe[1];

    (* keep *)
    always @(posedge tx_clk)
        reset_pipe <= {reset_pipe[0], tx_rst};

    // Synchronize the congestion levels and the enable
    wire fifo_level, cell_level, enabled;

    sync_bit #(.WIDTH(3)) levels_to_tx (
        .clk(tx_clk), .rst(1'b0),
        .d({fifo_congested, cell_congested, enable}),
        .q({fifo_level, cell_level, enabled}));

    // The quanta and source address change only while PAUSE is off, so each
    // bit is only synchronized
    wire [15:0] quanta_at_tx;
    wire [47:0] source_at_tx;

    sync_bit #(.WIDTH(64)) frame_to_tx (
        .clk(tx_clk), .rst(1'b0),
        .d({quanta, source}), .q({quanta_at_tx, source_at_tx}));

    reg congested;
    reg paused;
    reg sending;
    reg send_xoff;
    reg [6:0]  index;
    reg [5:0]  quantum_cycles;
    reg [15:0] quanta_elapsed;
    reg [15:0] quanta_sent;
    reg        refresh_due;

    wire start_xoff = !sending && congested && (!paused || refresh_due);
    wire start_xon  = !sending && !congested && paused;

    // Decide, count the pause time and step through the frame
    always @(posedge tx_clk) begin
        if (local_rst) begin
            congested      <= 1'b0;
            paused         <= 1'b0;
            sending        <= 1'b0;
            send_xoff      <= 1'b0;
            index          <= 7'd0;
            quantum_cycles <= 6'd0;
            quanta_elapsed <= 16'd0;
            quanta_sent    <= 16'd0;
            refresh_due    <= 1'b0;
        end else begin
            congested <= enabled && (fifo_level || cell_level);

            // Count whole quanta of 64 byte times since the last XOFF began
            quantum_cycles <= quantum_cycles + 6'd1;
            if ((quantum_cycles == 6'd63) && (quanta_elapsed != 16'hFFFF))
                quanta_elapsed <= quanta_elapsed + 16'd1;

            // Refresh once half the pause time has passed
            refresh_due <= quanta_elapsed > {1'b0, quanta_sent[15:1]};

            if (start_xoff || start_xon) begin
                sending   <= 1'b1;
                send_xoff <= start_xoff;
                paused    <= start_xoff;
                index     <= 7'd0;
            end else if (sending) begin
                if (index == LAST_INDEX)
                    sending <= 1'b0;
                index <= index + 7'd1;
            end

            if (start_xoff) begin
                quantum_cycles <= 6'd0;
                quanta_elapsed <= 16'd0;
                quanta_sent    <= quanta_at_tx;
                refresh_due    <= 1'b0;
            end
        end
    end

    // Name the field of each index, a cycle ahead of the byte, so that the
    // index decode and the byte select are not one path
    localparam [3:0] FIELD_ZERO        = 4'd0;
    localparam [3:0] FIELD_PREAMBLE    = 4'd1;
    localparam [3:0] FIELD_SFD         = 4'd2;
    localparam [3:0] FIELD_01          = 4'd3;
    localparam [3:0] FIELD_80          = 4'd4;
    localparam [3:0] FIELD_C2          = 4'd5;
    localparam [3:0] FIELD_88          = 4'd6;
    localparam [3:0] FIELD_08          = 4'd7;
    localparam [3:0] FIELD_SOURCE      = 4'd8;
    localparam [3:0] FIELD_QUANTA_HIGH = 4'd14;
    localparam [3:0] FIELD_QUANTA_LOW  = 4'd15;

    reg [1:0] field_kind;
    reg [3:0] field;

    // Clear these asynchronously from a copy of local_rst. With a
    // synchronous reset, synthesis merged it with the idle value into an LSR
    // driven by logic that only one or two flip-flops shared, and such a
    // flip-flop was placed up to 28 columns from its unit and missed tx_clk.
    // The copy is a tx_clk register, so its release is timed as an ordinary
    // path.
    reg field_rst;

    always @(posedge tx_clk)
        field_rst <= reset_pipe[0];

    always @(posedge tx_clk or posedge field_rst) begin
        if (field_rst) begin
            field_kind <= KIND_IDLE;
            field      <= FIELD_ZERO;
        end else begin
            field_kind <= KIND_IDLE;
            field      <= FIELD_ZERO;
            if (sending) begin
                if (index < SFD_INDEX) begin
                    field_kind <= KIND_HEAD;
                    field      <= FIELD_PREAMBLE;
                end else if (index == SFD_INDEX) begin
                    field_kind <= KIND_HEAD;
                    field      <= FIELD_SFD;
                end else if (index < FCS_FIRST) begin
                    field_kind <= KIND_BODY;
                    case (index)
                        7'd8:  field <= FIELD_01;
                        7'd9:  field <= FIELD_80;
                        7'd10: field <= FIELD_C2;
                        7'd13: field <= FIELD_01;
                        7'd14: field <= FIELD_SOURCE;
                        7'd15: field <= FIELD_SOURCE + 4'd1;
                        7'd16: field <= FIELD_SOURCE + 4'd2;
                        7'd17: field <= FIELD_SOURCE + 4'd3;
                        7'd18: field <= FIELD_SOURCE + 4'd4;
                        7'd19: field <= FIELD_SOURCE + 4'd5;
                        7'd20: field <= FIELD_88;
                        7'd21: field <= FIELD_08;
                        7'd23: field <= FIELD_01;
                        7'd24: field <= FIELD_QUANTA_HIGH;
                        7'd25: field <= FIELD_QUANTA_LOW;
                        default: field <= FIELD_ZERO;
                    endcase
                end else if (index <= FCS_LAST)
                    field_kind <= KIND_FCS;
            end
        end
    end

    // Choose the byte of each field
    wire [15:0] frame_quanta = send_xoff ? quanta_sent : 16'd0;
    reg  [1:0]  kind;
    reg  [7:0]  octet;

    always @(posedge tx_clk) begin
        if (local_rst) begin
            kind  <= KIND_IDLE;
            octet <= 8'd0;
        end else begin
            kind <= field_kind;
            case (field)
                FIELD_PREAMBLE:        octet <= 8'h55;
                FIELD_SFD:             octet <= 8'hD5;
                FIELD_01:              octet <= 8'h01;
                FIELD_80:              octet <= 8'h80;
                FIELD_C2:              octet <= 8'hC2;
                FIELD_88:              octet <= 8'h88;
                FIELD_08:              octet <= 8'h08;
                FIELD_SOURCE:          octet <= source_at_tx[47:40];
                FIELD_SOURCE + 4'd1:   octet <= source_at_tx[39:32];
                FIELD_SOURCE + 4'd2:   octet <= source_at_tx[31:24];
                FIELD_SOURCE + 4'd3:   octet <= source_at_tx[23:16];
                FIELD_SOURCE + 4'd4:   octet <= source_at_tx[15:8];
                FIELD_SOURCE + 4'd5:   octet <= source_at_tx[7:0];
                FIELD_QUANTA_HIGH:     octet <= frame_quanta[15:8];
                FIELD_QUANTA_LOW:      octet <= frame_quanta[7:0];
                default:               octet <= 8'h00;
            endcase
        end
    end

    // Drive the byte and run the FCS
    reg [31:0] crc;

    always @(posedge tx_clk) begin
        if (local_rst) begin
            tx_en       <= 1'b0;
            tx_data     <= 8'd0;
            crc         <= 32'hFFFFFFFF;
            sent_toggle <= 1'b0;
        end else begin
            tx_en   <= kind != KIND_IDLE;
            tx_data <= 8'd0;
            case (kind)
                KIND_HEAD: begin
                    tx_data <= octet;
                    crc     <= 32'hFFFFFFFF;
                end
                KIND_BODY: begin
                    tx_data <= octet;
                    crc     <= crc32_byte(crc, octet);
                end
                KIND_FCS: begin
                    tx_data <= ~crc[7:0];
                    crc     <= {8'hFF, crc[31:8]};
                end
                default: ;
            endcase

            // Count the frame as its last FCS byte is chosen
            if (sending && (index == FCS_LAST))
                sent_toggle <= !sent_toggle;
        end
    end

endmodule
