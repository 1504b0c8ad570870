// Integer square root of a 30-bit value, one result bit per cycle.
module eq_sqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [29:0] value,
    output logic        done,
    output logic [14:0] root
);

    logic        busy;
    logic [14:0] digit;     // one-hot, bit k stands for 4^k
    logic [29:0] rest;
    logic [29:0] estimate;
    logic [29:0] digit_value;
    logic [29:0] candidate;
    logic        fits;

    always_comb begin
        digit_value = '0;
        for (int k = 0; k < 15; k++) begin
            digit_value[2*k] = digit[k];
        end
    end

    // The estimate never has a bit at or below the current digit, so an OR
    // forms the sum without a carry chain.
    assign candidate = estimate | digit_value;
    assign fits = rest >= candidate;
    assign root = estimate[14:0];

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            digit <= '0;
            done <= 1'b0;
        end else begin
            done <= busy && digit[0];
            if (start) begin
                busy <= 1'b1;
                digit <= 15'h4000;
            end else if (busy) begin
                digit <= digit >> 1;
                if (digit[0]) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // DATAPATH
    always_ff @(posedge clk) begin
        if (start) begin
            rest <= value;
            estimate <= '0;
        end else if (busy) begin
            if (fits) begin
                rest <= rest - candidate;
                estimate <= (estimate >> 1) | digit_value;
            end else begin
                estimate <= estimate >> 1;
            end
        end
    end

endmodule
