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
    // A distance of magnitude 256 or more squares to at least 65536, which saturates the
    // metric on its own, so only a flag is kept for it and the squarers are 8 bits wide.
    logic [7:0] magnitude0 [4];
    logic [7:0] magnitude1 [4];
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
        logic [11:0]        absolute0;
        logic [11:0]        absolute1;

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
        assign absolute0 = distance0[11] ? -distance0 : distance0;
        assign absolute1 = distance1[11] ? -distance1 : distance1;

        always_ff @(posedge clk) begin
            magnitude0[part] <= absolute0[7:0];
            magnitude1[part] <= absolute1[7:0];
            wide0[part] <= absolute0[11:8] != 4'h0;
            wide1[part] <= absolute1[11:8] != 4'h0;
        end
    end

    // SQUARES
    // Each square keeps one product per bit pair, m[i] m[j] at 2^(i+j+1) for i < j, and m[i]
    // at 2^(2i). Rows i and i+5 do not overlap, so eight rows fit in five.
    function automatic logic [4:0][17:0] square_rows(input logic [7:0] value);
        logic [7:0][17:0] single;
        for (int i = 0; i < 8; i++) begin
            single[i] = '0;
            single[i][2*i] = value[i];
            for (int j = i + 1; j < 8; j++) begin
                single[i][i+j+1] = value[i] & value[j];
            end
        end
        return {single[4], single[3], single[2] | single[7], single[1] | single[6], single[0] | single[5]};
    endfunction

    logic [19:0][17:0] rows0;
    logic [19:0][17:0] rows1;
    logic [17:0]       sum0;
    logic [17:0]       carry0;
    logic [17:0]       sum1;
    logic [17:0]       carry1;

    for (genvar part = 0; part < 4; part++) begin : g_rows
        assign rows0[part*5 +: 5] = square_rows(magnitude0[part]);
        assign rows1[part*5 +: 5] = square_rows(magnitude1[part]);
    end

    eq_csa_tree #(.ROWS(20), .WIDTH(18)) u_tree0 (.rows(rows0), .sum(sum0), .carry(carry0));
    eq_csa_tree #(.ROWS(20), .WIDTH(18)) u_tree1 (.rows(rows1), .sum(sum1), .carry(carry1));

    logic [17:0] sum0_q;
    logic [17:0] carry0_q;
    logic [17:0] sum1_q;
    logic [17:0] carry1_q;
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
    logic [17:0] total0;
    logic [17:0] total1;

    assign total0 = sum0_q + carry0_q;
    assign total1 = sum1_q + carry1_q;

    always_ff @(posedge clk) begin
        metric0 <= (wide0_q || total0[17:16] != 2'h0) ? 12'hfff : total0[15:4];
        metric1 <= (wide1_q || total1[17:16] != 2'h0) ? 12'hfff : total1[15:4];
    end

endmodule
