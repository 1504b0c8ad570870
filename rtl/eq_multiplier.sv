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

    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
    localparam int ROWS = B_WIDTH + 1;

    // OPERAND REGISTERS
    logic [A_WIDTH-1:0] a_q;
    logic [B_WIDTH-1:0] b_q;

    always_ff @(posedge clk) begin
        a_q <= a;
        b_q <= b;
    end

    // PARTIAL PRODUCTS
    // Baugh-Wooley rows: the bits that carry one sign are inverted and the constant row
    // 2^(P-1) + 2^(A-1) + 2^(B-1) makes up for the inversions, so no row needs sign extension.
    function automatic logic [ROWS-1:0][PRODUCT_WIDTH-1:0] partial_rows(input logic [A_WIDTH-1:0] x,
                                                                       input logic [B_WIDTH-1:0] y);
        logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows;
        logic [PRODUCT_WIDTH-1:0] row;
        for (int j = 0; j < B_WIDTH; j++) begin
            row = '0;
            for (int i = 0; i < A_WIDTH; i++) begin
                if ((i == A_WIDTH - 1) != (j == B_WIDTH - 1)) begin
                    row[i+j] = !(x[i] & y[j]);
                end else begin
                    row[i+j] = x[i] & y[j];
                end
            end
            rows[j] = row;
        end
        rows[B_WIDTH] = (PRODUCT_WIDTH'(1) << (PRODUCT_WIDTH - 1)) + (PRODUCT_WIDTH'(1) << (A_WIDTH - 1))
                        + (PRODUCT_WIDTH'(1) << (B_WIDTH - 1));
        return rows;
    endfunction

    // CARRY-SAVE REDUCTION
    // The rows are reduced with 3:2 levels to a sum and a carry row, which are registered,
    // so the only carry chain is the final add. The front end builds this file on its own,
    // so the reduction is written here rather than taken from eq_csa_tree.
    function automatic int rows_at(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_at(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    logic [ROWS-1:0][PRODUCT_WIDTH-1:0] partial;
    logic [PRODUCT_WIDTH-1:0]           level_rows [LEVELS+1][ROWS];
    logic [PRODUCT_WIDTH-1:0]           sum_q;
    logic [PRODUCT_WIDTH-1:0]           carry_q;

    assign partial = partial_rows(a_q, b_q);

    for (genvar row = 0; row < ROWS; row++) begin : g_input
        assign level_rows[0][row] = partial[row];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = rows_at(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [PRODUCT_WIDTH-1:0] x;
            logic [PRODUCT_WIDTH-1:0] y;
            logic [PRODUCT_WIDTH-1:0] z;

            assign x = level_rows[level][3*group];
            assign y = level_rows[level][3*group+1];
            assign z = level_rows[level][3*group+2];
            assign level_rows[level+1][2*group] = x ^ y ^ z;
            assign level_rows[level+1][2*group+1] = PRODUCT_WIDTH'({(x & y) | (x & z) | (y & z), 1'b0});
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
            assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
        end

        for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
            assign level_rows[level+1][row] = '0;
        end
    end

    always_ff @(posedge clk) begin
        sum_q <= level_rows[LEVELS][0];
        carry_q <= level_rows[LEVELS][1];
    end

    // FINAL ADD
    always_ff @(posedge clk) begin
        product <= signed'(sum_q + carry_q);
    end

endmodule
