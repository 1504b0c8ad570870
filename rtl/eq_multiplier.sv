// Signed pipelined multiplier with a product three cycles after its operands.
module eq_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int SLICE = B_WIDTH / 3;
    localparam int TOP = B_WIDTH - 2 * SLICE;
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    logic signed [A_WIDTH-1:0]       a_q;
    logic signed [B_WIDTH-1:0]       b_q;
    logic signed [A_WIDTH+SLICE:0]   partial_low;
    logic signed [A_WIDTH+SLICE:0]   partial_middle;
    logic signed [A_WIDTH+TOP-1:0]   partial_high;

    // OPERAND REGISTERS
    always_ff @(posedge clk) begin
        a_q <= a;
        b_q <= b;
    end

    // PARTIAL PRODUCTS
    // The b operand is cut into three slices so that each stage stays well
    // inside the cycle at ss. Only the top slice carries the sign.
    always_ff @(posedge clk) begin
        partial_low <= a_q * signed'({1'b0, b_q[SLICE-1:0]});
        partial_middle <= a_q * signed'({1'b0, b_q[2*SLICE-1:SLICE]});
        partial_high <= a_q * signed'(b_q[B_WIDTH-1:2*SLICE]);
    end

    // SUM
    always_ff @(posedge clk) begin
        product <= (PRODUCT_WIDTH'(partial_high) <<< (2 * SLICE)) + (PRODUCT_WIDTH'(partial_middle) <<< SLICE) + PRODUCT_WIDTH'(partial_low);
    end

endmodule
