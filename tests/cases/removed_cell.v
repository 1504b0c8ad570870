module removed_cell (
    input  wire a,
    input  wire b,
    input  wire c,
    input  wire d,
    output wire y
);

    sky130_fd_sc_hd__a2bb2o_1 u_bad (
        .A1_N(a),
        .A2_N(b),
        .B1(c),
        .B2(d),
        .X(y)
    );

endmodule
