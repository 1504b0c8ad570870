// Two-antenna GMSK burst equalizer, top level.
module hull_eq #(
    parameter int BMU_COUNT = 8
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

endmodule
