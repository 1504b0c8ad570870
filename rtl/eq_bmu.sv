// Branch metric of one trellis branch for both values of the fed-back fifth symbol.
module eq_bmu #(
    parameter int BMU_COUNT = 8,
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic [1:0]   phase,
    input  logic [39:0]  sample,
    input  logic [319:0] table_base,
    input  logic [39:0]  table_tap4,
    output logic [11:0]  metric0,       // fifth symbol +1
    output logic [11:0]  metric1        // fifth symbol -1
);

    // BRANCH OF THIS CYCLE
    logic [3:0] branch;
    logic       flip;                   // input bit x, selects the negated mirror entry
    logic [2:0] entry;

    assign branch = 4'(phase * BMU_COUNT + INDEX);
    assign flip = branch[3];
    assign entry = flip ? ~branch[2:0] : branch[2:0];

    // DISTANCES
    // A distance outside 9-bit range squares to at least 65536, which saturates the
    // metric on its own, so only a flag is kept for it and the squarers stay 9 bits wide.
    logic signed [8:0] distance0 [4];
    logic signed [8:0] distance1 [4];
    logic [3:0]        wide0;
    logic [3:0]        wide1;

    for (genvar part = 0; part < 4; part++) begin : g_part
        localparam int ANTENNA = part / 2;
        localparam int OFFSET = (part % 2) * 10;

        logic signed [11:0] observed;
        logic signed [11:0] base;
        logic signed [11:0] tap;
        logic signed [11:0] partial;
        logic signed [11:0] full0;
        logic signed [11:0] full1;

        assign observed = 12'(signed'(sample[ANTENNA*20+OFFSET +: 10]));
        assign base = 12'(signed'(table_base[(ANTENNA*8+int'(entry))*20+OFFSET +: 10]));
        assign tap = 12'(signed'(table_tap4[ANTENNA*20+OFFSET +: 10]));
        assign partial = flip ? observed + base : observed - base;
        assign full0 = partial - tap;
        assign full1 = partial + tap;

        always_ff @(posedge clk) begin
            distance0[part] <= full0[8:0];
            distance1[part] <= full1[8:0];
            wide0[part] <= full0[11:8] != 4'h0 && full0[11:8] != 4'hf;
            wide1[part] <= full1[11:8] != 4'h0 && full1[11:8] != 4'hf;
        end
    end

    // SQUARES AND SATURATION
    logic [16:0] square0 [4];
    logic [16:0] square1 [4];
    logic [18:0] total0;
    logic [18:0] total1;

    for (genvar part = 0; part < 4; part++) begin : g_square
        assign square0[part] = distance0[part] * distance0[part];
        assign square1[part] = distance1[part] * distance1[part];
    end

    assign total0 = 19'(square0[0]) + 19'(square0[1]) + 19'(square0[2]) + 19'(square0[3]);
    assign total1 = 19'(square1[0]) + 19'(square1[1]) + 19'(square1[2]) + 19'(square1[3]);

    always_ff @(posedge clk) begin
        metric0 <= (wide0 != 4'h0 || total0[18:16] != 3'h0) ? 12'hfff : total0[15:4];
        metric1 <= (wide1 != 4'h0 || total1[18:16] != 3'h0) ? 12'hfff : total1[15:4];
    end

endmodule
