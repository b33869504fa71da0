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

    wire device_rst = !rst_n || !sys_lock;

    reset_hold host_hold (
        .clk(core_clk), .rst_in(device_rst), .rst_out(host_rst));

    // Register the requests from core_clk, so that no gate glitch reaches
    // another domain's asynchronous reset
    reg [7:0] rx_request;
    reg       grant_request, link_request, core_request;

    always @(posedge core_clk or posedge host_rst) begin
        if (host_rst) begin
            rx_request    <= 8'hFF;
            grant_request <= 1'b1;
            link_request  <= 1'b1;
            core_request  <= 1'b1;
        end else begin
            rx_request    <= soft_reset[7:0] | ~rx_present;
            grant_request <= soft_reset[8];
            link_request  <= soft_reset[9];
            core_request  <= soft_reset[10];
        end
    end

    // Hold each domain for its own cycles
    reset_hold core_hold (
        .clk(core_clk), .rst_in(device_rst || core_request),
        .rst_out(core_rst));

    reset_hold tx_hold (
        .clk(tx_clk), .rst_in(device_rst), .rst_out(tx_rst));

    reset_hold grant_hold (
        .clk(grant_clk), .rst_in(device_rst || grant_request),
        .rst_out(grant_rst));

    reset_hold link_hold (
        .clk(link_clk), .rst_in(device_rst || !link_lock || link_request),
        .rst_out(link_rst));

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : rx
            reset_hold rx_hold (
                .clk(rx_clk[n]), .rst_in(device_rst || rx_request[n]),
                .rst_out(rx_rst[n]));
        end
    endgenerate

endmodule
