module tb_traceback;

    localparam int STEPS = 148;
    localparam int RECORD_WORDS = 331;
    localparam int SURVIVOR_BASE = 5;
    localparam int BEAT_BASE = 301;
    localparam int FIRST_BEAT_CYCLES = 147;
    localparam int CYCLE_LIMIT = 5000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // VECTORS
    logic [31:0] vectors [1 << 18];
    int          burst_count;
    int          base;

    // DESIGN
    logic        start;
    logic        half;
    logic [4:0]  carrier;
    logic [2:0]  slot;
    logic [3:0]  timing;
    logic [7:0]  snr;
    logic        srv_read;
    logic [7:0]  srv_read_step;
    logic [31:0] srv_data0;
    logic [31:0] srv_data1;
    logic        sb_valid;
    logic        sb_ready;
    logic        sb_first;
    logic        sb_last;
    logic [47:0] sb_soft;
    logic [4:0]  sb_carrier;
    logic [2:0]  sb_slot;
    logic [3:0]  sb_timing;
    logic [7:0]  sb_snr;
    logic        busy;

    eq_traceback u_traceback (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .half(half),
        .carrier(carrier),
        .slot(slot),
        .timing(timing),
        .snr(snr),
        .srv_read(srv_read),
        .srv_read_step(srv_read_step),
        .srv_data0(srv_data0),
        .srv_data1(srv_data1),
        .sb_valid(sb_valid),
        .sb_ready(sb_ready),
        .sb_first(sb_first),
        .sb_last(sb_last),
        .sb_soft(sb_soft),
        .sb_carrier(sb_carrier),
        .sb_slot(sb_slot),
        .sb_timing(sb_timing),
        .sb_snr(sb_snr),
        .busy(busy)
    );

    // SURVIVOR MEMORY
    // The unit gives the step and the bench adds the half, as the top will.
    logic [31:0] survivor_memory0 [512];
    logic [31:0] survivor_memory1 [512];
    logic        read_stage1;
    logic        read_stage2;
    logic [8:0]  address_stage1;
    logic [8:0]  address_stage2;

    always_ff @(posedge clk) begin
        read_stage1 <= srv_read;
        address_stage1 <= {half, srv_read_step};
        read_stage2 <= read_stage1;
        address_stage2 <= address_stage1;
        if (read_stage2) begin
            srv_data0 <= survivor_memory0[address_stage2];
            srv_data1 <= survivor_memory1[address_stage2];
        end
    end

    // DECODER READY
    // 0 always ready, 1 random, 2 toggling every cycle, 3 rarely ready, 4 random with a core reset
    int ready_mode;

    always @(posedge clk) begin
        case (ready_mode)
            0: sb_ready <= 1'b1;
            1: sb_ready <= 1'($urandom_range(1));
            2: sb_ready <= !sb_ready;
            3: sb_ready <= $urandom_range(9) == 0;
            default: sb_ready <= 1'($urandom_range(1));
        endcase
    end

    // CHECKERS
    int          errors = 0;
    int          beats;
    int          reads;
    logic        held_valid = 1'b0;
    logic [67:0] held_outputs;
    logic [67:0] outputs;

    assign outputs = {sb_first, sb_last, sb_soft, sb_carrier, sb_slot, sb_timing, sb_snr};

    task automatic report(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, message);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && srv_read) begin
            if (int'(srv_read_step) != STEPS - 1 - reads) begin
                report($sformatf("read %0d of step %0d", reads, srv_read_step));
            end
            reads++;
        end
        if (rst_n && held_valid && (!sb_valid || outputs !== held_outputs)) begin
            report($sformatf("beat %0d changed or was withdrawn before it was accepted", beats));
        end
        if (rst_n && sb_valid && sb_ready) begin
            logic [47:0] expected;
            expected = {vectors[base + BEAT_BASE + 2*beats + 1][15:0], vectors[base + BEAT_BASE + 2*beats]};
            if (beats >= 15) begin
                report("more than 15 beats");
            end else if (sb_soft !== expected || sb_first !== (beats == 0) || sb_last !== (beats == 14)) begin
                report($sformatf("beat %0d soft %012x first %b last %b, expected %012x", beats,
                                 sb_soft, sb_first, sb_last, expected));
            end
            if (sb_carrier !== carrier || sb_slot !== slot || sb_timing !== timing || sb_snr !== snr) begin
                report($sformatf("beat %0d metadata %0d %0d %0d %0d", beats, sb_carrier, sb_slot, sb_timing, sb_snr));
            end
            if (!busy) begin
                report($sformatf("busy low at beat %0d", beats));
            end
            beats++;
        end
        held_valid <= rst_n && sb_valid && !sb_ready;
        held_outputs <= outputs;
    end

    // BURSTS
    int cycles;
    int first_beat;
    int reset_beat;
    int seed = 1;
    int resets = 0;
    int ready_cycles = -1;

    initial begin
        string path;
        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= file given");
        end
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $readmemh(path, vectors);
        burst_count = int'(vectors[0]);
        if (burst_count < 1 || burst_count * RECORD_WORDS + 1 > (1 << 18)) begin
            $fatal(1, "bad burst count %0d in %s", burst_count, path);
        end

        start = 1'b0;
        ready_mode = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int burst = 0; burst < burst_count; burst++) begin
            base = 1 + burst * RECORD_WORDS;
            carrier = vectors[base][4:0];
            slot = vectors[base + 1][2:0];
            timing = vectors[base + 2][3:0];
            snr = vectors[base + 3][7:0];
            half = vectors[base + 4][0];
            for (int step = 0; step < STEPS; step++) begin
                survivor_memory0[{vectors[base + 4][0], 8'(step)}] = vectors[base + SURVIVOR_BASE + 2*step];
                survivor_memory1[{vectors[base + 4][0], 8'(step)}] = vectors[base + SURVIVOR_BASE + 2*step + 1];
            end
            // the other half holds stale data that a wrong address would pick up
            for (int step = 0; step < 256; step++) begin
                survivor_memory0[{!vectors[base + 4][0], 8'(step)}] = $urandom();
                survivor_memory1[{!vectors[base + 4][0], 8'(step)}] = $urandom();
            end
            ready_mode = burst % 5;
            reset_beat = ready_mode == 4 ? $urandom_range(14) : 99;
            beats = 0;
            reads = 0;
            first_beat = -1;

            repeat ($urandom_range(3)) @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;

            // cycle 0 holds the start pulse and each pass looks at one later cycle
            cycles = 1;
            do begin
                if (first_beat < 0 && sb_valid) begin
                    first_beat = cycles;
                end
                if (!busy && beats != 15) begin
                    report($sformatf("burst %0d: busy low after %0d beats", burst, beats));
                end

                // core reset in mid-stream, asserted between clock edges
                if (beats == reset_beat && sb_valid) begin
                    #2 rst_n = 1'b0;
                    #1;
                    if (sb_valid || busy || srv_read) begin
                        report($sformatf("burst %0d: outputs still active in reset", burst));
                    end
                    repeat (3) @(negedge clk);
                    #2 rst_n = 1'b1;
                    resets++;
                end
                @(negedge clk);
                cycles++;
            end while (busy && rst_n && cycles <= CYCLE_LIMIT);
            @(negedge clk);
            if (sb_valid) begin
                report($sformatf("burst %0d: sb_valid high after the last beat", burst));
            end

            if (cycles > CYCLE_LIMIT) begin
                report($sformatf("burst %0d: still busy after %0d cycles", burst, CYCLE_LIMIT));
            end
            if (first_beat != FIRST_BEAT_CYCLES && reset_beat == 99) begin
                report($sformatf("burst %0d: first beat in cycle %0d", burst, first_beat));
            end
            if (reset_beat == 99 && (beats != 15 || reads != STEPS - 6)) begin
                report($sformatf("burst %0d: %0d beats, %0d reads", burst, beats, reads));
            end
            if (reset_beat != 99 && beats != reset_beat) begin
                report($sformatf("burst %0d: %0d beats before the reset at beat %0d", burst, beats, reset_beat));
            end
            if (ready_mode == 0 && ready_cycles < 0) begin
                ready_cycles = cycles;
            end
        end

        if (errors != 0) begin
            $fatal(1, "FAIL traceback bursts=%0d errors=%0d", burst_count, errors);
        end
        $display("PASS traceback bursts=%0d resets=%0d first_beat=%0d start_to_idle_ready=%0d",
                 burst_count, resets, FIRST_BEAT_CYCLES, ready_cycles);
        $finish;
    end

endmodule
