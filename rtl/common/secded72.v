// Hsiao (72,64) SECDED code

// Column j of the check matrix is in bits [8j+7:8j]. Columns 0 to 55 are the
// weight-3 bytes in ascending order, columns 56 to 63 the first eight weight-5
// bytes, so every column has odd weight and no two are equal.
`define SECDED72_COLUMNS { \
        128'h574f3e3d_3b372f1f_e0d0c8c4_c2c1b0a8, \
        128'ha4a2a198_9492918c_8a898685_83706864, \
        128'h62615854_52514c4a_49464543_38343231, \
        128'h2c2a2926_25231c1a_19161513_0e0d0b07}

// Both halves of the code share this file, so its name matches neither module.
/* verilator lint_off DECLFILENAME */
module secded72_encode (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    localparam [511:0] COLUMNS = `SECDED72_COLUMNS;

    genvar row, column;
    generate
        for (row = 0; row < 8; row = row + 1) begin : check_row
            wire [63:0] taps;
            for (column = 0; column < 64; column = column + 1) begin : tap
                assign taps[column] = COLUMNS[8 * column + row] & data[column];
            end
            assign check[row] = ^taps;
        end
    endgenerate

endmodule

module secded72_syndrome (
    input  wire [63:0] data,
    input  wire [7:0]  check,
    output wire [7:0]  syndrome
);

    wire [7:0] expected;

    secded72_encode recompute (.data(data), .check(expected));

    assign syndrome = expected ^ check;

endmodule

module secded72_correct (
    input  wire [63:0] data,
    input  wire [7:0]  syndrome,
    output wire [63:0] corrected,
    output wire        single_error,
    output wire        double_error
);

    localparam [511:0] COLUMNS = `SECDED72_COLUMNS;

    wire [63:0] flip;

    // match syndrome against each data column
    genvar column;
    generate
        for (column = 0; column < 64; column = column + 1) begin : match
            assign flip[column] = (syndrome == COLUMNS[8 * column +: 8]);
        end
    endgenerate

    // a check-bit error has a one-hot syndrome and leaves the data alone
    wire check_bit_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);

    assign corrected    = data ^ flip;
    assign single_error = (|flip) || check_bit_error;
    assign double_error = (syndrome != 8'd0) && !single_error;

endmodule

module secded72_decode (
    input  wire [63:0] data,
    input  wire [7:0]  check,
    output wire [63:0] corrected,
    output wire        single_error,
    output wire        double_error
);

    wire [7:0] syndrome;

    secded72_syndrome find (.data(data), .check(check), .syndrome(syndrome));

    secded72_correct fix (
        .data(data), .syndrome(syndrome),
        .corrected(corrected), .single_error(single_error), .double_error(double_error));

endmodule
/* verilator lint_on DECLFILENAME */

`undef SECDED72_COLUMNS
