module tb_front;

    localparam int BLOCK_WORDS = 384;
    localparam int SAMPLE_OFFSET = 64;
    localparam int MAX_BURSTS = 2000;
    localparam int FRONT_END_BUDGET = 900;
    localparam int TIMEOUT = 5000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // STIMULUS AND EXPECTED VALUES
    logic [31:0] vectors [0:(MAX_BURSTS+1)*BLOCK_WORDS-1];
    int          burst_count;
    int          errors = 0;

    // CHEST
    logic         chest_start = 1'b0;
    logic [25:0]  tsc_code = '0;
    logic         chest_read;
    logic [7:0]   chest_index;
    logic         chest_done;
    logic [3:0]   window;
    logic [26:0]  energy;
    logic [239:0] taps;
    logic [31:0]  smp_data0;
    logic [31:0]  smp_data1;

    eq_chest u_chest (
        .clk(clk),
        .rst_n(rst_n),
        .start(chest_start),
        .half(1'b0),
        .tsc_code(tsc_code),
        .smp_read(chest_read),
        .smp_index(chest_index),
        .smp_data0(smp_data0),
        .smp_data1(smp_data1),
        .done(chest_done),
        .window(window),
        .energy(energy),
        .taps(taps)
    );

    // IRC
    logic         irc_start = 1'b0;
    logic [7:0]   context_index = '0;
    logic         irc_enable = 1'b0;
    logic         avg_enable = 1'b0;
    logic [2:0]   cov_shift = '0;
    logic [2:0]   power_shift = '0;
    logic         irc_read;
    logic [7:0]   irc_index;
    logic         sta_read;
    logic [7:0]   sta_read_address;
    logic [31:0]  sta_data0;
    logic [31:0]  sta_data1;
    logic         sta_write;
    logic [7:0]   sta_write_address;
    logic [31:0]  sta_write_data0;
    logic [31:0]  sta_write_data1;
    logic         clear_start = 1'b0;
    logic         clear_done;
    logic         irc_done;
    logic [7:0]   snr;
    logic [14:0]  gain0;
    logic [14:0]  gain1;
    logic [12:0]  l10_re;
    logic [12:0]  l10_im;
    logic [4:0]   table_shift;
    logic [319:0] table_base;
    logic [39:0]  table_tap4;

    eq_irc u_irc (
        .clk(clk),
        .rst_n(rst_n),
        .start(irc_start),
        .half(1'b0),
        .context_index(context_index),
        .tsc_code(tsc_code),
        .irc_enable(irc_enable),
        .avg_enable(avg_enable),
        .cov_shift(cov_shift),
        .power_shift(power_shift),
        .window(window),
        .energy(energy),
        .taps(taps),
        .smp_read(irc_read),
        .smp_index(irc_index),
        .smp_data0(smp_data0),
        .smp_data1(smp_data1),
        .sta_read(sta_read),
        .sta_read_address(sta_read_address),
        .sta_data0(sta_data0),
        .sta_data1(sta_data1),
        .sta_write(sta_write),
        .sta_write_address(sta_write_address),
        .sta_write_data0(sta_write_data0),
        .sta_write_data1(sta_write_data1),
        .clear_start(clear_start),
        .clear_done(clear_done),
        .done(irc_done),
        .snr(snr),
        .gain0(gain0),
        .gain1(gain1),
        .l10_re(l10_re),
        .l10_im(l10_im),
        .table_shift(table_shift),
        .table_base(table_base),
        .table_tap4(table_tap4)
    );

    // SAMPLE MEMORY
    // Same timing as the wrapper: address in cycle t, data in cycle t+3, held
    // until the next read.
    logic [31:0] sample_memory0 [256];
    logic [31:0] sample_memory1 [256];
    logic        smp_read;
    logic [7:0]  smp_index;
    logic [1:0]  smp_pipe_read;
    logic [7:0]  smp_pipe_index [2];

    assign smp_read = chest_read | irc_read;
    assign smp_index = chest_index | irc_index;

    always_ff @(posedge clk) begin
        smp_pipe_read <= {smp_pipe_read[0], smp_read};
        smp_pipe_index[0] <= smp_index;
        smp_pipe_index[1] <= smp_pipe_index[0];
        if (smp_pipe_read[1]) begin
            smp_data0 <= sample_memory0[smp_pipe_index[1]];
            smp_data1 <= sample_memory1[smp_pipe_index[1]];
        end
    end

    // STATISTICS MEMORY
    logic [31:0] stat_memory0 [256];
    logic [31:0] stat_memory1 [256];
    logic [1:0]  sta_pipe_read;
    logic [7:0]  sta_pipe_address [2];
    logic        write_pending;
    logic [7:0]  write_address;
    logic [31:0] write_data0;
    logic [31:0] write_data1;

    always_ff @(posedge clk) begin
        sta_pipe_read <= {sta_pipe_read[0], sta_read};
        sta_pipe_address[0] <= sta_read_address;
        sta_pipe_address[1] <= sta_pipe_address[0];
        if (sta_pipe_read[1]) begin
            sta_data0 <= stat_memory0[sta_pipe_address[1]];
            sta_data1 <= stat_memory1[sta_pipe_address[1]];
        end
        write_pending <= sta_write;
        write_address <= sta_write_address;
        write_data0 <= sta_write_data0;
        write_data1 <= sta_write_data1;
        if (write_pending) begin
            stat_memory0[write_address] <= write_data0;
            stat_memory1[write_address] <= write_data1;
        end
    end

    // PORT RULES
    int reads_while_idle = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (chest_read && irc_read) begin
                $display("ERROR both units read the sample port at %0t", $time);
                errors++;
            end
            if ((!chest_read && chest_index != 0) || (!irc_read && irc_index != 0)) begin
                $display("ERROR sample index not zero while idle at %0t", $time);
                errors++;
            end
            if (sta_read && sta_write && sta_read_address == sta_write_address) begin
                $display("ERROR read and write of statistics address %0d in one cycle", sta_write_address);
                errors++;
            end
        end
    end

    // CHECKS
    task automatic check(input string name, input int burst, input logic [319:0] seen, input logic [319:0] wanted);
        if (seen !== wanted) begin
            $display("ERROR burst %0d %s: got %0h, expected %0h", burst, name, seen, wanted);
            errors++;
        end
    endtask

    logic [239:0] wanted_taps;
    logic [319:0] wanted_base;
    logic [39:0]  wanted_tap4;

    task automatic check_results(input int burst, input int base);
        for (int k = 0; k < 10; k++) begin
            wanted_taps[k*24 +: 24] = vectors[base + 6 + k][23:0];
        end
        for (int k = 0; k < 32; k++) begin
            wanted_base[k*10 +: 10] = vectors[base + 24 + k][9:0];
        end
        for (int k = 0; k < 4; k++) begin
            wanted_tap4[k*10 +: 10] = vectors[base + 56 + k][9:0];
        end
        check("window", burst, 320'(window), 320'(vectors[base + 4][3:0]));
        check("energy", burst, 320'(energy), 320'(vectors[base + 5][26:0]));
        check("taps", burst, 320'(taps), 320'(wanted_taps));
        check("snr", burst, 320'(snr), 320'(vectors[base + 18][7:0]));
        check("gain0", burst, 320'(gain0), 320'(vectors[base + 19][14:0]));
        check("gain1", burst, 320'(gain1), 320'(vectors[base + 20][14:0]));
        check("l10_re", burst, 320'(l10_re), 320'(vectors[base + 21][12:0]));
        check("l10_im", burst, 320'(l10_im), 320'(vectors[base + 22][12:0]));
        check("table_shift", burst, 320'(table_shift), 320'(vectors[base + 23][4:0]));
        check("table_base", burst, table_base, wanted_base);
        check("table_tap4", burst, 320'(table_tap4), 320'(wanted_tap4));
        check("record word 0", burst, 320'(stat_memory0[vectors[base + 1][15:8]]), 320'(vectors[base + 16]));
        check("record word 1", burst, 320'(stat_memory1[vectors[base + 1][15:8]]), 320'(vectors[base + 17]));
    endtask

    // WRITE COUNT
    int writes_seen;
    logic [7:0] last_write_address;

    always @(posedge clk) begin
        if (sta_write) begin
            writes_seen++;
            last_write_address = sta_write_address;
        end
    end

    // SEQUENCE
    int cycles;
    int chest_cycles;
    int front_cycles;
    int chest_max = 0;
    int front_max = 0;
    int front_min = 1 << 30;
    string vector_file;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("ERROR no +vectors= file given");
            $fatal(1);
        end
        $readmemh(vector_file, vectors);
        burst_count = vectors[0];
        if (burst_count == 0 || burst_count > MAX_BURSTS) begin
            $display("ERROR bad burst count %0d in %s", burst_count, vector_file);
            $fatal(1);
        end

        // memory contents are arbitrary before the clear
        for (int k = 0; k < 256; k++) begin
            stat_memory0[k] = $urandom;
            stat_memory1[k] = $urandom;
            sample_memory0[k] = $urandom;
            sample_memory1[k] = $urandom;
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // STATISTICS CLEAR
        writes_seen = 0;
        clear_start = 1'b1;
        @(negedge clk);
        clear_start = 1'b0;
        cycles = 1;
        while (!clear_done && cycles < TIMEOUT) begin
            @(negedge clk);
            cycles++;
        end
        repeat (3) @(negedge clk);
        for (int k = 0; k < 256; k++) begin
            if (stat_memory0[k] != 0 || stat_memory1[k] != 0) begin
                $display("ERROR statistics address %0d not cleared", k);
                errors++;
            end
        end
        $display("clear: %0d cycles from clear_start to clear_done, %0d writes", cycles, writes_seen);
        if (writes_seen != 256) begin
            $display("ERROR clear wrote %0d addresses", writes_seen);
            errors++;
        end

        for (int burst = 0; burst < burst_count; burst++) begin
            int base;
            base = (burst + 1) * BLOCK_WORDS;

            for (int n = 0; n < 156; n++) begin
                sample_memory0[n] = {8'd0, vectors[base + SAMPLE_OFFSET + 2*n][23:0]};
                sample_memory1[n] = {8'd0, vectors[base + SAMPLE_OFFSET + 2*n + 1][23:0]};
            end
            if (vectors[base + 1][16]) begin
                stat_memory0[vectors[base + 1][15:8]] = vectors[base + 2];
                stat_memory1[vectors[base + 1][15:8]] = vectors[base + 3];
            end

            // CHANNEL ESTIMATE
            tsc_code = vectors[base][25:0];
            chest_start = 1'b1;
            @(negedge clk);
            chest_start = 1'b0;
            tsc_code = 26'($urandom);
            cycles = 1;
            while (!chest_done && cycles < TIMEOUT) begin
                @(negedge clk);
                cycles++;
            end
            chest_cycles = cycles;

            // COMBINER
            tsc_code = vectors[base][25:0];
            irc_enable = vectors[base + 1][0];
            avg_enable = vectors[base + 1][1];
            cov_shift = vectors[base + 1][4:2];
            power_shift = vectors[base + 1][7:5];
            context_index = vectors[base + 1][15:8];
            irc_start = 1'b1;
            writes_seen = 0;
            @(negedge clk);
            irc_start = 1'b0;
            tsc_code = 26'($urandom);
            context_index = 8'($urandom);
            {irc_enable, avg_enable, cov_shift, power_shift} = 8'($urandom);
            cycles++;
            while (!irc_done && cycles < TIMEOUT) begin
                @(negedge clk);
                cycles++;
            end
            front_cycles = cycles;
            chest_max = (chest_cycles > chest_max) ? chest_cycles : chest_max;
            front_max = (front_cycles > front_max) ? front_cycles : front_max;
            front_min = (front_cycles < front_min) ? front_cycles : front_min;
            if (cycles >= TIMEOUT) begin
                $display("ERROR burst %0d timed out", burst);
                errors++;
            end
            if (writes_seen != 1 || last_write_address != vectors[base + 1][15:8]) begin
                $display("ERROR burst %0d: %0d statistics writes, last to %0d", burst, writes_seen, last_write_address);
                errors++;
            end

            // results must hold after done
            repeat (1 + $urandom_range(0, 6)) @(negedge clk);
            check_results(burst, base);
        end

        $display("bursts: %0d", burst_count);
        $display("chest cycles, start to done: %0d at most", chest_max);
        $display("front end cycles, chest start to irc done: %0d to %0d (budget %0d)", front_min, front_max, FRONT_END_BUDGET);
        if (front_max > FRONT_END_BUDGET) begin
            $display("ERROR front end over budget");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
