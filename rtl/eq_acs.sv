// Add-compare-select of the 8-state trellis with survivor writes.
module eq_acs #(
    parameter int BMU_COUNT = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    start,
    input  logic                    metric_valid,
    input  logic [1:0]              metric_phase,
    input  logic [BMU_COUNT*24-1:0] metrics,
    output logic                    srv_write,
    output logic [7:0]              srv_step,
    output logic [31:0]             srv_write_data0,
    output logic [31:0]             srv_write_data1,
    output logic                    done
);

    localparam int STEP_CYCLES = 16 / BMU_COUNT;
    localparam int GROUP = BMU_COUNT / 2;       // states per cycle
    localparam logic [1:0] LAST_PHASE = 2'(STEP_CYCLES - 1);
    localparam logic [15:0] METRIC_INIT = 16'd4096;
    localparam logic [7:0] LAST_STEP = 8'd147;

    logic [15:0] path_metric [8];
    logic [7:0]  decision;
    logic        step_end;

    assign step_end = metric_valid && metric_phase == LAST_PHASE;

    // ADD COMPARE SELECT
    // The loop runs from path_metric through the fifth-symbol mux, the adders and the
    // select back to path_metric in one cycle, so nothing else may be added to it.
    // The difference is formed from the four operands directly, not from the candidates,
    // so that synthesis builds one carry-save stage and a single adder for the compare.
    logic [15:0] candidate0 [GROUP];
    logic [15:0] candidate1 [GROUP];
    logic        chosen [GROUP];
    logic [15:0] difference [GROUP];
    logic [7:0]  decision_n;            // inverted copy, drives the upper half of the muxes

    for (genvar slot = 0; slot < GROUP; slot++) begin : g_slot
        logic [2:0]  pred0;
        logic [2:0]  pred1;
        logic [11:0] branch0;
        logic [11:0] branch1;

        if (GROUP == 2) begin : g_pair
            assign pred0 = {metric_phase[0], 1'(slot), 1'b0};
        end else begin : g_fixed
            assign pred0 = {2'(slot), 1'b0};
        end
        assign pred1 = pred0 | 3'd1;

        // Each half of a fifth-symbol mux has its own decision register to halve the fanout.
        // The copies differ in polarity so that synthesis does not merge them.
        assign branch0[5:0] = decision[pred0] ? metrics[(2*slot)*24+12 +: 6] : metrics[(2*slot)*24 +: 6];
        assign branch0[11:6] = decision_n[pred0] ? metrics[(2*slot)*24+6 +: 6] : metrics[(2*slot)*24+18 +: 6];
        assign branch1[5:0] = decision[pred1] ? metrics[(2*slot+1)*24+12 +: 6] : metrics[(2*slot+1)*24 +: 6];
        assign branch1[11:6] = decision_n[pred1] ? metrics[(2*slot+1)*24+6 +: 6] : metrics[(2*slot+1)*24+18 +: 6];
        assign candidate0[slot] = path_metric[pred0] + 16'(branch0);
        assign candidate1[slot] = path_metric[pred1] + 16'(branch1);
        assign difference[slot] = path_metric[pred1] - path_metric[pred0] + 16'(branch1) - 16'(branch0);
        assign chosen[slot] = difference[slot][15];
    end

    // SELECT CHAIN
    // Every slot shifts its selected metric and decision into a plain chain each cycle.
    // Without an enable, the loop of the staged groups ends in the select mux alone. At the
    // last phase of a step, group g of that step sits at position STEP_CYCLES - 2 - g.
    localparam int CHAIN_LENGTH = STEP_CYCLES > 1 ? STEP_CYCLES - 1 : 1;

    logic [15:0] metric_chain [GROUP][CHAIN_LENGTH];
    logic        decision_chain [GROUP][CHAIN_LENGTH];

    if (STEP_CYCLES > 1) begin : g_chain
        for (genvar slot = 0; slot < GROUP; slot++) begin : g_slot
            always_ff @(posedge clk) begin
                metric_chain[slot][0] <= chosen[slot] ? candidate1[slot] : candidate0[slot];
                decision_chain[slot][0] <= chosen[slot];
                for (int position = 1; position < CHAIN_LENGTH; position++) begin
                    metric_chain[slot][position] <= metric_chain[slot][position-1];
                    decision_chain[slot][position] <= decision_chain[slot][position-1];
                end
            end
        end
    end

    // STATE REGISTERS
    for (genvar state = 0; state < 8; state++) begin : g_state
        localparam int STATE_GROUP = state / GROUP;
        localparam int SLOT = state % GROUP;
        localparam logic [15:0] INIT = state == 0 ? 16'd0 : METRIC_INIT;

        logic [15:0] metric_q;
        logic        decision_q;
        logic        decision_n_q;

        if (STATE_GROUP == STEP_CYCLES - 1) begin : g_direct
            logic [15:0] next0;
            logic [15:0] next1;

            always_comb begin
                next0 = metric_q;
                next1 = metric_q;
                if (step_end) begin
                    next0 = candidate0[SLOT];
                    next1 = candidate1[SLOT];
                end else if (start) begin
                    next0 = INIT;
                    next1 = INIT;
                end
            end

            always_ff @(posedge clk) begin
                metric_q <= chosen[SLOT] ? next1 : next0;
                if (step_end) begin
                    decision_q <= chosen[SLOT];
                    decision_n_q <= !chosen[SLOT];
                end else if (start) begin
                    decision_q <= 1'b0;
                    decision_n_q <= 1'b1;
                end
            end
        end else begin : g_staged
            localparam int POSITION = STEP_CYCLES - 2 - STATE_GROUP;

            always_ff @(posedge clk) begin
                if (step_end) begin
                    metric_q <= metric_chain[SLOT][POSITION];
                    decision_q <= decision_chain[SLOT][POSITION];
                    decision_n_q <= !decision_chain[SLOT][POSITION];
                end else if (start) begin
                    metric_q <= INIT;
                    decision_q <= 1'b0;
                    decision_n_q <= 1'b1;
                end
            end
        end

        assign path_metric[state] = metric_q;
        assign decision[state] = decision_q;
        assign decision_n[state] = decision_n_q;
    end

    // RELIABILITIES
    logic        compare_valid;
    logic [1:0]  compare_phase;
    logic [15:0] difference_q [GROUP];
    logic [6:0]  survivor [8];          // reliability in 6:1, decision in 0

    always_ff @(posedge clk) begin
        compare_phase <= metric_phase;
        for (int slot = 0; slot < GROUP; slot++) begin
            difference_q[slot] <= difference[slot];
        end
    end

    for (genvar state = 0; state < 8; state++) begin : g_survivor
        localparam int STATE_GROUP = state / GROUP;
        localparam int SLOT = state % GROUP;

        logic [16:0] magnitude;
        logic [5:0]  reliability;

        assign magnitude = difference_q[SLOT][15] ? 17'h10000 - 17'(difference_q[SLOT]) : 17'(difference_q[SLOT]);
        assign reliability = magnitude[16:12] != 5'h0 ? 6'h3f : magnitude[11:6];

        always_ff @(posedge clk) begin
            if (compare_valid && compare_phase == 2'(STATE_GROUP)) begin
                survivor[state] <= {reliability, difference_q[SLOT][15]};
            end
        end
    end

    // SURVIVOR WRITE
    logic last_write;
    logic done_delay;

    assign srv_write_data0 = {4'h0, survivor[3], survivor[2], survivor[1], survivor[0]};
    assign srv_write_data1 = {4'h0, survivor[7], survivor[6], survivor[5], survivor[4]};
    assign last_write = srv_write && srv_step == LAST_STEP;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            srv_write <= 1'b0;
            srv_step <= '0;
            done_delay <= 1'b0;
            done <= 1'b0;
        end else begin
            compare_valid <= metric_valid;
            srv_write <= compare_valid && compare_phase == LAST_PHASE;
            if (start) begin
                srv_step <= '0;
            end else if (srv_write) begin
                srv_step <= srv_step + 8'd1;
            end
            done_delay <= last_write;
            done <= done_delay;
        end
    end

endmodule
