// Port receive MAC and FIFOs

module port_rx (
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire        rx_dv,
    input  wire        rx_er,
    input  wire [7:0]  rx_data,

    input  wire        core_clk,
    input  wire        core_rst,

    output reg         stat_valid,
    input  wire        stat_ready,
    output wire        stat_good,
    output wire [3:0]  stat_cause,
    output wire [10:0] stat_length,
    output wire        stat_tagged,
    output wire [11:0] stat_vid,
    output wire [2:0]  stat_pcp,
    output wire [1:0]  stat_dest,
    output wire        stat_fcs_bad,
    output wire [1:0]  stat_control,

    output wire        data_valid,
    input  wire        data_ready,
    output wire [63:0] data,
    output wire        data_last,

    input  wire [12:0] pause_fifo_xoff,
    input  wire [12:0] pause_fifo_xon,
    output reg         fifo_congested
);

    localparam [3:0] CAUSE_FCS        = 4'd0;
    localparam [3:0] CAUSE_RUNT       = 4'd1;
    localparam [3:0] CAUSE_OVERSIZE   = 4'd2;
    localparam [3:0] CAUSE_RX_ERROR   = 4'd3;
    localparam [3:0] CAUSE_FIFO_FULL  = 4'd4;
    localparam [3:0] CAUSE_PORT_RESET = 4'd10;
    localparam [3:0] CAUSE_MAC_CONTROL = 4'd12;

    localparam [10:0] MIN_LENGTH = 11'd64;
    localparam [10:0] MAX_LENGTH = 11'd1522;

    // CRC-32 register after the FCS of a good frame, before inversion
    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

    localparam [2:0] SKIP     = 3'd0;
    localparam [2:0] IDLE     = 3'd1;
    localparam [2:0] PREAMBLE = 3'd2;
    localparam [2:0] BODY     = 3'd3;
    localparam [2:0] BAD      = 3'd4;
    localparam [2:0] ENDING   = 3'd5;

    function [10:0] to_gray(input [10:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function [10:0] from_gray(input [10:0] gray);
        integer i;
        begin
            from_gray[10] = gray[10];
            for (i = 9; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ gray[i];
        end
    endfunction

    function [4:0] to_gray5(input [4:0] value);
        to_gray5 = value ^ (value >> 1);
    endfunction

    function [4:0] from_gray5(input [4:0] gray);
        integer i;
        begin
            from_gray5[4] = gray[4];
            for (i = 3; i >= 0; i = i - 1)
                from_gray5[i] = from_gray5[i + 1] ^ gray[i];
        end
    endfunction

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

    // Core reset as seen by the receive side
    wire rx_core_rst;

    reset_sync rx_core_reset (
        .clk(rx_clk), .rst_in(core_rst), .rst_out(rx_core_rst));

    // Register the receive inputs with no logic in front, because the I/O
    // registers of a port whose RXC pin sits on another side of the die can
    // be placed far from the MAC. The bytes the MAC compares are decoded in
    // the next stage, so every MAC decision starts from local registers.
    reg       in_rst, in_dv, in_er;
    reg [7:0] in_data;
    reg       mac_rst, mac_dv, mac_er;
    reg [7:0] mac_data;
    reg       mac_preamble, mac_sfd, mac_tpid, mac_zero;
    reg       mac_ones, mac_type_high, mac_type_low, mac_one;

    always @(posedge rx_clk) begin
        in_rst  <= rx_rst;
        in_dv   <= rx_dv;
        in_er   <= rx_er;
        in_data <= rx_data;

        mac_rst      <= in_rst;
        mac_dv       <= in_dv;
        mac_er       <= in_er;
        mac_data     <= in_data;
        mac_preamble <= in_data == 8'h55;
        mac_sfd      <= in_data == 8'hD5;
        mac_tpid     <= in_data == 8'h81;
        mac_zero     <= in_data == 8'h00;
        mac_ones      <= in_data == 8'hFF;
        mac_type_high <= in_data == 8'h88;
        mac_type_low  <= in_data == 8'h08;
        mac_one       <= in_data == 8'h01;
    end

    // Frame data RAM, 1,024 words of 64 data bits and a last flag
    (* no_rw_check *)
    reg [71:0] words [0:1023];

    reg        ram_we;
    reg [9:0]  ram_waddr;
    reg [71:0] ram_wdata;

    always @(posedge rx_clk) begin
        if (ram_we)
            words[ram_waddr] <= ram_wdata;
    end

    // ---------------------------------------------------------------
    // Receive side
    // ---------------------------------------------------------------

    reg  [2:0]  state;
    reg  [2:0]  preamble_count;
    reg  [10:0] byte_count;
    reg  [31:0] crc;
    reg         error_seen;
    reg         overflow;
    reg         any_byte;
    reg         long_enough;
    reg         too_long;
    reg         tag_window;
    reg         crc_match;
    reg         tpid_high;
    reg         vlan_tagged;
    reg  [11:0] vid;
    reg  [2:0]  pcp;
    reg  [63:0] word;
    reg  [2:0]  dest_left;
    reg         dest_group;
    reg         dest_ones;
    reg         type_high;
    reg         control_frame;
    reg         opcode_high_zero;
    reg         pause_opcode;

    reg  [10:0] wr_ptr;
    reg  [10:0] commit_ptr;
    reg  [10:0] commit_gray;
    reg  [10:0] rd_ptr_at_rx;

    reg         pending;
    reg  [1:0]  pending_age;
    reg         status_write;
    reg  [36:0] pending_entry;
    reg  [15:0] lost;
    reg         event_valid;
    reg  [36:0] event_held;

    wire        status_ready;

    // Read pointer from the core side
    reg  [10:0] rd_gray;
    wire [10:0] rd_gray_at_rx;

    sync_bit #(.WIDTH(11)) rd_to_rx (
        .clk(rx_clk), .rst(rx_core_rst), .d(rd_gray), .q(rd_gray_at_rx));

    // The full flag lags the write pointer by a cycle. Words are written at
    // most every eighth cycle and the commit comes two cycles after the
    // last of them, so the flag is always current when it is used.
    reg fifo_full;

    // Classify the cycle. A frame is judged in the cycle after RX_DV falls,
    // once the CRC comparison has been registered.
    wire in_frame    = (state == PREAMBLE) || (state == BODY) ||
                       (state == BAD) || (state == ENDING);
    wire take_byte   = !mac_rst && mac_dv && (state == BODY);
    wire frame_end   = !mac_rst && (state == ENDING);
    wire burst_end   = !mac_rst && !mac_dv && ((state == PREAMBLE) || (state == BAD));
    wire cut         = mac_rst && (in_frame || ((state == IDLE) && mac_dv));
    wire frame_event = frame_end || burst_end || cut;
    wire [2:0] lane  = byte_count[2:0];
    wire word_full   = (lane == 3'd0) && any_byte;
    wire tag_byte    = take_byte && tag_window;
    wire sfd_start   = mac_dv && mac_sfd &&
                       ((state == PREAMBLE) || (state == IDLE) || (state == ENDING));

    // Judge a frame at its end
    reg  [3:0] end_cause;

    always @(*) begin
        if (error_seen)
            end_cause = CAUSE_RX_ERROR;
        else if (too_long)
            end_cause = CAUSE_OVERSIZE;
        else if (!long_enough)
            end_cause = CAUSE_RUNT;
        else if (!crc_match)
            end_cause = CAUSE_FCS;
        else if (control_frame)
            end_cause = CAUSE_MAC_CONTROL;
        else
            end_cause = CAUSE_FIFO_FULL;
    end

    wire checks_pass = !error_seen && !too_long && long_enough && crc_match &&
                       !control_frame && !overflow && !fifo_full;
    wire commit      = frame_end && checks_pass && !pending;

    // Decode the destination and the MAC control type
    wire [1:0] frame_dest    = (dest_left != 3'd0) ? 2'd0 :
                               !dest_group ? 2'd0 : dest_ones ? 2'd2 : 2'd1;
    wire [1:0] frame_control = !control_frame ? 2'd0 : pause_opcode ? 2'd1 : 2'd2;

    // Build the status entry of the event
    reg  [36:0] event_entry;

    always @(*) begin
        if (cut)
            event_entry = {1'b0, CAUSE_PORT_RESET,
                           ((state == BODY) || (state == ENDING)) ? byte_count : 11'd0,
                           1'b0, 12'd0, 3'd0, 2'd0, 1'b0, 2'd0};
        else if (burst_end)
            event_entry = {1'b0, error_seen ? CAUSE_RX_ERROR : CAUSE_FCS,
                           11'd0, 1'b0, 12'd0, 3'd0, 2'd0, 1'b0, 2'd0};
        else
            event_entry = {commit, commit ? 4'd0 : end_cause, byte_count,
                           vlan_tagged, vlan_tagged ? vid : 12'd0, vlan_tagged ? pcp : 3'd0,
                           frame_dest, !crc_match, frame_control};
    end

    always @(posedge rx_clk or posedge rx_core_rst) begin
        if (rx_core_rst) begin
            state          <= SKIP;
            preamble_count <= 3'd0;
            byte_count     <= 11'd0;
            crc            <= 32'hFFFFFFFF;
            error_seen     <= 1'b0;
            overflow       <= 1'b0;
            any_byte       <= 1'b0;
            long_enough    <= 1'b0;
            too_long       <= 1'b0;
            tag_window     <= 1'b0;
            crc_match      <= 1'b0;
            fifo_full      <= 1'b0;
            tpid_high      <= 1'b0;
            vlan_tagged    <= 1'b0;
            vid            <= 12'd0;
            pcp            <= 3'd0;
            word           <= 64'd0;
            dest_left      <= 3'd0;
            dest_group     <= 1'b0;
            dest_ones      <= 1'b0;
            type_high      <= 1'b0;
            control_frame  <= 1'b0;
            opcode_high_zero <= 1'b0;
            pause_opcode   <= 1'b0;
            wr_ptr         <= 11'd0;
            commit_ptr     <= 11'd0;
            commit_gray    <= 11'd0;
            rd_ptr_at_rx   <= 11'd0;
            ram_we         <= 1'b0;
            ram_waddr      <= 10'd0;
            ram_wdata      <= 72'd0;
            pending        <= 1'b0;
            pending_age    <= 2'd0;
            status_write   <= 1'b0;
            pending_entry  <= 37'd0;
            lost           <= 16'd0;
            event_valid    <= 1'b0;
            event_held     <= 37'd0;
        end else begin
            ram_we       <= 1'b0;
            ram_waddr    <= wr_ptr[9:0];
            ram_wdata    <= {7'd0, state == ENDING, word};
            crc_match    <= crc == CRC_RESIDUE;
            commit_gray  <= to_gray(commit_ptr);
            rd_ptr_at_rx <= from_gray(rd_gray_at_rx);
            fifo_full    <= (wr_ptr[9:0] == rd_ptr_at_rx[9:0]) &&
                            (wr_ptr[10] != rd_ptr_at_rx[10]);

            // Judge the length from the count of the previous cycle. The
            // count does not move in the cycle before the frame is judged.
            long_enough  <= byte_count >= MIN_LENGTH;
            too_long     <= byte_count > MAX_LENGTH;

            // Open the tag window for bytes 12 to 15. It may lag the count
            // by a cycle, which moves it only outside those bytes.
            tag_window   <= byte_count[10:4] == 7'd0;

            // Follow the burst
            case (state)
                SKIP:
                    if (!mac_dv)
                        state <= IDLE;
                IDLE, ENDING:
                    if (mac_dv) begin
                        state          <= mac_sfd ? BODY : mac_preamble ? PREAMBLE : BAD;
                        preamble_count <= 3'd1;
                        error_seen     <= mac_er;
                    end else
                        state <= IDLE;
                PREAMBLE:
                    if (!mac_dv)
                        state <= IDLE;
                    else begin
                        error_seen <= error_seen | mac_er;
                        if (mac_sfd)
                            state <= BODY;
                        else if (!mac_preamble || (preamble_count == 3'd7))
                            state <= BAD;
                        else
                            preamble_count <= preamble_count + 3'd1;
                    end
                BODY:
                    if (!mac_dv)
                        state <= ENDING;
                BAD:
                    if (!mac_dv)
                        state <= IDLE;
                    else
                        error_seen <= error_seen | mac_er;
                default:
                    state <= SKIP;
            endcase

            // Start a frame at its SFD, which may come with no preamble
            // byte before it because a PHY can lose any of them
            if (sfd_start) begin
                byte_count    <= 11'd0;
                crc           <= 32'hFFFFFFFF;
                overflow      <= 1'b0;
                any_byte      <= 1'b0;
                tpid_high     <= 1'b0;
                vlan_tagged   <= 1'b0;
                dest_left     <= 3'd6;
                control_frame <= 1'b0;
                pause_opcode  <= 1'b0;
            end

            // Take a byte of the frame
            if (take_byte) begin
                if (byte_count != 11'h7FF)
                    byte_count <= byte_count + 11'd1;
                any_byte   <= 1'b1;
                crc        <= crc32_byte(crc, mac_data);
                error_seen <= error_seen | mac_er;

                // Write the full word once the next byte shows it is not last
                if (word_full && !overflow) begin
                    if (fifo_full)
                        overflow <= 1'b1;
                    else begin
                        ram_we <= 1'b1;
                        wr_ptr <= wr_ptr + 11'd1;
                    end
                end

                if (lane == 3'd0)
                    word <= {56'd0, mac_data};
                else
                    word[8 * lane +: 8] <= mac_data;
            end

            // Take the 802.1Q tag
            if (tag_byte && (byte_count[3:0] == 4'd12))
                tpid_high <= mac_tpid;
            if (tag_byte && (byte_count[3:0] == 4'd13))
                vlan_tagged <= tpid_high && mac_zero;
            if (tag_byte && (byte_count[3:0] == 4'd14)) begin
                pcp       <= mac_data[7:5];
                vid[11:8] <= mac_data[3:0];
            end
            if (tag_byte && (byte_count[3:0] == 4'd15))
                vid[7:0] <= mac_data;

            // Take the destination address class
            if (take_byte && (dest_left != 3'd0)) begin
                dest_left <= dest_left - 3'd1;
                if (dest_left == 3'd6) begin
                    dest_group <= mac_data[0];
                    dest_ones  <= mac_ones;
                end else
                    dest_ones <= dest_ones && mac_ones;
            end

            // Take the MAC control type and opcode of an untagged frame
            if (tag_byte && (byte_count[3:0] == 4'd12))
                type_high <= mac_type_high;
            if (tag_byte && (byte_count[3:0] == 4'd13))
                control_frame <= type_high && mac_type_low;
            if (tag_byte && (byte_count[3:0] == 4'd14))
                opcode_high_zero <= mac_zero;
            if (tag_byte && (byte_count[3:0] == 4'd15))
                pause_opcode <= opcode_high_zero && mac_one;

            // Commit a good frame or roll back to the last commit
            if (commit) begin
                ram_we     <= 1'b1;
                wr_ptr     <= wr_ptr + 11'd1;
                commit_ptr <= wr_ptr + 11'd1;
            end else if (frame_end || cut)
                wr_ptr <= commit_ptr;

            // A receive reset holds the MAC until RX_DV is low
            if (mac_rst)
                state <= mac_dv ? SKIP : IDLE;

            // Age the waiting entry and hand it to the status FIFO
            if (pending) begin
                if (pending_age != 2'd3)
                    pending_age <= pending_age + 2'd1;
                else if (status_ready) begin
                    pending      <= 1'b0;
                    status_write <= 1'b0;
                end
                if (pending_age == 2'd2)
                    status_write <= 1'b1;
            end

            // Hold the event for a cycle. The status FIFO can be placed far
            // from the receive registers, so the event is carried there from
            // a register instead of from the frame decision.
            event_valid <= frame_event;
            event_held  <= event_entry;

            // Queue one status entry, or count it as lost if one is waiting
            if (event_valid) begin
                if (!pending) begin
                    pending       <= 1'b1;
                    pending_age   <= 2'd0;
                    pending_entry <= event_held;
                end else if (lost != 16'hFFFF)
                    lost <= lost + 16'd1;
            end else if (!pending && (lost != 16'd0)) begin
                pending       <= 1'b1;
                pending_age   <= 2'd0;
                pending_entry <= {1'b0, CAUSE_FIFO_FULL, 11'd0, 1'b0, 12'd0, 3'd0,
                                  2'd0, 1'b0, 2'd0};
                lost          <= lost - 16'd1;
            end
        end
    end

    // Status FIFO of 16 entries. The status is written two cycles after
    // the commit pointer has moved, so that the core never sees a status
    // before the data words behind it.
    (* no_rw_check *)
    reg [36:0] statuses [0:15];

    reg  [4:0] status_wr_bin, status_wr_gray;
    reg  [4:0] status_rd_bin_at_rx;
    reg        status_full;
    reg        status_wrote;
    reg  [4:0] status_rd_bin, status_rd_gray;
    reg  [4:0] status_wr_bin_at_core;
    wire [4:0] status_rd_gray_at_rx, status_wr_gray_at_core;

    sync_bit #(.WIDTH(5)) status_rd_to_rx (
        .clk(rx_clk), .rst(rx_core_rst), .d(status_rd_gray), .q(status_rd_gray_at_rx));
    sync_bit #(.WIDTH(5)) status_wr_to_core (
        .clk(core_clk), .rst(core_rst), .d(status_wr_gray), .q(status_wr_gray_at_core));

    // The full flag is registered from the pointers and so lags a write by
    // a cycle. No write is taken in the cycle after a write, which keeps
    // the pointer increment out of the flag's path.
    wire status_take = status_write && status_ready;

    assign status_ready = !status_full && !status_wrote;

    always @(posedge rx_clk) begin
        if (status_take)
            statuses[status_wr_bin[3:0]] <= pending_entry;
    end

    always @(posedge rx_clk or posedge rx_core_rst) begin
        if (rx_core_rst) begin
            status_wr_bin       <= 5'd0;
            status_wr_gray      <= 5'd0;
            status_rd_bin_at_rx <= 5'd0;
            status_full         <= 1'b0;
            status_wrote        <= 1'b0;
        end else begin
            status_rd_bin_at_rx <= from_gray5(status_rd_gray_at_rx);
            status_full         <= (status_wr_bin - status_rd_bin_at_rx) == 5'd16;
            status_wrote        <= status_take;
            if (status_take) begin
                status_wr_bin  <= status_wr_bin + 5'd1;
                status_wr_gray <= to_gray5(status_wr_bin + 5'd1);
            end
        end
    end

    // Read side into an output register, empty while the core is in reset.
    // The LUT RAM output goes only to that register, so neither the lane's
    // logic nor the crossing bound sees the RAM's read delay.
    reg  [36:0] stat_entry;
    wire        status_waiting = status_rd_bin != status_wr_bin_at_core;
    wire        status_load    = status_waiting && (!stat_valid || stat_ready);

    always @(posedge core_clk) begin
        if (status_load)
            stat_entry <= statuses[status_rd_bin[3:0]];
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            status_rd_bin         <= 5'd0;
            status_rd_gray        <= 5'd0;
            status_wr_bin_at_core <= 5'd0;
            stat_valid            <= 1'b0;
        end else begin
            status_wr_bin_at_core <= from_gray5(status_wr_gray_at_core);
            if (status_load) begin
                status_rd_bin  <= status_rd_bin + 5'd1;
                status_rd_gray <= to_gray5(status_rd_bin + 5'd1);
                stat_valid     <= 1'b1;
            end else if (stat_ready)
                stat_valid <= 1'b0;
        end
    end

    assign {stat_good, stat_cause, stat_length, stat_tagged, stat_vid, stat_pcp,
            stat_dest, stat_fcs_bad, stat_control} = stat_entry;

    // ---------------------------------------------------------------
    // FIFO level for PAUSE
    // ---------------------------------------------------------------

    // The levels are configuration, changed only while PAUSE is off, so
    // each bit is only synchronized
    wire [12:0] fifo_xoff_at_rx, fifo_xon_at_rx;

    sync_bit #(.WIDTH(26)) fifo_levels_to_rx (
        .clk(rx_clk), .rst(1'b0),
        .d({pause_fifo_xoff, pause_fifo_xon}),
        .q({fifo_xoff_at_rx, fifo_xon_at_rx}));

    // Compare the bytes held, uncommitted words included, with hysteresis
    reg [10:0] fifo_words;
    reg        fifo_above, fifo_below;

    always @(posedge rx_clk or posedge rx_core_rst) begin
        if (rx_core_rst) begin
            fifo_words     <= 11'd0;
            fifo_above     <= 1'b0;
            fifo_below     <= 1'b0;
            fifo_congested <= 1'b0;
        end else begin
            fifo_words     <= wr_ptr - rd_ptr_at_rx;
            fifo_above     <= {fifo_words, 3'd0} >= {1'b0, fifo_xoff_at_rx};
            fifo_below     <= {fifo_words, 3'd0} <= {1'b0, fifo_xon_at_rx};
            if (fifo_above)
                fifo_congested <= 1'b1;
            else if (fifo_below)
                fifo_congested <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Core side
    // ---------------------------------------------------------------

    wire [10:0] commit_gray_at_core;

    sync_bit #(.WIDTH(11)) commit_to_core (
        .clk(core_clk), .rst(core_rst), .d(commit_gray), .q(commit_gray_at_core));

    reg  [10:0] commit_at_core;
    reg  [10:0] rd_ptr;
    reg         ram_full, out_full;
    reg  [6:0]  open_frames;
    reg  [64:0] ram_word, out_word;

    wire stat_take  = stat_valid && stat_ready;
    wire data_take  = data_valid && data_ready;
    wire words_wait = commit_at_core != rd_ptr;

    // Move the RAM output into a fabric register before the lane sees it,
    // because the block RAM's clock-to-out leaves no time for the lane's
    // logic in the same cycle
    wire ram_to_out = ram_full && (!out_full || data_take);
    wire ram_read   = words_wait && (!ram_full || ram_to_out);

    // Read ahead into the RAM output register
    always @(posedge core_clk) begin
        if (ram_read)
            ram_word <= words[rd_ptr[9:0]][64:0];
    end

    always @(posedge core_clk) begin
        if (ram_to_out)
            out_word <= ram_word;
    end

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst) begin
            commit_at_core <= 11'd0;
            rd_ptr         <= 11'd0;
            rd_gray        <= 11'd0;
            ram_full       <= 1'b0;
            out_full       <= 1'b0;
            open_frames    <= 7'd0;
        end else begin
            commit_at_core <= from_gray(commit_gray_at_core);

            if (ram_read) begin
                rd_ptr  <= rd_ptr + 11'd1;
                rd_gray <= to_gray(rd_ptr + 10'd1);
            end

            if (ram_read)
                ram_full <= 1'b1;
            else if (ram_to_out)
                ram_full <= 1'b0;

            if (ram_to_out)
                out_full <= 1'b1;
            else if (data_take)
                out_full <= 1'b0;

            // Count good frames whose status is taken and data is not
            case ({stat_take && stat_good, data_take && data_last})
                2'b10:   open_frames <= open_frames + 7'd1;
                2'b01:   open_frames <= open_frames - 7'd1;
                default: open_frames <= open_frames;
            endcase
        end
    end

    assign data_valid = out_full && (open_frames != 7'd0);
    assign data       = out_word[63:0];
    assign data_last  = out_word[64];

endmodule
