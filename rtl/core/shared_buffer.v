// Shared packet buffer

module shared_buffer #(
    parameter READ_LATENCY = 6
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         wr_en,
    input  wire [13:0]  wr_row,
    input  wire [127:0] wr_data,

    input  wire         rd_en,
    input  wire [13:0]  rd_row,
    output reg          rd_valid,
    output reg  [127:0] rd_data,
    output reg  [1:0]   rd_single,
    output reg          rd_double,

    input  wire [1:0]   inject
);

    // 80 RAMs of 512 x 36: 20 deep by 4 wide, in 5 groups of 4 deep.
    // Row r is at word r[8:0] of depth r[13:9], and group r[13:11].
    localparam GROUPS = 5;
    localparam OUTPUT_REGISTER = (READ_LATENCY == 6);

    // register the write input
    reg         in_en;
    reg [13:0]  in_row;
    reg [127:0] in_data;

    always @(posedge clk or posedge rst) begin
        if (rst)
            in_en <= 1'b0;
        else
            in_en <= wr_en;
    end

    always @(posedge clk) begin
        in_row  <= wr_row;
        in_data <= wr_data;
    end

    // hold an error injection for the next written row
    reg [1:0] inject_pending;
    reg [6:0] inject_position;
    reg       inject_half;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            inject_pending  <= 2'b00;
            inject_position <= 7'd0;
            inject_half     <= 1'b0;
        end else if (in_en && inject_pending != 2'b00) begin
            inject_pending  <= 2'b00;
            inject_position <= (inject_position >= 7'd70) ? inject_position - 7'd70 : inject_position + 7'd1;
            inject_half     <= !inject_half;
        end else if (inject != 2'b00) begin
            inject_pending <= inject;
        end
    end

    // encode both halves
    wire [7:0] check_low, check_high;

    secded72_encode encode_low  (.data(in_data[63:0]),   .check(check_low));
    secded72_encode encode_high (.data(in_data[127:64]), .check(check_high));

    // Flip coded bit p, and p + 1 as well for a double error, of one half.
    // The position walks the 72 bits so that repeated injections cover them.
    wire [71:0] flip_first  = {71'd0, inject_pending[0]} << inject_position;
    wire [71:0] flip_second = {71'd0, inject_pending[1]} << (inject_position + 7'd1);
    wire [71:0] flip_half   = (in_en && inject_pending != 2'b00) ? (flip_first | flip_second) : 72'd0;
    wire [143:0] flip       = inject_half ? {flip_half, 72'd0} : {72'd0, flip_half};

    wire [143:0] coded = {check_high, in_data[127:64], check_low, in_data[63:0]} ^ flip;

    // register the write per group, near its RAMs
    reg         group_wr_en   [0:GROUPS-1];
    reg [8:0]   group_wr_addr [0:GROUPS-1];
    reg [1:0]   group_wr_depth[0:GROUPS-1];
    reg [143:0] group_wr_data [0:GROUPS-1];

    // Register the read address per group and the read enable per depth.
    // The depth drives each RAM's CER, not its read chip select, because
    // the chip select needs 0.35 ns of hold against 0.065 ns for CER, and a
    // register beside the RAM left only 0.006 ns in the SDF hold check.
    reg         group_rd_en   [0:GROUPS-1][0:3];
    reg [8:0]   group_rd_addr [0:GROUPS-1];

    wire [143:0] ram_word [0:GROUPS-1][0:3];
    reg  [143:0] group_word [0:GROUPS-1];
    wire [15:0]  group_syndrome [0:GROUPS-1];

    // read pipeline controls
    reg       address_valid, ram_valid, group_valid, select_valid;
    reg [2:0] address_group, ram_group, group_select;
    reg [1:0] address_depth, ram_depth;

    genvar group, depth, lane;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : bank

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    group_wr_en[group] <= 1'b0;
                    group_rd_en[group][0] <= 1'b0;
                    group_rd_en[group][1] <= 1'b0;
                    group_rd_en[group][2] <= 1'b0;
                    group_rd_en[group][3] <= 1'b0;
                end else begin
                    group_wr_en[group] <= in_en && (in_row[13:11] == group);
                    group_rd_en[group][0] <= rd_en && (rd_row[13:11] == group) && (rd_row[10:9] == 2'd0);
                    group_rd_en[group][1] <= rd_en && (rd_row[13:11] == group) && (rd_row[10:9] == 2'd1);
                    group_rd_en[group][2] <= rd_en && (rd_row[13:11] == group) && (rd_row[10:9] == 2'd2);
                    group_rd_en[group][3] <= rd_en && (rd_row[13:11] == group) && (rd_row[10:9] == 2'd3);
                end
            end

            // Load each copy only for its own group. That saves power and
            // keeps synthesis from merging the copies back into one.
            always @(posedge clk) begin
                if (in_en && in_row[13:11] == group) begin
                    group_wr_addr[group]  <= in_row[8:0];
                    group_wr_depth[group] <= in_row[10:9];
                    group_wr_data[group]  <= coded;
                end
                if (rd_en && rd_row[13:11] == group)
                    group_rd_addr[group] <= rd_row[8:0];
            end

            for (depth = 0; depth < 4; depth = depth + 1) begin : level
                localparam [39:0] DECODE = (depth == 0) ? "0b000" : (depth == 1) ? "0b001" :
                                           (depth == 2) ? "0b010" : "0b011";

                for (lane = 0; lane < 4; lane = lane + 1) begin : column
                    wire        write_enable  = group_wr_en[group];
                    wire [1:0]  write_select  = group_wr_depth[group];
                    wire [8:0]  write_address = group_wr_addr[group];
                    wire [35:0] write_data    = group_wr_data[group][36 * lane +: 36];
                    wire        read_enable   = group_rd_en[group][depth];
                    wire [8:0]  read_address  = group_rd_addr[group];
                    wire [35:0] read_data;

                    PDPW16KD #(
                        .DATA_WIDTH_W(36),
                        .DATA_WIDTH_R(36),
                        .REGMODE(OUTPUT_REGISTER ? "OUTREG" : "NOREG"),
                        .RESETMODE("SYNC"),
                        .CSDECODE_W(DECODE),
                        .CSDECODE_R("0b000"),
                        .GSR("DISABLED")
                    ) ram (
                    .DI0(write_data[0]), .DI1(write_data[1]), .DI2(write_data[2]),
                    .DI3(write_data[3]), .DI4(write_data[4]), .DI5(write_data[5]),
                    .DI6(write_data[6]), .DI7(write_data[7]), .DI8(write_data[8]),
                    .DI9(write_data[9]), .DI10(write_data[10]), .DI11(write_data[11]),
                    .DI12(write_data[12]), .DI13(write_data[13]), .DI14(write_data[14]),
                    .DI15(write_data[15]), .DI16(write_data[16]), .DI17(write_data[17]),
                    .DI18(write_data[18]), .DI19(write_data[19]), .DI20(write_data[20]),
                    .DI21(write_data[21]), .DI22(write_data[22]), .DI23(write_data[23]),
                    .DI24(write_data[24]), .DI25(write_data[25]), .DI26(write_data[26]),
                    .DI27(write_data[27]), .DI28(write_data[28]), .DI29(write_data[29]),
                    .DI30(write_data[30]), .DI31(write_data[31]), .DI32(write_data[32]),
                    .DI33(write_data[33]), .DI34(write_data[34]), .DI35(write_data[35]),
                    .ADW0(write_address[0]), .ADW1(write_address[1]),
                    .ADW2(write_address[2]), .ADW3(write_address[3]),
                    .ADW4(write_address[4]), .ADW5(write_address[5]),
                    .ADW6(write_address[6]), .ADW7(write_address[7]),
                    .ADW8(write_address[8]), .BE0(1'b1), .BE1(1'b1), .BE2(1'b1), .BE3(1'b1),
                    .CEW(write_enable), .CLKW(clk), .CSW0(write_select[0]),
                    .CSW1(write_select[1]), .CSW2(1'b0), .ADR0(1'b0), .ADR1(1'b0),
                    .ADR2(1'b0), .ADR3(1'b0), .ADR4(1'b0), .ADR5(read_address[0]),
                    .ADR6(read_address[1]), .ADR7(read_address[2]), .ADR8(read_address[3]),
                    .ADR9(read_address[4]), .ADR10(read_address[5]),
                    .ADR11(read_address[6]), .ADR12(read_address[7]),
                    .ADR13(read_address[8]), .CER(read_enable), .OCER(1'b1), .CLKR(clk),
                    .CSR0(1'b0), .CSR1(1'b0), .CSR2(1'b0), .RST(1'b0),
                    .DO0(read_data[0]), .DO1(read_data[1]), .DO2(read_data[2]),
                    .DO3(read_data[3]), .DO4(read_data[4]), .DO5(read_data[5]),
                    .DO6(read_data[6]), .DO7(read_data[7]), .DO8(read_data[8]),
                    .DO9(read_data[9]), .DO10(read_data[10]), .DO11(read_data[11]),
                    .DO12(read_data[12]), .DO13(read_data[13]), .DO14(read_data[14]),
                    .DO15(read_data[15]), .DO16(read_data[16]), .DO17(read_data[17]),
                    .DO18(read_data[18]), .DO19(read_data[19]), .DO20(read_data[20]),
                    .DO21(read_data[21]), .DO22(read_data[22]), .DO23(read_data[23]),
                    .DO24(read_data[24]), .DO25(read_data[25]), .DO26(read_data[26]),
                    .DO27(read_data[27]), .DO28(read_data[28]), .DO29(read_data[29]),
                    .DO30(read_data[30]), .DO31(read_data[31]), .DO32(read_data[32]),
                    .DO33(read_data[33]), .DO34(read_data[34]), .DO35(read_data[35])
                    );

                    assign ram_word[group][depth][36 * lane +: 36] = read_data;
                end
            end

            // first mux stage, one depth of this group
            always @(posedge clk) begin
                group_word[group] <= ram_word[group][ram_depth];
            end

            // Find the syndromes here, beside the second mux stage, to
            // keep them out of the correction cycle.
            secded72_syndrome find_low (
                .data(group_word[group][63:0]), .check(group_word[group][71:64]),
                .syndrome(group_syndrome[group][7:0]));
            secded72_syndrome find_high (
                .data(group_word[group][135:72]), .check(group_word[group][143:136]),
                .syndrome(group_syndrome[group][15:8]));
        end
    endgenerate

    // Track which group and depth each read word comes from. With the RAM
    // output register the address stage is delayed once more to match.
    reg       early_valid;
    reg [2:0] early_group;
    reg [1:0] early_depth;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            early_valid   <= 1'b0;
            address_valid <= 1'b0;
            ram_valid     <= 1'b0;
            group_valid   <= 1'b0;
            select_valid  <= 1'b0;
        end else begin
            early_valid   <= rd_en;
            address_valid <= OUTPUT_REGISTER ? early_valid : rd_en;
            ram_valid     <= address_valid;
            group_valid   <= ram_valid;
            select_valid  <= group_valid;
        end
    end

    always @(posedge clk) begin
        early_group   <= rd_row[13:11];
        early_depth   <= rd_row[10:9];
        address_group <= OUTPUT_REGISTER ? early_group : rd_row[13:11];
        address_depth <= OUTPUT_REGISTER ? early_depth : rd_row[10:9];
        ram_group     <= address_group;
        ram_depth     <= address_depth;
        group_select  <= ram_group;
    end

    // second mux stage, across groups
    reg [127:0] selected;
    reg [15:0]  selected_syndrome;

    always @(posedge clk) begin
        selected          <= {group_word[group_select][135:72], group_word[group_select][63:0]};
        selected_syndrome <= group_syndrome[group_select];
    end

    // correct and register the output
    wire [63:0] corrected_low, corrected_high;
    wire        single_low, single_high, double_low, double_high;

    secded72_correct correct_low (
        .data(selected[63:0]), .syndrome(selected_syndrome[7:0]),
        .corrected(corrected_low), .single_error(single_low), .double_error(double_low));
    secded72_correct correct_high (
        .data(selected[127:64]), .syndrome(selected_syndrome[15:8]),
        .corrected(corrected_high), .single_error(single_high), .double_error(double_high));

    always @(posedge clk or posedge rst) begin
        if (rst)
            rd_valid <= 1'b0;
        else
            rd_valid <= select_valid;
    end

    always @(posedge clk) begin
        rd_data   <= {corrected_high, corrected_low};
        rd_single <= {single_high, single_low};
        rd_double <= double_low || double_high;
    end

endmodule
