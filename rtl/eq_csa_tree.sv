// Carry-save reduction of ROWS addends to a sum row and a carry row.
module eq_csa_tree #(
    parameter int ROWS = 3,             // at least 2
    parameter int WIDTH = 16
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // LEVEL SIZES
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

    // 3:2 LEVELS
    // Every level adds groups of three rows with full adders. Bits that are constant zero
    // in the addends fold away in synthesis, so sparse partial-product rows are fine.
    logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

    for (genvar row = 0; row < ROWS; row++) begin : g_input
        assign level_rows[0][row] = rows[row];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = rows_at(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = level_rows[level][3*group];
            assign b = level_rows[level][3*group+1];
            assign c = level_rows[level][3*group+2];
            assign level_rows[level+1][2*group] = a ^ b ^ c;
            assign level_rows[level+1][2*group+1] = WIDTH'({(a & b) | (a & c) | (b & c), 1'b0});
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
            assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
        end

        for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
            assign level_rows[level+1][row] = '0;
        end
    end

    // OUTPUT ROWS
    assign sum = level_rows[LEVELS][0];
    assign carry = level_rows[LEVELS][1];

endmodule
