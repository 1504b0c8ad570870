// Restoring divider that forms one quotient bit per cycle.
module eq_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [30:0] dividend,  // left-aligned, top bit first
    input  logic [4:0]  length,    // number of dividend bits
    input  logic [12:0] divisor,   // nonzero
    output logic        done,
    output logic [30:0] quotient
);

    logic        busy;
    logic [4:0]  remaining;
    logic [12:0] divisor_q;
    logic [12:0] remainder;
    logic [13:0] trial;
    logic        fits;

    assign trial = {remainder, quotient[30]};
    assign fits = trial >= {1'b0, divisor_q};

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            remaining <= '0;
            done <= 1'b0;
        end else begin
            done <= busy && remaining == 5'd1;
            if (start) begin
                busy <= 1'b1;
                remaining <= length;
            end else if (busy) begin
                remaining <= remaining - 5'd1;
                if (remaining == 5'd1) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // DATAPATH
    // The quotient register starts with the dividend, so after length steps
    // the dividend has shifted out and only quotient bits remain.
    always_ff @(posedge clk) begin
        if (start) begin
            quotient <= dividend;
            remainder <= '0;
            divisor_q <= divisor;
        end else if (busy) begin
            quotient <= {quotient[29:0], fits};
            remainder <= fits ? 13'(trial - {1'b0, divisor_q}) : trial[12:0];
        end
    end

endmodule
