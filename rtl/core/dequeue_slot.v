// Two-entry request queue of a dequeue bank

module dequeue_slot #(
    parameter WIDTH = 33
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_take,
    output wire [WIDTH-1:0] out_data
);

    reg [1:0]       count;
    reg             write_select, read_select;
    reg [WIDTH-1:0] entry0, entry1;

    assign in_ready  = count != 2'd2;
    assign out_valid = count != 2'd0;
    assign out_data  = read_select ? entry1 : entry0;

    wire push = in_valid && in_ready;

    // Keep the take on three flip-flops only, since it arrives late from
    // the bank's release decision
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count        <= 2'd0;
            write_select <= 1'b0;
            read_select  <= 1'b0;
        end else begin
            if (push && !out_take)
                count <= count + 2'd1;
            else if (out_take && !push)
                count <= count - 2'd1;
            if (push)
                write_select <= !write_select;
            if (out_take)
                read_select <= !read_select;
        end
    end

    always @(posedge clk) begin
        if (push && !write_select)
            entry0 <= in_data;
        if (push && write_select)
            entry1 <= in_data;
    end

endmodule
