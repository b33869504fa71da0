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
    output reg  [WIDTH-1:0] out_data
);

    reg [1:0]       count;
    reg [WIDTH-1:0] second;

    assign in_ready  = count != 2'd2;
    assign out_valid = count != 2'd0;

    wire push = in_valid && in_ready;

    always @(posedge clk or posedge rst) begin
        if (rst)
            count <= 2'd0;
        else if (push && !out_take)
            count <= count + 2'd1;
        else if (out_take && !push)
            count <= count - 2'd1;
    end

    // Load the head from the input when it empties or is taken, else from
    // the second entry
    always @(posedge clk) begin
        if (push && (count == 2'd0 || (count == 2'd1 && out_take)))
            out_data <= in_data;
        else if (out_take)
            out_data <= second;
        if (push && count != 2'd0 && !(count == 2'd1 && out_take))
            second <= in_data;
    end

endmodule
