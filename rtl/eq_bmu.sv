// Branch metric of one trellis branch for both values of the fed-back fifth symbol.
module eq_bmu #(
    parameter int BMU_COUNT = 8,
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic [1:0]   next_phase,    // phase of the next cycle
    input  logic [39:0]  sample,
    input  logic [319:0] table_base,
    input  logic [39:0]  table_tap4,
    output logic [11:0]  metric0,       // fifth symbol +1
    output logic [11:0]  metric1        // fifth symbol -1
);

    localparam int STEP_CYCLES = 16 / BMU_COUNT;

    // DISTANCES
    // A distance is kept as its sign and the low 8 bits of its ones' complement, which
    // equal |d| - 1 for a negative d. A magnitude of 257 or more squares past 65535 and
    // saturates the metric on its own, so only a flag is kept for it.
    logic [7:0] magnitude0 [4];
    logic [7:0] magnitude1 [4];
    logic [3:0] negative0;
    logic [3:0] negative1;
    logic [3:0] wide0;
    logic [3:0] wide1;

    for (genvar part = 0; part < 4; part++) begin : g_part
        localparam int ANTENNA = part / 2;
        localparam int OFFSET = (part % 2) * 10;

        logic signed [11:0] entry [STEP_CYCLES];
        logic signed [11:0] observed;
        logic signed [11:0] reference;
        logic signed [11:0] tap;
        logic signed [11:0] distance0;
        logic signed [11:0] distance1;
        logic [11:0]        ones0;
        logic [11:0]        ones1;

        // Entries of the branches that this unit visits, negated and index-inverted for x = 1
        for (genvar visit = 0; visit < STEP_CYCLES; visit++) begin : g_visit
            localparam int BRANCH = visit * BMU_COUNT + INDEX;
            localparam int FLIP = BRANCH / 8;
            localparam int SLOT = FLIP != 0 ? 7 - BRANCH % 8 : BRANCH % 8;

            logic signed [11:0] base;

            assign base = 12'(signed'(table_base[(ANTENNA*8+SLOT)*20+OFFSET +: 10]));
            if (FLIP != 0) begin : g_negated
                assign entry[visit] = -base;
            end else begin : g_plain
                assign entry[visit] = base;
            end
        end

        // The entry of the next cycle is registered here rather than a copy of the phase,
        // because identical phase registers in every unit would be merged back into one.
        if (STEP_CYCLES == 1) begin : g_single
            assign reference = entry[0];
        end else begin : g_select
            always_ff @(posedge clk) begin
                reference <= entry[next_phase[$clog2(STEP_CYCLES)-1:0]];
            end
        end

        assign observed = 12'(signed'(sample[ANTENNA*20+OFFSET +: 10]));
        assign tap = 12'(signed'(table_tap4[ANTENNA*20+OFFSET +: 10]));

        assign distance0 = observed - reference - tap;
        assign distance1 = observed - reference + tap;
        assign ones0 = distance0 ^ {12{distance0[11]}};
        assign ones1 = distance1 ^ {12{distance1[11]}};

        always_ff @(posedge clk) begin
            magnitude0[part] <= ones0[7:0];
            magnitude1[part] <= ones1[7:0];
            negative0[part] <= distance0[11];
            negative1[part] <= distance1[11];
            wide0[part] <= ones0[11:8] != 4'h0;
            wide1[part] <= ones1[11:8] != 4'h0;
        end
    end

    // SQUARES
    // Each square keeps one product per bit pair, m[i] m[j] at 2^(i+j+1) for i < j, and m[i]
    // at 2^(2i). A negative distance adds 2m + 1, whose bits go into free places of the same
    // rows. Its top bit shares place 8 with m[0] m[7] and carries into place 9.
    function automatic logic [4:0][18:0] square_rows(input logic [7:0] value, input logic negative);
        logic [7:0][18:0] single;
        logic [4:0][18:0] rows;
        logic [18:0] row;
        for (int i = 0; i < 8; i++) begin
            row = '0;
            row[2*i] = value[i];
            for (int j = i + 1; j < 8; j++) begin
                row[i+j+1] = value[i] & value[j];
            end
            single[i] = row;
        end

        // Rows i and i+5 do not overlap, so eight rows fit in five
        rows[0] = single[0] | single[5];
        rows[1] = single[1] | single[6];
        rows[2] = single[2] | single[7];
        rows[3] = single[3];
        rows[4] = single[4];

        // Correction terms of a negative distance
        rows[1][0] = negative;
        rows[0][1] = value[0] & negative;
        rows[2][2] = value[1] & negative;
        rows[1][3] = value[2] & negative;
        rows[3][4] = value[3] & negative;
        rows[2][5] = value[4] & negative;
        rows[4][6] = value[5] & negative;
        rows[3][7] = value[6] & negative;
        rows[0][8] = value[7] & (value[0] ^ negative);
        rows[0][9] = value[7] & value[0] & negative;
        return rows;
    endfunction

    logic [19:0][18:0] rows0;
    logic [19:0][18:0] rows1;
    logic [18:0]       sum0;
    logic [18:0]       carry0;
    logic [18:0]       sum1;
    logic [18:0]       carry1;

    for (genvar part = 0; part < 4; part++) begin : g_rows
        assign rows0[part*5 +: 5] = square_rows(magnitude0[part], negative0[part]);
        assign rows1[part*5 +: 5] = square_rows(magnitude1[part], negative1[part]);
    end

    eq_csa_tree #(.ROWS(20), .WIDTH(19)) u_tree0 (.rows(rows0), .sum(sum0), .carry(carry0));
    eq_csa_tree #(.ROWS(20), .WIDTH(19)) u_tree1 (.rows(rows1), .sum(sum1), .carry(carry1));

    logic [18:0] sum0_q;
    logic [18:0] carry0_q;
    logic [18:0] sum1_q;
    logic [18:0] carry1_q;
    logic        wide0_q;
    logic        wide1_q;

    always_ff @(posedge clk) begin
        sum0_q <= sum0;
        carry0_q <= carry0;
        sum1_q <= sum1;
        carry1_q <= carry1;
        wide0_q <= wide0 != 4'h0;
        wide1_q <= wide1 != 4'h0;
    end

    // FINAL ADD AND SATURATION
    logic [18:0] total0;
    logic [18:0] total1;

    assign total0 = sum0_q + carry0_q;
    assign total1 = sum1_q + carry1_q;

    always_ff @(posedge clk) begin
        metric0 <= (wide0_q || total0[18:16] != 3'h0) ? 12'hfff : total0[15:4];
        metric1 <= (wide1_q || total1[18:16] != 3'h0) ? 12'hfff : total1[15:4];
    end

endmodule
