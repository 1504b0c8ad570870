// Configuration transfer into clk and status transfer into pclk, both four-phase handshakes.
module eq_cdc #(
    parameter logic [207:0] DEFAULT_TSC = '0
) (
    // CORE SIDE
    input  logic         clk,
    input  logic         core_rst_n,
    input  logic         statistics_cleared,
    input  logic         core_ready,
    input  logic [63:0]  counters,            // {discarded, framing errors, bursts out, bursts in}
    output logic [2:0]   staging_ctrl,
    output logic [5:0]   staging_averaging,   // {power shift, cov shift}
    output logic [207:0] staging_tsc,
    output logic         config_loaded,

    // REGISTER-FILE SIDE
    input  logic         pclk,
    input  logic         apb_rst_n,
    input  logic         apb_awake,
    input  logic         config_clear,
    input  logic         config_write,
    input  logic [2:0]   config_ctrl,
    input  logic [5:0]   config_averaging,
    input  logic [207:0] config_tsc,
    output logic         transfer_active,
    output logic         transfer_busy,
    output logic         core_available,
    output logic         status_core_ready,
    output logic [63:0]  status_counters
);

    logic config_request;
    logic config_ack;
    logic status_request;
    logic status_ack;

    // CORE SIDE: RESET OF THE REGISTER FILE
    logic register_file_alive;

    eq_sync u_awake_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .clear    (1'b0),
        .data_in  (apb_awake),
        .data_out (register_file_alive)
    );

    // CORE SIDE: CONFIGURATION
    logic config_request_sync;
    logic staging_copy;

    eq_sync u_config_request_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .clear    (!register_file_alive),
        .data_in  (config_request),
        .data_out (config_request_sync)
    );

    assign staging_copy = config_request_sync && !config_ack && register_file_alive && statistics_cleared;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_ack <= 1'b0;
            config_loaded <= 1'b0;
        end else begin
            if (staging_copy) begin
                config_ack <= 1'b1;
                config_loaded <= 1'b1;
            end else if (!config_request_sync || !register_file_alive) begin
                config_ack <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            staging_ctrl <= 3'b111;
            staging_averaging <= 6'h1B;
            staging_tsc <= DEFAULT_TSC;
        end else if (staging_copy) begin
            staging_ctrl <= config_ctrl;
            staging_averaging <= config_averaging;
            staging_tsc <= config_tsc;
        end
    end

    // CORE SIDE: STATUS
    // The snapshot loads at the clk edge after the synchronized request rises, and the acknowledge
    // rises one clk edge after the load. status_seen, the request one edge late, has no reset, so
    // a core reset can only lower the load enable, never raise it. A core reset that reaches any
    // flop before a load edge has reached status_ack by the next edge, so a snapshot loaded while
    // the reset clears the counters is never acknowledged, and the register file never copies it.
    // The snapshot has no reset either, so a core reset never changes it while pclk may be copying it.
    logic        status_request_sync;
    logic        status_seen;
    logic [64:0] status_snapshot;

    eq_sync u_status_request_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .clear    (1'b0),
        .data_in  (status_request),
        .data_out (status_request_sync)
    );

    always_ff @(posedge clk) begin
        status_seen <= status_request_sync;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_ack <= 1'b0;
        end else begin
            status_ack <= status_request_sync && status_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (status_request_sync && !status_seen) begin
            status_snapshot <= {core_ready, counters};
        end
    end

    // REGISTER-FILE SIDE: CORE STATE
    eq_sync u_core_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .clear    (1'b0),
        .data_in  (statistics_cleared),
        .data_out (core_available)
    );

    // REGISTER-FILE SIDE: CONFIGURATION
    logic config_ack_sync;
    logic transfer_needed;
    logic transfer_start;

    eq_sync u_config_ack_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .clear    (!core_available),
        .data_in  (config_ack),
        .data_out (config_ack_sync)
    );

    assign transfer_active = config_request || config_ack_sync;
    assign transfer_start = transfer_needed && !transfer_active && core_available && apb_awake;
    assign transfer_busy = transfer_needed || transfer_active;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            transfer_needed <= 1'b1;
        end else if (config_write || !core_available) begin
            transfer_needed <= 1'b1;
        end else if (transfer_start) begin
            transfer_needed <= 1'b0;
        end
    end

    // The request has no asynchronous reset: it is cleared with the configuration registers,
    // three pclk cycles into a register-file reset, after the core has stopped copying.
    always_ff @(posedge pclk) begin
        if (config_clear) begin
            config_request <= 1'b0;
        end else if (apb_awake && !core_available) begin
            config_request <= 1'b0;
        end else if (config_ack_sync) begin
            config_request <= 1'b0;
        end else if (transfer_start) begin
            config_request <= 1'b1;
        end
    end

    // REGISTER-FILE SIDE: STATUS
    logic status_ack_sync;

    eq_sync u_status_ack_sync (
        .clk      (pclk),
        .rst_n    (apb_rst_n),
        .clear    (1'b0),
        .data_in  (status_ack),
        .data_out (status_ack_sync)
    );

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            status_request <= 1'b0;
        end else begin
            status_request <= !status_ack_sync;
        end
    end

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            status_core_ready <= 1'b0;
            status_counters <= '0;
        end else if (status_request && status_ack_sync) begin
            status_core_ready <= status_snapshot[64];
            status_counters <= status_snapshot[63:0];
        end
    end

endmodule
