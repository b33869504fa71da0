// CRC vectors from the RTL functions

module crc_vectors;

`include "crc_lib.vh"

reg [63:0] words [0:5];
reg [15:0] crc;
integer i;

initial begin
    words[0] = 64'h0000_0000_0000_0000;
    words[1] = 64'hFFFF_FFFF_FFFF_FFFF;
    words[2] = 64'h0123_4567_89AB_CDEF;
    words[3] = 64'h4B4B_4B4B_4B4B_4B4B;
    words[4] = 64'h8000_0000_0000_0001;
    words[5] = 64'hDEAD_BEEF_5A5A_C3C3;

    // Print one line per vector and function
    for (i = 0; i < 6; i = i + 1) begin
        $display("crc8 %h %h", words[i][55:0], crc8_header(words[i][55:0]));
        $display("crc16_64 %h %h %h", 16'hFFFF, words[i], crc16_step64(16'hFFFF, words[i]));
        $display("crc16_48 %h %h %h", 16'h1D0F, words[i][47:0], crc16_step48(16'h1D0F, words[i][47:0]));
        $display("grant %h %h", words[i][31:0], crc16_grant(words[i][31:0]));
    end

    // Build whole words from their fields
    $display("grant_word %h %h %h %h", 9'h1A5, 16'hBEEF, 3'd5,
             crc16_grant({3'd5, 16'hBEEF, 9'h1A5, 4'b0010}));
    $display("header %h %h %h %h %h", 9'h1FF, 11'd1522, 16'hFFFF, 3'd7,
             crc8_header({15'd0, 3'd7, 16'hFFFF, 11'd1522, 9'h1FF, 2'b01}));
    $display("header %h %h %h %h %h", 9'h005, 11'd64, 16'h0001, 3'd0,
             crc8_header({15'd0, 3'd0, 16'h0001, 11'd64, 9'h005, 2'b01}));

    // Chain over a training frame as the framer does
    crc = 16'hFFFF;
    for (i = 0; i < 31; i = i + 1)
        crc = crc16_step64(crc, words[3]);
    $display("crc16_48 %h %h %h", crc, 48'h01FF_E000_1F5C, crc16_step48(crc, 48'h01FF_E000_1F5C));
    $display("training_crc %h", crc16_step48(crc, 48'h01FF_E000_1F5C));
end

endmodule
