// Clock gate

module gl_ckgate (
    input  clk,
    input  en,
    input  te,
    output gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (en),
        .SCE  (te),
        .GCLK (gclk)
    );

endmodule
