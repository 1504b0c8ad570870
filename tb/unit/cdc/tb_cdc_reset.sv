// Unit bench of eq_cdc: a core reset (rst_n alone) during status rounds, with the reset reaching
// the crossing's flops at different times.
//
// Zero-delay simulation clears every flop of a reset at once, so the bench models the reset tree's
// skew by hand at one clk edge E of the core:
//   - the counters input loses half its bits 100 ps before E (the reset has reached those counter
//     flops) and the rest 100 ps after E, when core_rst_n asserts at eq_cdc;
//   - in the first kind of point, status_ack is forced to its reset value 100 ps before E (the
//     reset reaches the acknowledge one clk edge before the request synchronizer), at the edge
//     after the state where the request is synchronized, the acknowledge is high and the register
//     file's acknowledge synchronizer holds it in its first stage, before the copy;
//   - in the second kind, E is the clk edge 0 to 3 edges after the synchronized request rises.
// The register file's acknowledge synchronizer is modelled at its worst: a pulse of status_ack,
// however short, is caught by its first stage at the next pclk edge (a flop that samples a pulse
// may resolve to 1).
//
// Checks, at every pclk edge where the register file copies the snapshot:
//   - before the reset and while the core is in reset, the copy is the counters' last value
//     before the reset, with CORE_READY 1;
//   - from the first copy after the release until the counters change again, the copy is 0 with
//     CORE_READY 1;
//   - no copy is ever anything else (a word loaded while the reset clears the counters).
// And the rounds go on after each reset: a copy of the new counters follows.
`timescale 1ns / 1ps

module tb_cdc_reset;

    localparam real CLK_PERIOD = 12.82;
    localparam real PCLK_PERIOD = 25.0;
    localparam logic [63:0] BEFORE = 64'h0004_0003_0002_0001;
    localparam logic [63:0] HALF   = 64'h0004_0000_0002_0000;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         apb_rst_n = 1'b0;
    logic [63:0]  counters = '0;
    logic [2:0]   staging_ctrl;
    logic [5:0]   staging_averaging;
    logic [207:0] staging_tsc;
    logic         config_loaded;
    logic         transfer_active;
    logic         transfer_busy;
    logic         core_available;
    logic         status_core_ready;
    logic [63:0]  status_counters;

    always #(CLK_PERIOD / 2) clk = !clk;
    initial begin
        #3.7;
        forever #(PCLK_PERIOD / 2) pclk = !pclk;
    end

    eq_cdc u_dut (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .statistics_cleared (1'b1),
        .core_ready         (1'b1),
        .counters           (counters),
        .staging_ctrl       (staging_ctrl),
        .staging_averaging  (staging_averaging),
        .staging_tsc        (staging_tsc),
        .config_loaded      (config_loaded),
        .pclk               (pclk),
        .apb_rst_n          (apb_rst_n),
        .apb_awake          (1'b1),
        .config_clear       (1'b0),
        .config_write       (1'b0),
        .config_ctrl        (3'b000),
        .config_averaging   (6'h00),
        .config_tsc         ('0),
        .transfer_active    (transfer_active),
        .transfer_busy      (transfer_busy),
        .core_available     (core_available),
        .status_core_ready  (status_core_ready),
        .status_counters    (status_counters)
    );

    // WORST-CASE ACKNOWLEDGE SYNCHRONIZER
    logic pulse = 1'b0;
    int   caught = 0;

    always @(posedge u_dut.status_ack) pulse = 1'b1;

    always @(posedge pclk) begin
        #0.001;
        if (pulse && apb_rst_n && !u_dut.u_status_ack_sync.stage1) begin
            force u_dut.u_status_ack_sync.stage1 = 1'b1;
            #0.001;
            release u_dut.u_status_ack_sync.stage1;
            caught++;
        end
        pulse = u_dut.status_ack;
    end

    // COPY CHECK
    // 0: before a reset, 1: core in reset, 2: released, first copy to come, 3: released and copied 0,
    // 4: counters changed, not checked until they have had two rounds
    int          phase = 4;
    logic [63:0] expected_last;
    int          errors = 0;
    int          copies = 0;

    always @(posedge pclk) begin
        if (apb_rst_n && u_dut.status_request && u_dut.status_ack_sync) begin
            #0.002;
            copies++;
            case (phase)
                0, 1: if (status_counters !== expected_last || status_core_ready !== 1'b1) begin
                    $display("ERROR %0t: copy %h (core ready %b), expected the last value before the reset, %h",
                             $time, status_counters, status_core_ready, expected_last);
                    errors++;
                end
                2, 3: begin
                    if (status_counters !== 64'h0 || status_core_ready !== 1'b1) begin
                        $display("ERROR %0t: copy %h (core ready %b) after the release, expected 0",
                                 $time, status_counters, status_core_ready);
                        errors++;
                    end
                    phase = 3;
                end
            endcase
        end
    end

    // ONE RESET POINT
    task automatic wait_rounds(input int count);
        int seen;
        seen = copies;
        while (copies < seen + count) @(posedge pclk);
    endtask

    // Runs rounds with the counters at BEFORE, then resets the core at edge E as chosen by kind and
    // offset, holds the reset for hold_cycles clk cycles, and checks the copies up to two rounds
    // after the release.
    task automatic reset_point(input int kind, input int offset, input int hold_cycles);
        counters = BEFORE;
        phase = 4;
        expected_last = BEFORE;
        wait_rounds(3);
        phase = 0;
        wait_rounds(1);
        // each wait reads the flops just after a clk edge, and E is the edge 1 + offset later
        if (kind == 0) begin
            // the state before the copy: request synchronized, acknowledge high and in the first
            // stage of the register file's synchronizer
            do begin @(posedge clk); #0.01; end
            while (!(u_dut.status_request_sync && u_dut.status_ack
                     && u_dut.u_status_ack_sync.stage1 && !u_dut.status_ack_sync));
        end else begin
            do begin @(posedge clk); #0.01; end while (u_dut.status_request_sync);
            do begin @(posedge clk); #0.01; end while (!u_dut.status_request_sync);
            repeat (offset) @(posedge clk);
        end
        #(CLK_PERIOD - 0.11);
        counters = HALF;
        if (kind == 0) force u_dut.status_ack = 1'b0;
        #0.2;
        core_rst_n = 1'b0;
        counters = '0;
        phase = 1;
        if (kind == 0) release u_dut.status_ack;
        repeat (hold_cycles) @(posedge clk);
        #1.0;
        core_rst_n = 1'b1;
        phase = 2;
        while (phase != 3) @(posedge pclk);
        counters = 64'h0008_0007_0006_0005;
        phase = 4;
        wait_rounds(3);
        if (status_counters !== 64'h0008_0007_0006_0005) begin
            $display("ERROR %0t: the rounds did not resume after the reset (copy %h)", $time, status_counters);
            errors++;
        end
    endtask

    int points = 0;

    initial begin
        $timeformat(-9, 3, " ns", 0);
        repeat (4) @(posedge pclk);
        apb_rst_n = 1'b1;
        core_rst_n = 1'b1;
        wait_rounds(2);
        for (int hold = 6; hold <= 30; hold += 12) begin
            reset_point(0, 0, hold);
            points++;
            for (int offset = 0; offset <= 3; offset++) begin
                reset_point(1, offset, hold);
                points++;
            end
        end
        $display("%0d reset points, %0d copies, %0d acknowledge highs caught by the first stage after they fell", points, copies, caught);
        if (errors == 0) $display("PASS cdc_reset");
        else $display("FAIL cdc_reset: %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL cdc_reset: timeout");
        $finish;
    end

endmodule
