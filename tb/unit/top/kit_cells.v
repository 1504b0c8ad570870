`timescale 1ns/1ps

module sky130_fd_sc_hd__clkinv_8 (
    input  wire A,
    output wire Y
);

    assign Y = ~A;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
