// Two-antenna GMSK burst equalizer, top level.
module hull_eq #(
    parameter int BMU_COUNT = 4
) (
    // CLOCKS AND RESETS
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    // BURST INPUT
    input  logic        rx_valid,
    output logic        rx_ready,
    input  logic        rx_last,
    input  logic [11:0] rx_i0,
    input  logic [11:0] rx_q0,
    input  logic [11:0] rx_i1,
    input  logic [11:0] rx_q1,
    input  logic [4:0]  rx_carrier,
    input  logic [2:0]  rx_slot,
    input  logic [2:0]  rx_tsc,

    // SOFT OUTPUT
    output logic        sb_valid,
    input  logic        sb_ready,
    output logic        sb_first,
    output logic        sb_last,
    output logic [47:0] sb_soft,
    output logic [4:0]  sb_carrier,
    output logic [2:0]  sb_slot,
    output logic [3:0]  sb_timing,
    output logic [7:0]  sb_snr,

    // REGISTER PORT
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // TEST
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam logic [207:0] DEFAULT_TSC = 208'hef12ef29f629f4eb04e86b906b47b44790ee90e2dde2dc970897;

    // The flow stitches the scan chains and rewires these outputs.
    assign scan_out = 8'd0;

    // RESETS
    logic core_rst_n;
    logic apb_rst_n;

    eq_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .sync_rst_n (core_rst_n)
    );

    eq_reset_sync u_apb_reset (
        .clk        (pclk),
        .rst_n      (presetn),
        .scan_mode  (scan_mode),
        .sync_rst_n (apb_rst_n)
    );

    // REGISTER FILE
    logic         apb_awake;
    logic         config_clear;
    logic         config_write;
    logic [2:0]   config_ctrl;
    logic [5:0]   config_averaging;
    logic [207:0] config_tsc;
    logic         transfer_active;
    logic         transfer_busy;
    logic         core_available;
    logic         status_core_ready;
    logic [63:0]  status_counters;

    eq_apb #(
        .DEFAULT_TSC (DEFAULT_TSC)
    ) u_apb (
        .pclk              (pclk),
        .apb_rst_n         (apb_rst_n),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .apb_awake         (apb_awake),
        .config_clear      (config_clear),
        .config_write      (config_write),
        .config_ctrl       (config_ctrl),
        .config_averaging  (config_averaging),
        .config_tsc        (config_tsc),
        .transfer_active   (transfer_active),
        .transfer_busy     (transfer_busy),
        .core_available    (core_available),
        .status_core_ready (status_core_ready),
        .status_counters   (status_counters)
    );

    // CROSSINGS
    logic         statistics_cleared;
    logic         core_ready;
    logic [63:0]  counters;
    logic [2:0]   staging_ctrl;
    logic [5:0]   staging_averaging;
    logic [207:0] staging_tsc;
    logic         config_loaded;

    eq_cdc #(
        .DEFAULT_TSC (DEFAULT_TSC)
    ) u_cdc (
        .clk                (clk),
        .core_rst_n         (core_rst_n),
        .statistics_cleared (statistics_cleared),
        .core_ready         (core_ready),
        .counters           (counters),
        .staging_ctrl       (staging_ctrl),
        .staging_averaging  (staging_averaging),
        .staging_tsc        (staging_tsc),
        .config_loaded      (config_loaded),
        .pclk               (pclk),
        .apb_rst_n          (apb_rst_n),
        .apb_awake          (apb_awake),
        .config_clear       (config_clear),
        .config_write       (config_write),
        .config_ctrl        (config_ctrl),
        .config_averaging   (config_averaging),
        .config_tsc         (config_tsc),
        .transfer_active    (transfer_active),
        .transfer_busy      (transfer_busy),
        .core_available     (core_available),
        .status_core_ready  (status_core_ready),
        .status_counters    (status_counters)
    );

    // INGRESS
    logic         fill_half;
    logic         fill_half_free;
    logic         smp_write;
    logic [8:0]   smp_write_address;
    logic [31:0]  smp_write_data0;
    logic [31:0]  smp_write_data1;
    logic         descriptor_write;
    logic [4:0]   descriptor_carrier;
    logic [2:0]   descriptor_slot;
    logic [25:0]  descriptor_code;
    logic [1:0]   descriptor_enables;
    logic [5:0]   descriptor_averaging;
    logic         burst_queued;
    logic         framing_error;
    logic         burst_discarded;

    eq_ingress u_ingress (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .rx_valid             (rx_valid),
        .rx_ready             (rx_ready),
        .rx_last              (rx_last),
        .rx_i0                (rx_i0),
        .rx_q0                (rx_q0),
        .rx_i1                (rx_i1),
        .rx_q1                (rx_q1),
        .rx_carrier           (rx_carrier),
        .rx_slot              (rx_slot),
        .rx_tsc               (rx_tsc),
        .core_ready           (core_ready),
        .staging_ctrl         (staging_ctrl),
        .staging_averaging    (staging_averaging),
        .staging_tsc          (staging_tsc),
        .fill_half            (fill_half),
        .fill_half_free       (fill_half_free),
        .smp_write            (smp_write),
        .smp_write_address    (smp_write_address),
        .smp_write_data0      (smp_write_data0),
        .smp_write_data1      (smp_write_data1),
        .descriptor_write     (descriptor_write),
        .descriptor_carrier   (descriptor_carrier),
        .descriptor_slot      (descriptor_slot),
        .descriptor_code      (descriptor_code),
        .descriptor_enables   (descriptor_enables),
        .descriptor_averaging (descriptor_averaging),
        .burst_queued         (burst_queued),
        .framing_error        (framing_error),
        .burst_discarded      (burst_discarded)
    );

    // SEQUENCER
    logic         clear_start;
    logic         clear_done;
    logic         eq_half;
    logic         chest_start;
    logic         chest_done;
    logic         irc_start;
    logic         irc_done;
    logic [25:0]  tsc_code;
    logic [7:0]   context_index;
    logic         irc_enable;
    logic         avg_enable;
    logic [2:0]   cov_shift;
    logic [2:0]   power_shift;
    logic         trellis_start;
    logic         trellis_done;
    logic         srv_write_half;
    logic         traceback_start;
    logic         srv_read_half;
    logic [4:0]   out_carrier;
    logic [2:0]   out_slot;
    logic [3:0]   out_timing;
    logic [7:0]   out_snr;
    logic         traceback_busy;
    logic         chest_clock_enable;
    logic         irc_clock_enable;
    logic         trellis_clock_enable;
    logic         traceback_clock_enable;
    logic [3:0]   window;
    logic [7:0]   snr;

    eq_seq u_seq (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .config_loaded          (config_loaded),
        .statistics_cleared     (statistics_cleared),
        .core_ready             (core_ready),
        .clear_start            (clear_start),
        .clear_done             (clear_done),
        .fill_half              (fill_half),
        .fill_half_free         (fill_half_free),
        .descriptor_write       (descriptor_write),
        .descriptor_carrier     (descriptor_carrier),
        .descriptor_slot        (descriptor_slot),
        .descriptor_code        (descriptor_code),
        .descriptor_enables     (descriptor_enables),
        .descriptor_averaging   (descriptor_averaging),
        .burst_queued           (burst_queued),
        .framing_error          (framing_error),
        .burst_discarded        (burst_discarded),
        .eq_half                (eq_half),
        .chest_start            (chest_start),
        .chest_done             (chest_done),
        .window                 (window),
        .irc_start              (irc_start),
        .irc_done               (irc_done),
        .snr                    (snr),
        .tsc_code               (tsc_code),
        .context_index          (context_index),
        .irc_enable             (irc_enable),
        .avg_enable             (avg_enable),
        .cov_shift              (cov_shift),
        .power_shift            (power_shift),
        .trellis_start          (trellis_start),
        .srv_write_half         (srv_write_half),
        .trellis_done           (trellis_done),
        .traceback_start        (traceback_start),
        .srv_read_half          (srv_read_half),
        .out_carrier            (out_carrier),
        .out_slot               (out_slot),
        .out_timing             (out_timing),
        .out_snr                (out_snr),
        .traceback_busy         (traceback_busy),
        .sb_valid               (sb_valid),
        .sb_ready               (sb_ready),
        .sb_last                (sb_last),
        .chest_clock_enable     (chest_clock_enable),
        .irc_clock_enable       (irc_clock_enable),
        .trellis_clock_enable   (trellis_clock_enable),
        .traceback_clock_enable (traceback_clock_enable),
        .counters               (counters)
    );

    // CLOCK GATES
    logic chest_clk;
    logic irc_clk;
    logic trellis_clk;
    logic traceback_clk;

    eq_clock_gate u_chest_gate (
        .clk       (clk),
        .enable    (chest_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (chest_clk)
    );

    eq_clock_gate u_irc_gate (
        .clk       (clk),
        .enable    (irc_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (irc_clk)
    );

    eq_clock_gate u_trellis_gate (
        .clk       (clk),
        .enable    (trellis_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (trellis_clk)
    );

    eq_clock_gate u_traceback_gate (
        .clk       (clk),
        .enable    (traceback_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (traceback_clk)
    );

    // SAMPLE MEMORIES
    // Chest, combiner and whitener share the read port. Their phases never overlap and
    // each drives zero when idle, so the requests are simply ORed.
    logic         chest_smp_read;
    logic [7:0]   chest_smp_index;
    logic         irc_smp_read;
    logic [7:0]   irc_smp_index;
    logic         whiten_smp_read;
    logic [7:0]   whiten_smp_index;
    logic         smp_read;
    logic [7:0]   smp_index;
    logic [31:0]  smp_data0;
    logic [31:0]  smp_data1;

    assign smp_read = chest_smp_read | irc_smp_read | whiten_smp_read;
    assign smp_index = chest_smp_index | irc_smp_index | whiten_smp_index;

    eq_sram_512x32 u_smp0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (smp_write),
        .write_mask    (4'hF),
        .write_address (smp_write_address),
        .write_data    (smp_write_data0),
        .read_enable   (smp_read),
        .read_address  ({eq_half, smp_index}),
        .read_data     (smp_data0)
    );

    eq_sram_512x32 u_smp1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (smp_write),
        .write_mask    (4'hF),
        .write_address (smp_write_address),
        .write_data    (smp_write_data1),
        .read_enable   (smp_read),
        .read_address  ({eq_half, smp_index}),
        .read_data     (smp_data1)
    );

    // STATISTICS MEMORIES
    logic         sta_read;
    logic [7:0]   sta_read_address;
    logic [31:0]  sta_data0;
    logic [31:0]  sta_data1;
    logic         sta_write;
    logic [7:0]   sta_write_address;
    logic [31:0]  sta_write_data0;
    logic [31:0]  sta_write_data1;

    eq_sram_256x32 u_sta0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (sta_write),
        .write_mask    (4'hF),
        .write_address (sta_write_address),
        .write_data    (sta_write_data0),
        .read_enable   (sta_read),
        .read_address  (sta_read_address),
        .read_data     (sta_data0)
    );

    eq_sram_256x32 u_sta1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (sta_write),
        .write_mask    (4'hF),
        .write_address (sta_write_address),
        .write_data    (sta_write_data1),
        .read_enable   (sta_read),
        .read_address  (sta_read_address),
        .read_data     (sta_data1)
    );

    // FRONT END
    logic [26:0]  energy;
    logic [239:0] taps;
    logic [14:0]  gain0;
    logic [14:0]  gain1;
    logic [12:0]  l10_re;
    logic [12:0]  l10_im;
    logic [4:0]   table_shift;
    logic [319:0] table_base;
    logic [39:0]  table_tap4;

    eq_chest u_chest (
        .clk       (chest_clk),
        .rst_n     (core_rst_n),
        .start     (chest_start),
        .half      (eq_half),
        .tsc_code  (tsc_code),
        .smp_read  (chest_smp_read),
        .smp_index (chest_smp_index),
        .smp_data0 (smp_data0),
        .smp_data1 (smp_data1),
        .done      (chest_done),
        .window    (window),
        .energy    (energy),
        .taps      (taps)
    );

    eq_irc u_irc (
        .clk               (irc_clk),
        .rst_n             (core_rst_n),
        .start             (irc_start),
        .half              (eq_half),
        .context_index     (context_index),
        .tsc_code          (tsc_code),
        .irc_enable        (irc_enable),
        .avg_enable        (avg_enable),
        .cov_shift         (cov_shift),
        .power_shift       (power_shift),
        .window            (window),
        .energy            (energy),
        .taps              (taps),
        .smp_read          (irc_smp_read),
        .smp_index         (irc_smp_index),
        .smp_data0         (smp_data0),
        .smp_data1         (smp_data1),
        .sta_read          (sta_read),
        .sta_read_address  (sta_read_address),
        .sta_data0         (sta_data0),
        .sta_data1         (sta_data1),
        .sta_write         (sta_write),
        .sta_write_address (sta_write_address),
        .sta_write_data0   (sta_write_data0),
        .sta_write_data1   (sta_write_data1),
        .clear_start       (clear_start),
        .clear_done        (clear_done),
        .done              (irc_done),
        .snr               (snr),
        .gain0             (gain0),
        .gain1             (gain1),
        .l10_re            (l10_re),
        .l10_im            (l10_im),
        .table_shift       (table_shift),
        .table_base        (table_base),
        .table_tap4        (table_tap4)
    );

    // TRELLIS GROUP
    // Whitener, branch-metric array and ACS share the trellis clock. Their step handshake
    // (sample_valid, metric_valid, metric_phase) is internal to the group.
    logic         sample_valid;
    logic [39:0]  sample;
    logic         metric_valid;
    logic [1:0]   metric_phase;
    logic [BMU_COUNT*24-1:0] metrics;
    logic         srv_write;
    logic [7:0]   srv_step;
    logic [31:0]  srv_write_data0;
    logic [31:0]  srv_write_data1;

    eq_whiten #(
        .BMU_COUNT (BMU_COUNT)
    ) u_whiten (
        .clk          (trellis_clk),
        .rst_n        (core_rst_n),
        .start        (trellis_start),
        .half         (eq_half),
        .window       (window),
        .gain0        (gain0),
        .gain1        (gain1),
        .l10_re       (l10_re),
        .l10_im       (l10_im),
        .table_shift  (table_shift),
        .smp_read     (whiten_smp_read),
        .smp_index    (whiten_smp_index),
        .smp_data0    (smp_data0),
        .smp_data1    (smp_data1),
        .sample_valid (sample_valid),
        .sample       (sample)
    );

    eq_bmu_array #(
        .BMU_COUNT (BMU_COUNT)
    ) u_bmu_array (
        .clk          (trellis_clk),
        .rst_n        (core_rst_n),
        .sample_valid (sample_valid),
        .sample       (sample),
        .table_base   (table_base),
        .table_tap4   (table_tap4),
        .metric_valid (metric_valid),
        .metric_phase (metric_phase),
        .metrics      (metrics)
    );

    eq_acs #(
        .BMU_COUNT (BMU_COUNT)
    ) u_acs (
        .clk             (trellis_clk),
        .rst_n           (core_rst_n),
        .start           (trellis_start),
        .metric_valid    (metric_valid),
        .metric_phase    (metric_phase),
        .metrics         (metrics),
        .srv_write       (srv_write),
        .srv_step        (srv_step),
        .srv_write_data0 (srv_write_data0),
        .srv_write_data1 (srv_write_data1),
        .done            (trellis_done)
    );

    // SURVIVOR MEMORIES
    logic         srv_read;
    logic [7:0]   srv_read_step;
    logic [31:0]  srv_data0;
    logic [31:0]  srv_data1;

    eq_sram_512x32 u_srv0 (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (srv_write),
        .write_mask    (4'hF),
        .write_address ({srv_write_half, srv_step}),
        .write_data    (srv_write_data0),
        .read_enable   (srv_read),
        .read_address  ({srv_read_half, srv_read_step}),
        .read_data     (srv_data0)
    );

    eq_sram_512x32 u_srv1 (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (srv_write),
        .write_mask    (4'hF),
        .write_address ({srv_write_half, srv_step}),
        .write_data    (srv_write_data1),
        .read_enable   (srv_read),
        .read_address  ({srv_read_half, srv_read_step}),
        .read_data     (srv_data1)
    );

    // TRACEBACK AND SOFT OUTPUT
    eq_traceback u_traceback (
        .clk           (traceback_clk),
        .rst_n         (core_rst_n),
        .start         (traceback_start),
        .half          (srv_read_half),
        .carrier       (out_carrier),
        .slot          (out_slot),
        .timing        (out_timing),
        .snr           (out_snr),
        .srv_read      (srv_read),
        .srv_read_step (srv_read_step),
        .srv_data0     (srv_data0),
        .srv_data1     (srv_data1),
        .sb_valid      (sb_valid),
        .sb_first      (sb_first),
        .sb_last       (sb_last),
        .sb_soft       (sb_soft),
        .sb_carrier    (sb_carrier),
        .sb_slot       (sb_slot),
        .sb_timing     (sb_timing),
        .sb_snr        (sb_snr),
        .sb_ready      (sb_ready),
        .busy          (traceback_busy)
    );

endmodule
