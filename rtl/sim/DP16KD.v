// DP16KD simulation model

`timescale 1ns / 1ps

// Only the configurations that synth_ecp5 writes are modelled: both ports of
// one width up to 18 bits, each reading before it writes, or 36 bits with
// port A writing and port B reading. Every INITVAL must be zero, since the
// design initializes no block RAM. Parameters that only steer the global
// reset and clock routing are accepted and ignored.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
// The word address is kept 14 bits wide at every width, wider than the array
// needs at widths of 2 bits and more.
/* verilator lint_off WIDTHTRUNC */
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter [63:0] REGMODE_A = "NOREG",
    parameter [63:0] REGMODE_B = "NOREG",
    parameter [63:0] RESETMODE = "SYNC",
    parameter [63:0] ASYNC_RESET_RELEASE = "SYNC",
    parameter [39:0] CSDECODE_A = "0b000",
    parameter [39:0] CSDECODE_B = "0b000",
    parameter [127:0] WRITEMODE_A = "NORMAL",
    parameter [127:0] WRITEMODE_B = "NORMAL",
    parameter [63:0] CLKAMUX = "CLKA",
    parameter [63:0] CLKBMUX = "CLKB",
    parameter [63:0] GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'd0,
    parameter [319:0] INITVAL_01 = 320'd0,
    parameter [319:0] INITVAL_02 = 320'd0,
    parameter [319:0] INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0,
    parameter [319:0] INITVAL_05 = 320'd0,
    parameter [319:0] INITVAL_06 = 320'd0,
    parameter [319:0] INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0,
    parameter [319:0] INITVAL_09 = 320'd0,
    parameter [319:0] INITVAL_0A = 320'd0,
    parameter [319:0] INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0,
    parameter [319:0] INITVAL_0D = 320'd0,
    parameter [319:0] INITVAL_0E = 320'd0,
    parameter [319:0] INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0,
    parameter [319:0] INITVAL_11 = 320'd0,
    parameter [319:0] INITVAL_12 = 320'd0,
    parameter [319:0] INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0,
    parameter [319:0] INITVAL_15 = 320'd0,
    parameter [319:0] INITVAL_16 = 320'd0,
    parameter [319:0] INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0,
    parameter [319:0] INITVAL_19 = 320'd0,
    parameter [319:0] INITVAL_1A = 320'd0,
    parameter [319:0] INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0,
    parameter [319:0] INITVAL_1D = 320'd0,
    parameter [319:0] INITVAL_1E = 320'd0,
    parameter [319:0] INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0,
    parameter [319:0] INITVAL_21 = 320'd0,
    parameter [319:0] INITVAL_22 = 320'd0,
    parameter [319:0] INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0,
    parameter [319:0] INITVAL_25 = 320'd0,
    parameter [319:0] INITVAL_26 = 320'd0,
    parameter [319:0] INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0,
    parameter [319:0] INITVAL_29 = 320'd0,
    parameter [319:0] INITVAL_2A = 320'd0,
    parameter [319:0] INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0,
    parameter [319:0] INITVAL_2D = 320'd0,
    parameter [319:0] INITVAL_2E = 320'd0,
    parameter [319:0] INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0,
    parameter [319:0] INITVAL_31 = 320'd0,
    parameter [319:0] INITVAL_32 = 320'd0,
    parameter [319:0] INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0,
    parameter [319:0] INITVAL_35 = 320'd0,
    parameter [319:0] INITVAL_36 = 320'd0,
    parameter [319:0] INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0,
    parameter [319:0] INITVAL_39 = 320'd0,
    parameter [319:0] INITVAL_3A = 320'd0,
    parameter [319:0] INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0,
    parameter [319:0] INITVAL_3D = 320'd0,
    parameter [319:0] INITVAL_3E = 320'd0,
    parameter [319:0] INITVAL_3F = 320'd0,
    parameter [63:0] INIT_DATA = "STATIC"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // word width and the address bits below the word address
    localparam WIDE = DATA_WIDTH_A == 36;
    localparam LOW_BITS = DATA_WIDTH_A == 36 ? 5 : DATA_WIDTH_A == 18 ? 4 :
                          DATA_WIDTH_A == 9 ? 3 : DATA_WIDTH_A == 4 ? 2 :
                          DATA_WIDTH_A == 2 ? 1 : 0;
    localparam DEPTH = 16384 >> LOW_BITS;
    localparam [319:0] INIT_ANY =
        INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 |
        INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 |
        INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B |
        INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F |
        INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 |
        INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 |
        INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B |
        INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F |
        INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 |
        INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 |
        INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B |
        INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F |
        INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 |
        INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
        INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B |
        INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F;

    // refuse configurations the model does not cover
    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B ||
            !(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 ||
              DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)) begin
            $display("DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A,
                     DATA_WIDTH_B);
            $finish;
        end
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin
            $display("DP16KD %m: only REGMODE NOREG is modelled");
            $finish;
        end
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB") begin
            $display("DP16KD %m: inverted clocks are not modelled");
            $finish;
        end
        if (!WIDE && (WRITEMODE_A != "READBEFOREWRITE" || WRITEMODE_B != "READBEFOREWRITE")) begin
            $display("DP16KD %m: only WRITEMODE READBEFOREWRITE is modelled");
            $finish;
        end
        if (INIT_ANY != 320'd0) begin
            $display("DP16KD %m: INITVAL is not modelled");
            $finish;
        end
    end

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                             ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                             ADB4, ADB3, ADB2, ADB1, ADB0};
    wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
    wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

    wire [13:0] word_a = address_a >> LOW_BITS;
    wire [13:0] word_b = address_b >> LOW_BITS;

    // Byte enables sit on the low address bits, AD[1:0] at 18 bits and
    // ADA[3:0] at 36 bits, where WEA is tied high
    wire [3:0] enable_a = WIDE ? address_a[3:0] :
                          DATA_WIDTH_A == 18 ? {2'b00, address_a[1:0]} : 4'b1111;
    wire [3:0] enable_b = DATA_WIDTH_B == 18 ? {2'b00, address_b[1:0]} : 4'b1111;
    wire write_a = CEA && select_a && (WIDE || WEA);
    wire write_b = CEB && select_b && !WIDE && WEB;

    reg  [35:0] memory [0:DEPTH-1];
    reg  [35:0] latch_a, latch_b;

    // clear the array as after configuration
    integer word;
    initial begin
        for (word = 0; word < DEPTH; word = word + 1)
            memory[word] = 36'd0;
        latch_a = 36'd0;
        latch_b = 36'd0;
    end

    function [35:0] merge(input [35:0] old, input [35:0] value, input [3:0] enables);
        begin
            merge[8:0] = enables[0] ? value[8:0] : old[8:0];
            merge[17:9] = enables[1] ? value[17:9] : old[17:9];
            merge[26:18] = enables[2] ? value[26:18] : old[26:18];
            merge[35:27] = enables[3] ? value[35:27] : old[35:27];
        end
    endfunction

    wire [35:0] merged_a = merge(memory[word_a], WIDE ? {data_b, data_a} : {18'd0, data_a},
                                 enable_a);
    wire [35:0] merged_b = merge(memory[word_b], {18'd0, data_b}, enable_b);

    // Both ports write with nonblocking assignments, so a read in the same
    // edge on the other port sees the old word
    always @(posedge CLKA)
        if (write_a)
            memory[word_a] <= merged_a;

    always @(posedge CLKB)
        if (write_b)
            memory[word_b] <= merged_b;

    // Output latches, cleared by RST as RESETMODE gives
    generate
        if (RESETMODE == "ASYNC") begin : async_reset
            always @(posedge CLKA or posedge RSTA)
                if (RSTA)
                    latch_a <= 36'd0;
                else if (CEA && select_a && !WIDE)
                    latch_a <= memory[word_a];

            always @(posedge CLKB or posedge RSTB)
                if (RSTB)
                    latch_b <= 36'd0;
                else if (CEB && select_b)
                    latch_b <= memory[word_b];
        end else begin : sync_reset
            always @(posedge CLKA)
                if (CEA && select_a && !WIDE)
                    latch_a <= RSTA ? 36'd0 : memory[word_a];

            always @(posedge CLKB)
                if (CEB && select_b)
                    latch_b <= RSTB ? 36'd0 : memory[word_b];
        end
    endgenerate

    // At 36 bits port B's word leaves on DOA (low half) and DOB (high half)
    wire [17:0] out_a = WIDE ? latch_b[17:0] : latch_a[17:0];
    wire [17:0] out_b = WIDE ? latch_b[35:18] : latch_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
