// Slice buffer memory

module gl_sram512x64 (
    input         clk,
    input         men,
    input         wen,
    input         ren,
    input  [8:0]  addr,
    input  [63:0] din,
    output [63:0] dout
);

    // Write every bit, take the slow read timing, park the test port
    RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
