// Host SPI slave

module host_spi (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         miso_value,
    output wire        miso_enable,

    output reg         bus_wr,
    output reg         bus_rd,
    output reg  [23:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_rvalid,
    input  wire [31:0] bus_rdata
);

    localparam CMD_WRITE = 8'h02;
    localparam CMD_READ  = 8'h0B;

    // Synchronize the pins
    wire sck, selected, mosi;

    sync_bit #(.WIDTH(3), .RESET_VALUE(0)) pin_sync (
        .clk(clk), .rst(rst),
        .d({spi_sck, ~spi_cs_n, spi_mosi}),
        .q({sck, selected, mosi}));

    reg sck_last, selected_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sck_last      <= 1'b0;
            selected_last <= 1'b0;
        end else begin
            sck_last      <= sck;
            selected_last <= selected;
        end
    end

    wire sck_rise = sck && !sck_last && selected;
    wire start    = selected && !selected_last;

    // Shift and count bits
    reg  [6:0]  bit_count;
    reg  [30:0] shift_in;
    reg         active;
    reg         is_read;
    reg  [31:0] read_data;
    reg  [31:0] miso_shift;

    wire [31:0] shifted = {shift_in, mosi};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bit_count  <= 7'd0;
            shift_in   <= 31'd0;
            active     <= 1'b0;
            is_read    <= 1'b0;
            bus_wr     <= 1'b0;
            bus_rd     <= 1'b0;
            bus_addr   <= 24'd0;
            bus_wdata  <= 32'd0;
            read_data  <= 32'd0;
            miso_shift <= 32'd0;
            miso_value   <= 1'b0;
        end else begin
            bus_wr <= 1'b0;
            bus_rd <= 1'b0;

            if (bus_rvalid)
                read_data <= bus_rdata;

            if (start) begin
                bit_count <= 7'd0;
                active    <= enable;
                is_read   <= 1'b0;
                miso_value  <= 1'b0;
            end else if (!selected) begin
                active   <= 1'b0;
                miso_value <= 1'b0;
            end else if (sck_rise && active) begin
                shift_in  <= shifted[30:0];
                bit_count <= bit_count + 7'd1;

                // Decode the command byte
                if (bit_count == 7'd7) begin
                    if (shifted[7:0] == CMD_READ)
                        is_read <= 1'b1;
                    else if (shifted[7:0] != CMD_WRITE)
                        active <= 1'b0;
                end

                // Start a read once the address is in
                if (bit_count == 7'd31) begin
                    bus_addr <= shifted[23:0];
                    bus_rd   <= is_read;
                end

                if (bit_count == 7'd63 && !is_read) begin
                    bus_wdata <= shifted[31:0];
                    bus_wr    <= 1'b1;
                    active    <= 1'b0;
                end

                // Drive MISO just after each rising edge. Waiting for the
                // falling edge would leave too little setup time at
                // 12.5 MHz once both edges pass the two-flop synchronizer.
                if (is_read) begin
                    if (bit_count == 7'd39) begin
                        miso_value   <= read_data[31];
                        miso_shift <= {read_data[30:0], 1'b0};
                    end else if (bit_count > 7'd39 && bit_count < 7'd71) begin
                        miso_value   <= miso_shift[31];
                        miso_shift <= {miso_shift[30:0], 1'b0};
                    end else if (bit_count == 7'd71) begin
                        miso_value <= 1'b0;
                        active   <= 1'b0;
                    end
                end
            end
        end
    end

    // Drive MISO only while selected. The enable is the synchronized
    // select, so the pin follows spi_cs_n one to two cycles late.
    assign miso_enable = selected;

endmodule
