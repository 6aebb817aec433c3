// Bank SRAM, 256 x 48

module gl_sram256x48 (
    input         clk,
    input         men,
    input         wen,
    input         ren,
    input  [7:0]  addr,
    input  [47:0] din,
    output [47:0] dout
);

    // Tie the bit mask, delay and test port
    // A_DLY high is the kit's recommended internal timing; A_BIST_EN low keeps the test port off.
    RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

endmodule
