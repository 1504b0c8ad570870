// APB3 register file with one wait state.
module eq_apb #(
    parameter logic [207:0] DEFAULT_TSC = '0
) (
    input  logic         pclk,
    input  logic         apb_rst_n,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // CONFIGURATION AND STATUS
    output logic         apb_awake,
    output logic         config_clear,
    output logic         config_write,
    output logic [2:0]   config_ctrl,
    output logic [5:0]   config_averaging,   // {power shift, cov shift}
    output logic [207:0] config_tsc,
    input  logic         transfer_active,
    input  logic         transfer_busy,
    input  logic         core_available,
    input  logic         status_core_ready,
    input  logic [63:0]  status_counters
);

    localparam logic [31:0] ID_VALUE = 32'h48455131;

    // INPUT REGISTERS
    // No reset, so that a setup phase in the first cycles after presetn rises is still seen.
    logic        psel_q;
    logic        penable_q;
    logic        pwrite_q;
    logic [9:0]  word_q;
    logic [25:0] pwdata_q;

    always_ff @(posedge pclk) begin
        psel_q <= apb_psel;
        penable_q <= apb_penable;
        pwrite_q <= apb_pwrite;
        word_q <= apb_paddr[11:2];
        pwdata_q <= apb_pwdata[25:0];
    end

    // RESET SEQUENCE
    // The configuration registers and the request are cleared three cycles into a reset,
    // after the core has seen the reset and stopped copying the bus.
    logic [2:0] awake_delay;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_awake <= 1'b0;
        end else begin
            apb_awake <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        awake_delay <= {awake_delay[1:0], apb_awake};
    end

    assign config_clear = !awake_delay[2] && !apb_awake;

    // ADDRESS DECODE
    logic       select_id;
    logic       select_ctrl;
    logic       select_averaging;
    logic       select_status;
    logic       select_counter;
    logic       select_tsc;
    logic       mapped;
    logic       read_only;
    logic [2:0] tsc_index;
    logic [1:0] counter_index;

    assign select_id = word_q == 10'd0;
    assign select_ctrl = word_q == 10'd1;
    assign select_averaging = word_q == 10'd2;
    assign select_status = word_q == 10'd3;
    assign select_counter = word_q[9:2] == 8'd1;
    assign select_tsc = word_q[9:3] == 7'd1;
    assign tsc_index = word_q[2:0];
    assign counter_index = word_q[1:0];
    assign mapped = select_id || select_ctrl || select_averaging || select_status || select_counter || select_tsc;
    assign read_only = select_id || select_status || select_counter;

    // ACCESS CONTROL
    logic access_completed;
    logic access_pending;
    logic config_target;
    logic access_go;
    logic access_error;

    assign access_pending = psel_q && (!penable_q || (!apb_pready && !access_completed));
    assign config_target = select_ctrl || select_averaging || select_tsc;
    assign access_go = access_pending && apb_awake && !(pwrite_q && config_target && transfer_active);
    assign access_error = !mapped || (pwrite_q && read_only);
    assign config_write = access_go && pwrite_q && config_target;

    // READ DATA
    logic [31:0] read_value;
    logic [15:0] counter_value;

    always_comb begin
        counter_value = status_counters[16*counter_index +: 16];
        read_value = 32'd0;
        if (select_id) begin
            read_value = ID_VALUE;
        end
        if (select_ctrl) begin
            read_value[2:0] = config_ctrl;
        end
        if (select_averaging) begin
            read_value[2:0] = config_averaging[2:0];
            read_value[6:4] = config_averaging[5:3];
        end
        if (select_status) begin
            read_value[0] = status_core_ready && core_available;
            read_value[1] = transfer_busy;
        end
        if (select_counter) begin
            read_value[15:0] = counter_value;
        end
        if (select_tsc) begin
            read_value[25:0] = config_tsc[26*tsc_index +: 26];
        end
    end

    // RESPONSE
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            access_completed <= 1'b0;
        end else begin
            access_completed <= apb_pready;
            if (apb_pready) begin
                apb_pready <= 1'b0;
            end else if (access_go) begin
                apb_pready <= 1'b1;
                apb_pslverr <= access_error;
                apb_prdata <= (pwrite_q || access_error) ? 32'd0 : read_value;
            end
        end
    end

    // CONFIGURATION REGISTERS
    logic [7:0] tsc_write;

    assign tsc_write = (access_go && pwrite_q && select_tsc) ? (8'd1 << tsc_index) : 8'd0;

    always_ff @(posedge pclk) begin
        if (config_clear) begin
            config_ctrl <= 3'b111;
            config_averaging <= 6'h1B;
        end else if (access_go && pwrite_q) begin
            if (select_ctrl) begin
                config_ctrl <= pwdata_q[2:0];
            end
            if (select_averaging) begin
                config_averaging <= {pwdata_q[6:4], pwdata_q[2:0]};
            end
        end
    end

    for (genvar code = 0; code < 8; code++) begin : g_tsc
        always_ff @(posedge pclk) begin
            if (config_clear) begin
                config_tsc[26*code +: 26] <= DEFAULT_TSC[26*code +: 26];
            end else if (tsc_write[code]) begin
                config_tsc[26*code +: 26] <= pwdata_q[25:0];
            end
        end
    end

endmodule
