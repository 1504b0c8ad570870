// Channel estimator that finds the timing window and the channel taps.
module eq_chest (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,
    input  logic         half,
    input  logic [25:0]  tsc_code,
    output logic         smp_read,
    output logic [7:0]   smp_index,
    input  logic [31:0]  smp_data0,
    input  logic [31:0]  smp_data1,
    output logic         done,
    output logic [3:0]   window,
    output logic [26:0]  energy,
    output logic [239:0] taps
);

    localparam logic [7:0] CORR_START = 8'd66;
    localparam logic [3:0] LAST_SEARCH_LAG = 4'd12;

    logic [15:0] training;      // bit 15 is training bit 5

    // READ ISSUE
    logic       issuing;
    logic       taps_pass;      // set while the chosen window is correlated again
    logic [3:0] issue_lag;
    logic [3:0] issue_step;
    logic [3:0] last_lag;
    logic       read_first;
    logic       read_last;
    logic       read_negate;
    logic       search_done;

    always_ff @(posedge clk) begin
        if (start) begin
            training <= tsc_code[20:5];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            taps_pass <= 1'b0;
            issue_lag <= '0;
            issue_step <= '0;
            last_lag <= '0;
            smp_read <= 1'b0;
            smp_index <= '0;
            read_first <= 1'b0;
            read_last <= 1'b0;
            read_negate <= 1'b0;
        end else begin
            smp_read <= issuing;
            smp_index <= issuing ? CORR_START + 8'(issue_lag) + 8'(issue_step) : 8'd0;
            read_first <= issuing && issue_step == 4'd0;
            read_last <= issuing && issue_step == 4'd15;
            read_negate <= issuing && training[4'd15 - issue_step];

            if (start) begin
                issuing <= 1'b1;
                taps_pass <= 1'b0;
                issue_lag <= '0;
                issue_step <= '0;
                last_lag <= LAST_SEARCH_LAG;
            end else if (search_done) begin
                issuing <= 1'b1;
                taps_pass <= 1'b1;
                issue_lag <= window;
                issue_step <= '0;
                last_lag <= window + 4'd4;
            end else if (issuing) begin
                issue_step <= issue_step + 4'd1;
                if (issue_step == 4'd15) begin
                    issue_lag <= issue_lag + 4'd1;
                    if (issue_lag == last_lag) begin
                        issuing <= 1'b0;
                    end
                end
            end
        end
    end

    // READ DATA PIPELINE
    logic [2:0] data_valid;
    logic [2:0] data_first;
    logic [2:0] data_last;
    logic [2:0] data_negate;
    logic       lag_complete;
    logic [2:0] lag_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= '0;
            data_first <= '0;
            data_last <= '0;
            data_negate <= '0;
            lag_complete <= 1'b0;
        end else begin
            data_valid <= {data_valid[1:0], smp_read};
            data_first <= {data_first[1:0], read_first};
            data_last <= {data_last[1:0], read_last};
            data_negate <= {data_negate[1:0], read_negate};
            lag_complete <= data_valid[2] && data_last[2];
        end
    end

    // CORRELATION
    logic signed [15:0] sample [4];        // i0, q0, i1, q1
    logic signed [15:0] correlation [4];
    logic signed [11:0] lag_value [4];

    assign sample[0] = 16'(signed'(smp_data0[11:0]));
    assign sample[1] = 16'(signed'(smp_data0[23:12]));
    assign sample[2] = 16'(signed'(smp_data1[11:0]));
    assign sample[3] = 16'(signed'(smp_data1[23:12]));

    always_ff @(posedge clk) begin
        if (data_valid[2]) begin
            for (int c = 0; c < 4; c++) begin
                correlation[c] <= (data_first[2] ? 16'sd0 : correlation[c]) + (sample[c] ^ {16{data_negate[2]}}) + 16'(data_negate[2]);
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            lag_value[c] = 12'(correlation[c] >>> 4);
        end
    end

    // TAP OUTPUT
    always_ff @(posedge clk) begin
        if (lag_complete && taps_pass) begin
            taps[119:0] <= {lag_value[1], lag_value[0], taps[119:24]};
            taps[239:120] <= {lag_value[3], lag_value[2], taps[239:144]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_count <= '0;
            done <= 1'b0;
        end else begin
            done <= lag_complete && taps_pass && lag_count == 3'd4;
            if (start || search_done) begin
                lag_count <= '0;
            end else if (lag_complete) begin
                lag_count <= lag_count + 3'd1;
            end
        end
    end

    // LAG POWER
    logic signed [11:0] search_value [4];
    logic signed [11:0] square_operand;
    logic signed [23:0] square;
    logic               square_active;
    logic [1:0]         square_index;
    logic [2:0]         square_valid;
    logic [2:0]         square_first;
    logic [2:0]         square_last;
    logic [24:0]        power;
    logic               power_complete;

    always_ff @(posedge clk) begin
        if (lag_complete && !taps_pass) begin
            for (int c = 0; c < 4; c++) begin
                search_value[c] <= lag_value[c];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_active <= 1'b0;
            square_index <= '0;
            square_valid <= '0;
            square_first <= '0;
            square_last <= '0;
            power_complete <= 1'b0;
        end else begin
            square_valid <= {square_valid[1:0], square_active};
            square_first <= {square_first[1:0], square_active && square_index == 2'd0};
            square_last <= {square_last[1:0], square_active && square_index == 2'd3};
            power_complete <= square_valid[2] && square_last[2];
            if (lag_complete && !taps_pass) begin
                square_active <= 1'b1;
                square_index <= '0;
            end else if (square_active) begin
                square_index <= square_index + 2'd1;
                if (square_index == 2'd3) begin
                    square_active <= 1'b0;
                end
            end
        end
    end

    assign square_operand = search_value[square_index];

    eq_multiplier #(
        .A_WIDTH(12),
        .B_WIDTH(12)
    ) u_square (
        .clk(clk),
        .a(square_operand),
        .b(square_operand),
        .product(square)
    );

    always_ff @(posedge clk) begin
        if (square_valid[2]) begin
            power <= (square_first[2] ? 25'd0 : power) + 25'(unsigned'(square));
        end
    end

    // WINDOW ENERGY
    logic [24:0] history [5];          // the last five lag powers, newest first
    logic [26:0] window_energy;
    logic [26:0] best;
    logic [26:0] threshold;
    logic [3:0]  power_lag;
    logic        evaluate;
    logic [3:0]  evaluate_window;
    logic        choose_begin;

    always_ff @(posedge clk) begin
        if (start) begin
            for (int k = 0; k < 5; k++) begin
                history[k] <= '0;
            end
            window_energy <= '0;
        end else if (power_complete) begin
            history[0] <= power;
            for (int k = 1; k < 5; k++) begin
                history[k] <= history[k-1];
            end
            window_energy <= window_energy + 27'(power) - 27'(history[4]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_lag <= '0;
            evaluate <= 1'b0;
            evaluate_window <= '0;
            choose_begin <= 1'b0;
        end else begin
            evaluate <= power_complete && power_lag >= 4'd4;
            evaluate_window <= power_lag - 4'd4;
            choose_begin <= evaluate && evaluate_window == 4'd8;
            if (start) begin
                power_lag <= '0;
            end else if (power_complete) begin
                power_lag <= power_lag + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            best <= '0;
        end else if (evaluate && window_energy >= best) begin
            best <= window_energy;
        end
    end

    // ENERGY STORE
    // The nine energies shift in during the search and out again, window 0
    // first, while the window is chosen.
    logic [26:0] stored [9];
    logic        choosing;
    logic [3:0]  choose_window;

    always_ff @(posedge clk) begin
        if (evaluate || choosing) begin
            stored[8] <= window_energy;
            for (int k = 0; k < 8; k++) begin
                stored[k] <= stored[k+1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choosing <= 1'b0;
            choose_window <= '0;
            search_done <= 1'b0;
        end else begin
            search_done <= choosing && choose_window == 4'd8;
            if (start) begin
                choosing <= 1'b0;
            end else if (choose_begin) begin
                choosing <= 1'b1;
                choose_window <= '0;
            end else if (choosing) begin
                choose_window <= choose_window + 4'd1;
                if (choose_window == 4'd8) begin
                    choosing <= 1'b0;
                end
            end
        end
    end

    // WINDOW CHOICE
    // Windows within 1/8 of the largest energy form runs of neighbours. The
    // last window of the longest run is kept, and a tie goes to the run with
    // the larger peak, then to the earlier run. A sidelobe window stands
    // apart from the windows that hold the channel, so it loses to them.
    logic [3:0]  run_length;
    logic [26:0] run_peak;
    logic [3:0]  chosen_length;
    logic [26:0] chosen_peak;
    logic        in_run;
    logic [3:0]  next_length;
    logic        peak_grows;
    logic        peak_wins;

    assign in_run = stored[0] >= threshold;
    assign next_length = run_length + 4'd1;
    assign peak_grows = stored[0] > run_peak;
    assign peak_wins = stored[0] > chosen_peak || run_peak > chosen_peak;

    always_ff @(posedge clk) begin
        if (choose_begin) begin
            threshold <= best - (best >> 3);
            run_length <= '0;
            run_peak <= '0;
            chosen_length <= '0;
            chosen_peak <= '0;
        end else if (choosing) begin
            if (in_run) begin
                run_length <= next_length;
                if (peak_grows) begin
                    run_peak <= stored[0];
                end
                if (next_length > chosen_length || (next_length == chosen_length && peak_wins)) begin
                    chosen_length <= next_length;
                    chosen_peak <= peak_grows ? stored[0] : run_peak;
                    window <= choose_window;
                    energy <= stored[0];
                end
            end else begin
                run_length <= '0;
                run_peak <= '0;
            end
        end
    end

endmodule
