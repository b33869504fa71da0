// Domain resets

module resets (
    input  wire        rst_n,
    input  wire        sys_lock,
    input  wire        link_lock,

    input  wire        core_clk,
    input  wire        tx_clk,
    input  wire        grant_clk,
    input  wire        link_clk,
    input  wire [7:0]  rx_clk,

    input  wire [10:0] soft_reset,
    input  wire [7:0]  rx_present,

    output wire        host_rst,
    output wire        core_rst,
    output wire        tx_rst,
    output wire        grant_rst,
    output wire        link_rst,
    output wire [7:0]  rx_rst
);

    // Sample both PLL locks. rst_n sets these and every request register
    // directly, so no gate ever drives the input of a reset synchronizer.
    (* async_reg = "true" *) reg [1:0] sys_unlocked;
    (* async_reg = "true" *) reg [1:0] link_unlocked;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sys_unlocked  <= 2'b11;
            link_unlocked <= 2'b11;
        end else begin
            sys_unlocked  <= {sys_unlocked[0], !sys_lock};
            link_unlocked <= {link_unlocked[0], !link_lock};
        end
    end

    reset_hold host_hold (
        .clk(core_clk), .rst_in(sys_unlocked[1]), .rst_out(host_rst));

    // Combine each domain's sources in a register. host_rst is still high
    // when rst_n rises, so no request register changes on that edge.
    reg       core_request, tx_request, grant_request, link_request;
    reg [7:0] rx_request;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            core_request  <= 1'b1;
            tx_request    <= 1'b1;
            grant_request <= 1'b1;
            link_request  <= 1'b1;
            rx_request    <= 8'hFF;
        end else begin
            core_request  <= host_rst || soft_reset[10];
            tx_request    <= host_rst;
            grant_request <= host_rst || soft_reset[8];
            link_request  <= host_rst || soft_reset[9] || link_unlocked[1];
            rx_request    <= {8{host_rst}} | soft_reset[7:0] | ~rx_present;
        end
    end

    // Hold each domain for its own cycles
    reset_hold core_hold (
        .clk(core_clk), .rst_in(core_request), .rst_out(core_rst));

    reset_hold tx_hold (
        .clk(tx_clk), .rst_in(tx_request), .rst_out(tx_rst));

    reset_hold grant_hold (
        .clk(grant_clk), .rst_in(grant_request), .rst_out(grant_rst));

    reset_hold link_hold (
        .clk(link_clk), .rst_in(link_request), .rst_out(link_rst));

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : rx
            reset_hold rx_hold (
                .clk(rx_clk[n]), .rst_in(rx_request[n]), .rst_out(rx_rst[n]));
        end
    endgenerate

endmodule
