// Hold check case with one clock

module signoff_hold_good (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] din,
    input  wire [3:0] addr,
    output wire [7:0] dout,
    output wire       lane
);

    // shift register, neighbours placed close together
    reg [7:0] stage [0:3];

    always @(posedge clk) begin
        stage[0] <= din;
        stage[1] <= stage[0];
        stage[2] <= stage[1];
        stage[3] <= stage[2] ^ {stage[1][6:0], stage[1][7]};
    end

    // falling-edge register
    reg [7:0] low_phase;

    always @(negedge clk)
        low_phase <= stage[3];

    // LUT RAM and block RAM
    reg [7:0] lut_ram [0:15];
    reg [7:0] lut_ram_out;
    reg [7:0] block_ram [0:1023];
    reg [9:0] block_ram_addr;
    reg [7:0] block_ram_out;

    always @(posedge clk) begin
        lut_ram[addr] <= low_phase;
        lut_ram_out <= lut_ram[addr];
        block_ram_addr <= {block_ram_addr[5:0], addr};
        block_ram[block_ram_addr] <= lut_ram_out;
        block_ram_out <= block_ram[{addr, addr, addr[1:0]}];
    end

    // counter with asynchronous reset
    reg [3:0] count;

    always @(posedge clk or posedge rst)
        if (rst)
            count <= 4'd0;
        else
            count <= count + 4'd1;

    // output register in the I/O cell
    ODDRX1F gear (.D0(count[0]), .D1(count[1]), .SCLK(clk), .RST(rst), .Q(lane));

    assign dout = block_ram_out ^ low_phase;

endmodule
