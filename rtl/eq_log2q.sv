// Quantized base-2 logarithm, eight times the leading-one position plus the next three bits.
module eq_log2q #(
    parameter int WIDTH = 27
) (
    input  logic [WIDTH-1:0] value,
    output logic [7:0]       code
);

    logic [4:0]       leading_zeros;
    logic [4:0]       position;
    logic [WIDTH-1:0] normalized;

    // NORMALIZE
    // A shift ladder of 16, 8, 4, 2 and 1 keeps the depth logarithmic. Bits
    // below the leading one are zero-filled when it sits below bit 3.
    always_comb begin
        normalized = value;
        leading_zeros = '0;
        for (int shift = 16; shift >= 1; shift = shift / 2) begin
            if (shift < WIDTH) begin
                if ((normalized >> (WIDTH - shift)) == '0) begin
                    normalized = normalized << shift;
                    leading_zeros = leading_zeros + 5'(shift);
                end
            end
        end
    end

    assign position = 5'(WIDTH - 1) - leading_zeros;
    assign code = (value == '0) ? 8'd0 : {position, normalized[WIDTH-2 -: 3]};

endmodule
