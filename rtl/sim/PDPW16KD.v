// PDPW16KD simulation model

// Parameters that only steer the global reset and clock routing are
// accepted and ignored. String defaults are shorter than their 64-bit
// parameters and are padded with zero bytes.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
module PDPW16KD #(
    parameter DATA_WIDTH_W = 36,
    parameter DATA_WIDTH_R = 36,
    parameter [63:0] REGMODE = "NOREG",
    parameter [63:0] RESETMODE = "SYNC",
    parameter [63:0] ASYNC_RESET_RELEASE = "SYNC",
    parameter [39:0] CSDECODE_W = "0b000",
    parameter [39:0] CSDECODE_R = "0b000",
    parameter [63:0] GSR = "ENABLED",
    parameter [63:0] CLKWMUX = "CLKW",
    parameter [63:0] CLKRMUX = "CLKR"
) (
    input  wire DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27,
    input  wire DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
    input  wire DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9,
    input  wire DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
    input  wire ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
    input  wire BE3, BE2, BE1, BE0, CEW, CLKW, CSW2, CSW1, CSW0,
    input  wire ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5,
    input  wire ADR4, ADR3, ADR2, ADR1, ADR0, CER, OCER, CLKR, CSR2,
    input  wire CSR1, CSR0, RST,
    output wire DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27,
    output wire DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18,
    output wire DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9,
    output wire DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDPARAM */

    reg [35:0] memory [0:511];
    reg [35:0] latch;
    reg [35:0] out_reg;

    wire [35:0] write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27,
                              DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18,
                              DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8,
                              DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    wire [8:0]  write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};
    wire [2:0]  write_select = {CSW2, CSW1, CSW0};

    // ADR[4:0] select narrower read words and are unused at 36 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7,
                                ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  read_select = {CSR2, CSR1, CSR0};

    // decode the chip-select strings, "0b" then CS2 CS1 CS0
    localparam [2:0] WRITE_DECODE = {CSDECODE_W[16], CSDECODE_W[8], CSDECODE_W[0]};
    localparam [2:0] READ_DECODE  = {CSDECODE_R[16], CSDECODE_R[8], CSDECODE_R[0]};

    // refuse configurations the model does not cover
    initial begin
        if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36) begin
            $display("PDPW16KD %m: only 36-bit write and read ports are modelled");
            $finish;
        end
        if (REGMODE != "NOREG" && REGMODE != "OUTREG") begin
            $display("PDPW16KD %m: unknown REGMODE");
            $finish;
        end
        if (RESETMODE != "SYNC") begin
            $display("PDPW16KD %m: only RESETMODE SYNC is modelled");
            $finish;
        end
    end

    // clear the array as after configuration with zero INITVAL
    integer word;
    initial begin
        for (word = 0; word < 512; word = word + 1)
            memory[word] = 36'd0;
        latch = 36'd0;
        out_reg = 36'd0;
    end

    // write port, one enable per 9-bit group
    always @(posedge CLKW) begin
        if (CEW && write_select == WRITE_DECODE) begin
            if (byte_enable[0]) memory[write_address][8:0]   <= write_data[8:0];
            if (byte_enable[1]) memory[write_address][17:9]  <= write_data[17:9];
            if (byte_enable[2]) memory[write_address][26:18] <= write_data[26:18];
            if (byte_enable[3]) memory[write_address][35:27] <= write_data[35:27];
        end
    end

    // read port, word address on ADR[13:5] in 36-bit mode
    always @(posedge CLKR) begin
        if (RST)
            latch <= 36'd0;
        else if (CER && read_select == READ_DECODE)
            latch <= memory[read_address[13:5]];
    end

    // optional output register
    always @(posedge CLKR) begin
        if (RST)
            out_reg <= 36'd0;
        else if (OCER)
            out_reg <= latch;
    end

    wire [35:0] read_data = (REGMODE == "OUTREG") ? out_reg : latch;

    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24,
            DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12,
            DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = read_data;

endmodule
