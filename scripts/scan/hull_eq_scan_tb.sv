`timescale 1ns/1ps

module hull_eq_scan_tb;

    // CHAIN_COUNT, LONGEST, chain_length, chain_inverted and check_contents come from the traced chains.
    `include "scan_chains.svh"

    localparam real SCAN_PERIOD = 50.0;     // 20 MHz on both clock ports
    localparam int WALK_BITS = 128;
    localparam int RANDOM_BITS = 256;
    localparam int SHIFT_CYCLES = LONGEST + WALK_BITS + RANDOM_BITS;
    localparam int CONTENTS_INTERVAL = 8;
    localparam int REPORT_LIMIT = 20;

    // DESIGN PORTS
    logic        clk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        rx_ready;
    logic        sb_valid;
    logic        sb_first;
    logic        sb_last;
    logic [47:0] sb_soft;
    logic [4:0]  sb_carrier;
    logic [2:0]  sb_slot;
    logic [3:0]  sb_timing;
    logic [7:0]  sb_snr;

    // Resets stay high because scan_mode bypasses both synchronizers. Functional inputs stay at 0.
    hull_eq dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (clk),
        .presetn     (1'b1),
        .rx_valid    (1'b0),
        .rx_ready    (rx_ready),
        .rx_last     (1'b0),
        .rx_i0       (12'd0),
        .rx_q0       (12'd0),
        .rx_i1       (12'd0),
        .rx_q1       (12'd0),
        .rx_carrier  (5'd0),
        .rx_slot     (3'd0),
        .rx_tsc      (3'd0),
        .sb_valid    (sb_valid),
        .sb_ready    (1'b0),
        .sb_first    (sb_first),
        .sb_last     (sb_last),
        .sb_soft     (sb_soft),
        .sb_carrier  (sb_carrier),
        .sb_slot     (sb_slot),
        .sb_timing   (sb_timing),
        .sb_snr      (sb_snr),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #(SCAN_PERIOD / 2.0) clk = ~clk;

    // PATTERNS
    // A walking one and a walking zero through bytes, then random bits, different in every chain.
    logic [SHIFT_CYCLES-1:0] stream [CHAIN_COUNT];
    logic [SHIFT_CYCLES-1:0] observed [CHAIN_COUNT];

    initial begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            for (int t = 0; t < SHIFT_CYCLES; t++) begin
                if (t < WALK_BITS / 2) begin
                    stream[chain][t] = (t % 8) == ((t / 8 + chain) % 8);
                end else if (t < WALK_BITS) begin
                    stream[chain][t] = (t % 8) != ((t / 8 + chain) % 8);
                end else begin
                    stream[chain][t] = $urandom % 2;
                end
            end
        end
    end

    // CONTENTS AGAINST THE LISTING
    int contents_errors = 0;

    task automatic check_flop(input int chain, input int position, input string name, input logic value,
                              input logic inverted, input int t);
        logic expected;
        expected = stream[chain][t-1-position] ^ inverted;
        if (value !== expected) begin
            contents_errors++;
            if (contents_errors <= REPORT_LIMIT) begin
                $display("chain %0d position %0d (%s) holds %b after %0d shifts, expected %b",
                         chain, position, name, value, t, expected);
            end
        end
    endtask

    // SHIFT
    // The scan inputs change and scan_out is sampled at the falling edge, half a period from
    // every capture. After t rising edges, scan_out[k] must show the bit sent chain_length[k] edges before.
    int mismatches [CHAIN_COUNT];
    int failed = 0;

    initial begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            mismatches[chain] = 0;
        end
        #1;

        for (int t = 0; t < SHIFT_CYCLES; t++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                observed[chain][t] = scan_out[chain] ^ chain_inverted[chain];
                if (t >= chain_length[chain] && observed[chain][t] !== stream[chain][t-chain_length[chain]]) begin
                    mismatches[chain]++;
                end
            end
            if (t >= LONGEST && (t - LONGEST) % CONTENTS_INTERVAL == 0) begin
                check_contents(t);
            end
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                scan_in[chain] = stream[chain][t];
            end
        end

        // REPORT
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (mismatches[chain] == 0) begin
                $display("chain %0d: %0d flops, pattern out after %0d shifts, %0d bits compared",
                         chain, chain_length[chain], chain_length[chain], SHIFT_CYCLES - chain_length[chain]);
            end else begin
                failed++;
                $display("chain %0d: %0d flops, %0d of %0d bits wrong, %s", chain, chain_length[chain],
                         mismatches[chain], SHIFT_CYCLES - chain_length[chain], actual_delay(chain));
            end
        end
        $display("%0d contents errors in %0d checks of every flop", contents_errors,
                 (SHIFT_CYCLES - 1 - LONGEST) / CONTENTS_INTERVAL + 1);
        if (failed == 0 && contents_errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

    // The delay at which scan_out matches the stream from then on, to tell a short chain from a broken one.
    function automatic string actual_delay(input int chain);
        for (int delay = 1; delay < SHIFT_CYCLES - WALK_BITS; delay++) begin
            bit match;
            match = 1'b1;
            for (int t = delay; t < SHIFT_CYCLES; t++) begin
                if (observed[chain][t] !== stream[chain][t-delay]) begin
                    match = 1'b0;
                end
            end
            if (match) begin
                return $sformatf("the pattern comes out after %0d shifts", delay);
            end
        end
        return "the pattern never comes out whole";
    endfunction

endmodule
