module tb_trellis;

    parameter int BMU_COUNT = 8;

    localparam int STEP_CYCLES = 16 / BMU_COUNT;
    localparam int STEPS = 148;
    localparam int RECORD_WORDS = 946;
    localparam int SAMPLE_BASE = 42;
    localparam int SURVIVOR_BASE = 354;
    localparam int SCALED_BASE = 650;
    localparam int CYCLE_LIMIT = STEPS * STEP_CYCLES + 40;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // VECTORS
    logic [31:0] vectors [1 << 19];
    int          burst_count;
    int          base;

    // DESIGN
    logic                    start;
    logic [3:0]              window;
    logic [14:0]             gain0;
    logic [14:0]             gain1;
    logic [12:0]             l10_re;
    logic [12:0]             l10_im;
    logic [4:0]              table_shift;
    logic [319:0]            table_base;
    logic [39:0]             table_tap4;
    logic                    smp_read;
    logic [7:0]              smp_index;
    logic [31:0]             smp_data0;
    logic [31:0]             smp_data1;
    logic                    sample_valid;
    logic [39:0]             sample;
    logic                    metric_valid;
    logic [1:0]              metric_phase;
    logic [BMU_COUNT*24-1:0] metrics;
    logic                    srv_write;
    logic [7:0]              srv_step;
    logic [31:0]             srv_write_data0;
    logic [31:0]             srv_write_data1;
    logic                    done;

    eq_whiten #(.BMU_COUNT(BMU_COUNT)) u_whiten (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .half(1'b0),
        .window(window),
        .gain0(gain0),
        .gain1(gain1),
        .l10_re(l10_re),
        .l10_im(l10_im),
        .table_shift(table_shift),
        .smp_read(smp_read),
        .smp_index(smp_index),
        .smp_data0(smp_data0),
        .smp_data1(smp_data1),
        .sample_valid(sample_valid),
        .sample(sample)
    );

    eq_bmu_array #(.BMU_COUNT(BMU_COUNT)) u_bmu_array (
        .clk(clk),
        .rst_n(rst_n),
        .sample_valid(sample_valid),
        .sample(sample),
        .table_base(table_base),
        .table_tap4(table_tap4),
        .metric_valid(metric_valid),
        .metric_phase(metric_phase),
        .metrics(metrics)
    );

    eq_acs #(.BMU_COUNT(BMU_COUNT)) u_acs (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .metric_valid(metric_valid),
        .metric_phase(metric_phase),
        .metrics(metrics),
        .srv_write(srv_write),
        .srv_step(srv_step),
        .srv_write_data0(srv_write_data0),
        .srv_write_data1(srv_write_data1),
        .done(done)
    );

    // SAMPLE MEMORY
    // Read data appears three cycles after the request and holds until the next read.
    logic [31:0] sample_memory0 [256];
    logic [31:0] sample_memory1 [256];
    logic        read_stage1;
    logic        read_stage2;
    logic [7:0]  index_stage1;
    logic [7:0]  index_stage2;

    always_ff @(posedge clk) begin
        read_stage1 <= smp_read;
        index_stage1 <= smp_index;
        read_stage2 <= read_stage1;
        index_stage2 <= index_stage1;
        if (read_stage2) begin
            smp_data0 <= sample_memory0[index_stage2];
            smp_data1 <= sample_memory1[index_stage2];
        end
    end

    // CHECKERS
    int errors = 0;
    int reads;
    int samples;
    int writes;
    int done_count;

    task automatic report(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && smp_read) begin
            if (smp_index != 8'(int'(window) + reads)) begin
                report($sformatf("read %0d at index %0d, expected %0d", reads, smp_index, int'(window) + reads));
            end
            reads++;
        end
        if (rst_n && sample_valid) begin
            logic [39:0] expected;
            expected = {vectors[base + SCALED_BASE + 2*samples + 1][7:0], vectors[base + SCALED_BASE + 2*samples]};
            if (sample !== expected) begin
                report($sformatf("sample %0d is %010x, expected %010x", samples, sample, expected));
            end
            samples++;
        end
        if (rst_n && srv_write) begin
            if (int'(srv_step) != writes) begin
                report($sformatf("write %0d at step %0d", writes, srv_step));
            end
            if (srv_write_data0 !== vectors[base + SURVIVOR_BASE + 2*writes]
                    || srv_write_data1 !== vectors[base + SURVIVOR_BASE + 2*writes + 1]) begin
                report($sformatf("step %0d survivors %08x %08x, expected %08x %08x", writes,
                                 srv_write_data1, srv_write_data0,
                                 vectors[base + SURVIVOR_BASE + 2*writes + 1],
                                 vectors[base + SURVIVOR_BASE + 2*writes]));
            end
            writes++;
        end
        if (rst_n && done) begin
            done_count++;
        end
    end

    // BURSTS
    int cycles;
    int first_cycles = -1;
    int seed = 1;

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= file given");
        end
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $readmemh(path, vectors);
        burst_count = int'(vectors[0]);
        if (burst_count < 1 || burst_count * RECORD_WORDS + 1 > (1 << 19)) begin
            $fatal(1, "bad burst count %0d in %s", burst_count, path);
        end

        start = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int burst = 0; burst < burst_count; burst++) begin
            base = 1 + burst * RECORD_WORDS;
            window = vectors[base][3:0];
            gain0 = vectors[base + 1][14:0];
            gain1 = vectors[base + 2][14:0];
            l10_re = vectors[base + 3][12:0];
            l10_im = vectors[base + 4][12:0];
            table_shift = vectors[base + 5][4:0];
            for (int entry = 0; entry < 16; entry++) begin
                table_base[entry*20 +: 10] = vectors[base + 6 + 2*entry][9:0];
                table_base[entry*20+10 +: 10] = vectors[base + 7 + 2*entry][9:0];
            end
            for (int antenna = 0; antenna < 2; antenna++) begin
                table_tap4[antenna*20 +: 10] = vectors[base + 38 + 2*antenna][9:0];
                table_tap4[antenna*20+10 +: 10] = vectors[base + 39 + 2*antenna][9:0];
            end
            for (int n = 0; n < 256; n++) begin
                sample_memory0[n] = n < 156 ? vectors[base + SAMPLE_BASE + 2*n] : 32'hdeadbeef;
                sample_memory1[n] = n < 156 ? vectors[base + SAMPLE_BASE + 2*n + 1] : 32'hdeadbeef;
            end
            reads = 0;
            samples = 0;
            writes = 0;
            done_count = 0;

            repeat ($urandom_range(4)) @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;

            // cycle 0 holds the start pulse, so the count ends on the cycle that holds done
            cycles = 1;
            while (!done && cycles <= CYCLE_LIMIT) begin
                @(negedge clk);
                cycles++;
            end
            @(negedge clk);

            if (cycles > CYCLE_LIMIT) begin
                report($sformatf("burst %0d: no done within %0d cycles", burst, CYCLE_LIMIT));
            end
            if (first_cycles < 0) begin
                first_cycles = cycles;
            end else if (cycles != first_cycles) begin
                report($sformatf("burst %0d took %0d cycles, the first took %0d", burst, cycles, first_cycles));
            end
            if (reads != STEPS || samples != STEPS || writes != STEPS || done_count != 1) begin
                report($sformatf("burst %0d: %0d reads, %0d samples, %0d writes, %0d done pulses",
                                 burst, reads, samples, writes, done_count));
            end
        end

        if (errors != 0) begin
            $fatal(1, "FAIL trellis BMU_COUNT=%0d bursts=%0d errors=%0d", BMU_COUNT, burst_count, errors);
        end
        $display("PASS trellis BMU_COUNT=%0d bursts=%0d start_to_done=%0d limit=%0d",
                 BMU_COUNT, burst_count, first_cycles, CYCLE_LIMIT);
        $finish;
    end

endmodule
