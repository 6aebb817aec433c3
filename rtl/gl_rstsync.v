// Reset synchroniser

module gl_rstsync (
    input  clk,
    input  arst_n,
    input  bypass,
    output rst_n
);

    reg stage1;
    reg stage2;

    // Release after two edges
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Pass the pad reset in test mode
    // A kit mux keeps the bypass a single known cell for the test-mode case analysis.
    sg13g2_mux2_2 u_bypass (
        .A0 (stage2),
        .A1 (arst_n),
        .S  (bypass),
        .X  (rst_n)
    );

endmodule
