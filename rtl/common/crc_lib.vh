// CRC functions of the link formats
// Bit 0 of the data is shifted in first, the register shifts left, and there
// is no reflection and no final inversion.

function [7:0] crc8_header;
    input [55:0] data;
    integer i;
    reg [7:0] crc;
    reg feedback;
    begin
        crc = 8'h00;
        for (i = 0; i < 56; i = i + 1) begin
            feedback = crc[7] ^ data[i];
            crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        crc8_header = crc;
    end
endfunction

function [15:0] crc16_step64;
    input [15:0] crc_in;
    input [63:0] data;
    integer i;
    reg [15:0] crc;
    reg feedback;
    begin
        crc = crc_in;
        for (i = 0; i < 64; i = i + 1) begin
            feedback = crc[15] ^ data[i];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        crc16_step64 = crc;
    end
endfunction

function [15:0] crc16_step48;
    input [15:0] crc_in;
    input [47:0] data;
    integer i;
    reg [15:0] crc;
    reg feedback;
    begin
        crc = crc_in;
        for (i = 0; i < 48; i = i + 1) begin
            feedback = crc[15] ^ data[i];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        crc16_step48 = crc;
    end
endfunction

function [15:0] crc16_grant;
    input [31:0] data;
    integer i;
    reg [15:0] crc;
    reg feedback;
    begin
        crc = 16'hFFFF;
        for (i = 0; i < 32; i = i + 1) begin
            feedback = crc[15] ^ data[i];
            crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
        end
        crc16_grant = crc;
    end
endfunction
