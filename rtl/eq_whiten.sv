// Sample whitener that feeds one scaled sample pair per trellis step to the branch-metric units.
module eq_whiten #(
    parameter int BMU_COUNT = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic               half,            // address half is added at the top
    input  logic [3:0]         window,
    input  logic [14:0]        gain0,
    input  logic [14:0]        gain1,
    input  logic signed [12:0] l10_re,
    input  logic signed [12:0] l10_im,
    input  logic [4:0]         table_shift,
    output logic               smp_read,
    output logic [7:0]         smp_index,
    input  logic [31:0]        smp_data0,
    input  logic [31:0]        smp_data1,
    output logic               sample_valid,
    output logic [39:0]        sample
);

    localparam int STEP_CYCLES = 16 / BMU_COUNT;
    localparam int LANES = 4 / STEP_CYCLES;     // multipliers per product group
    localparam logic [1:0] LAST_PHASE = 2'(STEP_CYCLES - 1);
    localparam logic [7:0] LAST_READ = 8'd147;

    // Steps between a sample and the step whose gain slots take its residual
    localparam int RESIDUAL_STEPS = 1 + (STEP_CYCLES + 2) / STEP_CYCLES;
    localparam int LATENCY = 6 + (RESIDUAL_STEPS + 1) * STEP_CYCLES;

    // SCALING
    function automatic logic [9:0] scale(input logic signed [31:0] value, input logic [4:0] shift);
        logic signed [31:0] shifted;
        shifted = value >>> shift;
        if (shifted[31:9] == '0 || shifted[31:9] == '1) begin
            return shifted[9:0];
        end
        return shifted[31] ? 10'h200 : 10'h1ff;
    endfunction

    function automatic logic [1:0] phase_after(input int cycles);
        return 2'(cycles % STEP_CYCLES);
    endfunction

    // READ ISSUE
    logic       reading;
    logic [7:0] read_count;
    logic [1:0] read_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_count <= '0;
            read_gap <= '0;
            smp_read <= 1'b0;
            smp_index <= '0;
        end else begin
            smp_read <= 1'b0;
            smp_index <= '0;
            if (start) begin
                reading <= 1'b1;
                read_count <= 8'd1;
                read_gap <= LAST_PHASE;
                smp_read <= 1'b1;
                smp_index <= 8'(window);
            end else if (reading && read_gap == 2'd0) begin
                smp_read <= 1'b1;
                smp_index <= 8'(window) + read_count;
                read_count <= read_count + 8'd1;
                read_gap <= LAST_PHASE;
                if (read_count == LAST_READ) begin
                    reading <= 1'b0;
                end
            end else if (read_gap != 2'd0) begin
                read_gap <= read_gap - 2'd1;
            end
        end
    end

    // VALID PIPELINE
    logic [LATENCY-1:0] valid_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], smp_read};
        end
    end

    assign sample_valid = valid_pipe[LATENCY-1];

    // SLOT PHASE
    // Phase 0 is the first cycle in which a read word is on smp_data. The count keeps running
    // after the last read so that the final samples drain through the shared multipliers.
    logic [1:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (valid_pipe[1] || phase == LAST_PHASE) begin
            phase <= '0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // CROSS PRODUCTS
    // Slot k runs on lane k % LANES in phase k / LANES. Slots 0 and 1 form the real part
    // (difference) and slots 2 and 3 the imaginary part (sum) of l10 times y0.
    logic signed [11:0] y0_re;
    logic signed [11:0] y0_im;
    logic signed [11:0] cross_a [4];
    logic signed [12:0] cross_b [4];
    logic signed [24:0] cross_value [4];

    assign y0_re = smp_data0[11:0];
    assign y0_im = smp_data0[23:12];
    assign cross_a[0] = y0_re;
    assign cross_b[0] = l10_re;
    assign cross_a[1] = y0_im;
    assign cross_b[1] = l10_im;
    assign cross_a[2] = y0_im;
    assign cross_b[2] = l10_re;
    assign cross_a[3] = y0_re;
    assign cross_b[3] = l10_im;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_cross
        logic [1:0]         slot;
        logic signed [24:0] product;

        assign slot = 2'(int'(phase) * LANES + lane);

        eq_multiplier #(.A_WIDTH(12), .B_WIDTH(13)) u_multiplier (
            .clk(clk),
            .a(cross_a[slot]),
            .b(cross_b[slot]),
            .product(product)
        );

        // Products of the last phase are used as they leave the multiplier, the others wait.
        for (genvar visit = 0; visit < STEP_CYCLES; visit++) begin : g_visit
            if (visit == STEP_CYCLES - 1) begin : g_direct
                always_comb cross_value[visit*LANES+lane] = product;
            end else begin : g_held
                always_ff @(posedge clk) begin
                    if (phase == phase_after(visit + 3)) begin
                        cross_value[visit*LANES+lane] <= product;
                    end
                end
            end
        end
    end

    // RESIDUAL OF ANTENNA 1
    logic [23:0]        y1_delay [3];
    logic signed [11:0] y1_re;
    logic signed [11:0] y1_im;
    logic signed [25:0] cross_re;
    logic signed [25:0] cross_im;
    logic signed [15:0] residual_re;
    logic signed [15:0] residual_im;

    always_ff @(posedge clk) begin
        y1_delay[0] <= smp_data1[23:0];
        y1_delay[1] <= y1_delay[0];
        y1_delay[2] <= y1_delay[1];
    end

    assign y1_re = y1_delay[2][11:0];
    assign y1_im = y1_delay[2][23:12];
    assign cross_re = 26'(cross_value[0]) - 26'(cross_value[1]);
    assign cross_im = 26'(cross_value[2]) + 26'(cross_value[3]);

    always_ff @(posedge clk) begin
        if (phase == phase_after(STEP_CYCLES + 2)) begin
            residual_re <= 16'(y1_re) - 16'(cross_re >>> 10);
            residual_im <= 16'(y1_im) - 16'(cross_im >>> 10);
        end
    end

    // GAIN PRODUCTS
    // Slots 0 and 1 scale the residual of an earlier sample by gain1, slots 2 and 3 the
    // current y0 by gain0. The residual slots come first so that the residual is still
    // held when they read it.
    logic signed [15:0] gain_a [4];
    logic signed [15:0] gain_b [4];
    logic [9:0]         gain_value [4];

    assign gain_a[0] = residual_re;
    assign gain_b[0] = {1'b0, gain1};
    assign gain_a[1] = residual_im;
    assign gain_b[1] = {1'b0, gain1};
    assign gain_a[2] = 16'(y0_re);
    assign gain_b[2] = {1'b0, gain0};
    assign gain_a[3] = 16'(y0_im);
    assign gain_b[3] = {1'b0, gain0};

    for (genvar lane = 0; lane < LANES; lane++) begin : g_gain
        // Only the residual needs a 16-bit operand. With four lanes, lanes 2 and 3 see y0 alone.
        localparam int A_WIDTH = (LANES == 4 && lane >= 2) ? 12 : 16;

        logic [1:0]                       slot;
        logic signed [A_WIDTH-1:0]        operand;
        logic signed [A_WIDTH+15:0]       product;
        logic [9:0]                       scaled;

        assign slot = 2'(int'(phase) * LANES + lane);
        assign operand = A_WIDTH'(gain_a[slot]);

        eq_multiplier #(.A_WIDTH(A_WIDTH), .B_WIDTH(16)) u_multiplier (
            .clk(clk),
            .a(operand),
            .b(gain_b[slot]),
            .product(product)
        );

        assign scaled = scale(32'(product), table_shift);

        for (genvar visit = 0; visit < STEP_CYCLES; visit++) begin : g_visit
            if (visit == STEP_CYCLES - 1) begin : g_direct
                always_comb gain_value[visit*LANES+lane] = scaled;
            end else begin : g_held
                always_ff @(posedge clk) begin
                    if (phase == phase_after(visit + 3)) begin
                        gain_value[visit*LANES+lane] <= scaled;
                    end
                end
            end
        end
    end

    // ANTENNA 0 DELAY
    // z0 of a sample is ready RESIDUAL_STEPS steps before its z1, so it waits here.
    logic [19:0] z0_delay [RESIDUAL_STEPS];

    always_ff @(posedge clk) begin
        if (phase == phase_after(STEP_CYCLES + 2)) begin
            z0_delay[0] <= {gain_value[3], gain_value[2]};
            for (int stage = 1; stage < RESIDUAL_STEPS; stage++) begin
                z0_delay[stage] <= z0_delay[stage-1];
            end
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        sample <= {gain_value[1], gain_value[0], z0_delay[RESIDUAL_STEPS-1]};
    end

endmodule
