// Survivor traceback, soft-bit buffer and the soft-output stream.
module eq_traceback (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        half,               // address half is added at the top
    input  logic [4:0]  carrier,
    input  logic [2:0]  slot,
    input  logic [3:0]  timing,
    input  logic [7:0]  snr,
    output logic        srv_read,
    output logic [7:0]  srv_read_step,
    input  logic [31:0] srv_data0,
    input  logic [31:0] srv_data1,
    output logic        sb_valid,
    input  logic        sb_ready,
    output logic        sb_first,
    output logic        sb_last,
    output logic [47:0] sb_soft,
    output logic [4:0]  sb_carrier,
    output logic [2:0]  sb_slot,
    output logic [3:0]  sb_timing,
    output logic [7:0]  sb_snr,
    output logic        busy
);

    localparam int SOFT_COUNT = 116;
    localparam logic [7:0] FIRST_STEP = 8'd147;
    localparam logic [7:0] LAST_STEP = 8'd6;
    localparam logic [7:0] TRAINING_FIRST_STEP = 8'd64;     // bit 61
    localparam logic [7:0] TRAINING_LAST_STEP = 8'd89;      // bit 86
    localparam logic [3:0] LAST_BEAT = 4'd14;

    // SURVIVOR READS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srv_read <= 1'b0;
            srv_read_step <= '0;
        end else if (start) begin
            srv_read <= 1'b1;
            srv_read_step <= FIRST_STEP;
        end else if (srv_read) begin
            if (srv_read_step == LAST_STEP) begin
                srv_read <= 1'b0;
            end else begin
                srv_read_step <= srv_read_step - 8'd1;
            end
        end
    end

    // STATE SELECTION
    // Every word pair holds all eight states, so a read is issued each cycle and only
    // the state register closes a loop, through an 8-to-1 mux of one bit.
    logic [2:0] read_delay;
    logic       data_valid;
    logic [7:0] data_step;
    logic [2:0] trace_state;
    logic       fill_done;
    logic [31:0] word;
    logic [6:0]  entry;
    logic        decision;
    logic [5:0]  soft_value;
    logic        push;

    assign data_valid = read_delay[2];
    assign word = trace_state[2] ? srv_data1 : srv_data0;
    assign entry = word[7*trace_state[1:0] +: 7];
    assign decision = entry[0];
    assign soft_value = {decision, entry[6:2] ^ {5{decision}}};
    assign push = data_valid && (data_step < TRAINING_FIRST_STEP || data_step > TRAINING_LAST_STEP);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
            data_step <= '0;
            trace_state <= '0;
            fill_done <= 1'b0;
        end else begin
            read_delay <= {read_delay[1:0], srv_read};
            fill_done <= data_valid && data_step == LAST_STEP;
            if (start) begin
                data_step <= FIRST_STEP;
                trace_state <= '0;
            end else if (data_valid) begin
                data_step <= data_step - 8'd1;
                trace_state <= {trace_state[1:0], decision};
            end
        end
    end

    // SOFT BUFFER
    // Soft bits arrive from the last one down, so a shift toward the top leaves soft
    // bit k of the output order in entry k once the fill is done.
    logic [5:0]  soft_buffer [SOFT_COUNT];
    logic [47:0] beat_word [15];

    always_ff @(posedge clk) begin
        if (push) begin
            soft_buffer[0] <= soft_value;
            for (int index = 1; index < SOFT_COUNT; index++) begin
                soft_buffer[index] <= soft_buffer[index-1];
            end
        end
    end

    for (genvar beat = 0; beat < 15; beat++) begin : g_beat
        for (genvar position = 0; position < 8; position++) begin : g_position
            if (beat * 8 + position < SOFT_COUNT) begin : g_soft
                assign beat_word[beat][position*6 +: 6] = soft_buffer[beat*8+position];
            end else begin : g_zero
                assign beat_word[beat][position*6 +: 6] = 6'h0;
            end
        end
    end

    // OUTPUT STREAM
    // sb_ready arrives late in the cycle, so it only selects between the held beat and
    // a next beat that is already formed from registers.
    logic [3:0] next_beat;
    logic       accept;

    assign accept = sb_valid && sb_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sb_valid <= 1'b0;
            sb_first <= 1'b0;
            sb_last <= 1'b0;
            next_beat <= '0;
            busy <= 1'b0;
        end else if (accept) begin
            sb_valid <= !sb_last;
            sb_first <= 1'b0;
            sb_last <= next_beat == LAST_BEAT;
            next_beat <= next_beat + 4'd1;
            busy <= !sb_last;
        end else if (fill_done) begin
            sb_valid <= 1'b1;
            sb_first <= 1'b1;
            sb_last <= 1'b0;
            next_beat <= 4'd1;
        end else if (start) begin
            busy <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            sb_soft <= beat_word[next_beat];
        end else if (fill_done) begin
            sb_soft <= beat_word[0];
        end
    end

    // METADATA
    always_ff @(posedge clk) begin
        if (start) begin
            sb_carrier <= carrier;
            sb_slot <= slot;
            sb_timing <= timing;
            sb_snr <= snr;
        end
    end

endmodule
