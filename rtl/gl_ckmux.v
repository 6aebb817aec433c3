// Clock multiplexer

module gl_ckmux (
    input  clk_func,
    input  clk_test,
    input  sel,
    output clk
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (sel),
        .X  (clk)
    );

endmodule
