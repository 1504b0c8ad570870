// Reset synchronizer with asynchronous assertion and two-flop release.
module eq_reset_sync (
    input  logic clk,
    input  logic rst_n,        // raw port
    input  logic scan_mode,
    output logic sync_rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // The tester drives the reset straight from the port in scan mode.
    assign sync_rst_n = scan_mode ? rst_n : stage2;

endmodule
