// Two-input clock multiplexer built from fixed kit cells, so that its output pin has a stable name.
module clock_mux (
    input  wire clk_a,    // select = 0
    input  wire clk_b,    // select = 1
    input  wire select,
    output wire clk_out
);

    wire select_n;

    INVx1_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1 (clk_a),
        .A2 (select_n),
        .B1 (clk_b),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
