// Interference-rejection combiner with per-context covariance averaging, whitening and the branch table.
module eq_irc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         half,
    input  logic [7:0]   context_index,
    input  logic [25:0]  tsc_code,
    input  logic         irc_enable,
    input  logic         avg_enable,
    input  logic [2:0]   cov_shift,
    input  logic [2:0]   power_shift,
    input  logic [3:0]   window,
    input  logic [26:0]  energy,
    input  logic [239:0] taps,
    output logic         smp_read,
    output logic [7:0]   smp_index,
    input  logic [31:0]  smp_data0,
    input  logic [31:0]  smp_data1,
    output logic         sta_read,
    output logic [7:0]   sta_read_address,
    input  logic [31:0]  sta_data0,
    input  logic [31:0]  sta_data1,
    output logic         sta_write,
    output logic [7:0]   sta_write_address,
    output logic [31:0]  sta_write_data0,
    output logic [31:0]  sta_write_data1,
    input  logic         clear_start,
    output logic         clear_done,
    output logic         done,
    output logic [7:0]   snr,
    output logic [14:0]  gain0,
    output logic [14:0]  gain1,
    output logic [12:0]  l10_re,
    output logic [12:0]  l10_im,
    output logic [4:0]   table_shift,
    output logic [319:0] table_base,
    output logic [39:0]  table_tap4
);

    localparam logic [7:0] COV_START = 8'd68;

    typedef enum logic [3:0] {
        IDLE,
        COVARIANCE,
        SATURATE,
        UPDATE,
        PREPARE,
        CROSS,
        DIVIDE,
        ROOT_WAIT,
        WHITEN,
        SHIFT,
        TABLE,
        FINISH
    } state_t;

    typedef enum logic [2:0] {
        OP_NONE,
        OP_ADD,
        OP_SUB,
        OP_HOLD,
        OP_U_RE,
        OP_U_IM,
        OP_WHITE
    } operation_t;

    state_t state;
    logic [4:0] slot;
    logic [3:0] step;
    logic       whiten_pass;       // 0 finds the peak, 1 truncates
    logic [4:0] entry;

    // BURST PARAMETERS
    logic [31:0] training;         // bit k is register bit k + 3, upper bits unused
    logic [7:0]  context_q;
    logic [3:0]  window_q;
    logic        irc_enable_q;
    logic        avg_enable_q;
    logic [2:0]  cov_shift_q;
    logic [2:0]  power_shift_q;
    logic [10:0] power_code;
    logic [7:0]  energy_log;

    eq_log2q #(
        .WIDTH(27)
    ) u_energy_log (
        .value(energy),
        .code(energy_log)
    );

    always_ff @(posedge clk) begin
        if (state == IDLE && start) begin
            training <= {12'd0, tsc_code[22:3]};
            context_q <= context_index;
            window_q <= window;
            irc_enable_q <= irc_enable;
            avg_enable_q <= avg_enable;
            cov_shift_q <= cov_shift;
            power_shift_q <= power_shift;
            power_code <= {energy_log, 3'b000};
        end
    end

    // SEQUENCE
    logic division_last_done;
    logic root_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            slot <= '0;
            step <= '0;
            whiten_pass <= 1'b0;
            entry <= '0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= COVARIANCE;
                        slot <= '0;
                        step <= '0;
                    end
                end
                COVARIANCE: begin
                    step <= (step == 4'd7) ? 4'd0 : step + 4'd1;
                    if (step == 4'd7) begin
                        slot <= slot + 5'd1;
                    end
                    if (slot == 5'd17 && step == 4'd3) begin
                        state <= SATURATE;
                    end
                end
                SATURATE: begin
                    state <= UPDATE;
                end
                UPDATE: begin
                    state <= PREPARE;
                end
                PREPARE: begin
                    state <= CROSS;
                    step <= '0;
                end
                CROSS: begin
                    step <= step + 4'd1;
                    if (step == 4'd5) begin
                        state <= DIVIDE;
                    end
                end
                DIVIDE: begin
                    if (division_last_done) begin
                        state <= ROOT_WAIT;
                    end
                end
                ROOT_WAIT: begin
                    if (!root_pending) begin
                        state <= WHITEN;
                        slot <= '0;
                        step <= '0;
                        whiten_pass <= 1'b0;
                    end
                end
                WHITEN: begin
                    step <= (step == 4'd8) ? 4'd0 : step + 4'd1;
                    if (step == 4'd8) begin
                        slot <= slot + 5'd1;
                    end
                    if (slot == 5'd5 && step == 4'd3) begin
                        state <= state_t'(whiten_pass ? TABLE : SHIFT);
                        entry <= '0;
                    end
                end
                SHIFT: begin
                    state <= WHITEN;
                    slot <= '0;
                    step <= '0;
                    whiten_pass <= 1'b1;
                end
                TABLE: begin
                    entry <= entry + 5'd1;
                    if (entry == 5'd31) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    state <= IDLE;
                    done <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // SAMPLE AND STATISTICS READS
    // Sample j of the covariance span is presented in step 0 of slot j and
    // arrives in step 3, where the error sum starts.
    logic read_next;
    logic [7:0] read_slot;

    assign read_next = (state == IDLE && start) || (state == COVARIANCE && step == 4'd7 && slot < 5'd15);
    assign read_slot = (state == IDLE) ? 8'd0 : 8'(slot) + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_read <= 1'b0;
            smp_index <= '0;
            sta_read <= 1'b0;
            sta_read_address <= '0;
        end else begin
            smp_read <= read_next;
            smp_index <= read_next ? ((state == IDLE) ? 8'(window) : 8'(window_q)) + COV_START + read_slot : 8'd0;
            sta_read <= state == IDLE && start;
            sta_read_address <= (state == IDLE && start) ? context_index : 8'd0;
        end
    end

    // TAP SELECTION
    logic [2:0]         tap_lag;
    logic signed [11:0] tap_value [4];     // i0, q0, i1, q1 of tap_lag

    assign tap_lag = (state == WHITEN) ? slot[2:0] : ((step >= 4'd2) ? 3'(step - 4'd2) : 3'd0);

    always_comb begin
        for (int a = 0; a < 2; a++) begin
            tap_value[2*a] = signed'(taps[(a*5 + int'(tap_lag))*24 +: 12]);
            tap_value[2*a+1] = signed'(taps[(a*5 + int'(tap_lag))*24 + 12 +: 12]);
        end
    end

    // RESIDUAL ERROR
    // The signed tap term is registered one step ahead of the sum, so the tap
    // and training-bit selection stay out of the adder path.
    logic signed [15:0] sample [4];
    logic signed [15:0] error [4];
    logic signed [15:0] error_next [4];
    logic signed [15:0] error_hold [4];
    logic signed [15:0] error_term [4];
    logic               error_carry;
    logic               error_first;       // step 3, where the sum restarts from the sample
    logic               symbol_negative;

    assign sample[0] = 16'(signed'(smp_data0[11:0]));
    assign sample[1] = 16'(signed'(smp_data0[23:12]));
    assign sample[2] = 16'(signed'(smp_data1[11:0]));
    assign sample[3] = 16'(signed'(smp_data1[23:12]));

    // training bit 7 + slot - lag, held at register bit 18 - slot + lag
    assign symbol_negative = training[5'd15 + 5'(tap_lag) - slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_first <= 1'b0;
        end else begin
            error_first <= step == 4'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (state == COVARIANCE && step >= 4'd2 && step <= 4'd6) begin
            error_carry <= !symbol_negative;
            for (int c = 0; c < 4; c++) begin
                error_term[c] <= 16'(tap_value[c]) ^ {16{!symbol_negative}};
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            error_next[c] = (error_first ? sample[c] : error[c]) + error_term[c] + 16'(error_carry);
        end
    end

    always_ff @(posedge clk) begin
        if (state == COVARIANCE && slot < 5'd16 && step >= 4'd3) begin
            for (int c = 0; c < 4; c++) begin
                error[c] <= error_next[c];
            end
            if (step == 4'd7) begin
                for (int c = 0; c < 4; c++) begin
                    error_hold[c] <= error_next[c];
                end
            end
        end
    end

    // RECORD FIELDS
    logic [11:0]        record_r00;
    logic [11:0]        record_r11;
    logic [10:0]        record_power;
    logic signed [11:0] record_r10_re;
    logic signed [11:0] record_r10_im;
    logic signed [11:0] masked_r10_re;
    logic signed [11:0] masked_r10_im;

    assign record_r00 = sta_write_data0[11:0];
    assign record_r11 = sta_write_data0[23:12];
    assign record_power = {sta_write_data1[26:24], sta_write_data0[31:24]};
    assign record_r10_re = signed'(sta_write_data1[11:0]);
    assign record_r10_im = signed'(sta_write_data1[23:12]);
    assign masked_r10_re = irc_enable_q ? record_r10_re : 12'sd0;
    assign masked_r10_im = irc_enable_q ? record_r10_im : 12'sd0;

    // MULTIPLIER ISSUE
    logic signed [15:0] multiplier_a;
    logic signed [15:0] multiplier_b;
    logic signed [31:0] product;
    operation_t         issue_operation;
    logic [1:0]         issue_index;
    operation_t         operation_pipe [3];
    logic [1:0]         index_pipe [3];
    logic signed [15:0] u_re;
    logic signed [15:0] u_im;

    always_comb begin
        multiplier_a = '0;
        multiplier_b = '0;
        issue_operation = OP_NONE;
        issue_index = '0;
        case (state)
            COVARIANCE: begin
                if (slot >= 5'd1 && slot <= 5'd16) begin
                    issue_operation = OP_ADD;
                    case (step)
                        4'd0: begin
                            multiplier_a = error_hold[0];
                            multiplier_b = error_hold[0];
                            issue_index = 2'd0;
                        end
                        4'd1: begin
                            multiplier_a = error_hold[1];
                            multiplier_b = error_hold[1];
                            issue_index = 2'd0;
                        end
                        4'd2: begin
                            multiplier_a = error_hold[2];
                            multiplier_b = error_hold[2];
                            issue_index = 2'd1;
                        end
                        4'd3: begin
                            multiplier_a = error_hold[3];
                            multiplier_b = error_hold[3];
                            issue_index = 2'd1;
                        end
                        4'd4: begin
                            multiplier_a = error_hold[2];
                            multiplier_b = error_hold[0];
                            issue_index = 2'd2;
                        end
                        4'd5: begin
                            multiplier_a = error_hold[3];
                            multiplier_b = error_hold[1];
                            issue_index = 2'd2;
                        end
                        4'd6: begin
                            multiplier_a = error_hold[3];
                            multiplier_b = error_hold[0];
                            issue_index = 2'd3;
                        end
                        default: begin
                            multiplier_a = error_hold[2];
                            multiplier_b = error_hold[1];
                            issue_index = 2'd3;
                            issue_operation = OP_SUB;
                        end
                    endcase
                end
            end
            PREPARE: begin
                multiplier_a = 16'(masked_r10_re);
                multiplier_b = 16'(masked_r10_re);
                issue_operation = OP_ADD;
            end
            CROSS: begin
                if (step == 4'd0) begin
                    multiplier_a = 16'(masked_r10_im);
                    multiplier_b = 16'(masked_r10_im);
                    issue_operation = OP_ADD;
                end
            end
            WHITEN: begin
                if (slot < 5'd5) begin
                    case (step)
                        4'd0: begin
                            multiplier_a = 16'(signed'(l10_re));
                            multiplier_b = 16'(tap_value[0]);
                            issue_operation = OP_HOLD;
                        end
                        4'd1: begin
                            multiplier_a = 16'(signed'(l10_im));
                            multiplier_b = 16'(tap_value[1]);
                            issue_operation = OP_U_RE;
                        end
                        4'd2: begin
                            multiplier_a = 16'(signed'(l10_re));
                            multiplier_b = 16'(tap_value[1]);
                            issue_operation = OP_HOLD;
                        end
                        4'd3: begin
                            multiplier_a = 16'(signed'(l10_im));
                            multiplier_b = 16'(tap_value[0]);
                            issue_operation = OP_U_IM;
                        end
                        4'd4: begin
                            multiplier_a = 16'(tap_value[0]);
                            multiplier_b = signed'({1'b0, gain0});
                            issue_operation = OP_WHITE;
                            issue_index = 2'd0;
                        end
                        4'd5: begin
                            multiplier_a = 16'(tap_value[1]);
                            multiplier_b = signed'({1'b0, gain0});
                            issue_operation = OP_WHITE;
                            issue_index = 2'd1;
                        end
                        4'd6: begin
                            multiplier_a = u_re;
                            multiplier_b = signed'({1'b0, gain1});
                            issue_operation = OP_WHITE;
                            issue_index = 2'd2;
                        end
                        4'd8: begin
                            multiplier_a = u_im;
                            multiplier_b = signed'({1'b0, gain1});
                            issue_operation = OP_WHITE;
                            issue_index = 2'd3;
                        end
                        default: begin
                        end
                    endcase
                end
            end
            default: begin
            end
        endcase
    end

    eq_multiplier #(
        .A_WIDTH(16),
        .B_WIDTH(16)
    ) u_multiplier (
        .clk(clk),
        .a(multiplier_a),
        .b(multiplier_b),
        .product(product)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                operation_pipe[k] <= OP_NONE;
                index_pipe[k] <= '0;
            end
        end else begin
            operation_pipe[0] <= issue_operation;
            index_pipe[0] <= issue_index;
            for (int k = 1; k < 3; k++) begin
                operation_pipe[k] <= operation_pipe[k-1];
                index_pipe[k] <= index_pipe[k-1];
            end
        end
    end

    // PRODUCT USE
    // The l10 product is registered before it is subtracted from the antenna 1
    // tap, so no cycle holds two carry chains. Step 7 of a whitening slot is
    // left idle to give u_im that extra cycle.
    operation_t         result_operation;
    logic [1:0]         result_index;
    logic signed [31:0] product_hold;
    logic signed [21:0] cross_term;
    logic [1:0]         cross_pending;

    assign result_operation = operation_pipe[2];
    assign result_index = index_pipe[2];

    always_ff @(posedge clk) begin
        case (result_operation)
            OP_HOLD: begin
                product_hold <= product;
            end
            OP_U_RE: begin
                cross_term <= 22'((product_hold - product) >>> 10);
            end
            OP_U_IM: begin
                cross_term <= 22'((product_hold + product) >>> 10);
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_pending <= '0;
        end else begin
            cross_pending <= {result_operation == OP_U_IM, result_operation == OP_U_RE};
        end
    end

    always_ff @(posedge clk) begin
        if (cross_pending[0]) begin
            u_re <= 16'(22'(tap_value[2]) - cross_term);
        end
        if (cross_pending[1]) begin
            u_im <= 16'(22'(tap_value[3]) - cross_term);
        end
    end

    // ACCUMULATORS
    // Slots 0 and 1 hold S00 and S11, slots 2 and 3 the real and imaginary
    // parts of S10. The same registers later hold the cross numerator and the
    // sums of whitened tap magnitudes.
    logic signed [34:0] accumulator [4];
    logic [17:0]        accumulator_low [4];
    logic [16:0]        accumulator_high [4];
    logic [18:0]        low_sum;
    logic               high_pending;
    logic [1:0]         high_index;
    logic [16:0]        high_addend;
    logic               high_carry;
    logic signed [34:0] addend;
    logic               addend_carry;
    logic               accumulate;
    logic               clear_accumulators;
    logic signed [22:0] scaled [4];

    assign clear_accumulators = (state == IDLE && start) || state == PREPARE || (state == ROOT_WAIT && !root_pending);

    // A negative term is added as its complement plus a carry, which keeps a
    // separate negation and its carry chain out of the accumulator path.
    always_comb begin
        accumulate = 1'b0;
        addend_carry = 1'b0;
        case (result_operation)
            OP_ADD: begin
                accumulate = 1'b1;
            end
            OP_SUB: begin
                accumulate = 1'b1;
                addend_carry = 1'b1;
            end
            OP_WHITE: begin
                accumulate = !whiten_pass;
                addend_carry = product[31];
            end
            default: begin
            end
        endcase
        addend = 35'(product) ^ {35{addend_carry}};
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            scaled[k] = 23'(accumulator[k] >>> 12);
        end
    end

    // The sum is split into a low and a high half one cycle apart, so each
    // cycle holds only an 18-bit carry chain. A total is complete one cycle
    // after its last product arrives.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            accumulator[k] = signed'({accumulator_high[k], accumulator_low[k]});
        end
    end

    assign low_sum = 19'(accumulator_low[result_index]) + 19'(addend[17:0]) + 19'(addend_carry);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_pending <= 1'b0;
        end else begin
            high_pending <= accumulate && !clear_accumulators && state != SATURATE;
        end
    end

    always_ff @(posedge clk) begin
        high_index <= result_index;
        high_addend <= addend[34:18];
        high_carry <= low_sum[18];
    end

    always_ff @(posedge clk) begin
        if (clear_accumulators) begin
            for (int k = 0; k < 4; k++) begin
                accumulator_low[k] <= '0;
                accumulator_high[k] <= '0;
            end
        end else if (state == SATURATE) begin
            for (int k = 0; k < 2; k++) begin
                {accumulator_high[k], accumulator_low[k]} <= (scaled[k] > 23'sd4095) ? 35'sd4095 : 35'(scaled[k]);
            end
            for (int k = 2; k < 4; k++) begin
                if (scaled[k] > 23'sd2047) begin
                    {accumulator_high[k], accumulator_low[k]} <= 35'sd2047;
                end else if (scaled[k] < -23'sd2048) begin
                    {accumulator_high[k], accumulator_low[k]} <= -35'sd2048;
                end else begin
                    {accumulator_high[k], accumulator_low[k]} <= 35'(scaled[k]);
                end
            end
        end else begin
            if (accumulate) begin
                accumulator_low[result_index] <= low_sum[17:0];
            end
            if (high_pending) begin
                accumulator_high[high_index] <= accumulator_high[high_index] + high_addend + 17'(high_carry);
            end
        end
    end

    // RECORD UPDATE
    function automatic logic signed [12:0] average_step(
        input logic signed [12:0] old_value,
        input logic signed [12:0] new_value,
        input logic [2:0]         shift
    );
        logic signed [13:0] rounded;
        rounded = 14'(new_value) - 14'(old_value) + 14'((8'd1 << shift) >> 1);
        average_step = 13'(14'(old_value) + (rounded >>> shift));
    endfunction

    logic [11:0]        old_r00;
    logic [11:0]        old_r11;
    logic [10:0]        old_power;
    logic signed [11:0] old_r10_re;
    logic signed [11:0] old_r10_im;
    logic signed [3:0]  old_timing;
    logic               old_valid;
    logic signed [3:0]  timing;
    logic signed [4:0]  timing_step;
    logic               restart;
    logic [11:0]        new_r00;
    logic [11:0]        new_r11;
    logic [10:0]        new_power;
    logic [11:0]        new_r10_re;
    logic [11:0]        new_r10_im;

    assign old_r00 = sta_data0[11:0];
    assign old_r11 = sta_data0[23:12];
    assign old_power = {sta_data1[26:24], sta_data0[31:24]};
    assign old_r10_re = signed'(sta_data1[11:0]);
    assign old_r10_im = signed'(sta_data1[23:12]);
    assign old_timing = signed'(sta_data1[30:27]);
    assign old_valid = sta_data1[31];

    assign timing = signed'(window_q - 4'd4);
    assign timing_step = 5'(timing) - 5'(old_timing);
    assign restart = !old_valid || !avg_enable_q || timing_step > 5'sd1 || timing_step < -5'sd1;

    assign new_r00 = restart ? accumulator[0][11:0] : 12'(average_step(13'({1'b0, old_r00}), 13'(accumulator[0]), cov_shift_q));
    assign new_r11 = restart ? accumulator[1][11:0] : 12'(average_step(13'({1'b0, old_r11}), 13'(accumulator[1]), cov_shift_q));
    assign new_r10_re = restart ? accumulator[2][11:0] : 12'(average_step(13'(old_r10_re), 13'(accumulator[2]), cov_shift_q));
    assign new_r10_im = restart ? accumulator[3][11:0] : 12'(average_step(13'(old_r10_im), 13'(accumulator[3]), cov_shift_q));
    assign new_power = restart ? power_code : 11'(average_step(13'({2'b00, old_power}), 13'({2'b00, power_code}), power_shift_q));

    // The record stays in the write data registers and feeds the steps below.
    always_ff @(posedge clk) begin
        if (clear_start) begin
            sta_write_data0 <= '0;
            sta_write_data1 <= '0;
        end else if (state == UPDATE) begin
            sta_write_data0 <= {new_power[7:0], new_r11, new_r00};
            sta_write_data1 <= {1'b1, timing, new_power[10:8], new_r10_im, new_r10_re};
        end
    end

    // STATISTICS WRITES AND CLEAR
    logic clearing;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_done <= 1'b0;
            sta_write <= 1'b0;
            sta_write_address <= '0;
        end else begin
            clear_done <= 1'b0;
            sta_write <= 1'b0;
            if (clear_start) begin
                clearing <= 1'b1;
                sta_write <= 1'b1;
                sta_write_address <= '0;
            end else if (clearing) begin
                if (sta_write_address == 8'd255) begin
                    clearing <= 1'b0;
                    clear_done <= 1'b1;
                    sta_write_address <= '0;
                end else begin
                    sta_write <= 1'b1;
                    sta_write_address <= sta_write_address + 8'd1;
                end
            end else if (state == UPDATE) begin
                sta_write <= 1'b1;
                sta_write_address <= context_q;
            end
        end
    end

    // REGULARIZATION
    logic [12:0] diagonal_sum;
    logic [12:0] delta;
    logic [12:0] delta_next;
    logic [12:0] d0;
    logic [12:0] d1;

    assign diagonal_sum = 13'(record_r00) + 13'(record_r11);
    assign delta_next = (diagonal_sum[12:7] < 6'd2) ? 13'd2 : 13'(diagonal_sum[12:7]);

    always_ff @(posedge clk) begin
        if (state == PREPARE) begin
            delta <= delta_next;
            d0 <= 13'(record_r00) + delta_next;
        end
    end

    // DIVISIONS
    // Order: cross term, 2^30 / d1, 2^30 / d0, then the two l10 parts. The
    // root of each reciprocal runs while the next division proceeds.
    logic [2:0]  division;
    logic        division_launch;
    logic        division_start;
    logic        division_done;
    logic [30:0] dividend;
    logic [4:0]  dividend_length;
    logic [12:0] divisor;
    logic [30:0] quotient;
    logic [11:0] magnitude_re;
    logic [11:0] magnitude_im;

    assign magnitude_re = 12'(masked_r10_re < 0 ? -13'(masked_r10_re) : 13'(masked_r10_re));
    assign magnitude_im = 12'(masked_r10_im < 0 ? -13'(masked_r10_im) : 13'(masked_r10_im));
    assign division_start = (state == CROSS && step == 4'd5) || division_launch;
    assign division_last_done = division_done && division == 3'd4;

    always_comb begin
        divisor = d0;
        case (division)
            3'd0: begin
                dividend = {accumulator[0][23:0], 7'd0};
                dividend_length = 5'd24;
            end
            3'd1: begin
                dividend = 31'h4000_0000;
                dividend_length = 5'd31;
                divisor = d1;
            end
            3'd2: begin
                dividend = 31'h4000_0000;
                dividend_length = 5'd31;
            end
            3'd3: begin
                dividend = {magnitude_re, 19'd0};
                dividend_length = 5'd22;
            end
            default: begin
                dividend = {magnitude_im, 19'd0};
                dividend_length = 5'd22;
            end
        endcase
    end

    eq_divider u_divider (
        .clk(clk),
        .rst_n(rst_n),
        .start(division_start),
        .dividend(dividend),
        .length(dividend_length),
        .divisor(divisor),
        .done(division_done),
        .quotient(quotient)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            division <= '0;
            division_launch <= 1'b0;
        end else begin
            division_launch <= division_done && division != 3'd4;
            if (state == PREPARE) begin
                division <= '0;
            end else if (division_done && division != 3'd4) begin
                division <= division + 3'd1;
            end
        end
    end

    function automatic logic [12:0] saturate_ratio(
        input logic [30:0] value,
        input logic        negative
    );
        if (negative) begin
            saturate_ratio = (value > 31'd4096) ? 13'h1000 : 13'(13'd0 - value[12:0]);
        end else begin
            saturate_ratio = (value > 31'd4095) ? 13'h0fff : value[12:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        if (division_done) begin
            case (division)
                3'd0: begin
                    d1 <= (quotient <= 31'(record_r11)) ? 13'(record_r11) + delta - quotient[12:0] : delta;
                end
                3'd3: begin
                    l10_re <= saturate_ratio(quotient, masked_r10_re < 0);
                end
                3'd4: begin
                    l10_im <= saturate_ratio(quotient, masked_r10_im < 0);
                end
                default: begin
                end
            endcase
        end
    end

    // GAINS
    logic        root_start;
    logic        root_done;
    logic        root_for_gain0;
    logic [14:0] root;

    assign root_start = division_done && (division == 3'd1 || division == 3'd2);

    eq_sqrt u_sqrt (
        .clk(clk),
        .rst_n(rst_n),
        .start(root_start),
        .value(quotient[29:0]),
        .done(root_done),
        .root(root)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_pending <= 1'b0;
            root_for_gain0 <= 1'b0;
        end else begin
            if (root_start) begin
                root_pending <= 1'b1;
                root_for_gain0 <= division == 3'd2;
            end else if (root_done) begin
                root_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (root_done) begin
            if (root_for_gain0) begin
                gain0 <= root;
            end else begin
                gain1 <= root;
            end
        end
    end

    // TABLE SHIFT AND NOISE
    logic [34:0] peak_bits;
    logic [5:0]  peak_length;
    logic [7:0]  noise_log;
    logic [7:0]  noise;

    assign peak_bits = accumulator[0] | accumulator[1] | accumulator[2] | accumulator[3];

    always_comb begin
        peak_length = '0;
        for (int k = 0; k < 35; k++) begin
            if (peak_bits[k]) begin
                peak_length = 6'(k + 1);
            end
        end
    end

    eq_log2q #(
        .WIDTH(13)
    ) u_noise_log (
        .value(diagonal_sum),
        .code(noise_log)
    );

    always_ff @(posedge clk) begin
        if (state == SHIFT) begin
            table_shift <= (peak_length > 6'd8) ? 5'(peak_length - 6'd8) : 5'd0;
            noise <= noise_log;
        end
    end

    // TRUNCATED TAPS
    // Whitened values arrive lag by lag as antenna 0 re, im, antenna 1 re, im,
    // so after 20 shifts value (lag, antenna, part) sits at lag*4 + antenna*2 + part.
    logic signed [8:0]  truncated [20];
    logic signed [31:0] shifted;

    assign shifted = product >>> table_shift;

    always_ff @(posedge clk) begin
        if (result_operation == OP_WHITE && whiten_pass) begin
            truncated[19] <= 9'(shifted);
            for (int k = 0; k < 19; k++) begin
                truncated[k] <= truncated[k+1];
            end
        end
    end

    always_comb begin
        for (int a = 0; a < 2; a++) begin
            table_tap4[a*20 +: 10] = 10'(truncated[16 + a*2]);
            table_tap4[a*20 + 10 +: 10] = 10'(truncated[17 + a*2]);
        end
    end

    // BRANCH TABLE
    // Entry (antenna, index, part) is formed in field order and shifted in from
    // the top. Index bits 2..0 give the signs of taps 1..3, a set bit meaning -1.
    logic [1:0]         group;
    logic [2:0]         signs;
    logic signed [10:0] term [4];
    logic signed [10:0] entry_sum;

    assign group = {entry[4], entry[0]};
    assign signs = entry[3:1];

    always_comb begin
        term[0] = 11'(truncated[int'(group)]);
        for (int k = 1; k < 4; k++) begin
            term[k] = signs[3-k] ? -11'(truncated[k*4 + int'(group)]) : 11'(truncated[k*4 + int'(group)]);
        end
    end

    assign entry_sum = (term[0] + term[1]) + (term[2] + term[3]);

    always_ff @(posedge clk) begin
        if (state == TABLE) begin
            table_base <= {entry_sum[9:0], table_base[319:10]};
        end
    end

    // SNR
    logic signed [10:0] snr_value;

    assign snr_value = 11'({3'b000, record_power[10:3]}) - 11'(noise) - 11'sd64;

    always_ff @(posedge clk) begin
        if (state == FINISH) begin
            snr <= (snr_value < 0) ? 8'd0 : ((snr_value > 11'sd255) ? 8'd255 : snr_value[7:0]);
        end
    end

endmodule
