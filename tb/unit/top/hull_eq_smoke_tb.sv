`timescale 1ns/1ps

module hull_eq_smoke_tb;

    localparam real CLK_PERIOD = 12.82;
    localparam real PCLK_PERIOD = 25.0;
    localparam int BEATS = 156;

    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] CTRL_ADDRESS = 12'h004;
    localparam logic [11:0] AVERAGING_ADDRESS = 12'h008;
    localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
    localparam logic [11:0] BURSTS_IN_ADDRESS = 12'h010;
    localparam logic [11:0] BURSTS_OUT_ADDRESS = 12'h014;
    localparam logic [11:0] FRAMING_ADDRESS = 12'h018;
    localparam logic [11:0] DISCARDED_ADDRESS = 12'h01C;
    localparam logic [11:0] TSC_ADDRESS = 12'h020;

    localparam logic [25:0] DEFAULT_TSC [8] = '{
        26'h0970897, 26'h0b778b7, 26'h10ee90e, 26'h11ed11e,
        26'h06b906b, 26'h13ac13a, 26'h29f629f, 26'h3bc4bbc
    };

    // DUT
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        rx_valid = 1'b0;
    logic        rx_ready;
    logic        rx_last = 1'b0;
    logic [11:0] rx_i0 = '0;
    logic [11:0] rx_q0 = '0;
    logic [11:0] rx_i1 = '0;
    logic [11:0] rx_q1 = '0;
    logic [4:0]  rx_carrier = '0;
    logic [2:0]  rx_slot = '0;
    logic [2:0]  rx_tsc = '0;
    logic        sb_valid;
    logic        sb_ready = 1'b1;
    logic        sb_first;
    logic        sb_last;
    logic [47:0] sb_soft;
    logic [4:0]  sb_carrier;
    logic [2:0]  sb_slot;
    logic [3:0]  sb_timing;
    logic [7:0]  sb_snr;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [7:0]  scan_out;

    hull_eq dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .rx_valid    (rx_valid),
        .rx_ready    (rx_ready),
        .rx_last     (rx_last),
        .rx_i0       (rx_i0),
        .rx_q0       (rx_q0),
        .rx_i1       (rx_i1),
        .rx_q1       (rx_q1),
        .rx_carrier  (rx_carrier),
        .rx_slot     (rx_slot),
        .rx_tsc      (rx_tsc),
        .sb_valid    (sb_valid),
        .sb_ready    (sb_ready),
        .sb_first    (sb_first),
        .sb_last     (sb_last),
        .sb_soft     (sb_soft),
        .sb_carrier  (sb_carrier),
        .sb_slot     (sb_slot),
        .sb_timing   (sb_timing),
        .sb_snr      (sb_snr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    always #(CLK_PERIOD / 2) clk = !clk;

    initial begin
        #3.7;
        forever #(PCLK_PERIOD / 2) pclk = !pclk;
    end

    // CHECKING
    int errors = 0;
    int apb_waits;

    task automatic fail(input string message);
        errors++;
        $display("SMOKE FAIL at %0t: %s", $time, message);
    endtask

    // APB
    // Stimulus changes on the falling edge and outputs are sampled there too, away from the DUT's edge.
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, input bit immediate = 0);
        if (!immediate) begin
            @(negedge pclk);
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        apb_waits = 0;
        while (!apb_pready) begin
            apb_waits++;
            if (apb_waits > 200) begin
                fail($sformatf("APB access to %h never completes", address));
                break;
            end
            @(negedge pclk);
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0,
                             input bit immediate = 0);
        logic [31:0] unused;
        logic        error;
        apb_access(1'b1, address, data, unused, error, immediate);
        if (error !== expect_error) begin
            fail($sformatf("write %h: pslverr %b, expected %b", address, error, expect_error));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error = 1'b0,
                            input bit immediate = 0);
        logic error;
        apb_access(1'b0, address, 32'd0, data, error, immediate);
        if (error !== expect_error) begin
            fail($sformatf("read %h: pslverr %b, expected %b", address, error, expect_error));
        end
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input bit immediate = 0);
        logic [31:0] data;
        apb_read(address, data, 1'b0, immediate);
        if (data !== expected) begin
            fail($sformatf("read %h = %h, expected %h", address, data, expected));
        end
    endtask

    task automatic wait_core_ready();
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            apb_read(STATUS_ADDRESS, status);
            polls++;
        end while ((status[0] !== 1'b1 || status[1] !== 1'b0) && polls < 400);
        if (polls >= 400) begin
            fail("core never reports ready");
        end
    endtask

    task automatic wait_transfer_done();
        logic [31:0] status;
        int          polls;
        polls = 0;
        do begin
            apb_read(STATUS_ADDRESS, status);
            polls++;
        end while (status[1] !== 1'b0 && polls < 100);
    endtask

    // Counters are copied every few hundred ns, so wait past one copy before reading them.
    task automatic expect_counters(input int bursts_in, input int bursts_out, input int framing, input int discarded);
        #1200;
        apb_expect(BURSTS_IN_ADDRESS, bursts_in);
        apb_expect(BURSTS_OUT_ADDRESS, bursts_out);
        apb_expect(FRAMING_ADDRESS, framing);
        apb_expect(DISCARDED_ADDRESS, discarded);
    endtask

    // EXPECTED OUTPUT
    // Random bursts are checked on their tags and framing only. Bursts of the model's
    // history-free case file, sent to fresh contexts, are checked bit for bit.
    logic [25:0] tsc_register [8];
    logic [2:0]  ctrl_register;

    typedef struct {
        logic [4:0]  carrier;
        logic [2:0]  slot;
        logic [3:0]  timing;
        logic [7:0]  snr;
        logic [47:0] beats [15];
        bit          exact;
    } expected_t;

    expected_t expected_queue [$];
    int        bursts_sent;
    int        framing_sent;
    int        discarded_sent;
    int        bursts_received;

    // BURST SOURCE
    typedef enum {GOOD, SHORT, LONG, BAD_CARRIER, TAG_CHANGE} burst_kind_t;

    bit source_abort;

    task automatic send_beat(input logic last, input logic [4:0] carrier, input logic [2:0] slot, input logic [2:0] tsc,
                             input logic [47:0] data);
        rx_valid = 1'b1;
        rx_last = last;
        rx_carrier = carrier;
        rx_slot = slot;
        rx_tsc = tsc;
        {rx_q1, rx_i1, rx_q0, rx_i0} = data;
        while (!rx_ready && !source_abort) begin
            @(negedge clk);
        end
        @(negedge clk);
        rx_valid = 1'b0;
        if ($urandom_range(0, 7) == 0) begin
            repeat ($urandom_range(1, 3)) @(negedge clk);
        end
    endtask

    task automatic send_burst(input burst_kind_t kind, input logic [4:0] carrier, input logic [2:0] slot, input logic [2:0] tsc);
        int        length;
        expected_t expected;
        length = (kind == SHORT) ? 100 : (kind == LONG) ? BEATS + 3 : BEATS;
        if (kind == GOOD && ctrl_register[0]) begin
            expected.exact = 0;
            expected.carrier = carrier;
            expected.slot = slot;
            expected_queue.push_back(expected);
            bursts_sent++;
        end else if (kind == GOOD) begin
            discarded_sent++;
        end else begin
            framing_sent++;
        end

        @(negedge clk);
        for (int n = 0; n < length && !source_abort; n++) begin
            logic       last;
            logic [2:0] beat_slot;
            last = (n == length - 1);
            beat_slot = (kind == TAG_CHANGE && n >= 50) ? slot + 3'd1 : slot;
            send_beat(last, (kind == BAD_CARRIER) ? 5'd24 + 5'(slot) : carrier, beat_slot, tsc, {$urandom, $urandom});
        end
    endtask

    // MODEL CASES
    localparam int CASE_HEADER_WORDS = 8;
    localparam int CASE_BURST_WORDS = 192;
    localparam int CASE_SOFT_OFFSET = 161;
    localparam int CASE_META_OFFSET = 176;
    localparam int CASE_TSC_OFFSET = 189;

    logic [63:0] case_words [CASE_HEADER_WORDS + 40 * CASE_BURST_WORDS];

    // Registers as the case's configuration field says: CTRL, AVERAGING and one training code.
    task automatic configure_for_case(input int index, input bit immediate = 0);
        logic [63:0] header;
        header = case_words[CASE_HEADER_WORDS + index * CASE_BURST_WORDS];
        if (header[52]) begin
            tsc_register[header[50:48]] = case_words[CASE_HEADER_WORDS + index * CASE_BURST_WORDS + CASE_TSC_OFFSET][25:0];
            apb_write(TSC_ADDRESS + 12'(4 * header[50:48]), {6'd0, tsc_register[header[50:48]]}, 1'b0, immediate);
        end
        apb_write(CTRL_ADDRESS, {29'd0, header[34:32]});
        apb_write(AVERAGING_ADDRESS, {25'd0, header[42:40], 1'b0, header[38:36]});
        ctrl_register = header[34:32];
    endtask

    task automatic send_case_burst(input int index);
        int          base;
        logic [63:0] header;
        logic [63:0] meta;
        expected_t   expected;
        base = CASE_HEADER_WORDS + index * CASE_BURST_WORDS;
        header = case_words[base];
        meta = case_words[base + CASE_META_OFFSET];
        expected.exact = 1;
        expected.carrier = header[4:0];
        expected.slot = header[10:8];
        expected.timing = meta[15:12];
        expected.snr = meta[23:16];
        for (int k = 0; k < 15; k++) begin
            expected.beats[k] = case_words[base + CASE_SOFT_OFFSET + k][47:0];
        end
        expected_queue.push_back(expected);
        bursts_sent++;
        @(negedge clk);
        for (int n = 0; n < int'(header[23:16]) && !source_abort; n++) begin
            logic [63:0] word;
            word = case_words[base + 1 + n];
            send_beat(word[59], word[52:48], word[55:53], word[58:56], word[47:0]);
        end
    endtask

    // SOFT OUTPUT MONITOR
    int          beat_number;
    bit          in_burst;
    expected_t   current;
    logic [47:0] held_soft;
    logic        held_valid;
    bit          random_ready;

    always @(posedge clk) begin
        if (random_ready) begin
            sb_ready <= $urandom_range(0, 1);
        end
    end

    always @(posedge clk) begin
        // Valid and data stay stable until accepted
        if (held_valid && rst_n && (!sb_valid || sb_soft !== held_soft)) begin
            fail("sb beat changed before it was accepted");
        end
        held_valid <= sb_valid && !sb_ready;
        held_soft <= sb_soft;

        if (sb_valid && sb_ready && rst_n) begin
            if (sb_first) begin
                if (in_burst) begin
                    fail("sb_first inside a burst");
                end
                if (expected_queue.size() == 0) begin
                    fail("output burst with none expected");
                end else begin
                    current = expected_queue.pop_front();
                end
                in_burst = 1;
                beat_number = 0;
            end
            if (in_burst) begin
                if (sb_carrier !== current.carrier || sb_slot !== current.slot) begin
                    fail($sformatf("tag %0d/%0d, expected %0d/%0d", sb_carrier, sb_slot, current.carrier, current.slot));
                end
                if (current.exact && (sb_timing !== current.timing || sb_snr !== current.snr)) begin
                    fail($sformatf("timing/snr %h/%h, expected %h/%h", sb_timing, sb_snr, current.timing, current.snr));
                end
                if (!current.exact && (sb_timing > 4'd4 && sb_timing < 4'd12)) begin
                    fail($sformatf("timing %h out of range", sb_timing));
                end
                if (current.exact && sb_soft !== current.beats[beat_number]) begin
                    fail($sformatf("carrier %0d beat %0d soft %h, expected %h", sb_carrier, beat_number, sb_soft,
                                   current.beats[beat_number]));
                end
                if (sb_last !== (beat_number == 14)) begin
                    fail($sformatf("sb_last %b on beat %0d", sb_last, beat_number));
                end
                beat_number++;
                if (sb_last) begin
                    in_burst = 0;
                    bursts_received++;
                end
            end else begin
                fail("beat without sb_first");
            end
        end
    end

    // RESET PROPERTIES
    always @(posedge clk) begin
        if (!rst_n && (rx_ready !== 1'b0 || sb_valid !== 1'b0)) begin
            fail("rx_ready or sb_valid high during core reset");
        end
    end

    always @(posedge pclk) begin
        if (!presetn && apb_pready !== 1'b0) begin
            fail("apb_pready high during register-file reset");
        end
    end

    task automatic core_reset();
        source_abort = 1;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        in_burst = 0;
        expected_queue.delete();
        source_abort = 0;
        rx_valid = 1'b0;
    endtask

    task automatic wait_drained(input int expected_total);
        int cycles;
        cycles = 0;
        while ((bursts_received < expected_total || expected_queue.size() != 0) && cycles < 200000) begin
            @(posedge clk);
            cycles++;
        end
        if (cycles >= 200000) begin
            fail($sformatf("drain: %0d of %0d bursts out", bursts_received, expected_total));
        end
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] data;
        int          out_before;

        tsc_register = DEFAULT_TSC;
        ctrl_register = 3'b111;
        $readmemh("tests/cases/single.hex", case_words);

        // Both resets together
        $display("%0t: %s", $time, "Both resets together");
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        presetn <= 1'b1;
        wait_core_ready();

        // Reset values and decode
        $display("%0t: %s", $time, "Reset values and decode");
        apb_expect(ID_ADDRESS, 32'h48455131);
        apb_expect(CTRL_ADDRESS, 32'h7);
        apb_expect(AVERAGING_ADDRESS, 32'h33);
        for (int n = 0; n < 8; n++) begin
            apb_expect(TSC_ADDRESS + 12'(4 * n), {6'd0, DEFAULT_TSC[n]});
        end
        apb_expect(ID_ADDRESS | 12'h3, 32'h48455131);
        apb_read(12'h040, data, 1'b1);
        if (data !== 32'd0) begin
            fail("unmapped read is not 0");
        end
        apb_write(12'hFFC, 32'hFFFF_FFFF, 1'b1);
        apb_write(ID_ADDRESS, 32'h0, 1'b1);
        apb_write(BURSTS_IN_ADDRESS, 32'h5, 1'b1);
        apb_expect(ID_ADDRESS, 32'h48455131);
        apb_read(ID_ADDRESS, data);
        if (apb_waits != 1) begin
            fail($sformatf("read took %0d wait states", apb_waits));
        end

        // Model cases with the reset configuration
        $display("%0t: %s", $time, "Model cases with the reset configuration");
        random_ready = 1;
        for (int b = 0; b < 8; b++) begin
            send_case_burst(b);
        end
        wait_drained(bursts_sent);

        // Configuration, then a configuration write held behind a running transfer
        $display("%0t: %s", $time, "Configuration, then a held write");
        for (int n = 0; n < 8; n++) begin
            tsc_register[n] = 26'($urandom);
            apb_write(TSC_ADDRESS + 12'(4 * n), {6'h3F, tsc_register[n]});
        end
        apb_write(AVERAGING_ADDRESS, 32'hFFFF_FF25);
        apb_write(CTRL_ADDRESS, 32'h3);
        ctrl_register = 3'b011;
        if (apb_waits < 2 || apb_waits > 16) begin
            fail($sformatf("held write took %0d wait states", apb_waits));
        end
        $display("held configuration write: %0d wait states", apb_waits);
        wait_transfer_done();
        apb_expect(AVERAGING_ADDRESS, 32'h25);
        apb_expect(CTRL_ADDRESS, 32'h3);
        apb_expect(TSC_ADDRESS + 12'd20, {6'd0, tsc_register[5]});

        // Traffic with a random decoder
        $display("%0t: %s", $time, "Traffic with a random decoder");
        for (int b = 0; b < 6; b++) begin
            send_burst(GOOD, 5'($urandom_range(0, 23)), 3'($urandom), 3'($urandom));
        end
        wait_drained(bursts_sent);
        expect_counters(bursts_sent, bursts_received, framing_sent, discarded_sent);

        // Framing errors between good bursts, and a burst while disabled
        $display("%0t: %s", $time, "Framing errors and a disabled burst");
        send_burst(SHORT, 5'd3, 3'd1, 3'd2);
        send_burst(GOOD, 5'd3, 3'd1, 3'd2);
        send_burst(LONG, 5'd4, 3'd2, 3'd3);
        send_burst(GOOD, 5'd4, 3'd2, 3'd3);
        send_burst(BAD_CARRIER, 5'd5, 3'd3, 3'd4);
        send_burst(GOOD, 5'd5, 3'd3, 3'd4);
        send_burst(TAG_CHANGE, 5'd6, 3'd4, 3'd5);
        send_burst(GOOD, 5'd23, 3'd7, 3'd7);
        wait_drained(bursts_sent);
        apb_write(CTRL_ADDRESS, 32'h6);
        ctrl_register = 3'b110;
        wait_transfer_done();
        send_burst(GOOD, 5'd1, 3'd1, 3'd1);
        apb_write(CTRL_ADDRESS, 32'h7);
        ctrl_register = 3'b111;
        wait_transfer_done();
        send_burst(GOOD, 5'd1, 3'd1, 3'd1);
        wait_drained(bursts_sent);
        expect_counters(bursts_sent, bursts_received, framing_sent, discarded_sent);

        // Decoder stall over several burst intervals
        $display("%0t: %s", $time, "Decoder stall");
        random_ready = 0;
        sb_ready <= 1'b0;
        out_before = bursts_received;
        fork
            begin
                for (int b = 0; b < 6; b++) begin
                    send_burst(GOOD, 5'($urandom_range(0, 23)), 3'($urandom), 3'($urandom));
                end
            end
            begin
                repeat (6000) @(posedge clk);
                if (bursts_received != out_before) begin
                    fail("output while the decoder was stalled");
                end
                random_ready = 1;
            end
        join
        wait_drained(bursts_sent);

        // Core reset alone in mid-burst. The register file keeps the configuration of case 36
        // (a rewritten training code, IRC off), and the first burst after the reset uses it.
        $display("%0t: %s", $time, "Core reset alone");
        configure_for_case(36);
        wait_transfer_done();
        fork
            begin
                send_burst(GOOD, 5'd9, 3'd2, 3'd6);
            end
            begin
                repeat (60) @(negedge clk);
                core_reset();
            end
        join
        bursts_sent = 0;
        bursts_received = 0;
        framing_sent = 0;
        discarded_sent = 0;
        @(negedge clk);
        if (rx_ready) begin
            fail("rx_ready high in the first cycle after core reset");
        end
        wait_core_ready();
        send_case_burst(36);
        wait_drained(bursts_sent);
        expect_counters(bursts_sent, bursts_received, 0, 0);

        // Register-file reset alone during model bursts: the core keeps running on its
        // staging set, which holds the reset values for every code these bursts use.
        $display("%0t: %s", $time, "Register-file reset alone");
        configure_for_case(8);
        for (int n = 0; n < 7; n++) begin
            tsc_register[n] = DEFAULT_TSC[n];
            apb_write(TSC_ADDRESS + 12'(4 * n), {6'd0, DEFAULT_TSC[n]});
        end
        tsc_register[7] = 26'h2AAAAAA;
        apb_write(TSC_ADDRESS + 12'd28, {6'd0, tsc_register[7]});
        wait_transfer_done();
        fork
            begin
                for (int b = 8; b < 12; b++) begin
                    send_case_burst(b);
                end
            end
            begin
                repeat (150) @(negedge pclk);
                presetn = 1'b0;
                repeat (6) @(negedge pclk);
                presetn = 1'b1;
                apb_expect(TSC_ADDRESS + 12'd28, {6'd0, DEFAULT_TSC[7]}, 1);
                $display("access in the first cycle after presetn: %0d wait states", apb_waits);
            end
        join
        tsc_register = DEFAULT_TSC;
        wait_drained(bursts_sent);
        wait_transfer_done();
        apb_expect(AVERAGING_ADDRESS, 32'h33);

        // Both resets together, with a write in the first cycle after presetn. Case 36 then
        // runs on a fresh context again and must use the written code.
        $display("%0t: %s", $time, "Both resets together, then a write");
        fork
            begin
                @(negedge pclk);
                presetn = 1'b0;
                repeat (6) @(negedge pclk);
                presetn = 1'b1;
                configure_for_case(36, 1);
            end
            begin
                core_reset();
            end
        join
        bursts_sent = 0;
        bursts_received = 0;
        wait_core_ready();
        send_case_burst(36);
        wait_drained(bursts_sent);
        expect_counters(1, 1, 0, 0);

        if (errors == 0) begin
            $display("SMOKE PASS");
        end else begin
            $display("SMOKE FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("SMOKE FAIL: watchdog");
        $finish;
    end

endmodule
