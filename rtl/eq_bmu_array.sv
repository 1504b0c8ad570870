// Array of branch-metric units that covers the 16 branches of a trellis step.
module eq_bmu_array #(
    parameter int BMU_COUNT = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     sample_valid,
    input  logic [39:0]              sample,
    input  logic [319:0]             table_base,
    input  logic [39:0]              table_tap4,
    output logic                     metric_valid,
    output logic [1:0]               metric_phase,
    output logic [BMU_COUNT*24-1:0]  metrics    // unit j: fifth +1 at [24j +: 12], fifth -1 above it
);

    localparam int STEP_CYCLES = 16 / BMU_COUNT;
    localparam logic [1:0] LAST_PHASE = 2'(STEP_CYCLES - 1);

    // STEP SEQUENCE
    logic        issue_valid;
    logic [1:0]  issue_phase;
    logic [1:0]  next_phase;
    logic        distance_valid;
    logic [1:0]  distance_phase;
    logic        tree_valid;
    logic [1:0]  tree_phase;
    logic [39:0] sample_q;

    always_comb begin
        next_phase = issue_phase + 2'd1;
        if (sample_valid) begin
            next_phase = '0;
        end else if (issue_phase == LAST_PHASE) begin
            next_phase = issue_phase;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_phase <= '0;
            distance_valid <= 1'b0;
            distance_phase <= '0;
            tree_valid <= 1'b0;
            tree_phase <= '0;
            metric_valid <= 1'b0;
            metric_phase <= '0;
        end else begin
            if (sample_valid) begin
                issue_valid <= 1'b1;
            end else if (issue_phase == LAST_PHASE) begin
                issue_valid <= 1'b0;
            end
            issue_phase <= next_phase;
            distance_valid <= issue_valid;
            distance_phase <= issue_phase;
            tree_valid <= distance_valid;
            tree_phase <= distance_phase;
            metric_valid <= tree_valid;
            metric_phase <= tree_phase;
        end
    end

    // The sample is copied once here so that the whitener output drives a single load
    // and the fanout to the units starts from a register placed among them.
    always_ff @(posedge clk) begin
        if (sample_valid) begin
            sample_q <= sample;
        end
    end

    // UNITS
    for (genvar unit = 0; unit < BMU_COUNT; unit++) begin : g_unit
        eq_bmu #(
            .BMU_COUNT(BMU_COUNT),
            .INDEX(unit)
        ) u_bmu (
            .clk(clk),
            .next_phase(next_phase),
            .sample(sample_q),
            .table_base(table_base),
            .table_tap4(table_tap4),
            .metric0(metrics[unit*24 +: 12]),
            .metric1(metrics[unit*24+12 +: 12])
        );
    end

endmodule
