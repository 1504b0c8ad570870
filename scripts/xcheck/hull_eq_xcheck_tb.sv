`timescale 1ns/1ps

module hull_eq_xcheck_tb;

    localparam real CLK_PERIOD = 12.82;
    localparam real PCLK_PERIOD = 25.0;
    localparam real PCLK_OFFSET = 3.7;      // keeps the two clocks' edges apart
    localparam real DRIVE_DELAY = 1.0;
    localparam int CORE_RESET_CYCLES = 8;   // 102.56 ns, also covers 4 pclk cycles
    localparam int APB_RESET_CYCLES = 6;
    localparam int RUN_CYCLES = 700;
    localparam int PREADY_TIMEOUT = 20;
    localparam int REPORT_LIMIT = 20;

    // DESIGN PORTS
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        presetn = 1'b1;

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

    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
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
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCKS
    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(PCLK_OFFSET);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // RESETS AT MINIMUM LENGTH
    logic core_released = 1'b0;
    logic apb_released = 1'b0;

    initial begin
        @(posedge clk);
        #(DRIVE_DELAY) rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(DRIVE_DELAY) rst_n = 1'b1;
        core_released = 1'b1;
    end

    initial begin
        @(posedge pclk);
        #(DRIVE_DELAY) presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(DRIVE_DELAY) presetn = 1'b1;
        apb_released = 1'b1;
    end

    // UNKNOWN OUTPUT MONITOR
    int unknown_count = 0;
    int samples = 0;
    int ready_cycle = -1;
    int core_cycle = 0;

    task automatic sample(input string name, input bit unknown, input string value);
        samples++;
        if (unknown) begin
            unknown_count++;
            if (unknown_count <= REPORT_LIMIT) begin
                $display("unknown %s = %s at %0.2f ns", name, value, $realtime);
            end
        end
    endtask

    always @(posedge clk) begin
        if (core_released) begin
            core_cycle++;
            sample("rx_ready", $isunknown(rx_ready), $sformatf("%b", rx_ready));
            sample("sb_valid", $isunknown(sb_valid), $sformatf("%b", sb_valid));
            sample("sb_first", $isunknown(sb_first), $sformatf("%b", sb_first));
            sample("sb_last", $isunknown(sb_last), $sformatf("%b", sb_last));
            sample("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
            if (rx_ready === 1'b1 && ready_cycle < 0) begin
                ready_cycle = core_cycle;
            end
        end
    end

    always @(posedge pclk) begin
        if (apb_released) begin
            sample("apb_pready", $isunknown(apb_pready), $sformatf("%b", apb_pready));
            sample("apb_pslverr", $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
            sample("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
        end
    end

    // APB READS
    int read_errors = 0;

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        int waited;
        @(posedge pclk);
        #(DRIVE_DELAY);
        apb_psel = 1'b1;
        apb_paddr = address;
        apb_pwrite = 1'b0;
        @(posedge pclk);
        #(DRIVE_DELAY);
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < PREADY_TIMEOUT);
        if (apb_pready !== 1'b1) begin
            $display("no apb_pready for the read of 0x%03h within %0d pclk cycles", address, PREADY_TIMEOUT);
            read_errors++;
        end
        data = apb_prdata;
        error = apb_pslverr;
        #(DRIVE_DELAY);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] data;
        logic        error;
        apb_read(address, data, error);
        $display("read 0x%03h = 0x%08h pslverr %b", address, data, error);
        if (data !== expected || error !== 1'b0) begin
            $display("read 0x%03h expected 0x%08h", address, expected);
            read_errors++;
        end
    endtask

    // Reads only check that the bus answers, except where the value is fixed at reset.
    task automatic any_read(input logic [11:0] address);
        logic [31:0] data;
        logic        error;
        apb_read(address, data, error);
        $display("read 0x%03h = 0x%08h pslverr %b", address, data, error);
    endtask

    // SEQUENCE
    initial begin
        wait (core_released && apb_released);
        repeat (4) @(posedge pclk);

        expect_read(12'h000, 32'h4845_5131);
        any_read(12'h00C);
        expect_read(12'h004, 32'h0000_0007);
        expect_read(12'h008, 32'h0000_0033);
        expect_read(12'h020, 32'h0097_0897);
        any_read(12'h010);
        any_read(12'hFFC);

        wait (core_cycle >= RUN_CYCLES / 2);
        any_read(12'h00C);
        any_read(12'h018);

        wait (core_cycle >= RUN_CYCLES);
        $display("rx_ready first high %0d clk cycles after rst_n release", ready_cycle);
        $display("%0d samples, %0d unknown, %0d read errors", samples, unknown_count, read_errors);
        if (unknown_count == 0 && read_errors == 0 && samples > 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
