// Sequencer: buffer ownership, burst descriptors, phase control and status counters.
module eq_seq (
    input  logic         clk,
    input  logic         rst_n,

    // READINESS
    input  logic         config_loaded,
    output logic         statistics_cleared,
    output logic         core_ready,
    output logic         clear_start,
    input  logic         clear_done,

    // INGRESS
    output logic         fill_half,
    output logic         fill_half_free,
    input  logic         descriptor_write,
    input  logic [4:0]   descriptor_carrier,
    input  logic [2:0]   descriptor_slot,
    input  logic [25:0]  descriptor_code,
    input  logic [1:0]   descriptor_enables,  // {avg enable, irc enable}
    input  logic [5:0]   descriptor_averaging,
    input  logic         burst_queued,
    input  logic         framing_error,
    input  logic         burst_discarded,

    // FRONT END
    output logic         eq_half,
    output logic         chest_start,
    input  logic         chest_done,
    input  logic [3:0]   window,
    output logic         irc_start,
    input  logic         irc_done,
    input  logic [7:0]   snr,
    output logic [25:0]  tsc_code,
    output logic [7:0]   context_index,
    output logic         irc_enable,
    output logic         avg_enable,
    output logic [2:0]   cov_shift,
    output logic [2:0]   power_shift,

    // TRELLIS
    output logic         trellis_start,
    output logic         srv_write_half,
    input  logic         trellis_done,

    // TRACEBACK
    output logic         traceback_start,
    output logic         srv_read_half,
    output logic [4:0]   out_carrier,
    output logic [2:0]   out_slot,
    output logic [3:0]   out_timing,
    output logic [7:0]   out_snr,
    input  logic         traceback_busy,
    input  logic         sb_valid,
    input  logic         sb_ready,
    input  logic         sb_last,

    // CLOCK GATES AND STATUS
    output logic         chest_clock_enable,
    output logic         irc_clock_enable,
    output logic         trellis_clock_enable,
    output logic         traceback_clock_enable,
    output logic [63:0]  counters                // {discarded, framing errors, bursts out, bursts in}
);

    // STATISTICS CLEAR
    logic clear_issued;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_issued <= 1'b0;
            clear_start <= 1'b0;
            statistics_cleared <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            clear_issued <= 1'b1;
            clear_start <= !clear_issued;
            if (clear_done) begin
                statistics_cleared <= 1'b1;
            end
            core_ready <= statistics_cleared && config_loaded;
        end
    end

    // SAMPLE HALVES
    logic [1:0] sample_full;

    assign fill_half_free = !sample_full[fill_half];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_half <= 1'b0;
            eq_half <= 1'b0;
            sample_full <= 2'b00;
        end else begin
            if (burst_queued) begin
                fill_half <= !fill_half;
                sample_full[fill_half] <= 1'b1;
            end
            if (trellis_done) begin
                eq_half <= !eq_half;
                sample_full[eq_half] <= 1'b0;
            end
        end
    end

    // SAMPLE-HALF DESCRIPTORS
    logic [4:0]  sample_carrier [2];
    logic [2:0]  sample_slot [2];
    logic [25:0] sample_code [2];
    logic [1:0]  sample_enables [2];
    logic [5:0]  sample_averaging [2];

    always_ff @(posedge clk) begin
        if (descriptor_write) begin
            sample_carrier[fill_half] <= descriptor_carrier;
            sample_slot[fill_half] <= descriptor_slot;
            sample_code[fill_half] <= descriptor_code;
            sample_enables[fill_half] <= descriptor_enables;
            sample_averaging[fill_half] <= descriptor_averaging;
        end
    end

    assign tsc_code = sample_code[eq_half];
    assign context_index = {sample_carrier[eq_half], sample_slot[eq_half]};
    assign irc_enable = sample_enables[eq_half][0];
    assign avg_enable = sample_enables[eq_half][1];
    assign cov_shift = sample_averaging[eq_half][2:0];
    assign power_shift = sample_averaging[eq_half][5:3];

    // EQUALIZATION PHASES
    logic [1:0] survivor_busy;
    logic [1:0] survivor_written;
    logic       phase_chest;
    logic       phase_irc;
    logic       phase_trellis;
    logic       begin_burst;

    assign begin_burst = !phase_chest && !phase_irc && !phase_trellis && sample_full[eq_half] && !survivor_busy[srv_write_half];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_chest <= 1'b0;
            phase_irc <= 1'b0;
            phase_trellis <= 1'b0;
            chest_start <= 1'b0;
            irc_start <= 1'b0;
            trellis_start <= 1'b0;
        end else begin
            chest_start <= begin_burst;
            irc_start <= phase_chest && chest_done;
            trellis_start <= phase_irc && irc_done;
            if (begin_burst) begin
                phase_chest <= 1'b1;
            end else if (chest_done) begin
                phase_chest <= 1'b0;
            end
            if (phase_chest && chest_done) begin
                phase_irc <= 1'b1;
            end else if (irc_done) begin
                phase_irc <= 1'b0;
            end
            if (phase_irc && irc_done) begin
                phase_trellis <= 1'b1;
            end else if (trellis_done) begin
                phase_trellis <= 1'b0;
            end
        end
    end

    assign chest_clock_enable = phase_chest;
    assign trellis_clock_enable = phase_trellis;

    // The combiner also runs the statistics clear after reset, so its gate covers both.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irc_clock_enable <= 1'b0;
        end else begin
            irc_clock_enable <= (phase_chest && chest_done) || (phase_irc && !irc_done) || (!statistics_cleared && !clear_done);
        end
    end

    // SURVIVOR HALVES AND THEIR DESCRIPTORS
    logic [4:0] survivor_carrier [2];
    logic [2:0] survivor_slot [2];
    logic [3:0] survivor_timing [2];
    logic [7:0] survivor_snr [2];
    logic       traceback_running;
    logic       traceback_seen_busy;
    logic       traceback_finished;

    assign traceback_finished = traceback_running && traceback_seen_busy && !traceback_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srv_write_half <= 1'b0;
            srv_read_half <= 1'b0;
            survivor_busy <= 2'b00;
            survivor_written <= 2'b00;
        end else begin
            if (begin_burst) begin
                survivor_busy[srv_write_half] <= 1'b1;
            end
            if (phase_trellis && trellis_done) begin
                survivor_written[srv_write_half] <= 1'b1;
                srv_write_half <= !srv_write_half;
            end
            if (traceback_finished) begin
                survivor_busy[srv_read_half] <= 1'b0;
                survivor_written[srv_read_half] <= 1'b0;
                srv_read_half <= !srv_read_half;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase_irc && irc_done) begin
            survivor_carrier[srv_write_half] <= sample_carrier[eq_half];
            survivor_slot[srv_write_half] <= sample_slot[eq_half];
            survivor_timing[srv_write_half] <= window - 4'd4;
            survivor_snr[srv_write_half] <= snr;
        end
    end

    // TRACEBACK
    logic begin_output;

    assign begin_output = !traceback_running && survivor_written[srv_read_half];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            traceback_running <= 1'b0;
            traceback_seen_busy <= 1'b0;
            traceback_start <= 1'b0;
        end else begin
            traceback_start <= begin_output;
            if (begin_output) begin
                traceback_running <= 1'b1;
            end else if (traceback_finished) begin
                traceback_running <= 1'b0;
            end
            if (traceback_finished || begin_output) begin
                traceback_seen_busy <= 1'b0;
            end else if (traceback_running && traceback_busy) begin
                traceback_seen_busy <= 1'b1;
            end
        end
    end

    // The traceback copies these into its output registers at start, and those registers
    // are the output buffer's descriptor.
    assign out_carrier = survivor_carrier[srv_read_half];
    assign out_slot = survivor_slot[srv_read_half];
    assign out_timing = survivor_timing[srv_read_half];
    assign out_snr = survivor_snr[srv_read_half];

    assign traceback_clock_enable = traceback_running;

    // COUNTERS
    logic        output_event;
    logic [15:0] bursts_in;
    logic [15:0] bursts_out;
    logic [15:0] framing_errors;
    logic [15:0] discarded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_event <= 1'b0;
            bursts_in <= 16'd0;
            bursts_out <= 16'd0;
            framing_errors <= 16'd0;
            discarded <= 16'd0;
        end else begin
            output_event <= sb_valid && sb_ready && sb_last;
            if (burst_queued) begin
                bursts_in <= bursts_in + 16'd1;
            end
            if (output_event) begin
                bursts_out <= bursts_out + 16'd1;
            end
            if (framing_error) begin
                framing_errors <= framing_errors + 16'd1;
            end
            if (burst_discarded) begin
                discarded <= discarded + 16'd1;
            end
        end
    end

    assign counters = {discarded, framing_errors, bursts_out, bursts_in};

endmodule
